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
  logic                  issue;
  logic [2:0]            result_valid;
  logic [5:0]            result_head;
  logic [2:0]            result_masked;
  logic [2:0]            result_first;
  logic [15:0]           probability;
  logic                  sum_valid;
  logic [28:0]           sum_previous;
  logic [3:0]            sum_select;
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

  // Exponents in steps 2 to 5. The bank registers the inputs, so a result arrives three cycles
  // after its issue, and its head, mask and first-key flag follow it.
  assign head = step[1:0] - 2'd2;
  assign exp_x = score_word[16*head +: 16];
  assign exp_y = maxima[16*head +: 16];
  assign issue = reading && (step[2:1] == 2'b01 || step[2:1] == 2'b10);

  always_ff @(posedge clk) begin
    if (reset) begin
      result_valid <= '0;
    end else begin
      result_valid <= {result_valid[1:0], issue};
    end
  end

  always_ff @(posedge clk) begin
    result_head <= {result_head[3:0], head};
    result_masked <= {result_masked[1:0], {1'b0, tile, key} >= keys};
    result_first <= {result_first[1:0], key == 5'd0};
  end

  // probabilities, masked keys give +0
  assign probability = result_masked[2] ? 16'd0 : exp_result;

  always_ff @(posedge clk) begin
    if (result_valid[2]) begin
      prob_write_data <= {probability, prob_write_data[63:16]};
    end
  end

  // Exact tile sum per head in units of 2^-23. The running sum of the head is picked a cycle
  // ahead, which is safe because consecutive results belong to different heads.
  always_ff @(posedge clk) begin
    if (reset) begin
      sum_valid <= 1'b0;
    end else begin
      sum_valid <= result_valid[2];
    end
  end

  always_ff @(posedge clk) begin
    sum_term <= probability[14:7] == 8'd0 ? 29'd0 : 29'({1'b1, probability[6:0]}) << (probability[11:7] - 5'd15);
    sum_previous <= result_first[2] ? 29'd0 : tile_sum[result_head[5:4]];
    sum_select <= 4'b0001 << result_head[5:4];
  end

  always_ff @(posedge clk) begin
    for (int h = 0; h < 4; h++) begin
      if (sum_valid && sum_select[h]) begin
        tile_sum[h] <= sum_previous + sum_term;
      end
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
