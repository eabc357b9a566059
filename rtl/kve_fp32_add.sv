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
  logic [7:0]  distance;
  logic        subtract;
  logic [7:0]  larger_field;
  logic [23:0] larger_significand;
  logic [23:0] smaller_significand;
  logic [5:0]  a_trailing_zeros;
  logic [5:0]  b_trailing_zeros;
  logic [5:0]  smaller_trailing_zeros;

  logic [24:0] near_minuend;
  logic [24:0] near_subtrahend;
  logic [25:0] near_forward;
  logic [25:0] near_reverse;
  logic [24:0] near_difference;
  logic        near_swap;
  logic        near;

  logic [4:0]  shift;
  logic [26:0] aligned;
  logic [8:0]  lost_threshold;
  logic        lost_bits;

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
  logic [23:0] far_kept;
  logic        far_guard;
  logic        far_sticky;
  logic        far_round_up;
  logic [24:0] far_rounded;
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

  // order by exponent field alone; equal fields only meet in an addition or on the near path
  assign a_minus_b = prefix_add({24'd0, a[30:23]}, {24'd0, ~b[30:23]}, 1'b1)[8:0];
  assign b_minus_a = prefix_add({24'd0, b[30:23]}, {24'd0, ~a[30:23]}, 1'b1)[8:0];
  assign b_above = ~a_minus_b[8];
  assign fields_equal = a[30:23] == b[30:23];
  assign distance = b_above ? b_minus_a[7:0] : a_minus_b[7:0];
  assign fields_adjacent = distance == 8'd1;
  assign larger_field = b_above ? b[30:23] : a[30:23];
  assign larger_significand = b_above ? b_significand : a_significand;
  assign smaller_significand = b_above ? a_significand : b_significand;

  // near path, a subtraction of fields at most one apart; with equal fields both orders are
  // formed and the one without borrow is kept
  assign near = subtract & (fields_equal | fields_adjacent);
  assign near_minuend = {larger_significand, 1'b0};
  assign near_subtrahend = fields_equal ? {smaller_significand, 1'b0} : {1'b0, smaller_significand};
  assign near_forward = prefix_add({7'd0, near_minuend}, {7'd0, ~near_subtrahend}, 1'b1)[25:0];
  assign near_reverse = prefix_add({7'd0, near_subtrahend}, {7'd0, ~near_minuend}, 1'b1)[25:0];
  assign near_swap = fields_equal & ~near_forward[25];
  assign near_difference = near_swap ? near_reverse[24:0] : near_forward[24:0];

  // far path, alignment with guard, round and sticky bits; bits are lost when the distance
  // exceeds the smaller significand's trailing zeros plus the three extra places
  assign shift = distance[7:5] != 3'd0 ? 5'd31 : distance[4:0];
  assign aligned = {smaller_significand, 3'd0} >> shift;
  assign a_trailing_zeros = zeros_from_end({8'd0, a_significand}, 1'b0);
  assign b_trailing_zeros = zeros_from_end({8'd0, b_significand}, 1'b0);
  assign smaller_trailing_zeros = b_above ? a_trailing_zeros : b_trailing_zeros;
  assign lost_threshold = prefix_add({26'd0, smaller_trailing_zeros}, 32'd4, 1'b0)[8:0];
  assign lost_bits = |smaller_significand & prefix_add({24'd0, distance}, {23'd0, ~lost_threshold}, 1'b1)[9];

  always_ff @(posedge clk) begin
    a_sign_q <= a[31];
    b_sign_q <= b[31];
    b_larger_q <= b_above | near_swap;
    subtract_q <= subtract;
    both_zero_q <= a_zero & b_zero;
    near_q <= near;
    larger_field_q <= larger_field;
    larger_significand_q <= larger_significand;
    smaller_aligned_q <= {aligned[26:1], aligned[0] | lost_bits};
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

  always_comb begin
    if (far_sum[27]) begin
      far_kept = far_sum[27:4];
      far_guard = far_sum[3];
      far_sticky = |far_sum[2:0];
    end else if (far_sum[26]) begin
      far_kept = far_sum[26:3];
      far_guard = far_sum[2];
      far_sticky = |far_sum[1:0];
    end else begin
      far_kept = far_sum[25:2];
      far_guard = far_sum[1];
      far_sticky = far_sum[0];
    end
  end

  assign far_round_up = far_guard & (far_sticky | far_kept[0]);
  assign far_rounded = prefix_add({8'd0, far_kept}, 32'd0, far_round_up)[24:0];

  always_comb begin
    case ({far_sum[27], far_sum[26], far_rounded[24]})
      3'b000: far_field = field_below;
      3'b001: far_field = field_same;
      3'b010: far_field = field_same;
      3'b011: far_field = field_above;
      3'b100: far_field = field_above;
      3'b101: far_field = field_twice_above;
      3'b110: far_field = field_above;
      default: far_field = field_twice_above;
    endcase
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
      sum <= {sign, far_field[7:0], far_rounded[22:0]};
    end
  end

endmodule
