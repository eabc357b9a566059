module kve_merge_names (
  input  logic              clk,
  input  logic              reset,

  input  logic              request,
  input  logic [10:0]       request_slot,
  output logic              acknowledge,
  input  logic              hold,
  input  logic              between,

  output logic [6:0]        waiting,
  output logic [10:0]       head_slot,
  input  logic              pop,
  output logic              drop,

  input  logic              freeze,
  input  logic [6:0]        recent,
  output logic [63:0][10:0] window,
  output logic [63:0]       window_mask,

  input  logic [10:0]       check_slot,
  output logic              check_named
);

  // waiting names, applied in order at the next boundary
  logic [63:0][10:0] queue;
  logic [63:0]       queue_held;
  logic [5:0]        write_pointer;
  logic [5:0]        read_pointer;
  logic              full;
  logic              push;

  // A name that finds the queue full between boundaries replaces the oldest one. The 64 later
  // names push that one out of the window at the boundary anyway, and its slot's sum is marked
  // for the scan to clear.
  assign full = waiting == 7'd64;
  assign push = request != acknowledge && !hold && (!full || between);
  assign drop = push && full;
  assign head_slot = queue[read_pointer];

  always_ff @(posedge clk) begin
    if (reset) begin
      acknowledge <= 1'b0;
      waiting <= 7'd0;
      write_pointer <= 6'd0;
      read_pointer <= 6'd0;
      queue_held <= '0;
    end else begin
      if (push) begin
        acknowledge <= request;
        write_pointer <= write_pointer + 6'd1;
      end
      if (pop || drop) begin
        read_pointer <= read_pointer + 6'd1;
      end
      waiting <= waiting + (push ? 7'd1 : 7'd0) - (pop || drop ? 7'd1 : 7'd0);
      for (int i = 0; i < 64; i++) begin
        if (push && write_pointer == i[5:0]) begin
          queue_held[i] <= 1'b1;
        end else if (pop && read_pointer == i[5:0]) begin
          queue_held[i] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (push) begin
      queue[write_pointer] <= request_slot;
    end
  end

  // recent window, newest entry first
  logic [6:0] window_count;
  logic [6:0] window_limit;

  always_ff @(posedge clk) begin
    if (reset) begin
      window_count <= 7'd0;
    end else if (pop && window_count != 7'd64) begin
      window_count <= window_count + 7'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (pop) begin
      window <= {window[62:0], head_slot};
    end
  end

  // only the last RECENT entries that were ever filled count
  assign window_limit = recent < window_count ? recent : window_count;

  always_ff @(posedge clk) begin
    if (reset) begin
      window_mask <= '0;
    end else if (freeze) begin
      for (int i = 0; i < 64; i++) begin
        window_mask[i] <= i[6:0] < window_limit;
      end
    end
  end

  // names taken after the boundary leave their slots off the list
  logic [63:0] match;

  for (genvar i = 0; i < 64; i++) begin : g_match
    assign match[i] = queue_held[i] && queue[i] == check_slot;
  end

  assign check_named = match != '0;

  // assertions only: a state from before the first reset is not judged
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (reset) begin
      reset_seen <= 1'b1;
    end
  end

  // replacement only between boundaries
  replace_time: assert property (@(posedge clk) disable iff (reset || !reset_seen)
    !(drop && pop))
    else $error("a waiting name replaced while the boundary takes names");

endmodule
