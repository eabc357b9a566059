module kve_bank_score (
  input  logic               clk,
  input  logic               reset,

  // accumulator stream
  input  logic signed [47:0] sum,
  input  logic               sum_valid,
  input  logic               sum_value,
  input  logic               sum_last,
  input  logic [1:0]         sum_slot,
  input  logic [4:0]         sum_key,

  // round
  input  logic [3:0]         tile,
  input  logic [9:0]         keys,

  // score words to the probability store
  output logic               prob_write,
  output logic [7:0]         prob_address,
  output logic [63:0]        prob_data,
  output logic [63:0]        maxima,

  // partial outputs
  output logic               part_valid,
  output logic [63:0]        part_data,
  output logic               busy
);

  logic [15:0] score;
  logic [31:0] partial;
  logic        valid [2];
  logic        value [2];
  logic [1:0]  slot [2];
  logic [4:0]  key [2];
  logic        score_done;
  logic        partial_done;
  logic        masked;
  logic [15:0] maximum;
  logic        greater;
  logic        first_key;
  logic [3:0]  head_select;
  logic [4:0]  write_key;
  logic [31:0] partial_even;

  // conversions, two cycles
  kve_fix_to_float #(
    .WIDTH(48),
    .LSB_EXP(-18),
    .MANT_BITS(7)
  ) u_score_convert (
    .clk(clk),
    .value(sum),
    .result(score)
  );

  kve_fix_to_float #(
    .WIDTH(48),
    .LSB_EXP(-32),
    .MANT_BITS(23)
  ) u_partial_convert (
    .clk(clk),
    .value(sum),
    .result(partial)
  );

  always_ff @(posedge clk) begin
    if (reset) begin
      valid[0] <= 1'b0;
      valid[1] <= 1'b0;
    end else begin
      valid[0] <= sum_valid && sum_last;
      valid[1] <= valid[0];
    end
  end

  always_ff @(posedge clk) begin
    value[0] <= sum_value;
    slot[0] <= sum_slot;
    key[0] <= sum_key;
    value[1] <= value[0];
    slot[1] <= slot[0];
    key[1] <= key[0];
  end

  assign score_done = valid[1] && !value[1];
  assign partial_done = valid[1] && value[1];

  // Tile maximum over unmasked keys, per head. The head's maximum is picked a cycle ahead, which
  // is safe because consecutive scores belong to different heads.
  always_ff @(posedge clk) begin
    maximum <= maxima[16*slot[0] +: 16];
    masked <= {1'b0, tile, key[0]} >= keys;
    first_key <= key[0] == 5'd0;
    head_select <= 4'b0001 << slot[0];
  end

  assign greater = order(score) > order(maximum);

  always_ff @(posedge clk) begin
    for (int h = 0; h < 4; h++) begin
      if (score_done && head_select[h]) begin
        if (first_key) begin
          maxima[16*h +: 16] <= masked ? kve_pkg::BF16_NEG_INF : score;
        end else if (!masked && greater) begin
          maxima[16*h +: 16] <= score;
        end
      end
    end
  end

  // score word of one key, written once its fourth head is converted
  always_ff @(posedge clk) begin
    if (score_done) begin
      prob_data <= {score, prob_data[63:16]};
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      prob_write <= 1'b0;
    end else begin
      prob_write <= score_done && slot[1] == 2'd3;
    end
  end

  always_ff @(posedge clk) begin
    if (score_done) begin
      write_key <= key[1];
    end
  end

  assign prob_address = {tile[3:1], write_key};

  // partial outputs of dimensions 2w and 2w+1 form one beat
  always_ff @(posedge clk) begin
    if (partial_done && !slot[1][0]) begin
      partial_even <= partial;
    end
  end

  assign part_valid = partial_done && slot[1][0];
  assign part_data = {partial, partial_even};

  assign busy = valid[0] || valid[1] || prob_write;

  // bf16 codes ordered as unsigned numbers, negative codes reversed
  function automatic logic [15:0] order(input logic [15:0] code);
    return code[15] ? ~code : {1'b1, code[14:0]};
  endfunction

endmodule
