module kve_dot_tree #(
  parameter int DOT_WIDTH = kve_pkg::DOT_WIDTH
) (
  input  logic               clk,
  input  logic signed [42:0] terms [DOT_WIDTH],
  output logic signed [47:0] sum
);

  localparam int GROUPS = DOT_WIDTH / 4;

  logic signed [43:0] pair [DOT_WIDTH/2];
  logic signed [44:0] partial [GROUPS];

  // levels 1 and 2
  always_comb begin
    for (int p = 0; p < DOT_WIDTH / 2; p++) begin
      pair[p] = 44'(terms[2*p]) + 44'(terms[2*p+1]);
    end
  end

  always_ff @(posedge clk) begin
    for (int g = 0; g < GROUPS; g++) begin
      partial[g] <= 45'(pair[2*g]) + 45'(pair[2*g+1]);
    end
  end

  // levels 3 and 4
  generate
    if (GROUPS == 4) begin : g_four
      logic signed [45:0] low;
      logic signed [45:0] high;

      assign low = 46'(partial[0]) + 46'(partial[1]);
      assign high = 46'(partial[2]) + 46'(partial[3]);

      always_ff @(posedge clk) begin
        sum <= 48'(low) + 48'(high);
      end
    end else begin : g_two
      always_ff @(posedge clk) begin
        sum <= 48'(partial[0]) + 48'(partial[1]);
      end
    end
  endgenerate

endmodule
