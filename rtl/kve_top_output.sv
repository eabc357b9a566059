module kve_top_output (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         port_enable,

  // attention output from merge
  input  logic         merge_out_valid,
  input  logic [255:0] merge_out_data,
  input  logic         merge_out_last,
  output logic         merge_out_ready,

  // attention output port
  output logic         out_valid,
  input  logic         out_ready,
  output logic [255:0] out_data,
  output logic         out_last,

  // eviction list from merge and its port
  input  logic         merge_evict_valid,
  input  logic [10:0]  merge_evict_slot,
  input  logic         merge_evict_last,
  output logic         evict_valid,
  output logic [10:0]  evict_slot,
  output logic         evict_last
);

  // Entry 0 is the port register. The room flag says that three more beats fit after the next
  // edge, which covers the beats that merge sends before it sees the flag fall: one cycle in this
  // register, one in merge's copy and one in merge's output register.
  localparam int DEPTH = 4;

  logic [256:0] entry_q [DEPTH];
  logic [2:0]   count_q;
  logic         head_valid_q;
  logic         room_q;
  logic         push;
  logic         pop;
  logic [2:0]   count_next;

  logic         evict_valid_q;
  logic [10:0]  evict_slot_q;
  logic         evict_last_q;

  // output queue
  assign push = merge_out_valid;
  assign pop = out_valid && out_ready;
  assign count_next = count_q + 3'(push) - 3'(pop);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count_q <= '0;
      head_valid_q <= 1'b0;
      room_q <= 1'b0;
    end else begin
      count_q <= count_next;
      head_valid_q <= count_next != '0;
      room_q <= count_next <= 3'd1;
    end
  end

  // The selects of each entry are formed for both values of out_ready, which arrives late and
  // only picks one of them.
  for (genvar index = 0; index < DEPTH; index++) begin : gen_entry
    logic         load;
    logic         shift;
    logic         hold;
    logic [256:0] next;

    assign load = pop ? push && count_q == 3'(index + 1) : push && count_q == 3'(index);
    assign shift = pop && !load;
    assign hold = !pop && !load;

    if (index < DEPTH - 1) begin : gen_shift
      assign next = entry_q[index + 1];
    end else begin : gen_last
      assign next = entry_q[index];
    end

    always_ff @(posedge clk) begin
      entry_q[index] <= ({257{load}} & {merge_out_last, merge_out_data})
                      | ({257{shift}} & next)
                      | ({257{hold}} & entry_q[index]);
    end
  end

  assign merge_out_ready = room_q;
  assign out_valid = head_valid_q && port_enable;
  assign out_data = entry_q[0][255:0];
  assign out_last = entry_q[0][256] && head_valid_q;

  // eviction register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      evict_valid_q <= 1'b0;
    end else begin
      evict_valid_q <= merge_evict_valid;
    end
  end

  always_ff @(posedge clk) begin
    evict_slot_q <= merge_evict_slot;
    evict_last_q <= merge_evict_last;
  end

  assign evict_valid = evict_valid_q && port_enable;
  assign evict_slot = evict_slot_q;
  assign evict_last = evict_last_q;

  // assertions only: a state from before the first reset is not judged
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  // the room flag keeps merge from sending into a full queue
  assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) !push || pop || count_q != 3'(DEPTH));

endmodule
