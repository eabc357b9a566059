module kve_bank_tb;

  parameter int DOT_WIDTH = 16;

  localparam int ROUND_CYCLES = 32768 / DOT_WIDTH;
  localparam int PHASE_CYCLES = ROUND_CYCLES / 2;
  localparam int CHUNKS = 128 / DOT_WIDTH;
  localparam int MAX_BEATS = 8192;
  localparam int MAX_RESULTS = 4096;
  localparam int TIMEOUT = 200000;

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         qb_in_valid = 1'b0;
  logic [255:0] qb_in_data = '0;
  logic         ctl_in_start = 1'b0;
  logic [4:0]   ctl_in_round = '0;
  logic [4:0]   ctl_in_tiles = '0;
  logic [39:0]  ctl_in_keys = '0;
  logic [3:0]   ctl_in_wake = '0;
  logic         nrm_valid = 1'b0;
  logic [127:0] nrm_data = '0;
  logic         kv_valid = 1'b0;
  logic [127:0] kv_data = '0;
  logic         qb_out_valid;
  logic [255:0] qb_out_data;
  logic         ctl_out_start;
  logic [4:0]   ctl_out_round;
  logic [4:0]   ctl_out_tiles;
  logic [39:0]  ctl_out_keys;
  logic [3:0]   ctl_out_wake;
  logic         res_valid;
  logic [1:0]   res_kind;
  logic [63:0]  res_data;
  logic         sts_keys;
  logic         sts_values;
  logic         sts_released;
  logic         sts_idle;
  logic         kv_ready;
  logic [15:0]  scan_out;

  kve_bank #(
    .DOT_WIDTH(DOT_WIDTH)
  ) dut (
    .clk(clk),
    .rst_n(rst_n),
    .qb_in_valid(qb_in_valid),
    .qb_in_data(qb_in_data),
    .ctl_in_start(ctl_in_start),
    .ctl_in_round(ctl_in_round),
    .ctl_in_tiles(ctl_in_tiles),
    .ctl_in_keys(ctl_in_keys),
    .ctl_in_wake(ctl_in_wake),
    .qb_out_valid(qb_out_valid),
    .qb_out_data(qb_out_data),
    .ctl_out_start(ctl_out_start),
    .ctl_out_round(ctl_out_round),
    .ctl_out_tiles(ctl_out_tiles),
    .ctl_out_keys(ctl_out_keys),
    .ctl_out_wake(ctl_out_wake),
    .res_valid(res_valid),
    .res_kind(res_kind),
    .res_data(res_data),
    .nrm_valid(nrm_valid),
    .nrm_data(nrm_data),
    .sts_keys(sts_keys),
    .sts_values(sts_values),
    .sts_released(sts_released),
    .sts_idle(sts_idle),
    .kv_valid(kv_valid),
    .kv_ready(kv_ready),
    .kv_data(kv_data),
    .scan_en(1'b0),
    .scan_in(16'd0),
    .scan_out(scan_out)
  );

  always #1 clk = !clk;

  // vectors
  logic [15:0]  params [16];
  logic [255:0] query [64];
  logic [127:0] beats [MAX_BEATS];
  logic [127:0] normalization [8];
  logic [67:0]  statistics [64];
  logic [67:0]  partials [MAX_RESULTS];
  logic [67:0]  increments [256];
  logic [63:0]  scores [512];
  logic [63:0]  probabilities [512];
  logic [31:0]  counts [4];

  int           cycle_count = 0;
  int           passed = 0;
  int           failed = 0;
  int           result_index [3] = '{0, 0, 0};
  int           beat_index = 0;
  int           step = 0;
  int           round_number = 0;
  int           start_cycle = 0;
  int           step_tile_base [4];
  int           first_stat = -1;
  int           first_part = -1;
  int           first_incr = -1;
  int           last_incr = -1;
  int           drain_start = -1;
  int           stat_last_seen = 0;
  int           steps_done = 0;
  logic         ingress_pause = 1'b0;
  logic         released_last = 1'b0;

  task automatic check(input string what, input logic [67:0] seen, input logic [67:0] expected);
    if (seen === expected) begin
      passed++;
    end else begin
      failed++;
      if (failed < 20) begin
        $display("MISMATCH %s at cycle %0d: seen %h expected %h", what, cycle_count, seen, expected);
      end
    end
  endtask

  initial begin
    string directory;
    if (!$value$plusargs("vectors=%s", directory)) begin
      directory = "build/bank_rtl/unit/w16";
    end
    $readmemh({directory, "/params.hex"}, params);
    $readmemh({directory, "/query.hex"}, query);
    $readmemh({directory, "/kv.hex"}, beats);
    $readmemh({directory, "/nrm.hex"}, normalization);
    $readmemh({directory, "/statistics.hex"}, statistics);
    $readmemh({directory, "/partials.hex"}, partials);
    $readmemh({directory, "/increments.hex"}, increments);
    $readmemh({directory, "/scores.hex"}, scores);
    $readmemh({directory, "/probabilities.hex"}, probabilities);
    $readmemh({directory, "/counts.hex"}, counts);
    step_tile_base[0] = 0;
    for (int s = 1; s < 4; s++) begin
      step_tile_base[s] = step_tile_base[s-1] + (s <= int'(params[0]) ? int'(params[2*s-1]) : 0);
    end
  end

  always @(posedge clk) begin
    cycle_count <= cycle_count + 1;
    if (cycle_count > TIMEOUT) begin
      $display("BENCH FAIL watchdog at cycle %0d, beat %0d", cycle_count, beat_index);
      $finish;
    end
  end

  // reset: every status and handshake output low
  initial begin
    repeat (6) @(negedge clk);
    check("reset kv_ready", 68'(kv_ready), 68'(0));
    check("reset res_valid", 68'(res_valid), 68'(0));
    check("reset status", 68'({sts_keys, sts_values, sts_released, sts_idle}), 68'(0));
    rst_n = 1'b1;
  end

  // ingress with random gaps, valid held until taken
  initial begin
    int seed = 7;
    logic taken = 1'b0;
    @(posedge rst_n);
    forever begin
      @(negedge clk);
      if (taken) begin
        beat_index++;
        kv_valid = 1'b0;
      end
      if (!kv_valid && beat_index < int'(counts[0]) && !ingress_pause && $urandom(seed) % 4 != 0) begin
        kv_valid = 1'b1;
        kv_data = beats[beat_index];
      end
      seed = seed + 1;
      taken = kv_valid && kv_ready;
    end
  end

  // rounds: start when the bank holds what the round needs and a round time has passed
  initial begin
    int tiles;
    int keys;
    int chunk;
    int head;
    @(posedge rst_n);
    start_cycle = -ROUND_CYCLES;
    for (step = 0; step < int'(params[0]); step++) begin
      tiles = int'(params[1 + 2*step]);
      keys = int'(params[2 + 2*step]);
      for (int r = 0; r <= tiles; r++) begin
        do begin
          @(negedge clk);
        end while (!((r == tiles || sts_keys) && (r == 0 || sts_values) && cycle_count - start_cycle >= ROUND_CYCLES
                     && (r != 0 || sts_released)));
        round_number = r;
        start_cycle = cycle_count;
        if (r == tiles) begin
          drain_start = cycle_count;
        end
        ctl_in_start = 1'b1;
        ctl_in_round = 5'(r);
        ctl_in_tiles = 5'(tiles);
        ctl_in_keys = {30'd0, 10'(keys)};
        for (int i = 0; i < PHASE_CYCLES; i++) begin
          chunk = (i / 4) % CHUNKS;
          head = i % 4;
          qb_in_valid = r < tiles;
          qb_in_data = r < tiles ? query[16*step + 2*(chunk*DOT_WIDTH/16) + head/2] : '0;
          if (i != 0) begin
            ctl_in_start = 1'b0;
          end
          @(negedge clk);
        end
        qb_in_valid = 1'b0;
        ctl_in_start = 1'b0;
      end
      // idle gap between the steps lets the bank park; the wake is checked below
      wait (steps_done == step + 1);
      if (step == 0) begin
        ingress_pause = 1'b1;
        repeat (40) @(negedge clk);
        check("parked", 68'({sts_idle, kv_ready}), 68'(2'b10));
        ctl_in_wake = 4'b0001;
        repeat (3) @(negedge clk);
        ctl_in_wake = '0;
        check("unparked", 68'({sts_idle, kv_ready}), 68'(2'b01));
        ingress_pause = 1'b0;
      end
    end
    repeat (100) @(negedge clk);
    check("statistics complete", 68'(result_index[0]), 68'(counts[1]));
    check("partial outputs complete", 68'(result_index[1]), 68'(counts[2]));
    check("increments complete", 68'(result_index[2]), 68'(counts[3]));
    $display("cycles from ctl_in_start to the first beat: STAT %0d, PART %0d, INCR %0d (after drain start), last INCR %0d",
             first_stat, first_part, first_incr, last_incr);
    $display("bank w%0d: %0d passed, %0d failed", DOT_WIDTH, passed, failed);
    if (failed == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

  // normalization values some cycles after the last statistics
  initial begin
    forever begin
      @(negedge clk);
      if (res_valid && res_kind == 2'd3) begin
        stat_last_seen++;
        if (stat_last_seen % 4 == 0) begin
          repeat (20) @(negedge clk);
          nrm_valid = 1'b1;
          nrm_data = normalization[2*(stat_last_seen/4 - 1)];
          @(negedge clk);
          nrm_data = normalization[2*(stat_last_seen/4 - 1) + 1];
          @(negedge clk);
          nrm_valid = 1'b0;
          nrm_data = '0;
        end
      end
    end
  end

  // result stream
  always @(negedge clk) begin
    if (res_valid) begin
      if (res_kind == 2'd0 && first_stat < 0) begin
        first_stat = cycle_count - start_cycle;
      end
      if (res_kind == 2'd1 && first_part < 0) begin
        first_part = cycle_count - start_cycle;
      end
      if (res_kind == 2'd2 && first_incr < 0) begin
        first_incr = cycle_count - drain_start;
      end
      if (res_kind == 2'd2) begin
        last_incr = cycle_count - drain_start;
      end
      case (res_kind)
        2'd1: begin
          check("partial output", {2'(res_kind), res_data}, partials[result_index[1]]);
          result_index[1]++;
        end
        2'd2: begin
          check("increment", {2'(res_kind), res_data}, increments[result_index[2]]);
          result_index[2]++;
        end
        default: begin
          check("statistics", {2'(res_kind), res_data}, statistics[result_index[0]]);
          result_index[0]++;
        end
      endcase
    end
  end

  always @(negedge clk) begin
    if (sts_released && !released_last && cycle_count > 100) begin
      steps_done++;
    end
    released_last = sts_released;
  end

  // probability store after the score phase and after the exponent unit
  always @(negedge clk) begin
    logic [63:0] word;
    if (dut.round_active && dut.score_round && int'(dut.cycle) == PHASE_CYCLES + 12) begin
      for (int k = 0; k < 32; k++) begin
        word = dut.round_index[0] ? dut.u_prob1.u_macro.memory[{dut.round_index[3:1], 5'(k)}]
                                                : dut.u_prob0.u_macro.memory[{dut.round_index[3:1], 5'(k)}];
        check("score", 68'(word), 68'(scores[32*(step_tile_base[step] + int'(dut.round_index)) + k]));
      end
    end
    if (dut.round_active && dut.score_round && int'(dut.cycle) == PHASE_CYCLES + 14 + 262) begin
      for (int k = 0; k < 32; k++) begin
        word = dut.round_index[0] ? dut.u_prob1.u_macro.memory[{dut.round_index[3:1], 5'(k)}]
                                                : dut.u_prob0.u_macro.memory[{dut.round_index[3:1], 5'(k)}];
        check("probability", 68'(word), 68'(probabilities[32*(step_tile_base[step] + int'(dut.round_index)) + k]));
      end
    end
  end

endmodule
