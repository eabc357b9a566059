module kve_bank_tb;

  import kve_pkg::*;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int MAX_BEATS = 16384;
  localparam int MAX_RESULTS = 8192;
  localparam int RESET_CYCLES = 16;
  localparam int RUN_LIMIT = 64 * ROUND_CYCLES;

  // Ingress and park timing at the ports. After the last beat offered at edge E the bank counts
  // 16 quiet cycles behind its kv_valid register, so its kv_ready register falls at edge E + 17,
  // and sts_idle follows one edge later. A wake sampled at edge W passes the ctl_wake register and
  // raises kv_ready and lowers sts_idle at edge W + 2.
  localparam int IDLE_READY_EDGES = 17;
  localparam int WAKE_EDGES = 2;

  // clock; inputs change at the falling edge, outputs are read there too
  real  period_ns = 1.176;
  logic clk = 1'b0;
  int   cycle = 0;

  initial begin
    int seed;

    if ($value$plusargs("seed=%d", seed)) begin
      void'($urandom(seed));
    end
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      #(period_ns / 2.0);
      clk = !clk;
    end
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // dut
  logic                   rst_n = 1'b0;
  logic                   qb_in_valid = 1'b0;
  logic [255:0]           qb_in_data = '0;
  logic                   ctl_in_start = 1'b0;
  logic [4:0]             ctl_in_round = '0;
  logic [4:0]             ctl_in_tiles = '0;
  logic [39:0]            ctl_in_keys = '0;
  logic [3:0]             ctl_in_wake = '0;
  logic                   nrm_valid = 1'b0;
  logic [127:0]           nrm_data = '0;
  logic                   kv_valid = 1'b0;
  logic [127:0]           kv_data = '0;
  logic                   qb_out_valid;
  logic [255:0]           qb_out_data;
  logic                   ctl_out_start;
  logic [4:0]             ctl_out_round;
  logic [4:0]             ctl_out_tiles;
  logic [39:0]            ctl_out_keys;
  logic [3:0]             ctl_out_wake;
  logic                   res_valid;
  logic [1:0]             res_kind;
  logic [63:0]            res_data;
  logic                   sts_keys;
  logic                   sts_values;
  logic                   sts_released;
  logic                   sts_idle;
  logic                   kv_ready;
  logic [BANK_CHAINS-1:0] scan_out;

  kve_bank dut (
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
    .scan_in('0),
    .scan_out(scan_out)
  );

  // failures
  int failures = 0;

  function automatic void fail(string message);
    failures++;
    if (failures <= 40) begin
      $display("[cycle %0d] FAIL %s", cycle, message);
    end
  endfunction

  task automatic finish_run();
    if (failures == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d checks failed", failures);
      $display("BENCH FAIL");
      $error("bank bench failed");
    end
    $finish;
  endtask

  always @(posedge clk) begin
    if (cycle == RUN_LIMIT) begin
      fail($sformatf("watchdog after %0d cycles", RUN_LIMIT));
      finish_run();
    end
  end

  // vectors from gen_bank.py
  logic [15:0]  params [12];
  logic [255:0] query [128];
  logic [127:0] beats [MAX_BEATS];
  logic [127:0] normalization [16];
  logic [65:0]  statistics [128];
  logic [65:0]  partials [MAX_RESULTS];
  logic [65:0]  increments [512];
  logic [31:0]  counts [4];

  initial begin
    $readmemh("tests/cases/bank/params.hex", params);
    $readmemh("tests/cases/bank/query.hex", query);
    $readmemh("tests/cases/bank/kv.hex", beats);
    $readmemh("tests/cases/bank/nrm.hex", normalization);
    $readmemh("tests/cases/bank/statistics.hex", statistics);
    $readmemh("tests/cases/bank/partials.hex", partials);
    $readmemh("tests/cases/bank/increments.hex", increments);
    $readmemh("tests/cases/bank/counts.hex", counts);
  end

  // reset: every handshake and status output low
  always @(negedge clk) begin
    if (cycle >= 2 && cycle <= RESET_CYCLES
        && {kv_ready, res_valid, sts_keys, sts_values, sts_released, sts_idle, qb_out_valid, ctl_out_start, ctl_out_wake} !== '0) begin
      fail("an output is not low in reset");
    end
  end

  // east copies: the inputs of the last edge, key counts and wake bits rotated for the next bank
  logic         qb_valid_sent;
  logic [255:0] qb_data_sent;
  logic         start_sent;
  logic [4:0]   round_sent;
  logic [4:0]   tiles_sent;
  logic [39:0]  keys_sent;
  logic [3:0]   wake_sent;

  always @(posedge clk) begin
    qb_valid_sent <= qb_in_valid;
    qb_data_sent <= qb_in_data;
    start_sent <= ctl_in_start;
    round_sent <= ctl_in_round;
    tiles_sent <= ctl_in_tiles;
    keys_sent <= ctl_in_keys;
    wake_sent <= ctl_in_wake;
  end

  always @(negedge clk) begin
    if (rst_n && cycle > RESET_CYCLES + 4) begin
      if (qb_out_valid !== qb_valid_sent || qb_out_data !== qb_data_sent || ctl_out_start !== start_sent
          || ctl_out_round !== round_sent || ctl_out_tiles !== tiles_sent
          || ctl_out_keys !== {keys_sent[9:0], keys_sent[39:10]} || ctl_out_wake !== {wake_sent[0], wake_sent[3:1]}) begin
        fail("qb_out or ctl_out is not the registered copy of the inputs");
      end
    end
  end

  // ingress: random gaps, valid held until taken, beats of the current step only
  int beat_index = 0;
  int beat_limit = 0;
  int offer_last = 0;

  initial begin
    bit taken;

    taken = 1'b0;
    wait (rst_n);
    forever begin
      @(negedge clk);
      if (taken) begin
        beat_index++;
        kv_valid = 1'b0;
      end
      if (!kv_valid && beat_index < beat_limit && $urandom_range(3, 0) != 0) begin
        kv_valid = 1'b1;
        kv_data = beats[beat_index];
      end
      if (kv_valid) begin
        offer_last = cycle + 1;
      end
      taken = kv_valid && kv_ready;
    end
  end

  // result streams, one list per kind
  int  step_number = 0;
  int  step_started = 0;
  int  result_index [3] = '{0, 0, 0};
  int  stat_run = 0;
  int  incr_last_cycle = -10;
  int  stat_last_count = 0;
  bit  released_before = 1'b0;
  int  incr_end_cycle = -1;
  int  steps_released = 0;

  always @(negedge clk) begin
    if (rst_n && res_valid) begin
      case (res_kind)
        RES_PART: begin
          if (result_index[1] >= int'(counts[2]) || {res_kind, res_data} !== partials[result_index[1]]) begin
            fail($sformatf("partial output beat %0d: got %h", result_index[1], {res_kind, res_data}));
          end
          result_index[1]++;
        end
        RES_INCR: begin
          if (result_index[2] >= int'(counts[3]) || {res_kind, res_data} !== increments[result_index[2]]) begin
            fail($sformatf("increment beat %0d: got %h", result_index[2], {res_kind, res_data}));
          end
          if (cycle - incr_last_cycle < 2) begin
            fail("two increment beats in consecutive cycles");
          end
          incr_last_cycle = cycle;
          result_index[2]++;
          if (result_index[2] % 16 == 0 && result_index[2] == step_increments()) begin
            incr_end_cycle = cycle;
          end
        end
        default: begin
          if (result_index[0] >= int'(counts[1]) || {res_kind, res_data} !== statistics[result_index[0]]) begin
            fail($sformatf("statistics beat %0d: got %h", result_index[0], {res_kind, res_data}));
          end
          result_index[0]++;
          if (res_kind == RES_STAT_LAST) begin
            stat_last_count++;
          end
        end
      endcase
    end

    // four statistics beats of a tile in consecutive cycles
    if (rst_n && res_valid && (res_kind == RES_STAT || res_kind == RES_STAT_LAST)) begin
      stat_run++;
    end else begin
      if (stat_run != 0 && stat_run != 4) begin
        fail($sformatf("%0d statistics beats in a row, expected 4", stat_run));
      end
      stat_run = 0;
    end

    // the bank releases its stores together with the last increment beat in its res_ register
    if (rst_n && sts_released && !released_before && cycle > RESET_CYCLES + 4) begin
      if (incr_end_cycle != cycle) begin
        fail($sformatf("sts_released rose at cycle %0d, the last increment beat left at cycle %0d", cycle, incr_end_cycle));
      end
      steps_released++;
    end
    released_before = sts_released;

    // stores held from two edges after round 0 starts until the correction ends
    if (step_started > 0 && cycle >= step_started + 2 && sts_released && steps_released == step_number) begin
      fail("sts_released is high while a step holds the stores");
    end
  end

  // increments expected by the end of the current step

  function automatic int step_increments();
    int total;

    total = 0;
    for (int step = 0; step <= step_number && step < int'(params[0]); step++) begin
      total += 16 * int'(params[1 + 2 * step]);
    end
    return total;
  endfunction

  // normalization values some cycles after the last statistics of a step
  initial begin
    int returned;

    returned = 0;
    forever begin
      @(negedge clk);
      if (stat_last_count == 4 * (returned + 1)) begin
        repeat (20 + 7 * returned) begin
          @(negedge clk);
        end
        nrm_valid = 1'b1;
        nrm_data = normalization[2 * returned];
        @(negedge clk);
        nrm_data = normalization[2 * returned + 1];
        @(negedge clk);
        nrm_valid = 1'b0;
        nrm_data = '0;
        returned++;
      end
    end
  end

  // The top wakes a parked bank for a beat or a round. The park checks below stand in for it.
  bit auto_wake = 1'b1;
  bit round_waiting = 1'b0;

  always @(negedge clk) begin
    if (auto_wake) begin
      ctl_in_wake = {3'b000, rst_n && sts_idle && (kv_valid || round_waiting)};
    end
  end

  task automatic wake_bank();
    ctl_in_wake = 4'b1110;
    repeat (6) begin
      @(negedge clk);
      if (kv_ready || !sts_idle) begin
        fail("the bank woke on another bank's wake bit");
      end
    end
    ctl_in_wake = 4'b0001;
    repeat (WAKE_EDGES) begin
      if (kv_ready || !sts_idle) begin
        fail("the bank woke early");
      end
      @(negedge clk);
    end
    if (!kv_ready || sts_idle) begin
      fail($sformatf("kv_ready is %b and sts_idle is %b %0d cycles after the wake", kv_ready, sts_idle, WAKE_EDGES));
    end
    ctl_in_wake = '0;
  endtask

  // park and wake between steps, with no round or correction running
  task automatic check_park(int next_limit);
    int deadline;

    auto_wake = 1'b0;
    deadline = cycle + 200;
    while (!sts_idle && cycle < deadline) begin
      @(negedge clk);
    end
    if (!sts_idle || kv_ready) begin
      fail("the bank did not park after its correction");
    end

    // a beat offered to the parked bank waits for the wake
    beat_limit = beat_limit < next_limit ? beat_limit + 1 : beat_limit;
    repeat (30) begin
      @(negedge clk);
      if (kv_ready || !sts_idle) begin
        fail("the parked bank raised kv_ready or dropped sts_idle without a wake");
      end
    end
    wake_bank();

    // no beat after it: kv_ready falls 17 edges after the last offer, sts_idle one edge later
    while (kv_valid) begin
      @(negedge clk);
    end
    deadline = cycle + 200;
    while (kv_ready && cycle < deadline) begin
      @(negedge clk);
    end
    if (cycle - offer_last != IDLE_READY_EDGES) begin
      fail($sformatf("kv_ready fell %0d cycles after the last beat offered, expected %0d", cycle - offer_last,
                     IDLE_READY_EDGES));
    end
    if (sts_idle) begin
      fail("sts_idle rose with kv_ready still high");
    end
    @(negedge clk);
    if (!sts_idle) begin
      fail("sts_idle did not rise one cycle after kv_ready fell");
    end
    wake_bank();
    beat_limit = next_limit;
    auto_wake = 1'b1;
  endtask

  // rounds start when the bank holds what they need and a round time has passed
  initial begin
    int tiles;
    int keys;
    int chunk;
    int head;
    int start_cycle;

    repeat (RESET_CYCLES) begin
      @(negedge clk);
    end
    rst_n = 1'b1;
    beat_limit = 512 * int'(params[1]);
    start_cycle = -ROUND_CYCLES;
    for (int step = 0; step < int'(params[0]); step++) begin
      step_number = step;
      step_started = 0;
      tiles = int'(params[1 + 2 * step]);
      keys = int'(params[2 + 2 * step]);
      for (int round = 0; round <= tiles; round++) begin
        round_waiting = 1'b1;
        do begin
          @(negedge clk);
        end while (!((round == tiles || sts_keys) && (round == 0 || sts_values) && cycle - start_cycle >= ROUND_CYCLES
                     && (round != 0 || sts_released) && !sts_idle));
        round_waiting = 1'b0;
        start_cycle = cycle;
        if (round == 0) begin
          step_started = cycle;
        end
        ctl_in_start = 1'b1;
        ctl_in_round = 5'(round);
        ctl_in_tiles = 5'(tiles);
        ctl_in_keys = {10'(37 * step + 3), 10'(512 - step), 10'(step + 1), 10'(keys)};
        for (int i = 0; i < PHASE_CYCLES; i++) begin
          chunk = (i / 4) % CHUNKS;
          head = i % 4;
          qb_in_valid = round < tiles;
          qb_in_data = round < tiles ? query[16 * step + 2 * (chunk * DOT_WIDTH / 16) + head / 2] : '0;
          if (i != 0) begin
            ctl_in_start = 1'b0;
            ctl_in_keys = ~ctl_in_keys;
          end
          @(negedge clk);
        end
        qb_in_valid = 1'b0;
        qb_in_data = '0;
        ctl_in_start = 1'b0;
      end

      // the stores come free at the end of the correction; then the bank parks and wakes
      while (steps_released < step + 1) begin
        @(negedge clk);
      end
      if (step + 1 < int'(params[0])) begin
        check_park(beat_limit + 512 * int'(params[3 + 2 * step]));
      end
    end

    repeat (50) begin
      @(negedge clk);
    end
    if (result_index[0] != int'(counts[1]) || result_index[1] != int'(counts[2]) || result_index[2] != int'(counts[3])) begin
      fail($sformatf("beats seen: %0d statistics, %0d partial outputs, %0d increments; expected %0d, %0d, %0d",
                     result_index[0], result_index[1], result_index[2], counts[1], counts[2], counts[3]));
    end
    $display("bank bench: %0d statistics, %0d partial output and %0d increment beats checked in %0d cycles",
             result_index[0], result_index[1], result_index[2], cycle);
    finish_run();
  end

endmodule
