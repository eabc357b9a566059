module kve_top_reset (
  input  logic clk,
  input  logic rst_n,
  output logic port_enable,
  output logic partition_rst_n,
  output logic local_rst_n,
  output logic reset_active
);

  logic entry_q;
  logic stage1_q;
  logic stage2_q;
  logic local_q;

  // entry register and pipeline
  always_ff @(posedge clk) begin
    entry_q <= rst_n;
    stage1_q <= entry_q;
    stage2_q <= stage1_q;
  end

  // the top's own logic leaves reset with the partitions, whose port register matches this stage
  always_ff @(posedge clk) begin
    local_q <= stage2_q;
  end

  assign port_enable = entry_q;
  assign partition_rst_n = stage2_q;
  assign local_rst_n = local_q;
  assign reset_active = !(entry_q && stage1_q && stage2_q && local_q);

endmodule
