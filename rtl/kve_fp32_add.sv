module kve_fp32_add (
  input  logic        clk,
  input  logic [31:0] a,
  input  logic [31:0] b,
  output logic [31:0] sum
);

  logic        a_zero;
  logic        b_zero;
  logic [23:0] a_significand;
  logic [23:0] b_significand;
  logic [8:0]  a_minus_b;
  logic [8:0]  b_minus_a;
  logic        b_above;
  logic        fields_equal;
  logic        fields_adjacent;
  logic        subtract;
  logic [7:0]  larger_field;
  logic [23:0] larger_significand;
  logic [25:0] a_over_b;
  logic [25:0] b_over_a;
  logic [24:0] a_above_b;
  logic [24:0] b_above_a;
  logic        near_swap;
  logic [24:0] near_difference;
  logic        near;

  logic [4:0]  a_shift;
  logic [4:0]  b_shift;
  logic [26:0] a_aligned;
  logic [26:0] b_aligned;
  logic [5:0]  a_trailing_zeros;
  logic [5:0]  b_trailing_zeros;
  logic [8:0]  a_threshold;
  logic [8:0]  b_threshold;
  logic        a_lost;
  logic        b_lost;
  logic [26:0] smaller_aligned;

  logic        a_sign_q;
  logic        b_sign_q;
  logic        b_larger_q;
  logic        subtract_q;
  logic        both_zero_q;
  logic        near_q;
  logic [7:0]  larger_field_q;
  logic [23:0] larger_significand_q;
  logic [26:0] smaller_aligned_q;
  logic [24:0] near_difference_q;

  logic        sign;
  logic [27:0] far_sum;
  logic [9:0]  field_below;
  logic [9:0]  field_same;
  logic [9:0]  field_above;
  logic [9:0]  field_twice_above;
  logic [23:0] far_kept [3];
  logic        far_round_up [3];
  logic [24:0] far_rounded [3];
  logic [22:0] far_mantissa;
  logic [9:0]  far_field;
  logic [5:0]  near_zeros;
  logic [24:0] near_normalized;
  logic [9:0]  near_field;
  logic        near_result;

  function automatic logic [32:0] prefix_add(input logic [31:0] x, input logic [31:0] y, input logic carry_in);
    logic [31:0] generate_bits;
    logic [31:0] propagate_bits;
    logic [31:0] half_sum;
    half_sum = x ^ y;
    generate_bits = x & y;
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

  // zeros of a 32-bit word from the top or from the bottom, by a tree of group merges
  function automatic logic [5:0] zeros_from_end(input logic [31:0] bits, input logic from_top);
    logic [5:0] count [32];
    logic       found [32];
    for (int i = 0; i < 32; i++) begin
      found[i] = from_top ? bits[31 - i] : bits[i];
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

  // subnormal inputs read as zero
  assign a_zero = ~|a[30:23];
  assign b_zero = ~|b[30:23];
  assign a_significand = a_zero ? 24'd0 : {1'b1, a[22:0]};
  assign b_significand = b_zero ? 24'd0 : {1'b1, b[22:0]};
  assign subtract = a[31] ^ b[31];

  // order by exponent field alone, because equal fields only meet in an addition or on the near path
  assign a_minus_b = prefix_add({24'd0, a[30:23]}, {24'd0, ~b[30:23]}, 1'b1)[8:0];
  assign b_minus_a = prefix_add({24'd0, b[30:23]}, {24'd0, ~a[30:23]}, 1'b1)[8:0];
  assign b_above = ~a_minus_b[8];
  assign fields_equal = a[30:23] == b[30:23];
  assign fields_adjacent = a_minus_b[8] & a_minus_b[7:0] == 8'd1 | b_minus_a[8] & b_minus_a[7:0] == 8'd1;
  assign larger_field = b_above ? b[30:23] : a[30:23];
  assign larger_significand = b_above ? b_significand : a_significand;

  // near path for a subtraction of fields at most one apart. Every order and alignment is formed
  // from the inputs, and the one that applies is kept.
  assign near = subtract & (fields_equal | fields_adjacent);
  assign a_over_b = prefix_add({7'd0, a_significand, 1'b0}, {7'd0, ~{b_significand, 1'b0}}, 1'b1)[25:0];
  assign b_over_a = prefix_add({7'd0, b_significand, 1'b0}, {7'd0, ~{a_significand, 1'b0}}, 1'b1)[25:0];
  assign a_above_b = prefix_add({7'd0, a_significand, 1'b0}, {7'd0, ~{1'b0, b_significand}}, 1'b1)[24:0];
  assign b_above_a = prefix_add({7'd0, b_significand, 1'b0}, {7'd0, ~{1'b0, a_significand}}, 1'b1)[24:0];
  assign near_swap = fields_equal & ~a_over_b[25];

  always_comb begin
    if (fields_equal) begin
      near_difference = near_swap ? b_over_a[24:0] : a_over_b[24:0];
    end else if (b_above) begin
      near_difference = b_above_a;
    end else begin
      near_difference = a_above_b;
    end
  end

  // far path alignment with guard, round and sticky bits for either order. Bits are lost when the
  // distance exceeds the shifted significand's trailing zeros plus the three extra places.
  assign a_shift = b_minus_a[7:5] != 3'd0 ? 5'd31 : b_minus_a[4:0];
  assign b_shift = a_minus_b[7:5] != 3'd0 ? 5'd31 : a_minus_b[4:0];
  assign a_aligned = {a_significand, 3'd0} >> a_shift;
  assign b_aligned = {b_significand, 3'd0} >> b_shift;
  assign a_trailing_zeros = zeros_from_end({8'd0, a_significand}, 1'b0);
  assign b_trailing_zeros = zeros_from_end({8'd0, b_significand}, 1'b0);
  assign a_threshold = prefix_add({26'd0, a_trailing_zeros}, 32'd4, 1'b0)[8:0];
  assign b_threshold = prefix_add({26'd0, b_trailing_zeros}, 32'd4, 1'b0)[8:0];
  assign a_lost = ~a_zero & prefix_add({24'd0, b_minus_a[7:0]}, {23'd0, ~a_threshold}, 1'b1)[9];
  assign b_lost = ~b_zero & prefix_add({24'd0, a_minus_b[7:0]}, {23'd0, ~b_threshold}, 1'b1)[9];
  assign smaller_aligned = b_above ? {a_aligned[26:1], a_aligned[0] | a_lost} : {b_aligned[26:1], b_aligned[0] | b_lost};

  always_ff @(posedge clk) begin
    a_sign_q <= a[31];
    b_sign_q <= b[31];
    b_larger_q <= b_above | near_swap;
    subtract_q <= subtract;
    both_zero_q <= a_zero & b_zero;
    near_q <= near;
    larger_field_q <= larger_field;
    larger_significand_q <= larger_significand;
    smaller_aligned_q <= smaller_aligned;
    near_difference_q <= near_difference;
  end

  assign sign = b_larger_q ? b_sign_q : a_sign_q;

  // far path sum, at most one place of normalization
  assign far_sum = prefix_add({5'd0, larger_significand_q, 3'd0},
                              subtract_q ? ~{5'd0, smaller_aligned_q} : {5'd0, smaller_aligned_q},
                              subtract_q)[27:0];
  assign field_below = prefix_add({24'd0, larger_field_q}, 32'hffffffff, 1'b0)[9:0];
  assign field_same = {2'd0, larger_field_q};
  assign field_above = prefix_add({24'd0, larger_field_q}, 32'd0, 1'b1)[9:0];
  assign field_twice_above = prefix_add({24'd0, larger_field_q}, 32'd1, 1'b1)[9:0];

  // round at each of the three possible places in parallel, then pick by the sum's top bits
  assign far_kept[0] = far_sum[25:2];
  assign far_kept[1] = far_sum[26:3];
  assign far_kept[2] = far_sum[27:4];
  assign far_round_up[0] = far_sum[1] & (far_sum[0] | far_sum[2]);
  assign far_round_up[1] = far_sum[2] & (|far_sum[1:0] | far_sum[3]);
  assign far_round_up[2] = far_sum[3] & (|far_sum[2:0] | far_sum[4]);

  always_comb begin
    for (int place = 0; place < 3; place++) begin
      far_rounded[place] = prefix_add({8'd0, far_kept[place]}, 32'd0, far_round_up[place])[24:0];
    end
  end

  always_comb begin
    if (far_sum[27]) begin
      far_mantissa = far_rounded[2][22:0];
      far_field = far_rounded[2][24] ? field_twice_above : field_above;
    end else if (far_sum[26]) begin
      far_mantissa = far_rounded[1][22:0];
      far_field = far_rounded[1][24] ? field_above : field_same;
    end else begin
      far_mantissa = far_rounded[0][22:0];
      far_field = far_rounded[0][24] ? field_same : field_below;
    end
  end

  // near path result is exact after normalization
  assign near_zeros = zeros_from_end({near_difference_q, 7'd0}, 1'b1);
  assign near_normalized = near_difference_q << near_zeros;
  assign near_field = prefix_add({24'd0, larger_field_q}, {26'h3ffffff, ~near_zeros}, 1'b1)[9:0];
  assign near_result = near_q & ~near_difference_q[24];

  always_ff @(posedge clk) begin
    if (both_zero_q) begin
      sum <= '0;
    end else if (near_result) begin
      if (~|near_difference_q | near_field[9] | near_field == 10'd0) begin
        sum <= '0;
      end else begin
        sum <= {sign, near_field[7:0], near_normalized[23:1]};
      end
    end else if (far_field[9] | far_field == 10'd0) begin
      sum <= '0;
    end else begin
      sum <= {sign, far_field[7:0], far_mantissa};
    end
  end

endmodule
