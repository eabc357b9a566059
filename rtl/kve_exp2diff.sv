module kve_exp2diff
  import kve_tables_pkg::*;
(
  input  logic        clk,
  input  logic [15:0] x,
  input  logic [15:0] y,
  output logic [15:0] result
);

  logic        negative_infinity;
  logic        coarse;
  logic [22:0] x_fixed;
  logic [22:0] y_fixed;
  logic [23:0] x_term;
  logic [23:0] y_term;
  logic        x_carry;
  logic        y_carry;
  logic [23:0] sum_row;
  logic [23:0] carry_row;
  logic [23:0] difference;

  logic        zero_q;
  logic        one_q;
  logic [13:0] difference_q;

  logic [3:0]  whole;
  logic [3:0]  fraction_high;
  logic [5:0]  fraction_low;
  logic [18:0] base;
  logic [8:0]  slope;
  logic [18:0] rows [7];
  logic [18:0] table_sum;
  logic [18:0] table_carry;
  logic [18:0] interpolated;

  function automatic logic [32:0] prefix_add(input logic [31:0] a, input logic [31:0] b, input logic carry_in);
    logic [31:0] generate_bits;
    logic [31:0] propagate_bits;
    logic [31:0] half_sum;
    half_sum = a ^ b;
    generate_bits = a & b;
    propagate_bits = half_sum;
    generate_bits[0] = generate_bits[0] | propagate_bits[0] & carry_in;
    for (int step = 1; step < 32; step *= 2) begin
      for (int i = 31; i >= step; i--) begin
        generate_bits[i] = generate_bits[i] | propagate_bits[i] & generate_bits[i - step];
        propagate_bits[i] = propagate_bits[i] & propagate_bits[i - step];
      end
    end
    return {generate_bits[31], half_sum ^ {generate_bits[30:0], carry_in}};
  endfunction

  // magnitude in units of 2^-10 below 2^12, and whether bits below 2^-10 were dropped
  function automatic logic [22:0] fixed_point(input logic [15:0] code);
    logic [7:0]  significand;
    logic [7:0]  shift;
    logic [3:0]  trailing_zeros;
    logic [21:0] magnitude;
    logic        inexact;
    significand = {1'b1, code[6:0]};
    shift = prefix_add({24'd0, ~code[14:7]}, 32'd139, 1'b0)[7:0];
    trailing_zeros = 4'd7;
    for (int i = 6; i >= 0; i--) begin
      if (code[i]) begin
        trailing_zeros = 4'(i);
      end
    end
    magnitude = {significand, 14'd0} >> shift;
    inexact = prefix_add({24'd0, shift}, {23'd0, ~(9'(trailing_zeros) + 9'd15)}, 1'b1)[9];
    if (code[14:7] == 8'd0) begin
      magnitude = 22'd0;
      inexact = 1'b0;
    end
    return {inexact, magnitude};
  endfunction

  // D = floor(y * 2^10) - floor(x * 2^10), a negative floor being the complement plus one
  // unless bits were dropped
  assign x_fixed = fixed_point(x);
  assign y_fixed = fixed_point(y);
  assign x_term = {2'd0, x_fixed[21:0]} ^ {24{x[15]}};
  assign y_term = {2'd0, y_fixed[21:0]} ^ {24{y[15]}};
  assign x_carry = x[15] & ~x_fixed[22];
  assign y_carry = y[15] & ~y_fixed[22];

  assign sum_row = y_term ^ ~x_term ^ {23'd0, y_carry};
  assign carry_row = {y_term[22:0] & ~x_term[22:0] | y_term[22:0] & {22'd0, y_carry} | ~x_term[22:0] & {22'd0, y_carry}, 1'b0};
  assign difference = prefix_add({8'd0, sum_row}, {8'd0, carry_row}, ~x_carry)[23:0];

  // operands at or above 2^12 are multiples of 16, so they differ by 16 or more unless equal
  assign negative_infinity = x == 16'hff80 | y == 16'hff80;
  assign coarse = x[14:7] > 8'd138 | y[14:7] > 8'd138;

  always_ff @(posedge clk) begin
    zero_q <= negative_infinity | (coarse ? x != y : |difference[23:14]);
    one_q <= ~negative_infinity & coarse & x == y;
    difference_q <= difference[13:0];
  end

  // 64 * T = 64 * B[16 - fh] - S[15 - fh] * fl for the fraction f = 64 * fh + fl, modulo 2^19.
  // The six inverted rows need 6 added back.
  assign whole = difference_q[13:10];
  assign fraction_high = difference_q[9:6];
  assign fraction_low = difference_q[5:0];
  assign base = 19'({exp2_base(5'd16 - 5'(fraction_high)), 6'd0}) + 19'd6;
  assign slope = exp2_slope(~fraction_high);

  always_comb begin
    rows[0] = base;
    for (int i = 0; i < 6; i++) begin
      rows[i + 1] = ~(fraction_low[i] ? 19'(slope) << i : 19'd0);
    end
  end

  // carry-save sum of the base and the negated partial products
  always_comb begin
    logic [18:0] level [7];
    logic [18:0] next [7];
    int count_in;
    int count_out;
    level = rows;
    count_in = 7;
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
    table_sum = level[0];
    table_carry = level[1];
  end

  assign interpolated = prefix_add({13'd0, table_sum}, {13'd0, table_carry}, 1'b0)[18:0];

  always_ff @(posedge clk) begin
    if (zero_q) begin
      result <= 16'h0000;
    end else if (one_q) begin
      result <= 16'h3f80;
    end else if (difference_q[9:0] == 10'd0) begin
      result <= {1'b0, 8'd127 - 8'(whole), 7'd0};
    end else begin
      result <= {1'b0, 8'd126 - 8'(whole), interpolated[17:11]};
    end
  end

endmodule
