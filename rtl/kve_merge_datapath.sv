module kve_merge_datapath (
  input  logic             clk,

  input  logic [31:0]      old_value,
  input  logic [15:0]      old_factor,
  input  logic [3:0][31:0] bank_values,
  input  logic [3:0][15:0] bank_factors,
  output logic [31:0]      result,

  input  logic             sum_select,
  input  logic [3:0][31:0] sum_a,
  input  logic [3:0][31:0] sum_b,
  output logic [3:0][31:0] sums
);

  logic [31:0]      old_product;
  logic [3:0][31:0] bank_products;

  // scaled terms
  kve_fp32_mul_bf16 u_scale_old (
    .clk(clk),
    .a(old_value),
    .c(old_factor),
    .product(old_product)
  );

  for (genvar b = 0; b < 4; b++) begin : g_scale
    kve_fp32_mul_bf16 u_scale_bank (
      .clk(clk),
      .a(bank_values[b]),
      .c(bank_factors[b]),
      .product(bank_products[b])
    );
  end

  // sum tree in the specified order
  logic [3:0][31:0] last_delay;
  logic [3:0][31:0] tree_a;
  logic [3:0][31:0] tree_b;

  // bank 3 term waits for two adder levels
  always_ff @(posedge clk) begin
    last_delay <= {last_delay[2:0], bank_products[3]};
  end

  assign tree_a[0] = old_product;
  assign tree_b[0] = bank_products[0];
  assign tree_a[1] = bank_products[1];
  assign tree_b[1] = bank_products[2];
  assign tree_a[2] = sums[0];
  assign tree_b[2] = sums[1];
  assign tree_a[3] = sums[2];
  assign tree_b[3] = last_delay[3];

  // the score sums borrow the adders between steps
  for (genvar k = 0; k < 4; k++) begin : g_add
    kve_fp32_add u_add (
      .clk(clk),
      .a(sum_select ? sum_a[k] : tree_a[k]),
      .b(sum_select ? sum_b[k] : tree_b[k]),
      .sum(sums[k])
    );
  end

  assign result = sums[3];

endmodule
