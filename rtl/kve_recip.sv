module kve_recip
  import kve_tables_pkg::*;
(
  input  logic        clk,
  input  logic [31:0] value,
  output logic [31:0] result
);

  logic [3:0]  segment;
  logic [7:0]  offset;
  logic [11:0] slope;
  logic [24:0] seed_rows [9];
  logic [24:0] seed_sum;
  logic [24:0] seed_carry;
  logic [24:0] seed_scaled;
  logic [9:0]  result_field;

  logic        zero_q;
  logic [7:0]  field_q;
  logic [23:0] significand_q;
  logic [16:0] seed_q;

  logic [30:0] error_rows [17];
  logic [30:0] error_sum;
  logic [30:0] error_carry;
  logic [30:0] error_product;

  logic        zero_qq;
  logic [7:0]  field_qq;
  logic [16:0] seed_qq;
  logic [15:0] error_qq;

  logic [40:0] refine_rows [17];
  logic [40:0] refine_sum;
  logic [40:0] refine_carry;
  logic [40:0] refined;
  logic [24:0] reciprocal;

  function automatic logic [64:0] prefix_add(input logic [63:0] a, input logic [63:0] b, input logic carry_in);
    logic [63:0] generate_bits;
    logic [63:0] propagate_bits;
    logic [63:0] half_sum;
    half_sum = a ^ b;
    generate_bits = a & b;
    propagate_bits = half_sum;
    generate_bits[0] = generate_bits[0] | propagate_bits[0] & carry_in;
    for (int step = 1; step < 64; step *= 2) begin
      for (int i = 63; i >= step; i--) begin
        generate_bits[i] = generate_bits[i] | propagate_bits[i] & generate_bits[i - step];
        propagate_bits[i] = propagate_bits[i] & propagate_bits[i - step];
      end
    end
    return {generate_bits[63], half_sum ^ {generate_bits[62:0], carry_in}};
  endfunction

  // carry-save reduction of up to 17 rows of 64 bits
  function automatic logic [127:0] compress(input logic [63:0] in_rows [17], input int rows);
    logic [63:0] level [17];
    logic [63:0] next [17];
    int count_in;
    int count_out;
    level = in_rows;
    count_in = rows;
    while (count_in > 2) begin
      count_out = 0;
      for (int i = 0; i + 2 < count_in; i += 3) begin
        next[count_out] = level[i] ^ level[i + 1] ^ level[i + 2];
        next[count_out + 1] = (level[i] & level[i + 1] | level[i] & level[i + 2] | level[i + 1] & level[i + 2]) << 1;
        count_out += 2;
      end
      for (int i = count_in - count_in % 3; i < count_in; i++) begin
        next[count_out] = level[i];
        count_out += 1;
      end
      level = next;
      count_in = count_out;
    end
    return {level[1], level[0]};
  endfunction

  // seed Y0 = R[j] - ((G[j] * t) >> 8), formed as (256 * R[j] + 255 - G[j] * t) >> 8. The eight
  // inverted partial products need 8 added back.
  assign segment = value[22:19];
  assign offset = value[18:11];
  assign slope = recip_slope(segment);

  always_comb begin
    logic [63:0]  wide_rows [17];
    logic [127:0] reduced;
    seed_rows[0] = {recip_base(segment), 8'd0} + 25'd263;
    for (int i = 0; i < 8; i++) begin
      seed_rows[i + 1] = ~(offset[i] ? 25'(slope) << i : 25'd0);
    end
    for (int i = 0; i < 17; i++) begin
      wide_rows[i] = i < 9 ? 64'(seed_rows[i]) : 64'd0;
    end
    reduced = compress(wide_rows, 9);
    seed_sum = reduced[24:0];
    seed_carry = reduced[88:64];
  end

  assign seed_scaled = prefix_add(64'(seed_sum), 64'(seed_carry), 1'b0)[24:0];

  // exponent field of the result, one binade up for a significand of exactly 1 where Y1 is 2^24
  assign result_field = prefix_add({56'd0, ~value[30:23]}, 64'hffff_ffff_ffff_fffe, value[22:0] == 23'd0)[9:0];

  always_ff @(posedge clk) begin
    zero_q <= value[30:23] == 8'd0 | result_field[9] | result_field == 10'd0;
    field_q <= result_field[7:0];
    significand_q <= {1'b1, value[22:0]};
    seed_q <= seed_scaled[24:8];
  end

  // Z = (M24 * Y0) >> 15 lies within 2^15 of 2^24, so its low 16 bits give Z - 2^24
  always_comb begin
    logic [63:0]  wide_rows [17];
    logic [127:0] reduced;
    for (int i = 0; i < 17; i++) begin
      error_rows[i] = seed_q[i] ? 31'(significand_q) << i : 31'd0;
      wide_rows[i] = 64'(error_rows[i]);
    end
    reduced = compress(wide_rows, 17);
    error_sum = reduced[30:0];
    error_carry = reduced[94:64];
  end

  assign error_product = prefix_add(64'(error_sum), 64'(error_carry), 1'b0)[30:0];

  always_ff @(posedge clk) begin
    zero_qq <= zero_q;
    field_qq <= field_q;
    seed_qq <= seed_q;
    error_qq <= error_product[30:15];
  end

  // Y1 = (Y0 * W) >> 16 with W = 2^25 - Z = 2^24 - error, so Y0 * W = Y0 * 2^24 - Y0 * error.
  // The error is signed, and its fifteen inverted positive rows need 15 added back.
  always_comb begin
    logic [63:0]  wide_rows [17];
    logic [127:0] reduced;
    refine_rows[0] = {seed_qq, 24'd15};
    refine_rows[1] = error_qq[15] ? 41'(seed_qq) << 15 : 41'd0;
    for (int i = 0; i < 15; i++) begin
      refine_rows[i + 2] = ~(error_qq[i] ? 41'(seed_qq) << i : 41'd0);
    end
    for (int i = 0; i < 17; i++) begin
      wide_rows[i] = 64'(refine_rows[i]);
    end
    reduced = compress(wide_rows, 17);
    refine_sum = reduced[40:0];
    refine_carry = reduced[104:64];
  end

  assign refined = prefix_add(64'(refine_sum), 64'(refine_carry), 1'b0)[40:0];
  assign reciprocal = refined[40:16];

  always_ff @(posedge clk) begin
    if (zero_qq) begin
      result <= '0;
    end else begin
      result <= {1'b0, field_qq, reciprocal[22:0]};
    end
  end

endmodule
