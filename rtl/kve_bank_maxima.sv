module kve_bank_maxima (
  input  logic        clk,
  input  logic        reset,
  input  logic        push,
  input  logic [63:0] push_data,
  input  logic        rotate,
  output logic [63:0] first
);

  logic        shift;
  logic        enter;
  logic [15:0][63:0] tile;

  // The move is registered because it fans out to all 1,024 bits. The pushed maxima stay valid for
  // the rest of the round, and the correction leaves a cycle after each rotation.
  always_ff @(posedge clk) begin
    if (reset) begin
      shift <= 1'b0;
      enter <= 1'b0;
    end else begin
      shift <= push || rotate;
      enter <= push;
    end
  end

  // tiles enter at the back in round order; the correction rotates them past the front
  always_ff @(posedge clk) begin
    if (shift) begin
      for (int t = 0; t < 15; t++) begin
        tile[t] <= tile[t+1];
      end
      tile[15] <= enter ? push_data : tile[0];
    end
  end

  assign first = tile[0];

endmodule
