module kve_bank_exponent #(
  parameter int DOT_WIDTH = kve_pkg::DOT_WIDTH,
  localparam int ROUND_CYCLES = 32768 / DOT_WIDTH,
  localparam int CYCLE_BITS = $clog2(ROUND_CYCLES)
) (
  input  logic                  clk,
  input  logic                  reset,

  // round
  input  logic                  round_active,
  input  logic [CYCLE_BITS-1:0] cycle,
  input  logic                  score_round,
  input  logic                  last_tile,
  input  logic [3:0]            tile,
  input  logic [9:0]            keys,
  input  logic [63:0]           maxima,

  // shared exponent function
  output logic [15:0]           exp_x,
  output logic [15:0]           exp_y,
  input  logic [15:0]           exp_result,

  // probability store, macro of this tile
  output logic                  prob_enable,
  output logic                  prob_write,
  output logic [7:0]            prob_address,
  output logic [63:0]           prob_write_data,
  input  logic [63:0]           prob_data,

  output logic                  maxima_push,

  // tile statistics
  output logic                  stat_valid,
  output logic [1:0]            stat_kind,
  output logic [63:0]           stat_data
);

  // Start after the last score word is written (phase cycle 9) and at an offset that puts the
  // four statistics beats between two partial-output beat pairs of the value phase.
  localparam int START = ROUND_CYCLES / 2 + 14;
  localparam int LENGTH = 263;

  logic [8:0]            offset;
  logic                  window;
  logic                  reading;
  logic [2:0]            step;
  logic [4:0]            key;
  logic [1:0]            head;
  logic [63:0]           score_word;
  logic                  masked;
  logic [15:0]           probability;
  logic                  sum_valid;
  logic                  sum_first;
  logic [1:0]            sum_head;
  logic [28:0]           sum_term;
  logic [28:0]           tile_sum [4];
  logic [1:0]            convert_head;
  logic [1:0]            stat_head;
  logic [31:0]           sum_float;

  always_ff @(posedge clk) begin
    if (reset) begin
      window <= 1'b0;
      offset <= '0;
    end else if (round_active && score_round && cycle == CYCLE_BITS'(START - 1)) begin
      window <= 1'b1;
      offset <= '0;
    end else if (window) begin
      window <= offset != 9'(LENGTH - 1);
      offset <= offset + 9'd1;
    end
  end

  assign reading = window && !offset[8];
  assign step = offset[2:0];
  assign key = offset[7:3];

  // eight cycles per key: read, capture, four exponents, write in the next key's second cycle
  assign maxima_push = window && offset == '0;
  assign prob_enable = reading && step == 3'd0 || prob_write;
  assign prob_write = window && step == 3'd1 && offset >= 9'd9;
  assign prob_address = {tile[3:1], prob_write ? key - 5'd1 : key};

  always_ff @(posedge clk) begin
    if (reading && step == 3'd1) begin
      score_word <= prob_data;
    end
  end

  always_comb begin
    head = step[1:0] - 2'd2;
    exp_x = score_word[16*head +: 16];
    exp_y = maxima[16*head +: 16];
  end

  // probabilities, masked keys give +0
  assign masked = {1'b0, tile, key} >= keys;
  assign probability = masked ? 16'd0 : exp_result;

  always_ff @(posedge clk) begin
    if (reading && step[2]) begin
      prob_write_data <= {probability, prob_write_data[63:16]};
    end
  end

  // exact tile sum per head in units of 2^-23
  always_ff @(posedge clk) begin
    if (reset) begin
      sum_valid <= 1'b0;
    end else begin
      sum_valid <= reading && step[2];
    end
  end

  always_ff @(posedge clk) begin
    sum_term <= probability[14:7] == 8'd0 ? 29'd0 : 29'({1'b1, probability[6:0]}) << (probability[11:7] - 5'd15);
    sum_first <= key == 5'd0;
    sum_head <= step[1:0];
  end

  always_ff @(posedge clk) begin
    if (sum_valid) begin
      tile_sum[sum_head] <= (sum_first ? 29'd0 : tile_sum[sum_head]) + sum_term;
    end
  end

  // statistics beats, heads 0 to 3 in consecutive cycles
  assign convert_head = offset[1:0] - 2'd1;

  kve_fix_to_float #(
    .WIDTH(30),
    .LSB_EXP(-23),
    .MANT_BITS(23)
  ) u_sum_convert (
    .clk(clk),
    .value({1'b0, tile_sum[convert_head]}),
    .result(sum_float)
  );

  assign stat_head = offset[1:0] + 2'd1;
  assign stat_valid = window && offset >= 9'd259;
  assign stat_kind = last_tile ? kve_pkg::RES_STAT_LAST : kve_pkg::RES_STAT;
  assign stat_data = {maxima[16*stat_head +: 16], 16'd0, sum_float};

endmodule
