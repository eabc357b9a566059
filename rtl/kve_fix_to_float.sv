module kve_fix_to_float #(
  parameter int WIDTH = 48,
  parameter int LSB_EXP = -18,
  parameter int MANT_BITS = 7
) (
  input  logic                     clk,
  input  logic signed [WIDTH-1:0]  value,
  output logic [MANT_BITS+8:0]     result
);

  localparam int PADDED = WIDTH + MANT_BITS + 2;
  localparam int FIELD_TOP = LSB_EXP + WIDTH - 1 + 127;

  logic               sign;
  logic [WIDTH-1:0]   lower_nonzero;
  logic [WIDTH-1:0]   magnitude;
  logic [6:0]         zeros;

  logic               sign_q;
  logic [WIDTH-1:0]   magnitude_q;
  logic [6:0]         zeros_q;

  logic [PADDED-1:0]  normalized;
  logic [MANT_BITS:0] kept;
  logic               guard;
  logic               sticky;
  logic               round_up;
  logic [MANT_BITS+1:0] rounded;
  logic [10:0]        field_low;
  logic [10:0]        field_high;
  logic [10:0]        field;

  function automatic logic [WIDTH-1:0] prefix_or(input logic [WIDTH-1:0] bits);
    logic [WIDTH-1:0] any;
    any = bits;
    for (int distance = 1; distance < WIDTH; distance *= 2) begin
      for (int i = WIDTH - 1; i >= distance; i--) begin
        any[i] = any[i] | any[i - distance];
      end
    end
    return any;
  endfunction

  function automatic logic [64:0] prefix_add(input logic [63:0] a, input logic [63:0] b, input logic carry_in);
    logic [63:0] generate_bits;
    logic [63:0] propagate_bits;
    logic [63:0] half_sum;
    half_sum = a ^ b;
    generate_bits = a & b;
    propagate_bits = half_sum;
    generate_bits[0] = generate_bits[0] | propagate_bits[0] & carry_in;
    for (int distance = 1; distance < 64; distance *= 2) begin
      for (int i = 63; i >= distance; i--) begin
        generate_bits[i] = generate_bits[i] | propagate_bits[i] & generate_bits[i - distance];
        propagate_bits[i] = propagate_bits[i] & propagate_bits[i - distance];
      end
    end
    return {generate_bits[63], half_sum ^ {generate_bits[62:0], carry_in}};
  endfunction

  function automatic logic [6:0] leading_zeros(input logic [63:0] bits);
    logic [6:0] count [64];
    logic       found [64];
    for (int i = 0; i < 64; i++) begin
      found[i] = bits[63 - i];
      count[i] = found[i] ? 7'd0 : 7'd1;
    end
    for (int size = 1; size < 64; size *= 2) begin
      for (int group = 0; group < 32 / size; group++) begin
        count[group] = found[2 * group] ? count[2 * group] : 7'(size) + count[2 * group + 1];
        found[group] = found[2 * group] | found[2 * group + 1];
      end
    end
    return count[0];
  endfunction

  // absolute value and its leading zeros
  assign sign = value[WIDTH-1];
  assign lower_nonzero = prefix_or(value) << 1;
  assign magnitude = value ^ ({WIDTH{sign}} & lower_nonzero);
  assign zeros = leading_zeros(64'(magnitude) << (64 - WIDTH));

  always_ff @(posedge clk) begin
    sign_q <= sign;
    magnitude_q <= magnitude;
    zeros_q <= zeros;
  end

  // normalize and round to nearest even
  assign normalized = {magnitude_q, (MANT_BITS + 2)'(0)} << zeros_q;
  assign kept = normalized[PADDED-1 -: MANT_BITS + 1];
  assign guard = normalized[PADDED - MANT_BITS - 2];
  assign sticky = |normalized[PADDED - MANT_BITS - 3:0];
  assign round_up = guard & (sticky | kept[0]);
  assign rounded = prefix_add(64'(kept), 64'd0, round_up)[MANT_BITS+1:0];

  // exponent field, one more when rounding carries out
  assign field_low = prefix_add(64'(FIELD_TOP), {57'h1ffffffffffffff, ~zeros_q}, 1'b1)[10:0];
  assign field_high = prefix_add(64'(FIELD_TOP + 1), {57'h1ffffffffffffff, ~zeros_q}, 1'b1)[10:0];
  assign field = rounded[MANT_BITS + 1] ? field_high : field_low;

  always_ff @(posedge clk) begin
    if (~|magnitude_q | field[10] | field == 11'd0) begin
      result <= '0;
    end else begin
      result <= {sign_q, field[7:0], rounded[MANT_BITS-1:0]};
    end
  end

endmodule
