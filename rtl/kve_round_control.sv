module kve_round_control
  import kve_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,

  // step configuration
  input  logic [4:0]   tiles,
  input  logic [6:0]   recent,
  input  logic [39:0]  keys,

  // partition status
  input  logic [3:0]   bank_keys,
  input  logic [3:0]   bank_values,
  input  logic [3:0]   bank_released,
  input  logic         merge_ready,

  // query slots and SRAM read
  input  logic         slot_ready,
  input  logic [1:0]   read_slot,
  input  logic [255:0] read_data,
  output logic         slot_take,
  output logic         slot_free,
  output logic         read_enable,
  output logic [5:0]   read_address,

  // status
  output logic         step_active,
  output logic         clear_done,

  // broadcast to bank 0
  output logic         qb_valid,
  output logic [255:0] qb_data,
  output logic         ctl_start,
  output logic [4:0]   ctl_round,
  output logic [4:0]   ctl_tiles,
  output logic [39:0]  ctl_keys,

  // eviction configuration of the step whose boundary in merge comes next
  input  logic         merge_step_parity,
  output logic [6:0]   boundary_recent,
  output logic [39:0]  boundary_keys
);

  localparam int CYCLE_BITS = $clog2(ROUND_CYCLES);
  localparam int PHASE_BIT = $clog2(PHASE_CYCLES);
  localparam int CHUNK_TOP = 1 + $clog2(CHUNKS);

  logic [CYCLE_BITS-1:0] cycle_q;
  logic                  step_active_q;
  logic                  scoring_q;
  logic                  clear_done_q;
  logic [4:0]            round_q;
  logic [4:0]            tiles_q;
  logic [6:0]            recent_q;
  logic [39:0]           keys_q;
  logic                  parity_q;
  logic [1:0]            pending_q;
  logic [6:0]            previous_recent_q;
  logic [39:0]           previous_keys_q;

  logic                  timer_done;
  logic [4:0]            next_round;
  logic                  drain_issued;
  logic                  drain_next;
  logic                  first_ready;
  logic                  next_ready;
  logic                  start;
  logic                  step_done;
  logic                  list_done;

  logic                  score_now;
  logic                  read_now;
  logic [3:0]            word_now;
  logic [2:0]            start_q;
  logic [2:1]            valid_q;
  logic                  read_q;
  logic [255:0]          qb_data_q;

  // round start
  assign timer_done = &cycle_q;
  assign next_round = round_q + 5'd1;
  assign drain_issued = round_q == tiles_q;
  assign drain_next = step_active_q && next_round == tiles_q;
  assign first_ready = !step_active_q && slot_ready && &bank_released && &bank_keys;
  assign next_ready = step_active_q && !drain_issued && &bank_values && (drain_next || &bank_keys);
  assign start = timer_done && merge_ready && (first_ready || next_ready);
  assign step_done = step_active_q && drain_issued && &bank_released;
  assign slot_take = start && !step_active_q;
  assign slot_free = start && drain_next;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cycle_q <= '1;
      step_active_q <= 1'b0;
      clear_done_q <= 1'b0;
    end else begin
      if (start) begin
        cycle_q <= '0;
      end else if (!timer_done) begin
        cycle_q <= cycle_q + 1'b1;
      end
      if (start) begin
        step_active_q <= 1'b1;
      end else if (step_done) begin
        step_active_q <= 1'b0;
      end
      clear_done_q <= clear_done_q || merge_ready;
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      round_q <= step_active_q ? next_round : 5'd0;
      scoring_q <= !drain_next;
    end
    if (slot_take) begin
      tiles_q <= tiles;
      recent_q <= recent;
      keys_q <= keys;
      previous_recent_q <= recent_q;
      previous_keys_q <= keys_q;
    end
  end

  // Merge freezes RECENT and the key counts at a step's boundary, after the next step's round 0
  // may have started, so the previous step's values are kept until merge counts its list. Round 0
  // of step s + 1 waits for the increments of step s, which merge takes only after it has counted
  // the list of step s - 1, so at most two started steps wait for their lists.
  assign list_done = merge_step_parity != parity_q;

  always_ff @(posedge clk) begin
    parity_q <= merge_step_parity;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending_q <= '0;
    end else begin
      pending_q <= pending_q + 2'(slot_take) - 2'(list_done);
    end
  end

  assign boundary_recent = pending_q[1] ? previous_recent_q : recent_q;
  assign boundary_keys = pending_q[1] ? previous_keys_q : keys_q;

  // score cycle i reads word 2c + h/2 once for heads h and h + 1
  assign score_now = scoring_q && !cycle_q[PHASE_BIT];
  assign read_now = score_now && !cycle_q[0];
  assign word_now = {cycle_q[CHUNK_TOP -: 3], cycle_q[1]};

  // SRAM read and broadcast register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      start_q <= '0;
      valid_q <= '0;
      read_q <= 1'b0;
    end else begin
      start_q <= {start_q[1:0], start};
      valid_q <= {valid_q[1], score_now};
      read_q <= read_now;
    end
  end

  always_ff @(posedge clk) begin
    if (read_q) begin
      qb_data_q <= read_data;
    end
  end

  assign read_enable = read_now;
  assign read_address = {read_slot, word_now};

  assign step_active = step_active_q;
  assign clear_done = clear_done_q;
  assign qb_valid = valid_q[2];
  assign qb_data = qb_data_q;
  assign ctl_start = start_q[2];
  assign ctl_round = round_q;
  assign ctl_tiles = tiles_q;
  assign ctl_keys = keys_q;

  // assertions only: a state from before the first reset is not judged
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  // a started step's list comes from merge, and at most two wait
  assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
    !(slot_take && !list_done && pending_q == 2'd2) && !(list_done && pending_q == 2'd0));

  // a round starts only while every bank reports what that round needs
  assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
    !start_q[0]
    || ((round_q == tiles_q || $past(&bank_keys))
        && (round_q == 5'd0 || $past(&bank_values))
        && (round_q != 5'd0 || $past(&bank_released))));

endmodule
