module kve_bank_control #(
  parameter int DOT_WIDTH = kve_pkg::DOT_WIDTH,
  localparam int ROUND_CYCLES = 32768 / DOT_WIDTH,
  localparam int CYCLE_BITS = $clog2(ROUND_CYCLES)
) (
  input  logic                  clk,
  input  logic                  reset,

  // registered west inputs
  input  logic                  start,
  input  logic [4:0]            start_round,
  input  logic [4:0]            start_tiles,
  input  logic [9:0]            start_keys,
  input  logic                  wake,

  // activity
  input  logic                  offered,
  input  logic                  datapath_busy,
  input  logic                  normalization_held,
  input  logic                  correction_done,

  // round state
  output logic                  round_active,
  output logic [CYCLE_BITS-1:0] cycle,
  output logic                  score_round,
  output logic                  value_round,
  output logic                  last_tile,
  output logic [4:0]            round_index,
  output logic [4:0]            tiles,
  output logic [9:0]            keys,

  // array issue
  output logic                  issue_valid,
  output logic                  issue_value,
  output logic                  issue_first,
  output logic                  issue_last,
  output logic                  issue_odd_head,
  output logic [1:0]            issue_slot,
  output logic [1:0]            issue_part,
  output logic [4:0]            issue_key,
  output logic                  key_read,
  output logic [7:0]            key_address,
  output logic                  value_read,
  output logic [7:0]            value_address,

  // buffer ownership
  output logic                  key_claim,
  output logic                  value_claim,
  output logic                  key_release,
  output logic                  value_release,

  // step end
  output logic                  correction_start,
  output logic                  correction_running,
  output logic                  ingress_stop,
  output logic                  sts_released,
  output logic                  sts_idle
);

  localparam int PHASE_BITS = CYCLE_BITS - 1;
  localparam int CHUNKS = 128 / DOT_WIDTH;
  localparam int KEY_PARTS = 32 / DOT_WIDTH;
  localparam int CHUNK_BITS = $clog2(CHUNKS);
  localparam int PART_BITS = $clog2(KEY_PARTS);
  localparam int QUIET_CYCLES = 16;

  logic                  start_score;
  logic                  score_now;
  logic                  in_score;
  logic                  in_value;
  logic [PHASE_BITS-1:0] position;
  logic [CHUNK_BITS-1:0] chunk;
  logic [PART_BITS-1:0]  part;
  logic [4:0]            group;
  logic                  step_pending;
  logic                  drain_pending;
  logic                  quiet;
  logic [4:0]            quiet_count;
  logic [4:0]            quiet_count_next;
  logic                  parked_next;

  // round counter
  always_ff @(posedge clk) begin
    if (reset) begin
      round_active <= 1'b0;
      cycle <= '0;
    end else if (start || round_active) begin
      round_active <= start || cycle != CYCLE_BITS'(ROUND_CYCLES - 1);
      cycle <= cycle + 1'b1;
    end
  end

  // round parameters
  always_ff @(posedge clk) begin
    if (reset) begin
      score_round <= 1'b0;
      value_round <= 1'b0;
      last_tile <= 1'b0;
      round_index <= '0;
      tiles <= '0;
      keys <= '0;
    end else if (start) begin
      score_round <= start_score;
      value_round <= start_round != 5'd0;
      last_tile <= start_round == start_tiles - 5'd1;
      round_index <= start_round;
      tiles <= start_tiles;
      if (start_round == 5'd0) begin
        keys <= start_keys;
      end
    end
  end

  // The counter wraps to 0 at the end of a round and rests there, so it reads 0 in the start cycle.
  // Only the issue logic uses the start cycle, before the latched round state follows.
  assign start_score = start_round < start_tiles;
  assign score_now = start ? start_score : score_round && round_active;
  assign in_score = score_now && !cycle[CYCLE_BITS-1];
  assign in_value = round_active && value_round && cycle[CYCLE_BITS-1];
  assign position = cycle[PHASE_BITS-1:0];

  // score phase: key, chunk, head from outer to inner
  // value phase: head, dimension group, key part, dimension in group
  assign chunk = position[2 +: CHUNK_BITS];
  assign part = position[2 +: PART_BITS];
  assign group = position[2 + PART_BITS +: 5];

  always_comb begin
    issue_valid = in_score || in_value;
    issue_value = in_value;
    issue_slot = position[1:0];
    if (in_value) begin
      issue_first = part == '0;
      issue_last = part == PART_BITS'(KEY_PARTS - 1);
      issue_odd_head = position[PHASE_BITS-2];
      issue_part = 2'(part);
      issue_key = '0;
    end else begin
      issue_first = chunk == '0;
      issue_last = chunk == CHUNK_BITS'(CHUNKS - 1);
      issue_odd_head = position[0];
      issue_part = 2'(chunk[0]);
      issue_key = position[2 + CHUNK_BITS +: 5];
    end
  end

  // buffer words: key k chunk group c is word 8k + c*W/16, dimension d key part j is word 2d + j*W/16
  assign key_read = in_score && position[1:0] == 2'd0;
  assign key_address = position[PHASE_BITS-1 -: 8];
  assign value_read = in_value;
  assign value_address = {group, position[1:0], part[PART_BITS-1]};

  // buffer claims at the start, releases after the last read of a phase
  assign key_claim = start && start_score;
  assign value_claim = start && start_round != 5'd0;
  assign key_release = in_score && position == '1;
  assign value_release = in_value && position == '1;

  // step and correction
  always_ff @(posedge clk) begin
    if (reset) begin
      step_pending <= 1'b0;
      drain_pending <= 1'b0;
      correction_running <= 1'b0;
    end else begin
      if (start && start_round == 5'd0) begin
        step_pending <= 1'b1;
      end else if (correction_done) begin
        step_pending <= 1'b0;
      end
      if (start && start_round == start_tiles) begin
        drain_pending <= 1'b1;
      end else if (correction_start) begin
        drain_pending <= 1'b0;
      end
      if (correction_start) begin
        correction_running <= 1'b1;
      end else if (correction_done) begin
        correction_running <= 1'b0;
      end
    end
  end

  assign correction_start = drain_pending && !start && !round_active && !datapath_busy && normalization_held;

  always_ff @(posedge clk) begin
    if (reset) begin
      sts_released <= 1'b0;
    end else begin
      sts_released <= !(step_pending || start && start_round == 5'd0) || correction_done;
    end
  end

  // idle and park
  assign quiet = !start && !round_active && !datapath_busy && !drain_pending && !correction_running && !offered;

  always_comb begin
    quiet_count_next = quiet_count;
    parked_next = sts_idle;
    if (sts_idle) begin
      if (wake) begin
        parked_next = 1'b0;
        quiet_count_next = '0;
      end
    end else if (!quiet) begin
      quiet_count_next = '0;
    end else if (quiet_count == 5'(QUIET_CYCLES)) begin
      parked_next = 1'b1;
    end else begin
      quiet_count_next = quiet_count + 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      quiet_count <= '0;
      sts_idle <= 1'b0;
    end else begin
      quiet_count <= quiet_count_next;
      sts_idle <= parked_next;
    end
  end

  assign ingress_stop = parked_next || quiet_count_next == 5'(QUIET_CYCLES);

endmodule
