module kve_dot_lane (
  input  logic               clk,
  input  logic               a_sign,
  input  logic [7:0]         a_significand,
  input  logic [4:0]         a_shift,
  input  logic [7:0]         b,
  output logic signed [42:0] term
);

  logic               b_normal;
  logic [3:0]         b_significand;
  logic [3:0]         b_shift;
  logic [11:0]        magnitude;
  logic signed [12:0] product;
  logic [4:0]         shift;

  // decode and multiply
  assign b_normal = b[6:3] != 4'd0;
  assign b_significand = {b_normal, b[2:0]};
  assign b_shift = b_normal ? b[6:3] - 4'd1 : 4'd0;
  assign magnitude = a_significand * b_significand;

  always_ff @(posedge clk) begin
    product <= a_sign ^ b[7] ? -$signed({1'b0, magnitude}) : $signed({1'b0, magnitude});
    shift <= a_shift + 5'(b_shift);
  end

  // align to the fixed-point word, in the adder tree's first stage
  assign term = 43'(product) <<< shift;

endmodule
