module kve_dot_tree #(
  parameter int DOT_WIDTH = kve_pkg::DOT_WIDTH
) (
  input  logic               clk,
  input  logic signed [42:0] terms [DOT_WIDTH],
  output logic signed [47:0] sum
);

  // The lane terms are reduced to a sum and a carry word by 4:2 compressors in one stage, and the
  // carry-propagate adder takes the next. Words are modulo 2^48, which the exact sum fits.
  logic [47:0] wide [DOT_WIDTH];
  logic [47:0] reduced_sum;
  logic [47:0] reduced_carry;
  logic [47:0] saved_sum;
  logic [47:0] saved_carry;

  always_comb begin
    for (int lane = 0; lane < DOT_WIDTH; lane++) begin
      wide[lane] = 48'(terms[lane]);
    end
  end

  generate
    if (DOT_WIDTH == 16) begin : g_sixteen
      logic [47:0] first [8];
      logic [47:0] second [4];

      for (genvar g = 0; g < 4; g++) begin : g_first
        kve_dot_compress u_compress (
          .a(wide[4*g]),
          .b(wide[4*g+1]),
          .c(wide[4*g+2]),
          .d(wide[4*g+3]),
          .sum(first[2*g]),
          .carry(first[2*g+1])
        );
      end

      for (genvar g = 0; g < 2; g++) begin : g_second
        kve_dot_compress u_compress (
          .a(first[4*g]),
          .b(first[4*g+1]),
          .c(first[4*g+2]),
          .d(first[4*g+3]),
          .sum(second[2*g]),
          .carry(second[2*g+1])
        );
      end

      kve_dot_compress u_third (
        .a(second[0]),
        .b(second[1]),
        .c(second[2]),
        .d(second[3]),
        .sum(reduced_sum),
        .carry(reduced_carry)
      );
    end else begin : g_eight
      logic [47:0] first [4];

      for (genvar g = 0; g < 2; g++) begin : g_first
        kve_dot_compress u_compress (
          .a(wide[4*g]),
          .b(wide[4*g+1]),
          .c(wide[4*g+2]),
          .d(wide[4*g+3]),
          .sum(first[2*g]),
          .carry(first[2*g+1])
        );
      end

      kve_dot_compress u_second (
        .a(first[0]),
        .b(first[1]),
        .c(first[2]),
        .d(first[3]),
        .sum(reduced_sum),
        .carry(reduced_carry)
      );
    end
  endgenerate

  always_ff @(posedge clk) begin
    saved_sum <= reduced_sum;
    saved_carry <= reduced_carry;
  end

  always_ff @(posedge clk) begin
    sum <= saved_sum + saved_carry;
  end

endmodule
