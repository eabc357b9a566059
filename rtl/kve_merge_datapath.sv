module kve_merge_datapath (
  input  logic             clk,
  input  logic [31:0]      old_value,
  input  logic [15:0]      old_factor,
  input  logic [3:0][31:0] bank_values,
  input  logic [3:0][15:0] bank_factors,
  output logic [31:0]      result
);

  logic [31:0]      old_product;
  logic [3:0][31:0] bank_products;
  logic [31:0]      first_sum;
  logic [31:0]      second_sum;
  logic [31:0]      pair_sum;
  logic [3:0][31:0] last_delay;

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
  kve_fp32_add u_add_first (
    .clk(clk),
    .a(old_product),
    .b(bank_products[0]),
    .sum(first_sum)
  );

  kve_fp32_add u_add_second (
    .clk(clk),
    .a(bank_products[1]),
    .b(bank_products[2]),
    .sum(second_sum)
  );

  kve_fp32_add u_add_pair (
    .clk(clk),
    .a(first_sum),
    .b(second_sum),
    .sum(pair_sum)
  );

  // bank 3 term waits for the first two adder levels
  always_ff @(posedge clk) begin
    last_delay[0] <= bank_products[3];
    last_delay[1] <= last_delay[0];
    last_delay[2] <= last_delay[1];
    last_delay[3] <= last_delay[2];
  end

  kve_fp32_add u_add_last (
    .clk(clk),
    .a(pair_sum),
    .b(last_delay[3]),
    .sum(result)
  );

endmodule
