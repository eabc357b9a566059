module kve_top
  import kve_pkg::*;
(
  // clocks and resets
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   axi_clk,
  input  logic                   axi_rst_n,

  // query
  input  logic                   query_valid,
  output logic                   query_ready,
  input  logic [255:0]           query_data,
  input  logic                   query_last,

  // ingress
  input  logic                   kv0_valid,
  output logic                   kv0_ready,
  input  logic [127:0]           kv0_data,
  input  logic                   kv1_valid,
  output logic                   kv1_ready,
  input  logic [127:0]           kv1_data,
  input  logic                   kv2_valid,
  output logic                   kv2_ready,
  input  logic [127:0]           kv2_data,
  input  logic                   kv3_valid,
  output logic                   kv3_ready,
  input  logic [127:0]           kv3_data,

  // attention output
  output logic                   out_valid,
  input  logic                   out_ready,
  output logic [255:0]           out_data,
  output logic                   out_last,

  // eviction list
  output logic                   evict_valid,
  output logic [10:0]            evict_slot,
  output logic                   evict_last,

  // AXI4-Lite
  input  logic                   s_axi_awvalid,
  output logic                   s_axi_awready,
  input  logic [11:0]            s_axi_awaddr,
  input  logic                   s_axi_wvalid,
  output logic                   s_axi_wready,
  input  logic [31:0]            s_axi_wdata,
  input  logic [3:0]             s_axi_wstrb,
  output logic                   s_axi_bvalid,
  input  logic                   s_axi_bready,
  output logic [1:0]             s_axi_bresp,
  input  logic                   s_axi_arvalid,
  output logic                   s_axi_arready,
  input  logic [11:0]            s_axi_araddr,
  output logic                   s_axi_rvalid,
  input  logic                   s_axi_rready,
  output logic [31:0]            s_axi_rdata,
  output logic [1:0]             s_axi_rresp,

  // scan; the top's own chains are stitched in the flow, so their inputs are unread here
  input  logic                   scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [SCAN_CHAINS-1:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [SCAN_CHAINS-1:0] scan_out
);

  localparam int MERGE_SCAN = BANKS * BANK_CHAINS;
  localparam int TOP_SCAN = MERGE_SCAN + MERGE_CHAINS;
  localparam int TOP_CHAINS = TOP_CLK_CHAINS + TOP_AXI_CHAINS;

  // resets
  logic                   port_enable;
  logic                   partition_rst_n;
  logic                   local_rst_n;
  logic                   reset_active;

  // configuration and status
  logic                   axi_running;
  logic [4:0]             cfg_tiles;
  logic [6:0]             cfg_recent;
  logic [15:0]            cfg_scale;
  logic [39:0]            cfg_keys;
  logic                   newest_request;
  logic [10:0]            newest_slot;
  logic                   newest_acknowledge;
  logic                   newest_busy;
  logic                   newest_toggle;
  logic                   step_active;
  logic                   clear_done;

  // query SRAM
  logic                   slot_take;
  logic                   slot_free;
  logic                   slot_ready;
  logic [1:0]             read_slot;
  logic [4:0]             step_tiles;
  logic [6:0]             step_recent;
  logic [39:0]            step_keys;
  logic [6:0]             boundary_recent;
  logic [39:0]            boundary_keys;
  logic                   read_enable;
  logic [5:0]             read_address;
  logic                   write_enable;
  logic [5:0]             write_address;
  logic [255:0]           write_data;
  logic [255:0]           query_word;

  // broadcast chain, entry b feeds bank b
  logic                   qb_valid [BANKS];
  logic [255:0]           qb_data [BANKS];
  logic                   ctl_start [BANKS];
  logic [4:0]             ctl_round [BANKS];
  logic [4:0]             ctl_tiles [BANKS];
  logic [39:0]            ctl_keys [BANKS];
  logic [3:0]             ctl_wake [BANKS];

  // partition clocks
  logic [BANKS-1:0]       bank_enable;
  logic [BANKS-1:0]       bank_clk;
  logic                   merge_enable;
  logic                   merge_clk;

  // bank results and status
  logic                   res_valid [BANKS];
  logic [1:0]             res_kind [BANKS];
  logic [63:0]            res_data [BANKS];
  logic                   nrm_valid;
  logic [127:0]           nrm_data;
  logic [BANKS-1:0]       valid_seen;
  logic [BANKS-1:0]       kv_ready;
  logic [BANKS-1:0]       bank_keys;
  logic [BANKS-1:0]       bank_values;
  logic [BANKS-1:0]       bank_released;
  logic [BANKS-1:0]       bank_idle;

  // merge status and streams
  logic                   merge_newest_ack;
  logic                   merge_ready;
  logic                   merge_busy;
  logic [5:0]             merge_list_count;
  logic [7:0]             merge_steps;
  logic                   merge_out_valid;
  logic [255:0]           merge_out_data;
  logic                   merge_out_last;
  logic                   merge_out_ready;
  logic                   merge_evict_valid;
  logic [10:0]            merge_evict_slot;
  logic                   merge_evict_last;

  // reset pipeline
  kve_top_reset u_reset (
    .clk(clk),
    .rst_n(rst_n),
    .port_enable(port_enable),
    .partition_rst_n(partition_rst_n),
    .local_rst_n(local_rst_n),
    .reset_active(reset_active)
  );

  // AXI4-Lite registers
  kve_axi_registers u_axi (
    .axi_clk(axi_clk),
    .axi_rst_n(axi_rst_n),
    .s_axi_awvalid(s_axi_awvalid),
    .s_axi_awready(s_axi_awready),
    .s_axi_awaddr(s_axi_awaddr),
    .s_axi_wvalid(s_axi_wvalid),
    .s_axi_wready(s_axi_wready),
    .s_axi_wdata(s_axi_wdata),
    .s_axi_wstrb(s_axi_wstrb),
    .s_axi_bvalid(s_axi_bvalid),
    .s_axi_bready(s_axi_bready),
    .s_axi_bresp(s_axi_bresp),
    .s_axi_arvalid(s_axi_arvalid),
    .s_axi_arready(s_axi_arready),
    .s_axi_araddr(s_axi_araddr),
    .s_axi_rvalid(s_axi_rvalid),
    .s_axi_rready(s_axi_rready),
    .s_axi_rdata(s_axi_rdata),
    .s_axi_rresp(s_axi_rresp),
    .status_clear_done(clear_done),
    .status_step_active(step_active),
    .status_list_count(merge_list_count),
    .status_steps(merge_steps),
    .newest_request(newest_request),
    .newest_slot(newest_slot),
    .newest_acknowledge(newest_acknowledge),
    .newest_busy(newest_busy),
    .running(axi_running),
    .tiles(cfg_tiles),
    .recent(cfg_recent),
    .scale(cfg_scale),
    .keys(cfg_keys)
  );

  // newest-slot command into the clk domain
  kve_top_newest u_newest (
    .clk(clk),
    .rst_n(local_rst_n),
    .reset_active(reset_active),
    .request(newest_request),
    .axi_running(axi_running),
    .acknowledge(newest_acknowledge),
    .busy(newest_busy),
    .merge_request(newest_toggle),
    .merge_acknowledge(merge_newest_ack)
  );

  // query front end
  kve_top_query u_query (
    .clk(clk),
    .rst_n(local_rst_n),
    .port_enable(port_enable),
    .query_valid(query_valid),
    .query_ready(query_ready),
    .query_data(query_data),
    .query_last(query_last),
    .scale(cfg_scale),
    .tiles(cfg_tiles),
    .recent(cfg_recent),
    .keys(cfg_keys),
    .slot_take(slot_take),
    .slot_free(slot_free),
    .slot_ready(slot_ready),
    .read_slot(read_slot),
    .step_tiles(step_tiles),
    .step_recent(step_recent),
    .step_keys(step_keys),
    .read_enable(read_enable),
    .write_enable(write_enable),
    .write_address(write_address),
    .write_data(write_data)
  );

  // query SRAM, reads on the broadcast schedule and writes in the cycles between
  kve_sram_64x256 u_query_ram (
    .clk(clk),
    .enable(read_enable || write_enable),
    .write(write_enable),
    .address(read_enable ? read_address : write_address),
    .write_data(write_data),
    .read_data(query_word)
  );

  // assertions only: a state from before the first reset is not judged
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (reset_active) begin
      reset_seen <= 1'b1;
    end
  end

  assert property (@(posedge clk) disable iff (reset_active || !reset_seen) !(read_enable && write_enable));

  // round controller
  kve_round_control u_round (
    .clk(clk),
    .rst_n(local_rst_n),
    .tiles(step_tiles),
    .recent(step_recent),
    .keys(step_keys),
    .bank_keys(bank_keys),
    .bank_values(bank_values),
    .bank_released(bank_released),
    .merge_ready(merge_ready),
    .slot_ready(slot_ready),
    .read_slot(read_slot),
    .read_data(query_word),
    .slot_take(slot_take),
    .slot_free(slot_free),
    .read_enable(read_enable),
    .read_address(read_address),
    .step_active(step_active),
    .clear_done(clear_done),
    .qb_valid(qb_valid[0]),
    .qb_data(qb_data[0]),
    .ctl_start(ctl_start[0]),
    .ctl_round(ctl_round[0]),
    .ctl_tiles(ctl_tiles[0]),
    .ctl_keys(ctl_keys[0]),
    .merge_step_parity(merge_steps[0]),
    .boundary_recent(boundary_recent),
    .boundary_keys(boundary_keys)
  );

  // clock gate enables and wake
  kve_top_gating u_gating (
    .clk(clk),
    .reset_active(reset_active),
    .step_active(step_active),
    .bank_idle(bank_idle),
    .bank_released(bank_released),
    .kv_valid(valid_seen),
    .merge_busy(merge_busy),
    .newest_pending(newest_request || newest_busy),
    .bank_enable(bank_enable),
    .merge_enable(merge_enable),
    .wake(ctl_wake[0])
  );

  kve_clock_gate u_gate_bank0 (
    .clk(clk),
    .enable(bank_enable[0]),
    .test_enable(scan_en),
    .gated_clk(bank_clk[0])
  );

  kve_clock_gate u_gate_bank1 (
    .clk(clk),
    .enable(bank_enable[1]),
    .test_enable(scan_en),
    .gated_clk(bank_clk[1])
  );

  kve_clock_gate u_gate_bank2 (
    .clk(clk),
    .enable(bank_enable[2]),
    .test_enable(scan_en),
    .gated_clk(bank_clk[2])
  );

  kve_clock_gate u_gate_bank3 (
    .clk(clk),
    .enable(bank_enable[3]),
    .test_enable(scan_en),
    .gated_clk(bank_clk[3])
  );

  kve_clock_gate u_gate_merge (
    .clk(clk),
    .enable(merge_enable),
    .test_enable(scan_en),
    .gated_clk(merge_clk)
  );

  // banks
  kve_bank u_bank0 (
    .clk(bank_clk[0]),
    .rst_n(partition_rst_n),
    .qb_in_valid(qb_valid[0]),
    .qb_in_data(qb_data[0]),
    .ctl_in_start(ctl_start[0]),
    .ctl_in_round(ctl_round[0]),
    .ctl_in_tiles(ctl_tiles[0]),
    .ctl_in_keys(ctl_keys[0]),
    .ctl_in_wake(ctl_wake[0]),
    .qb_out_valid(qb_valid[1]),
    .qb_out_data(qb_data[1]),
    .ctl_out_start(ctl_start[1]),
    .ctl_out_round(ctl_round[1]),
    .ctl_out_tiles(ctl_tiles[1]),
    .ctl_out_keys(ctl_keys[1]),
    .ctl_out_wake(ctl_wake[1]),
    .res_valid(res_valid[0]),
    .res_kind(res_kind[0]),
    .res_data(res_data[0]),
    .nrm_valid(nrm_valid),
    .nrm_data(nrm_data),
    .kv_valid(kv0_valid),
    .kv_ready(kv_ready[0]),
    .kv_data(kv0_data),
    .sts_keys(bank_keys[0]),
    .sts_values(bank_values[0]),
    .sts_released(bank_released[0]),
    .sts_idle(bank_idle[0]),
    .scan_en(scan_en),
    .scan_in(scan_in[0*BANK_CHAINS +: BANK_CHAINS]),
    .scan_out(scan_out[0*BANK_CHAINS +: BANK_CHAINS])
  );

  kve_bank u_bank1 (
    .clk(bank_clk[1]),
    .rst_n(partition_rst_n),
    .qb_in_valid(qb_valid[1]),
    .qb_in_data(qb_data[1]),
    .ctl_in_start(ctl_start[1]),
    .ctl_in_round(ctl_round[1]),
    .ctl_in_tiles(ctl_tiles[1]),
    .ctl_in_keys(ctl_keys[1]),
    .ctl_in_wake(ctl_wake[1]),
    .qb_out_valid(qb_valid[2]),
    .qb_out_data(qb_data[2]),
    .ctl_out_start(ctl_start[2]),
    .ctl_out_round(ctl_round[2]),
    .ctl_out_tiles(ctl_tiles[2]),
    .ctl_out_keys(ctl_keys[2]),
    .ctl_out_wake(ctl_wake[2]),
    .res_valid(res_valid[1]),
    .res_kind(res_kind[1]),
    .res_data(res_data[1]),
    .nrm_valid(nrm_valid),
    .nrm_data(nrm_data),
    .kv_valid(kv1_valid),
    .kv_ready(kv_ready[1]),
    .kv_data(kv1_data),
    .sts_keys(bank_keys[1]),
    .sts_values(bank_values[1]),
    .sts_released(bank_released[1]),
    .sts_idle(bank_idle[1]),
    .scan_en(scan_en),
    .scan_in(scan_in[1*BANK_CHAINS +: BANK_CHAINS]),
    .scan_out(scan_out[1*BANK_CHAINS +: BANK_CHAINS])
  );

  kve_bank u_bank2 (
    .clk(bank_clk[2]),
    .rst_n(partition_rst_n),
    .qb_in_valid(qb_valid[2]),
    .qb_in_data(qb_data[2]),
    .ctl_in_start(ctl_start[2]),
    .ctl_in_round(ctl_round[2]),
    .ctl_in_tiles(ctl_tiles[2]),
    .ctl_in_keys(ctl_keys[2]),
    .ctl_in_wake(ctl_wake[2]),
    .qb_out_valid(qb_valid[3]),
    .qb_out_data(qb_data[3]),
    .ctl_out_start(ctl_start[3]),
    .ctl_out_round(ctl_round[3]),
    .ctl_out_tiles(ctl_tiles[3]),
    .ctl_out_keys(ctl_keys[3]),
    .ctl_out_wake(ctl_wake[3]),
    .res_valid(res_valid[2]),
    .res_kind(res_kind[2]),
    .res_data(res_data[2]),
    .nrm_valid(nrm_valid),
    .nrm_data(nrm_data),
    .kv_valid(kv2_valid),
    .kv_ready(kv_ready[2]),
    .kv_data(kv2_data),
    .sts_keys(bank_keys[2]),
    .sts_values(bank_values[2]),
    .sts_released(bank_released[2]),
    .sts_idle(bank_idle[2]),
    .scan_en(scan_en),
    .scan_in(scan_in[2*BANK_CHAINS +: BANK_CHAINS]),
    .scan_out(scan_out[2*BANK_CHAINS +: BANK_CHAINS])
  );

  // bank 3 is the east end of the broadcast chain, so its east outputs stay open
  /* verilator lint_off PINCONNECTEMPTY */
  kve_bank u_bank3 (
    .clk(bank_clk[3]),
    .rst_n(partition_rst_n),
    .qb_in_valid(qb_valid[3]),
    .qb_in_data(qb_data[3]),
    .ctl_in_start(ctl_start[3]),
    .ctl_in_round(ctl_round[3]),
    .ctl_in_tiles(ctl_tiles[3]),
    .ctl_in_keys(ctl_keys[3]),
    .ctl_in_wake(ctl_wake[3]),
    .qb_out_valid(),
    .qb_out_data(),
    .ctl_out_start(),
    .ctl_out_round(),
    .ctl_out_tiles(),
    .ctl_out_keys(),
    .ctl_out_wake(),
    .res_valid(res_valid[3]),
    .res_kind(res_kind[3]),
    .res_data(res_data[3]),
    .nrm_valid(nrm_valid),
    .nrm_data(nrm_data),
    .kv_valid(kv3_valid),
    .kv_ready(kv_ready[3]),
    .kv_data(kv3_data),
    .sts_keys(bank_keys[3]),
    .sts_values(bank_values[3]),
    .sts_released(bank_released[3]),
    .sts_idle(bank_idle[3]),
    .scan_en(scan_en),
    .scan_in(scan_in[3*BANK_CHAINS +: BANK_CHAINS]),
    .scan_out(scan_out[3*BANK_CHAINS +: BANK_CHAINS])
  );
  /* verilator lint_on PINCONNECTEMPTY */

  // ingress ready masked from the first reset cycle
  kve_top_ingress u_ingress0 (
    .clk(clk),
    .rst_n(rst_n),
    .kv_valid(kv0_valid),
    .bank_ready(kv_ready[0]),
    .kv_ready(kv0_ready),
    .valid_seen(valid_seen[0])
  );

  kve_top_ingress u_ingress1 (
    .clk(clk),
    .rst_n(rst_n),
    .kv_valid(kv1_valid),
    .bank_ready(kv_ready[1]),
    .kv_ready(kv1_ready),
    .valid_seen(valid_seen[1])
  );

  kve_top_ingress u_ingress2 (
    .clk(clk),
    .rst_n(rst_n),
    .kv_valid(kv2_valid),
    .bank_ready(kv_ready[2]),
    .kv_ready(kv2_ready),
    .valid_seen(valid_seen[2])
  );

  kve_top_ingress u_ingress3 (
    .clk(clk),
    .rst_n(rst_n),
    .kv_valid(kv3_valid),
    .bank_ready(kv_ready[3]),
    .kv_ready(kv3_ready),
    .valid_seen(valid_seen[3])
  );

  // merge
  kve_merge u_merge (
    .clk(merge_clk),
    .rst_n(partition_rst_n),
    .res0_valid(res_valid[0]),
    .res0_kind(res_kind[0]),
    .res0_data(res_data[0]),
    .res1_valid(res_valid[1]),
    .res1_kind(res_kind[1]),
    .res1_data(res_data[1]),
    .res2_valid(res_valid[2]),
    .res2_kind(res_kind[2]),
    .res2_data(res_data[2]),
    .res3_valid(res_valid[3]),
    .res3_kind(res_kind[3]),
    .res3_data(res_data[3]),
    .nrm_valid(nrm_valid),
    .nrm_data(nrm_data),
    .cfg_recent(boundary_recent),
    .cfg_keys(boundary_keys),
    .cfg_newest_req(newest_toggle),
    .cfg_newest_slot(newest_slot),
    .sts_newest_ack(merge_newest_ack),
    .sts_ready(merge_ready),
    .sts_busy(merge_busy),
    .sts_list_count(merge_list_count),
    .sts_steps(merge_steps),
    .out_valid(merge_out_valid),
    .out_data(merge_out_data),
    .out_last(merge_out_last),
    .out_ready(merge_out_ready),
    .evict_valid(merge_evict_valid),
    .evict_slot(merge_evict_slot),
    .evict_last(merge_evict_last),
    .scan_en(scan_en),
    .scan_in(scan_in[MERGE_SCAN +: MERGE_CHAINS]),
    .scan_out(scan_out[MERGE_SCAN +: MERGE_CHAINS])
  );

  // output and eviction pipelines
  kve_top_output u_output (
    .clk(clk),
    .rst_n(local_rst_n),
    .port_enable(port_enable),
    .merge_out_valid(merge_out_valid),
    .merge_out_data(merge_out_data),
    .merge_out_last(merge_out_last),
    .merge_out_ready(merge_out_ready),
    .out_valid(out_valid),
    .out_ready(out_ready),
    .out_data(out_data),
    .out_last(out_last),
    .merge_evict_valid(merge_evict_valid),
    .merge_evict_slot(merge_evict_slot),
    .merge_evict_last(merge_evict_last),
    .evict_valid(evict_valid),
    .evict_slot(evict_slot),
    .evict_last(evict_last)
  );

  // the top's own chains
  assign scan_out[TOP_SCAN +: TOP_CHAINS] = '0;

endmodule
