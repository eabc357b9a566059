`timescale 1ns / 1ps

// The level's netlist is KVE_DUT. The top also has axi_clk, which shifts at the same 10 ns.
module kve_scan_tb;

  parameter int CHAINS = 1;
  parameter int FLOPS = 0;
  parameter int LIMIT = 250;
  localparam int CYCLES = LIMIT + 100;
  localparam real PERIOD = 10.0;

  logic              clk = 1'b0;
  logic              scan_en = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;

`ifdef KVE_AXI
  `KVE_DUT dut (.clk(clk), .axi_clk(clk), .scan_en(scan_en), .scan_in(scan_in), .scan_out(scan_out));
`else
  `KVE_DUT dut (.clk(clk), .scan_en(scan_en), .scan_in(scan_in), .scan_out(scan_out));
`endif

  always #(PERIOD / 2) clk = ~clk;

  logic pattern [CHAINS][CYCLES];
  logic observed [CHAINS][CYCLES];

  // a different pseudo-random pattern on every chain
  initial begin
    logic [31:0] state;

    for (int chain = 0; chain < CHAINS; chain++) begin
      state = 32'h9e3779b9 ^ (chain * 32'h01000193 + 1);
      for (int t = 0; t < CYCLES; t++) begin
        state = state ^ (state << 13);
        state = state ^ (state >> 17);
        state = state ^ (state << 5);
        pattern[chain][t] = state[0];
      end
    end
  end

  // shift: scan_out is sampled and scan_in driven at each falling edge, so the bit seen ahead of
  // rising edge t left scan_in ahead of edge t - length
  initial begin
    int length [CHAINS];
    bit inverted [CHAINS];
    int found;
    int total;
    int longest;
    int broken;
    int misses;

    @(posedge clk);
    for (int t = 0; t < CYCLES; t++) begin
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        observed[chain][t] = scan_out[chain];
        scan_in[chain] = pattern[chain][t];
      end
    end

    // each chain's length is the one delay at which the pattern comes out whole, inverted once
    // for every SDFH on the way, since the cell has only QN
    total = 0;
    longest = 0;
    broken = 0;
    misses = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      length[chain] = 0;
      for (int delay = 1; delay < CYCLES - 64 && length[chain] == 0; delay++) begin
        for (int polarity = 0; polarity < 2 && length[chain] == 0; polarity++) begin
          found = 1;
          for (int t = delay; t < CYCLES && found; t++) begin
            if (observed[chain][t] !== (pattern[chain][t - delay] ^ polarity[0])) begin
              found = 0;
            end
          end
          if (found) begin
            length[chain] = delay;
            inverted[chain] = polarity[0];
          end
        end
      end

      if (length[chain] == 0) begin
        $display("chain %0d: broken, the pattern does not come out of scan_out[%0d]", chain, chain);
        broken++;
        misses++;
        continue;
      end
      $display("chain %0d: %0d flops, %0s", chain, length[chain], inverted[chain] ? "inverted" : "true");
      total += length[chain];
      if (length[chain] > longest) begin
        longest = length[chain];
      end
      if (length[chain] > LIMIT) begin
        $display("chain %0d: %0d flops, limit %0d", chain, length[chain], LIMIT);
        misses++;
      end
      if (inverted[chain] != length[chain][0]) begin
        $display("chain %0d: %0d flops should come out %0s", chain, length[chain],
                 length[chain][0] ? "inverted" : "true");
        misses++;
      end
    end

    $display("chains %0d, broken %0d, flops in chains %0d of %0d, longest %0d", CHAINS, broken, total,
             FLOPS, longest);
    if (total != FLOPS && broken == 0) begin
      $display("%0d of %0d scan flops are in no working chain", FLOPS - total, FLOPS);
      misses++;
    end
    if (misses > 0) begin
      $display("SCAN FAIL %0d misses", misses);
    end else begin
      $display("SCAN PASS");
    end
    $finish;
  end

endmodule
