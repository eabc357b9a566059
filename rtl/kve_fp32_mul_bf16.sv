module kve_fp32_mul_bf16 (
  input  logic        clk,
  input  logic [31:0] a,
  input  logic [15:0] c,
  output logic [31:0] product
);

  logic        zero;
  logic [23:0] a_significand;
  logic [7:0]  c_significand;
  logic [31:0] rows [8];
  logic [31:0] sum_row;
  logic [31:0] carry_row;
  logic [9:0]  field_sum;
  logic [9:0]  field_base;

  logic        sign_q;
  logic        zero_q;
  logic [9:0]  field_q;
  logic [31:0] sum_q;
  logic [31:0] carry_q;

  logic [31:0] significand;

  logic        top;
  logic [23:0] kept;
  logic        guard;
  logic        sticky;
  logic        round_up;
  logic [24:0] rounded;
  logic [9:0]  field_next;
  logic [9:0]  field_after;
  logic [9:0]  field;

  // carry-save tree of row-wise partial products
  function automatic logic [63:0] compress(input logic [31:0] in_rows [8]);
    logic [31:0] level [8];
    logic [31:0] next [8];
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

  function automatic logic [32:0] prefix_add(input logic [31:0] x, input logic [31:0] y, input logic carry_in);
    logic [31:0] generate_bits;
    logic [31:0] propagate_bits;
    logic [31:0] half_sum;
    half_sum = x ^ y;
    generate_bits = x & y;
    propagate_bits = half_sum;
    generate_bits[0] = generate_bits[0] | propagate_bits[0] & carry_in;
    for (int distance = 1; distance < 32; distance *= 2) begin
      for (int i = 31; i >= distance; i--) begin
        generate_bits[i] = generate_bits[i] | propagate_bits[i] & generate_bits[i - distance];
        propagate_bits[i] = propagate_bits[i] & propagate_bits[i - distance];
      end
    end
    return {generate_bits[31], half_sum ^ {generate_bits[30:0], carry_in}};
  endfunction

  // significand product
  assign zero = ~|a[30:23] | ~|c[14:7];
  assign a_significand = {1'b1, a[22:0]};
  assign c_significand = {1'b1, c[6:0]};

  always_comb begin
    for (int i = 0; i < 8; i++) begin
      rows[i] = c_significand[i] ? 32'(a_significand) << i : 32'd0;
    end
  end

  assign {carry_row, sum_row} = compress(rows);

  // exponent field for a product below 2
  assign field_sum = prefix_add({24'd0, a[30:23]}, {24'd0, c[14:7]}, 1'b0)[9:0];
  assign field_base = prefix_add({22'd0, field_sum}, 32'(10'd897), 1'b0)[9:0];

  always_ff @(posedge clk) begin
    sign_q <= a[31] ^ c[15];
    zero_q <= zero;
    field_q <= field_base;
    sum_q <= sum_row;
    carry_q <= carry_row;
  end

  // add, normalize by one place and round to nearest even
  assign significand = prefix_add(sum_q, carry_q, 1'b0)[31:0];
  assign top = significand[31];
  assign kept = top ? significand[31:8] : significand[30:7];
  assign guard = top ? significand[7] : significand[6];
  assign sticky = top ? |significand[6:0] : |significand[5:0];
  assign round_up = guard & (sticky | kept[0]);
  assign rounded = prefix_add({8'd0, kept}, 32'd0, round_up)[24:0];
  assign field_next = prefix_add({22'd0, field_q}, 32'd0, 1'b1)[9:0];
  assign field_after = prefix_add({22'd0, field_q}, 32'd1, 1'b1)[9:0];

  always_comb begin
    case ({top, rounded[24]})
      2'b00: field = field_q;
      2'b11: field = field_after;
      default: field = field_next;
    endcase
  end

  always_ff @(posedge clk) begin
    if (zero_q | field[9] | field == 10'd0) begin
      product <= '0;
    end else begin
      product <= {sign_q, field[7:0], rounded[22:0]};
    end
  end

endmodule
