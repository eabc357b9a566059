module kve_quantize (
  input  logic        clk,
  input  logic [15:0] element,
  input  logic [15:0] scale,
  output logic [7:0]  code
);

  logic        sign;
  logic        saturate_input;
  logic        zero_input;
  logic [7:0]  element_significand;
  logic [7:0]  scale_significand;
  logic [15:0] rows [8];
  logic [15:0] sum_row;
  logic [15:0] carry_row;
  logic [15:0] product;
  logic        top;
  logic signed [9:0] field_low;
  logic signed [9:0] field;
  logic [15:0] normalized;
  logic [2:0]  shift;
  logic        underflow;
  logic [20:0] aligned;
  logic [3:0]  kept;
  logic        guard;
  logic        sticky;
  logic        round_up;
  logic [4:0]  count;
  logic [3:0]  exponent_part;
  logic [7:0]  magnitude;
  logic        saturate;

  // carry-save tree of row-wise partial products, then a prefix adder
  function automatic logic [31:0] compress(input logic [15:0] in_rows [8]);
    logic [15:0] level [8];
    logic [15:0] next [8];
    int count_in;
    int count_out;
    level = in_rows;
    count_in = 8;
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

  function automatic logic [15:0] prefix_add(input logic [15:0] a, input logic [15:0] b);
    logic [15:0] generate_bits;
    logic [15:0] propagate_bits;
    generate_bits = a & b;
    propagate_bits = a ^ b;
    for (int distance = 1; distance < 16; distance *= 2) begin
      for (int i = 15; i >= distance; i--) begin
        generate_bits[i] = generate_bits[i] | propagate_bits[i] & generate_bits[i - distance];
        propagate_bits[i] = propagate_bits[i] & propagate_bits[i - distance];
      end
    end
    return a ^ b ^ {generate_bits[14:0], 1'b0};
  endfunction

  // operand classes
  assign sign = element[15] ^ scale[15];
  assign saturate_input = &element[14:7] | &scale[14:7];
  assign zero_input = ~|element[14:7] | ~|scale[14:7];

  // significand product
  assign element_significand = {1'b1, element[6:0]};
  assign scale_significand = {1'b1, scale[6:0]};

  always_comb begin
    for (int i = 0; i < 8; i++) begin
      rows[i] = scale_significand[i] ? 16'(element_significand) << i : 16'd0;
    end
  end

  assign {carry_row, sum_row} = compress(rows);
  assign product = prefix_add(sum_row, carry_row);

  // FP8 exponent field of the product before rounding
  assign top = product[15];
  assign field_low = 10'(element[14:7]) + 10'(scale[14:7]) - 10'sd247;
  assign field = field_low + 10'(top);
  assign normalized = top ? product : product << 1;

  // subnormal results shift right by 1 - field
  always_comb begin
    underflow = 1'b0;
    shift = 3'd0;
    if (field < -10'sd3) begin
      underflow = 1'b1;
    end else if (field < 10'sd1) begin
      shift = 3'(10'sd1 - field);
    end
  end

  // round to nearest even
  assign aligned = {normalized, 5'd0} >> shift;
  assign kept = aligned[20:17];
  assign guard = aligned[16];
  assign sticky = |aligned[15:0];
  assign round_up = guard & (sticky | kept[0]);
  assign count = underflow ? 5'd0 : 5'(kept) + 5'(round_up);

  // pack and saturate
  assign exponent_part = field > 10'sd0 ? 4'(field - 10'sd1) : 4'd0;
  assign magnitude = {1'b0, exponent_part, 3'd0} + 8'(count);
  assign saturate = saturate_input | field > 10'sd15 | magnitude > 8'h7e;

  always_ff @(posedge clk) begin
    if (saturate) begin
      code <= {sign, 7'h7e};
    end else if (zero_input | count == 5'd0) begin
      code <= 8'h00;
    end else begin
      code <= {sign, magnitude[6:0]};
    end
  end

endmodule
