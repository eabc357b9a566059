module kve_merge_queue #(
  parameter int ENTRIES = 3,
  parameter int TAG_BITS = 11
) (
  input  logic                      clk,
  input  logic                      reset,
  input  logic                      push,
  input  logic [3:0][63:0]          push_data,
  input  logic [TAG_BITS-1:0]       push_tag,
  input  logic                      pop,
  output logic [3:0][63:0]          head_data,
  output logic [TAG_BITS-1:0]       head_tag,
  output logic [TAG_BITS-1:0]       next_tag,
  output logic [$clog2(ENTRIES):0]  count
);

  localparam int POINTER_BITS = $clog2(ENTRIES);
  localparam int COUNT_BITS = POINTER_BITS + 1;
  localparam logic [POINTER_BITS-1:0] LAST = POINTER_BITS'(ENTRIES - 1);

  function automatic logic [POINTER_BITS-1:0] advance(input logic [POINTER_BITS-1:0] pointer);
    advance = pointer == LAST ? '0 : pointer + 1'b1;
  endfunction

  logic [ENTRIES-1:0][3:0][63:0]    data;
  logic [ENTRIES-1:0][TAG_BITS-1:0] tag;
  logic [POINTER_BITS-1:0]          write_pointer;
  logic [POINTER_BITS-1:0]          read_pointer;
  logic [POINTER_BITS-1:0]          read_next;
  logic [3:0][63:0]                 head_q;

  always_ff @(posedge clk) begin
    if (reset) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
    end else begin
      if (push) begin
        write_pointer <= advance(write_pointer);
      end
      if (pop) begin
        read_pointer <= advance(read_pointer);
      end
      count <= count + COUNT_BITS'(push) - COUNT_BITS'(pop);
    end
  end

  always_ff @(posedge clk) begin
    if (push) begin
      data[write_pointer] <= push_data;
      tag[write_pointer] <= push_tag;
    end
  end

  // The head entry is held in a register of its own, written as the storage would read in the
  // next cycle, so that the read pointer's wide select ends at a register and not in the adders.
  assign read_next = pop ? advance(read_pointer) : read_pointer;

  always_ff @(posedge clk) begin
    if (push && write_pointer == read_next) begin
      head_q <= push_data;
    end else begin
      head_q <= data[read_next];
    end
  end

  assign head_data = head_q;
  assign head_tag = tag[read_pointer];
  assign next_tag = tag[advance(read_pointer)];

  // assertions only: a state from before the first reset is not judged
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (reset) begin
      reset_seen <= 1'b1;
    end
  end

  queue_room: assert property (@(posedge clk) disable iff (reset || !reset_seen)
    !(push && !pop && count == COUNT_BITS'(ENTRIES)))
    else $error("beat queue overflow");

endmodule
