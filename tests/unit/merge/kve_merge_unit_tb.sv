module kve_merge_unit_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int MAX_EVENTS = 8192;
  localparam int MAX_NAMES = 128;
  localparam int MAX_STEPS = 12;

  real  period_ns = 1.176;
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  int   cycle = 0;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      #(period_ns / 2.0);
      clk = !clk;
    end
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // stimulus and expected values from merge_vectors.py
  logic [31:0]  meta [4];
  logic [291:0] events [MAX_EVENTS];
  logic [47:0]  names [MAX_NAMES];
  logic [79:0]  configs [MAX_STEPS];
  logic [127:0] nrm_expected [2 * MAX_STEPS];
  logic [255:0] out_expected [32 * MAX_STEPS];
  logic [11:0]  evict_expected [33 * MAX_STEPS];
  string        folder;

  initial begin
    if (!$value$plusargs("vectors=%s", folder)) begin
      folder = "tests/cases/merge";
    end
    $readmemh({folder, "/meta.hex"}, meta);
    $readmemh({folder, "/events.hex"}, events);
    $readmemh({folder, "/names.hex"}, names);
    $readmemh({folder, "/config.hex"}, configs);
    $readmemh({folder, "/nrm.hex"}, nrm_expected);
    $readmemh({folder, "/out.hex"}, out_expected);
    $readmemh({folder, "/evict.hex"}, evict_expected);
  end

  // device under test
  logic [3:0]       res_valid;
  logic [3:0][1:0]  res_kind;
  logic [3:0][63:0] res_data;
  logic             nrm_valid;
  logic [127:0]     nrm_data;
  logic [6:0]       cfg_recent;
  logic [39:0]      cfg_keys;
  logic             cfg_newest_req;
  logic [10:0]      cfg_newest_slot;
  logic             sts_newest_ack;
  logic             sts_ready;
  logic             sts_busy;
  logic [5:0]       sts_list_count;
  logic [7:0]       sts_steps;
  logic             out_valid;
  logic [255:0]     out_data;
  logic             out_last;
  logic             out_ready;
  logic             evict_valid;
  logic [10:0]      evict_slot;
  logic             evict_last;
  logic [19:0]      scan_out;

  kve_merge dut (
    .clk(clk),
    .rst_n(rst_n),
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
    .cfg_recent(cfg_recent),
    .cfg_keys(cfg_keys),
    .cfg_newest_req(cfg_newest_req),
    .cfg_newest_slot(cfg_newest_slot),
    .sts_newest_ack(sts_newest_ack),
    .sts_ready(sts_ready),
    .sts_busy(sts_busy),
    .sts_list_count(sts_list_count),
    .sts_steps(sts_steps),
    .out_valid(out_valid),
    .out_data(out_data),
    .out_last(out_last),
    .out_ready(out_ready),
    .evict_valid(evict_valid),
    .evict_slot(evict_slot),
    .evict_last(evict_last),
    .scan_en(1'b0),
    .scan_in('0),
    .scan_out(scan_out)
  );

  // result streams: bank b sees bank 0's beat b cycles later
  int event_index [4];
  int errors = 0;
  int skew [4] = '{0, 0, 0, 0};

  // +skew=N delays bank N by one more cycle, to show the alignment check
  initial begin
    int bank;
    if ($value$plusargs("skew=%d", bank)) begin
      skew[bank] = 1;
    end
  end

  always @(negedge clk) begin
    for (int b = 0; b < 4; b++) begin
      res_valid[b] <= 1'b0;
      if (event_index[b] < int'(meta[1]) && int'(events[event_index[b]][291:260]) + b + skew[b] == cycle) begin
        res_valid[b] <= 1'b1;
        res_kind[b] <= events[event_index[b]][257:256];
        res_data[b] <= events[event_index[b]][64 * b +: 64];
        event_index[b] <= event_index[b] + 1;
      end
    end
  end

  // configuration and newest names
  int name_index = 0;
  int config_index = 0;

  always @(negedge clk) begin
    if (config_index < int'(meta[0]) && int'(configs[config_index][79:48]) == cycle) begin
      cfg_keys <= configs[config_index][47:8];
      cfg_recent <= configs[config_index][6:0];
      config_index <= config_index + 1;
    end
    if (name_index < int'(meta[2]) && int'(names[name_index][47:16]) == cycle) begin
      if (cfg_newest_req != sts_newest_ack) begin
        $error("name %0d offered before the previous one was taken", name_index);
        errors++;
      end
      cfg_newest_slot <= names[name_index][10:0];
      cfg_newest_req <= !cfg_newest_req;
      name_index <= name_index + 1;
    end
  end

  // the top's output buffer: four beats, ready while three are free, drained at random
  int buffer_count = 0;

  always @(posedge clk) begin
    int count;
    count = buffer_count;
    if (out_valid) begin
      count++;
    end
    if (count > 0 && $urandom_range(3) != 0) begin
      count--;
    end
    if (count > 4) begin
      $error("output buffer overflow");
      errors++;
    end
    buffer_count <= count;
    out_ready <= 4 - count >= 3;
  end

  // checks
  int nrm_count = 0;
  int out_count = 0;
  int evict_step = 0;
  int evict_entry = 0;
  logic [7:0] steps_seen = 8'd0;
  logic       last_before = 1'b0;

  always @(posedge clk) begin
    if (rst_n && nrm_valid) begin
      if (nrm_data !== nrm_expected[nrm_count]) begin
        $error("nrm beat %0d: expected %h, got %h", nrm_count, nrm_expected[nrm_count], nrm_data);
        errors++;
      end
      nrm_count++;
    end
    if (rst_n && out_valid) begin
      if (out_data !== out_expected[out_count] || out_last !== (out_count % 32 == 31)) begin
        $error("output beat %0d: expected %h, got %h last %b", out_count, out_expected[out_count], out_data, out_last);
        errors++;
      end
      out_count++;
    end
    if (rst_n && evict_valid) begin
      if (evict_entry >= int'(evict_expected[33 * evict_step])
          || {1'b0, evict_slot} !== evict_expected[33 * evict_step + 1 + evict_entry]
          || evict_last !== (evict_entry == int'(evict_expected[33 * evict_step]) - 1)) begin
        $error("step %0d entry %0d: expected %0d, got %0d last %b", evict_step, evict_entry,
               evict_expected[33 * evict_step + 1 + evict_entry], evict_slot, evict_last);
        errors++;
      end
      evict_entry++;
    end
    if (rst_n && sts_steps != steps_seen) begin
      if (evict_entry != int'(evict_expected[33 * evict_step])) begin
        $error("step %0d: %0d entries, expected %0d", evict_step, evict_entry, evict_expected[33 * evict_step]);
        errors++;
      end
      if (evict_entry != 0 && !last_before) begin
        $error("step %0d: steps completed did not rise in the cycle after the last entry", evict_step);
        errors++;
      end
      evict_step++;
      evict_entry = 0;
      steps_seen = sts_steps;
    end
    last_before = rst_n && evict_valid && evict_last;
  end

  initial begin
    cfg_newest_req = 1'b0;
    cfg_newest_slot = '0;
    cfg_keys = '0;
    cfg_recent = '0;
    out_ready = 1'b0;
    for (int b = 0; b < 4; b++) begin
      event_index[b] = 0;
      res_valid[b] = 1'b0;
      res_kind[b] = '0;
      res_data[b] = '0;
    end
    repeat (20) @(posedge clk);
    rst_n <= 1'b1;

    wait (sts_ready);
    $display("score clear done at cycle %0d", cycle);
    if (cycle >= 400) begin
      $error("score clear not done before the first beat");
      errors++;
    end

    wait (cycle >= int'(meta[3]) + 2400 || cycle >= 200000);
    if (nrm_count != 2 * int'(meta[0]) || out_count != 32 * int'(meta[0]) || int'(sts_steps) != int'(meta[0])) begin
      $error("counts: nrm %0d out %0d steps %0d", nrm_count, out_count, sts_steps);
      errors++;
    end
    for (int s = int'(meta[0]) - 1; s < int'(meta[0]); s++) begin
      if (int'(sts_list_count) != int'(evict_expected[33 * s])) begin
        $error("list count %0d, expected %0d", sts_list_count, evict_expected[33 * s]);
        errors++;
      end
    end
    if (sts_busy || !sts_ready) begin
      $error("merge not idle at the end: busy %b ready %b", sts_busy, sts_ready);
      errors++;
    end
    $display("checked %0d nrm beats, %0d output beats, %0d eviction lists", nrm_count, out_count, evict_step);
    $display("%0d passed, %0d failed", errors == 0 ? 1 : 0, errors == 0 ? 0 : 1);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
