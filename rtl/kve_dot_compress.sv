module kve_dot_compress (
  input  logic [47:0] a,
  input  logic [47:0] b,
  input  logic [47:0] c,
  input  logic [47:0] d,
  output logic [47:0] sum,
  output logic [47:0] carry
);

  logic [47:0] first_sum;
  logic [47:0] first_carry;

  // two carry-save steps, modulo 2^48
  assign first_sum = a ^ b ^ c;
  assign first_carry = (a & b | a & c | b & c) << 1;
  assign sum = first_sum ^ first_carry ^ d;
  assign carry = (first_sum & first_carry | first_sum & d | first_carry & d) << 1;

endmodule
