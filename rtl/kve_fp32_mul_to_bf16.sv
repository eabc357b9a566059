module kve_fp32_mul_to_bf16 (
  input  logic        clk,
  input  logic [31:0] a,
  input  logic [31:0] b,
  output logic [15:0] product
);

  logic        zero;
  logic [23:0] a_significand;
  logic [23:0] b_significand;
  logic [47:0] rows [24];
  logic [47:0] sum_row;
  logic [47:0] carry_row;
  logic [5:0]  trailing_zeros;
  logic [9:0]  field_sum;
  logic [9:0]  field_base;

  logic        sign_q;
  logic        zero_q;
  logic [9:0]  field_q;
  logic [47:0] sum_q;
  logic [47:0] carry_q;
  logic        low_nonzero_q;
  logic        high_nonzero_q;

  logic [47:0] significand;
  logic        top;
  logic [7:0]  kept;
  logic        guard;
  logic        sticky;
  logic        round_up;
  logic [8:0]  rounded;
  logic [9:0]  field_next;
  logic [9:0]  field_after;
  logic [9:0]  field;

  // carry-save tree of row-wise partial products
  function automatic logic [95:0] compress(input logic [47:0] in_rows [24]);
    logic [47:0] level [24];
    logic [47:0] next [24];
    int count_in;
    int count_out;
    level = in_rows;
    count_in = 24;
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

  function automatic logic [48:0] prefix_add(input logic [47:0] x, input logic [47:0] y, input logic carry_in);
    logic [47:0] generate_bits;
    logic [47:0] propagate_bits;
    logic [47:0] half_sum;
    half_sum = x ^ y;
    generate_bits = x & y;
    propagate_bits = half_sum;
    generate_bits[0] = generate_bits[0] | propagate_bits[0] & carry_in;
    for (int distance = 1; distance < 48; distance *= 2) begin
      for (int i = 47; i >= distance; i--) begin
        generate_bits[i] = generate_bits[i] | propagate_bits[i] & generate_bits[i - distance];
        propagate_bits[i] = propagate_bits[i] & propagate_bits[i - distance];
      end
    end
    return {generate_bits[47], half_sum ^ {generate_bits[46:0], carry_in}};
  endfunction

  // trailing zeros of a 32-bit word by a tree of group merges
  function automatic logic [5:0] trailing_zeros_of(input logic [31:0] bits);
    logic [5:0] count [32];
    logic       found [32];
    for (int i = 0; i < 32; i++) begin
      found[i] = bits[i];
      count[i] = found[i] ? 6'd0 : 6'd1;
    end
    for (int size = 1; size < 32; size *= 2) begin
      for (int group = 0; group < 16 / size; group++) begin
        count[group] = found[2 * group] ? count[2 * group] : 6'(size) + count[2 * group + 1];
        found[group] = found[2 * group] | found[2 * group + 1];
      end
    end
    return count[0];
  endfunction

  // significand product
  assign zero = ~|a[30:23] | ~|b[30:23];
  assign a_significand = {1'b1, a[22:0]};
  assign b_significand = {1'b1, b[22:0]};

  always_comb begin
    for (int i = 0; i < 24; i++) begin
      rows[i] = b_significand[i] ? 48'(a_significand) << i : 48'd0;
    end
  end

  assign {carry_row, sum_row} = compress(rows);

  // exponent field for a product below 2
  assign field_sum = prefix_add({40'd0, a[30:23]}, {40'd0, b[30:23]}, 1'b0)[9:0];
  assign field_base = prefix_add({38'd0, field_sum}, 48'(10'd897), 1'b0)[9:0];

  // the product has as many trailing zeros as its factors together
  assign trailing_zeros = trailing_zeros_of(32'(a_significand)) + trailing_zeros_of(32'(b_significand));

  always_ff @(posedge clk) begin
    sign_q <= a[31] ^ b[31];
    zero_q <= zero;
    field_q <= field_base;
    sum_q <= sum_row;
    carry_q <= carry_row;
    low_nonzero_q <= trailing_zeros < 6'd38;
    high_nonzero_q <= trailing_zeros < 6'd39;
  end

  // add, normalize by one place and round to nearest even
  assign significand = prefix_add(sum_q, carry_q, 1'b0)[47:0];
  assign top = significand[47];
  assign kept = top ? significand[47:40] : significand[46:39];
  assign guard = top ? significand[39] : significand[38];
  assign sticky = top ? high_nonzero_q : low_nonzero_q;
  assign round_up = guard & (sticky | kept[0]);
  assign rounded = prefix_add({40'd0, kept}, 48'd0, round_up)[8:0];
  assign field_next = prefix_add({38'd0, field_q}, 48'd0, 1'b1)[9:0];
  assign field_after = prefix_add({38'd0, field_q}, 48'd1, 1'b1)[9:0];

  always_comb begin
    case ({top, rounded[8]})
      2'b00: field = field_q;
      2'b11: field = field_after;
      default: field = field_next;
    endcase
  end

  always_ff @(posedge clk) begin
    if (zero_q | field[9] | field == 10'd0) begin
      product <= '0;
    end else begin
      product <= {sign_q, field[7:0], rounded[6:0]};
    end
  end

endmodule
