module kve_top_gating
  import kve_pkg::*;
(
  input  logic             clk,
  input  logic             reset_active,
  input  logic             step_active,
  input  logic [BANKS-1:0] bank_idle,
  input  logic [BANKS-1:0] bank_released,
  input  logic [BANKS-1:0] kv_valid,
  input  logic             merge_busy,
  input  logic             newest_pending,
  output logic [BANKS-1:0] bank_enable,
  output logic             merge_enable,
  output logic [BANKS-1:0] wake
);

  // Merge reports work a few cycles after a result beat reaches its input register, so its gate
  // stays on for this many cycles after the last reason to run.
  localparam int MERGE_HOLD = 8;
  localparam int HOLD_BITS = $clog2(MERGE_HOLD + 1);

  logic [BANKS-1:0] demand;
  logic [BANKS-1:0] running;
  logic [BANKS-1:0] bank_on;
  logic             merge_demand;
  logic [HOLD_BITS-1:0] hold_q;
  logic [BANKS-1:0] bank_enable_q;
  logic             merge_enable_q;
  logic [BANKS-1:0] wake_q;

  // banks
  assign demand = {BANKS{step_active}} | kv_valid;
  assign running = demand | ~bank_idle;

  // ctl_ reaches a bank only through the banks west of it
  for (genvar bank = 0; bank < BANKS; bank++) begin : gen_bank
    assign bank_on[bank] = reset_active || |running[BANKS-1:bank];
  end

  always_ff @(posedge clk) begin
    bank_enable_q <= bank_on;
    wake_q <= bank_idle & demand;
  end

  // merge
  assign merge_demand = reset_active || step_active || merge_busy || newest_pending || !(&bank_released);

  always_ff @(posedge clk) begin
    if (merge_demand) begin
      hold_q <= HOLD_BITS'(MERGE_HOLD);
    end else if (hold_q != '0) begin
      hold_q <= hold_q - 1'b1;
    end
    merge_enable_q <= merge_demand || hold_q != '0;
  end

  assign bank_enable = bank_enable_q;
  assign merge_enable = merge_enable_q;
  assign wake = wake_q;

endmodule
