module kve_fp32_add (
  input  logic        clk,
  input  logic [31:0] a,
  input  logic [31:0] b,
  output logic [31:0] sum
);

  logic        a_zero;
  logic        b_zero;
  logic [30:0] a_magnitude;
  logic [30:0] b_magnitude;
  logic        swap;
  logic [31:0] larger;
  logic [31:0] smaller;
  logic [23:0] larger_significand;
  logic [23:0] smaller_significand;
  logic        subtract;
  logic [8:0]  a_minus_b;
  logic [8:0]  b_minus_a;
  logic [7:0]  distance;
  logic        near;
  logic [24:0] near_subtrahend;
  logic [24:0] near_difference;
  logic [4:0]  shift;
  logic [26:0] aligned;
  logic [5:0]  smaller_trailing_zeros;
  logic        lost_bits;

  logic        sign_q;
  logic        subtract_q;
  logic        both_zero_q;
  logic        near_q;
  logic [7:0]  larger_field_q;
  logic [23:0] larger_significand_q;
  logic [26:0] smaller_aligned_q;
  logic [24:0] near_difference_q;

  logic [27:0] far_sum;
  logic [23:0] far_kept;
  logic        far_guard;
  logic        far_sticky;
  logic        far_round_up;
  logic [24:0] far_rounded;
  logic signed [9:0] far_field;
  logic signed [9:0] far_result_field;
  logic [5:0]  near_zeros;
  logic [24:0] near_normalized;
  logic signed [9:0] near_field;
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

  // order by magnitude, subnormal inputs read as zero
  assign a_zero = ~|a[30:23];
  assign b_zero = ~|b[30:23];
  assign a_magnitude = a_zero ? 31'd0 : a[30:0];
  assign b_magnitude = b_zero ? 31'd0 : b[30:0];
  assign swap = prefix_add({1'b0, b_magnitude}, {1'b0, ~a_magnitude}, 1'b0)[31];
  assign larger = swap ? {b[31], b_magnitude} : {a[31], a_magnitude};
  assign smaller = swap ? {a[31], a_magnitude} : {b[31], b_magnitude};
  assign larger_significand = {|larger[30:23], larger[22:0]};
  assign smaller_significand = {|smaller[30:23], smaller[22:0]};
  assign subtract = a[31] ^ b[31];

  // exponent distance from the fields alone, equal fields give zero either way
  assign a_minus_b = prefix_add({24'd0, a[30:23]}, {24'd0, ~b[30:23]}, 1'b1)[8:0];
  assign b_minus_a = prefix_add({24'd0, b[30:23]}, {24'd0, ~a[30:23]}, 1'b1)[8:0];
  assign distance = a_minus_b[8] ? a_minus_b[7:0] : b_minus_a[7:0];

  // near path, a subtraction of fields at most one apart
  assign near = subtract & distance[7:1] == 7'd0;
  assign near_subtrahend = distance[0] ? {1'b0, smaller_significand} : {smaller_significand, 1'b0};
  assign near_difference = prefix_add({7'd0, larger_significand, 1'b0}, {7'd0, ~near_subtrahend}, 1'b1)[24:0];

  // far path, alignment with guard, round and sticky bits
  assign shift = distance > 8'd31 ? 5'd31 : distance[4:0];
  assign aligned = {smaller_significand, 3'd0} >> shift;
  assign smaller_trailing_zeros = zeros_from_end(32'(smaller_significand), 1'b0);
  assign lost_bits = |smaller_significand & 9'(distance) > 9'(smaller_trailing_zeros) + 9'd3;

  always_ff @(posedge clk) begin
    sign_q <= larger[31];
    subtract_q <= subtract;
    both_zero_q <= a_zero & b_zero;
    near_q <= near;
    larger_field_q <= larger[30:23];
    larger_significand_q <= larger_significand;
    smaller_aligned_q <= {aligned[26:1], aligned[0] | lost_bits};
    near_difference_q <= near_difference;
  end

  // far path sum, at most one place of normalization
  assign far_sum = prefix_add({4'd0, larger_significand_q, 3'd0},
                              subtract_q ? ~{5'd0, smaller_aligned_q} : {5'd0, smaller_aligned_q},
                              subtract_q)[27:0];

  always_comb begin
    if (far_sum[27]) begin
      far_kept = far_sum[27:4];
      far_guard = far_sum[3];
      far_sticky = |far_sum[2:0];
      far_field = 10'(larger_field_q) + 10'sd1;
    end else if (far_sum[26]) begin
      far_kept = far_sum[26:3];
      far_guard = far_sum[2];
      far_sticky = |far_sum[1:0];
      far_field = 10'(larger_field_q);
    end else begin
      far_kept = far_sum[25:2];
      far_guard = far_sum[1];
      far_sticky = far_sum[0];
      far_field = 10'(larger_field_q) - 10'sd1;
    end
  end

  assign far_round_up = far_guard & (far_sticky | far_kept[0]);
  assign far_rounded = 25'(far_kept) + 25'(far_round_up);
  assign far_result_field = far_field + 10'(far_rounded[24]);

  // near path result is exact after normalization
  assign near_zeros = zeros_from_end({near_difference_q, 7'd0}, 1'b1);
  assign near_normalized = near_difference_q << near_zeros;
  assign near_field = 10'(larger_field_q) - 10'(near_zeros);
  assign near_result = near_q & ~near_difference_q[24];

  always_ff @(posedge clk) begin
    if (both_zero_q) begin
      sum <= '0;
    end else if (near_result) begin
      if (~|near_difference_q | near_field < 10'sd1) begin
        sum <= '0;
      end else begin
        sum <= {sign_q, near_field[7:0], near_normalized[23:1]};
      end
    end else if (far_result_field < 10'sd1) begin
      sum <= '0;
    end else begin
      sum <= {sign_q, far_result_field[7:0], far_rounded[22:0]};
    end
  end

endmodule
