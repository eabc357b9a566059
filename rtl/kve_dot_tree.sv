module kve_dot_tree #(
  parameter int DOT_WIDTH = kve_pkg::DOT_WIDTH
) (
  input  logic               clk,
  input  logic signed [42:0] terms [DOT_WIDTH],
  output logic signed [47:0] sum
);

  localparam int FIRST = DOT_WIDTH / 2;
  localparam int SECOND = DOT_WIDTH / 4;

  // The lane terms are reduced to a sum word and a carry word by 4:2 compressors in one stage, and
  // the carry-propagate adder takes the next. Words are modulo 2^48, which the exact sum fits.
  logic [47:0] wide [DOT_WIDTH];
  logic [47:0] first [FIRST];
  logic [47:0] second [SECOND];
  logic [47:0] reduced [2];
  logic [47:0] saved_sum;
  logic [47:0] saved_carry;

  always_comb begin
    for (int lane = 0; lane < DOT_WIDTH; lane++) begin
      wide[lane] = 48'(terms[lane]);
    end
    for (int g = 0; g < DOT_WIDTH / 4; g++) begin
      {first[2*g+1], first[2*g]} = compress(wide[4*g], wide[4*g+1], wide[4*g+2], wide[4*g+3]);
    end
    for (int g = 0; g < DOT_WIDTH / 8; g++) begin
      {second[2*g+1], second[2*g]} = compress(first[4*g], first[4*g+1], first[4*g+2], first[4*g+3]);
    end
  end

  generate
    if (DOT_WIDTH == 16) begin : g_third
      assign {reduced[1], reduced[0]} = compress(second[0], second[1], second[2], second[3]);
    end else begin : g_second
      assign reduced = second;
    end
  endgenerate

  always_ff @(posedge clk) begin
    saved_sum <= reduced[0];
    saved_carry <= reduced[1];
  end

  always_ff @(posedge clk) begin
    sum <= saved_sum + saved_carry;
  end

  // two carry-save steps: four words in, a carry word and a sum word out
  function automatic logic [95:0] compress(input logic [47:0] a, input logic [47:0] b,
                                           input logic [47:0] c, input logic [47:0] d);
    logic [47:0] first_sum;
    logic [47:0] first_carry;
    first_sum = a ^ b ^ c;
    first_carry = (a & b | a & c | b & c) << 1;
    return {(first_sum & first_carry | first_sum & d | first_carry & d) << 1, first_sum ^ first_carry ^ d};
  endfunction

endmodule
