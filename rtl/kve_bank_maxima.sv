module kve_bank_maxima (
  input  logic        clk,
  input  logic        push,
  input  logic [63:0] push_data,
  input  logic        rotate,
  output logic [63:0] first
);

  logic [63:0] tile [16];

  // tiles enter at the back in round order; the correction rotates them past the front
  always_ff @(posedge clk) begin
    if (push || rotate) begin
      for (int t = 0; t < 15; t++) begin
        tile[t] <= tile[t+1];
      end
      tile[15] <= push ? push_data : tile[0];
    end
  end

  assign first = tile[0];

endmodule
