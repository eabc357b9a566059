module kve_top_newest (
  input  logic clk,
  input  logic rst_n,
  input  logic reset_active,

  // AXI4-Lite side, level request and level acknowledge
  input  logic request,
  input  logic axi_running,
  output logic acknowledge,
  output logic busy,

  // merge side, toggle request and copied acknowledge
  output logic merge_request,
  input  logic merge_acknowledge
);

  logic toggle_q;
  logic sent_q;
  logic acknowledge_q;

  // A request raised in the same cycle as the AXI4-Lite reset belongs to a write that is never
  // answered, so it is not sent.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      toggle_q <= 1'b0;
      sent_q <= 1'b0;
      acknowledge_q <= 1'b0;
    end else begin
      if (!sent_q && !acknowledge_q && request && axi_running) begin
        toggle_q <= !toggle_q;
        sent_q <= 1'b1;
      end
      if (sent_q && merge_acknowledge == toggle_q) begin
        sent_q <= 1'b0;
        acknowledge_q <= 1'b1;
      end
      if (acknowledge_q && !request) begin
        acknowledge_q <= 1'b0;
      end
    end
  end

  // Merge loses a held command with its reset, so the AXI4-Lite side keeps the request while any
  // reset stage is active and the command is sent again afterwards.
  assign acknowledge = acknowledge_q && !reset_active;
  assign busy = sent_q || acknowledge_q;
  assign merge_request = toggle_q;

endmodule
