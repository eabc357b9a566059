module kve_top_ingress (
  input  logic clk,
  input  logic rst_n,
  input  logic kv_valid,
  input  logic bank_ready,
  output logic kv_ready,
  output logic valid_seen
);

  logic enable_q;
  logic valid_q;

  // One copy of the reset entry register for each bank, so that the ready mask sits beside the
  // bank's ingress pins. The wake logic sees the valid one cycle late, which the parked bank
  // tolerates because it keeps kv_ready low until it is woken.
  always_ff @(posedge clk) begin
    enable_q <= rst_n;
    valid_q <= kv_valid;
  end

  assign kv_ready = bank_ready && enable_q;
  assign valid_seen = valid_q;

endmodule
