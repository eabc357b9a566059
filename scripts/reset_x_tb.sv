`timescale 1ns / 1ps

module kve_reset_x_tb;

  parameter int CHAINS = 1;
  parameter int WATCH_CYCLES = 400;
  localparam real PERIOD = 1.176;
  localparam int CORE_RESET_CYCLES = 16;
  localparam int AXI_RESET_CYCLES = 4;

  logic clk = 1'b0;
  logic axi_clk = 1'b0;
  logic rst_n = 1'b0;
  logic axi_rst_n = 1'b0;

  // inputs idle and known; every flop and SRAM word starts unknown
  logic               query_valid = 1'b0;
  logic [255:0]       query_data = '0;
  logic               query_last = 1'b0;
  logic [3:0]         kv_valid = '0;
  logic [3:0][127:0]  kv_data = '0;
  logic               out_ready = 1'b1;
  logic               s_axi_awvalid = 1'b0;
  logic [11:0]        s_axi_awaddr = '0;
  logic               s_axi_wvalid = 1'b0;
  logic [31:0]        s_axi_wdata = '0;
  logic [3:0]         s_axi_wstrb = '0;
  logic               s_axi_bready = 1'b1;
  logic               s_axi_arvalid = 1'b0;
  logic [11:0]        s_axi_araddr = '0;
  logic               s_axi_rready = 1'b1;
  logic               scan_en = 1'b0;
  logic [CHAINS-1:0]  scan_in = '0;

  wire                query_ready;
  wire  [3:0]         kv_ready;
  wire                out_valid;
  wire  [255:0]       out_data;
  wire                out_last;
  wire                evict_valid;
  wire  [10:0]        evict_slot;
  wire                evict_last;
  wire                s_axi_awready;
  wire                s_axi_wready;
  wire                s_axi_bvalid;
  wire  [1:0]         s_axi_bresp;
  wire                s_axi_arready;
  wire                s_axi_rvalid;
  wire  [31:0]        s_axi_rdata;
  wire  [1:0]         s_axi_rresp;
  wire  [CHAINS-1:0]  scan_out;

  kve_top dut (
    .clk(clk), .axi_clk(axi_clk), .rst_n(rst_n), .axi_rst_n(axi_rst_n),
    .query_valid(query_valid), .query_ready(query_ready), .query_data(query_data), .query_last(query_last),
    .kv0_valid(kv_valid[0]), .kv0_ready(kv_ready[0]), .kv0_data(kv_data[0]),
    .kv1_valid(kv_valid[1]), .kv1_ready(kv_ready[1]), .kv1_data(kv_data[1]),
    .kv2_valid(kv_valid[2]), .kv2_ready(kv_ready[2]), .kv2_data(kv_data[2]),
    .kv3_valid(kv_valid[3]), .kv3_ready(kv_ready[3]), .kv3_data(kv_data[3]),
    .out_valid(out_valid), .out_ready(out_ready), .out_data(out_data), .out_last(out_last),
    .evict_valid(evict_valid), .evict_slot(evict_slot), .evict_last(evict_last),
    .s_axi_awvalid(s_axi_awvalid), .s_axi_awready(s_axi_awready), .s_axi_awaddr(s_axi_awaddr),
    .s_axi_wvalid(s_axi_wvalid), .s_axi_wready(s_axi_wready), .s_axi_wdata(s_axi_wdata),
    .s_axi_wstrb(s_axi_wstrb), .s_axi_bvalid(s_axi_bvalid), .s_axi_bready(s_axi_bready),
    .s_axi_bresp(s_axi_bresp), .s_axi_arvalid(s_axi_arvalid), .s_axi_arready(s_axi_arready),
    .s_axi_araddr(s_axi_araddr), .s_axi_rvalid(s_axi_rvalid), .s_axi_rready(s_axi_rready),
    .s_axi_rdata(s_axi_rdata), .s_axi_rresp(s_axi_rresp),
    .scan_en(scan_en), .scan_in(scan_in), .scan_out(scan_out)
  );

  // axi_clk rises with every other rising edge of clk
  initial begin
    forever begin
      clk = 1'b1;
      axi_clk = ~axi_clk;
      #(PERIOD / 2);
      clk = 1'b0;
      #(PERIOD / 2);
    end
  end

  // Control outputs, one bit each. evict_slot is the list's payload, qualified by evict_valid, so
  // it is not judged: it holds merge's slot, which is unknown until merge emits its first list.
  wire [17:0] control = {query_ready, kv_ready, out_valid, out_last, evict_valid, evict_last,
                         s_axi_awready, s_axi_wready, s_axi_bvalid, s_axi_bresp, s_axi_arready,
                         s_axi_rvalid, s_axi_rresp};
  string names [18] = '{"query_ready", "kv3_ready", "kv2_ready", "kv1_ready", "kv0_ready", "out_valid",
                        "out_last", "evict_valid", "evict_last",
                        "s_axi_awready", "s_axi_wready", "s_axi_bvalid", "s_axi_bresp[1]",
                        "s_axi_bresp[0]", "s_axi_arready", "s_axi_rvalid", "s_axi_rresp[1]",
                        "s_axi_rresp[0]"};

  // Both resets start together at their minimum lengths. The clk domain leaves reset on edge
  // L + 4 of the specification's sequence, and every control output is judged at each falling
  // edge from then on.
  initial begin
    int unknown [18];
    int first [18];
    int misses;

    for (int bit_index = 0; bit_index < 18; bit_index++) begin
      unknown[bit_index] = 0;
      first[bit_index] = -1;
    end

    repeat (2 * AXI_RESET_CYCLES) @(negedge clk);
    axi_rst_n = 1'b1;
    repeat (CORE_RESET_CYCLES - 2 * AXI_RESET_CYCLES) @(negedge clk);
    rst_n = 1'b1;
    repeat (4) @(negedge clk);

    for (int cycle = 0; cycle < WATCH_CYCLES; cycle++) begin
      @(negedge clk);
      for (int bit_index = 0; bit_index < 18; bit_index++) begin
        if (control[17 - bit_index] !== 1'b0 && control[17 - bit_index] !== 1'b1) begin
          unknown[bit_index]++;
          if (first[bit_index] < 0) begin
            first[bit_index] = cycle;
          end
        end
      end
    end

    misses = 0;
    for (int bit_index = 0; bit_index < 18; bit_index++) begin
      if (unknown[bit_index] > 0) begin
        $display("%0s unknown in %0d of %0d cycles after reset, first in cycle %0d", names[bit_index],
                 unknown[bit_index], WATCH_CYCLES, first[bit_index]);
        misses++;
      end
    end
    $display("control outputs: %0d of 18 bits unknown after reset, %0d cycles watched", misses, WATCH_CYCLES);
    if (misses > 0) begin
      $display("RESET FAIL %0d unknown control outputs", misses);
    end else begin
      $display("RESET PASS");
    end
    $finish;
  end

endmodule
