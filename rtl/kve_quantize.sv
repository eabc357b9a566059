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

  logic [9:0]  field_sum;
  logic [9:0]  field_low;
  logic [9:0]  field_next;
  logic [9:0]  field_after;
  logic        field_positive;
  logic        field_zero;
  logic        field_tiny;
  logic [2:0]  subnormal_offset;
  logic [3:0]  trailing_zeros;
  logic [5:0]  sticky_at;

  logic        normal [2];
  logic [2:0]  offset [2];
  logic [10:0] window [2];
  logic        round_up [2];
  logic [4:0]  count [2];
  logic [9:0]  exponent [2];
  logic        saturate [2];
  logic        zero [2];
  logic [7:0]  packed_code [2];

  // carry-save tree of row-wise partial products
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

  function automatic logic [16:0] prefix_add(input logic [15:0] a, input logic [15:0] b, input logic carry_in);
    logic [15:0] generate_bits;
    logic [15:0] propagate_bits;
    logic [15:0] half_sum;
    half_sum = a ^ b;
    generate_bits = a & b;
    propagate_bits = half_sum;
    generate_bits[0] = generate_bits[0] | propagate_bits[0] & carry_in;
    for (int step = 1; step < 16; step *= 2) begin
      for (int i = 15; i >= step; i--) begin
        generate_bits[i] = generate_bits[i] | propagate_bits[i] & generate_bits[i - step];
        propagate_bits[i] = propagate_bits[i] & propagate_bits[i - step];
      end
    end
    return {generate_bits[15], half_sum ^ {generate_bits[14:0], carry_in}};
  endfunction

  function automatic logic [3:0] trailing_zeros_of(input logic [6:0] mantissa);
    logic [3:0] count_bits;
    count_bits = 4'd7;
    for (int i = 6; i >= 0; i--) begin
      if (mantissa[i]) begin
        count_bits = 4'(i);
      end
    end
    return count_bits;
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
  assign product = prefix_add(sum_row, carry_row, 1'b0)[15:0];
  assign top = product[15];

  // FP8 exponent field for a product below 2, and its two successors
  assign field_sum = prefix_add({8'd0, element[14:7]}, {8'd0, scale[14:7]}, 1'b0)[9:0];
  assign field_low = prefix_add({6'd0, field_sum}, 16'(10'd777), 1'b0)[9:0];
  assign field_next = prefix_add({6'd0, field_low}, 16'd0, 1'b1)[9:0];
  assign field_after = prefix_add({6'd0, field_low}, 16'd1, 1'b1)[9:0];
  assign field_zero = field_low == 10'd0;
  assign field_positive = ~field_low[9] & ~field_zero;
  assign field_tiny = field_low[9] & field_low[8:2] != 7'h7f;

  // a subnormal result rounds at product bit 11 - field_low, below -4 nothing is kept
  assign subnormal_offset = 3'd1 - field_low[2:0];

  // the product has as many trailing zeros as its factors together
  assign trailing_zeros = trailing_zeros_of(element[6:0]) + trailing_zeros_of(scale[6:0]);

  always_comb begin
    for (int i = 0; i < 6; i++) begin
      sticky_at[i] = trailing_zeros < 4'(10 + i);
    end
  end

  // round and pack for either value of the product's top bit, chosen once it is known
  always_comb begin
    for (int high = 0; high < 2; high++) begin
      normal[high] = field_positive | field_zero & high[0];
      offset[high] = normal[high] ? {2'd0, high[0]} : subnormal_offset;
      window[high] = {5'd0, product[15:10]} >> offset[high];
      round_up[high] = window[high][0] & (sticky_at[offset[high]] | window[high][1]);
      count[high] = {1'b0, window[high][4:1]} + {4'd0, round_up[high]};
      case ({high[0], count[high][4]})
        2'b00: exponent[high] = field_low;
        2'b11: exponent[high] = field_after;
        default: exponent[high] = field_next;
      endcase
      saturate[high] = saturate_input | normal[high] & (~exponent[high][9] & exponent[high][8:4] != 5'd0
                                                        | exponent[high][3:0] == 4'd15 & count[high][2:0] == 3'd7);
      zero[high] = zero_input | ~normal[high] & (field_tiny | count[high] == 5'd0);
      if (saturate[high]) begin
        packed_code[high] = {sign, 7'h7e};
      end else if (zero[high]) begin
        packed_code[high] = 8'h00;
      end else if (normal[high]) begin
        packed_code[high] = {sign, exponent[high][3:0], count[high][2:0]};
      end else begin
        packed_code[high] = {sign, 3'd0, count[high][3:0]};
      end
    end
  end

  always_ff @(posedge clk) begin
    code <= packed_code[top];
  end

endmodule
