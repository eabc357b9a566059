module kve_tb_monitor (
  input logic         sample,
  input logic         rst_n,
  input logic         axi_sample,
  input logic         axi_rst_n,
  input logic         query_ready,
  input logic         kv_ready [4],
  input logic         out_valid,
  input logic         out_ready,
  input logic [255:0] out_data,
  input logic         out_last,
  input logic         evict_valid,
  input logic [10:0]  evict_slot,
  input logic         evict_last,
  input logic         s_axi_awvalid,
  input logic         s_axi_awready,
  input logic [11:0]  s_axi_awaddr,
  input logic         s_axi_wvalid,
  input logic         s_axi_wready,
  input logic         s_axi_bvalid,
  input logic         s_axi_bready,
  input logic [1:0]   s_axi_bresp,
  input logic         s_axi_arvalid,
  input logic         s_axi_arready,
  input logic         s_axi_rvalid,
  input logic         s_axi_rready,
  input logic [31:0]  s_axi_rdata,
  input logic [1:0]   s_axi_rresp
);

  import kve_tb_pkg::*;

  timeunit 1ns;
  timeprecision 1ps;

  // Each check runs at the bench's sample strobe, which sees the values of the next rising edge.

  // core reset window
  int core_low_edges = 0;
  int core_high_edges = 0;
  bit core_judging = 1'b0;
  bit core_in_reset;

  always @(posedge sample) begin
    if (!rst_n) begin
      core_low_edges <= core_low_edges + 1;
      core_high_edges <= 0;
    end else begin
      core_high_edges <= core_high_edges + 1;
      if (core_low_edges >= 2) begin
        core_judging <= 1'b1;
      end
      if (core_high_edges >= CORE_RESET_PIPELINE) begin
        core_low_edges <= 0;
      end
    end
  end

  // The edge that first samples rst_n low may still complete a transfer, because the design
  // registers rst_n at its entry. From the next edge to the end of the pipeline nothing may move.
  always_comb begin
    core_in_reset = (!rst_n && core_low_edges >= 1) || (rst_n && core_low_edges >= 2 && core_high_edges < CORE_RESET_PIPELINE);
  end

  // core ports low in reset
  always @(posedge sample) begin
    if (core_in_reset) begin
      if (query_ready !== 1'b0) begin
        fail("query_ready is not low while the core is in reset");
      end
      for (int bank = 0; bank < 4; bank++) begin
        if (kv_ready[bank] !== 1'b0) begin
          fail($sformatf("kv%0d_ready is not low while the core is in reset", bank));
        end
      end
      if (out_valid !== 1'b0) begin
        fail("out_valid is not low while the core is in reset");
      end
      if (evict_valid !== 1'b0) begin
        fail("evict_valid is not low while the core is in reset");
      end
    end
  end

  // no unknown outputs
  always @(posedge sample) begin
    if (core_judging && rst_n) begin
      if ($isunknown({query_ready, kv_ready[0], kv_ready[1], kv_ready[2], kv_ready[3], out_valid, evict_valid})) begin
        fail("a core handshake output is unknown");
      end
      if (out_valid && $isunknown({out_data, out_last})) begin
        fail("out_data or out_last is unknown while out_valid is high");
      end
      if (evict_valid && $isunknown({evict_slot, evict_last})) begin
        fail("evict_slot or evict_last is unknown while evict_valid is high");
      end
    end
  end

  // output stream held until taken
  logic         out_pending = 1'b0;
  logic [255:0] out_data_held;
  logic         out_last_held;

  always @(posedge sample) begin
    if (!core_judging || !rst_n || core_in_reset) begin
      out_pending <= 1'b0;
    end else begin
      if (out_pending) begin
        if (!out_valid) begin
          fail("out_valid fell before out_ready took the beat");
        end else if (out_data !== out_data_held || out_last !== out_last_held) begin
          fail("out_data or out_last changed before out_ready took the beat");
        end
      end
      out_pending <= out_valid && !out_ready;
      out_data_held <= out_data;
      out_last_held <= out_last;
    end
  end

  // axi reset window
  int axi_low_edges = 0;
  int axi_high_edges = 0;
  bit axi_judging = 1'b0;
  bit axi_in_reset;
  bit axi_active;

  always @(posedge axi_sample) begin
    if (!axi_rst_n) begin
      axi_low_edges <= axi_low_edges + 1;
      axi_high_edges <= 0;
    end else begin
      axi_high_edges <= axi_high_edges + 1;
      if (axi_low_edges >= 2) begin
        axi_judging <= 1'b1;
      end
      if (axi_high_edges >= 1) begin
        axi_low_edges <= 0;
      end
    end
  end

  always_comb begin
    axi_in_reset = (!axi_rst_n && axi_low_edges >= 1) || (axi_rst_n && axi_low_edges >= 2 && axi_high_edges < 1);
    axi_active = axi_judging && axi_rst_n && !axi_in_reset;
  end

  always @(posedge axi_sample) begin
    if (axi_in_reset) begin
      if ({s_axi_awready, s_axi_wready, s_axi_bvalid, s_axi_arready, s_axi_rvalid} !== 5'b0 || s_axi_rdata !== 32'd0) begin
        fail($sformatf("AXI4-Lite outputs are not low in reset (awready %b wready %b bvalid %b arready %b rvalid %b rdata %08h)",
                       s_axi_awready, s_axi_wready, s_axi_bvalid, s_axi_arready, s_axi_rvalid, s_axi_rdata));
      end
    end
  end

  // axi handshakes and responses
  bit          write_answer_due = 1'b0;
  bit          read_answer_due = 1'b0;
  int          writes_open = 0;
  int          reads_open = 0;
  logic        b_pending = 1'b0;
  logic [1:0]  bresp_held;
  logic        r_pending = 1'b0;
  logic [31:0] rdata_held;
  logic [1:0]  rresp_held;

  always @(posedge axi_sample) begin
    if (!axi_active) begin
      write_answer_due <= 1'b0;
      read_answer_due <= 1'b0;
      writes_open <= 0;
      reads_open <= 0;
      b_pending <= 1'b0;
      r_pending <= 1'b0;
    end else begin
      if ($isunknown({s_axi_awready, s_axi_wready, s_axi_bvalid, s_axi_arready, s_axi_rvalid})) begin
        fail("an AXI4-Lite handshake output is unknown");
      end

      // write channel
      if (s_axi_awready !== s_axi_wready) begin
        fail($sformatf("awready (%b) and wready (%b) differ", s_axi_awready, s_axi_wready));
      end
      if ((s_axi_awvalid && s_axi_awready) != (s_axi_wvalid && s_axi_wready)) begin
        fail("the address and data of a write were taken in different cycles");
      end
      if (s_axi_awvalid && s_axi_wvalid && !s_axi_bvalid && s_axi_awaddr[4:2] != ADDRESS_NEWEST[4:2] && !s_axi_awready) begin
        fail($sformatf("a write to 0x%03h with no response waiting was not taken", s_axi_awaddr));
      end
      if (write_answer_due && !s_axi_bvalid) begin
        fail("no write response in the cycle after the write was taken");
      end
      if (s_axi_bvalid && s_axi_bresp !== 2'b00) begin
        fail($sformatf("write response %b is not OKAY", s_axi_bresp));
      end
      if (b_pending && (!s_axi_bvalid || s_axi_bresp !== bresp_held)) begin
        fail("bvalid or bresp changed before bready took the response");
      end
      if (s_axi_bvalid && s_axi_bready && writes_open + (s_axi_awvalid && s_axi_awready) == 0) begin
        fail("a write response with no write taken");
      end
      writes_open <= writes_open + (s_axi_awvalid && s_axi_awready) - (s_axi_bvalid && s_axi_bready);
      write_answer_due <= s_axi_awvalid && s_axi_awready;
      b_pending <= s_axi_bvalid && !s_axi_bready;
      bresp_held <= s_axi_bresp;

      // read channel
      if (s_axi_arvalid && !s_axi_rvalid && !s_axi_arready) begin
        fail("a read with no response waiting was not taken");
      end
      if (read_answer_due && !s_axi_rvalid) begin
        fail("no read response in the cycle after the read was taken");
      end
      if (s_axi_rvalid && s_axi_rresp !== 2'b00) begin
        fail($sformatf("read response %b is not OKAY", s_axi_rresp));
      end
      if (s_axi_rvalid && $isunknown(s_axi_rdata)) begin
        fail("s_axi_rdata is unknown while rvalid is high");
      end
      if (r_pending && (!s_axi_rvalid || s_axi_rdata !== rdata_held || s_axi_rresp !== rresp_held)) begin
        fail("rvalid, rdata or rresp changed before rready took the response");
      end
      if (s_axi_rvalid && s_axi_rready && reads_open + (s_axi_arvalid && s_axi_arready) == 0) begin
        fail("a read response with no read taken");
      end
      reads_open <= reads_open + (s_axi_arvalid && s_axi_arready) - (s_axi_rvalid && s_axi_rready);
      read_answer_due <= s_axi_arvalid && s_axi_arready;
      r_pending <= s_axi_rvalid && !s_axi_rready;
      rdata_held <= s_axi_rdata;
      rresp_held <= s_axi_rresp;
    end
  end

endmodule
