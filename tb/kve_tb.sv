module kve_tb;

  import kve_pkg::*;
  import kve_tb_pkg::*;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int MAX_STEPS = 4;
  localparam int STEP_BEATS = 32;
  localparam int TILE_BEATS = 512;
  localparam int KEY_BEATS = 256;
  localparam int KV_LINES = MAX_STEPS * MAX_TILES * TILE_BEATS;
  localparam int LIST_LENGTH = 32;
  localparam int LIST_LINES = LIST_LENGTH + 1;
  localparam int MAX_NAMES = 1024;

  // Clocks and strobes. Inputs change only at a falling edge of clk, and the bench judges
  // handshakes at the sample strobe a quarter period later. Verilator may show a coroutine's
  // assignment to the logic of the same rising edge, so nothing is driven or read there.
  real  period_ns = 1.176;
  logic clk = 1'b0;
  logic axi_clk = 1'b0;
  logic sample = 1'b0;
  logic axi_drive = 1'b0;
  logic axi_sample = 1'b0;
  real  core_drive_time = -1.0;
  real  axi_drive_time = -1.0;
  longint cycle = 0;

  initial begin
    real quarter;

    void'($value$plusargs("period_ns=%f", period_ns));
    quarter = period_ns / 4.0;
    forever begin
      clk = 1'b1;
      axi_clk = 1'b1;
      sample = 1'b0;
      axi_sample = 1'b0;
      axi_drive = 1'b0;
      #(2.0 * quarter);
      core_drive_time = $realtime;
      clk = 1'b0;
      #(quarter);
      sample = 1'b1;
      #(quarter);
      clk = 1'b1;
      axi_clk = 1'b0;
      sample = 1'b0;
      #(2.0 * quarter);
      core_drive_time = $realtime;
      axi_drive_time = $realtime;
      clk = 1'b0;
      axi_drive = 1'b1;
      #(quarter);
      sample = 1'b1;
      axi_sample = 1'b1;
      #(quarter);
    end
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  task automatic align_core();
    if ($realtime != core_drive_time) begin
      @(negedge clk);
    end
  endtask

  task automatic align_axi();
    if ($realtime != axi_drive_time) begin
      @(posedge axi_drive);
    end
  endtask

  task automatic wait_cycles(int count);
    repeat (count) begin
      @(negedge clk);
    end
  endtask

  // dut
  logic                   rst_n = 1'b0;
  logic                   axi_rst_n = 1'b0;
  logic                   query_valid = 1'b0;
  logic                   query_ready;
  logic [255:0]           query_data = '0;
  logic                   query_last = 1'b0;
  logic                   kv_valid [4] = '{default: 1'b0};
  logic                   kv_ready [4];
  logic [127:0]           kv_data [4] = '{default: '0};
  logic                   out_valid;
  logic                   out_ready = 1'b1;
  logic [255:0]           out_data;
  logic                   out_last;
  logic                   evict_valid;
  logic [10:0]            evict_slot;
  logic                   evict_last;
  logic                   s_axi_awvalid = 1'b0;
  logic                   s_axi_awready;
  logic [11:0]            s_axi_awaddr = '0;
  logic                   s_axi_wvalid = 1'b0;
  logic                   s_axi_wready;
  logic [31:0]            s_axi_wdata = '0;
  logic [3:0]             s_axi_wstrb = '0;
  logic                   s_axi_bvalid;
  logic                   s_axi_bready = 1'b1;
  logic [1:0]             s_axi_bresp;
  logic                   s_axi_arvalid = 1'b0;
  logic                   s_axi_arready;
  logic [11:0]            s_axi_araddr = '0;
  logic                   s_axi_rvalid;
  logic                   s_axi_rready = 1'b1;
  logic [31:0]            s_axi_rdata;
  logic [1:0]             s_axi_rresp;
  logic                   scan_en = 1'b0;
  logic [SCAN_CHAINS-1:0] scan_in = '0;
  logic [SCAN_CHAINS-1:0] scan_out;

  kve_top dut (
    .clk(clk),
    .rst_n(rst_n),
    .axi_clk(axi_clk),
    .axi_rst_n(axi_rst_n),
    .query_valid(query_valid),
    .query_ready(query_ready),
    .query_data(query_data),
    .query_last(query_last),
    .kv0_valid(kv_valid[0]),
    .kv0_ready(kv_ready[0]),
    .kv0_data(kv_data[0]),
    .kv1_valid(kv_valid[1]),
    .kv1_ready(kv_ready[1]),
    .kv1_data(kv_data[1]),
    .kv2_valid(kv_valid[2]),
    .kv2_ready(kv_ready[2]),
    .kv2_data(kv_data[2]),
    .kv3_valid(kv_valid[3]),
    .kv3_ready(kv_ready[3]),
    .kv3_data(kv_data[3]),
    .out_valid(out_valid),
    .out_ready(out_ready),
    .out_data(out_data),
    .out_last(out_last),
    .evict_valid(evict_valid),
    .evict_slot(evict_slot),
    .evict_last(evict_last),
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
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  kve_tb_monitor monitor (
    .sample(sample),
    .rst_n(rst_n),
    .axi_sample(axi_sample),
    .axi_rst_n(axi_rst_n),
    .query_ready(query_ready),
    .kv_ready(kv_ready),
    .out_valid(out_valid),
    .out_ready(out_ready),
    .out_data(out_data),
    .out_last(out_last),
    .evict_valid(evict_valid),
    .evict_slot(evict_slot),
    .evict_last(evict_last),
    .s_axi_awvalid(s_axi_awvalid),
    .s_axi_awready(s_axi_awready),
    .s_axi_awaddr(s_axi_awaddr),
    .s_axi_wvalid(s_axi_wvalid),
    .s_axi_wready(s_axi_wready),
    .s_axi_bvalid(s_axi_bvalid),
    .s_axi_bready(s_axi_bready),
    .s_axi_bresp(s_axi_bresp),
    .s_axi_arvalid(s_axi_arvalid),
    .s_axi_arready(s_axi_arready),
    .s_axi_rvalid(s_axi_rvalid),
    .s_axi_rready(s_axi_rready),
    .s_axi_rdata(s_axi_rdata),
    .s_axi_rresp(s_axi_rresp)
  );

  // run control; a run may name several tests, each with its own cycle limit
  string test_name = "workload";
  string current_test = "";
  longint run_limit = 400000;

  // The simulator stops at the first $error, so every failure is printed first and one $error closes the run.
  bit finishing = 1'b0;

  task automatic finish_run();
    if (finishing) begin
      return;
    end
    finishing = 1'b1;
    if (failures == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d checks failed in test %s", failures, test_name);
      $display("BENCH FAIL");
      $error("test %s failed", test_name);
    end
    $finish;
    forever begin
      @(negedge clk);
    end
  endtask

  always @(posedge clk) begin
    if (cycle == run_limit) begin
      fail($sformatf("watchdog: test %s still running in cycle %0d", current_test, run_limit));
      finish_run();
    end
  end

  // stall settings, in percent of cycles
  int kv_stall = 0;
  int query_stall = 0;
  int out_stall = 0;
  int axi_stall = 0;

  // out_ready stalls come in bursts of up to 48 cycles, long enough to fill the top's output queue
  int out_hold = 0;

  always @(negedge clk) begin
    if (out_hold > 0) begin
      out_hold--;
    end else if (out_stall > 0 && $urandom_range(99, 0) < out_stall) begin
      out_hold = $urandom_range(48, 1);
    end
    out_ready = out_hold == 0;
  end

  // AXI4-Lite master, reset with the slave because both sit in the axi_clk domain. A handshake
  // in the edge that first samples axi_rst_n low still completes, as it does in the slave.
  bit write_lock = 1'b0;
  bit read_lock = 1'b0;

  task automatic axi_write_timed(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe,
                                 output bit answered, output longint taken_cycle, output longint answer_cycle);
    int address_delay;
    int data_delay;
    int count;
    bit address_done;
    bit data_done;

    align_axi();
    while (write_lock || !axi_rst_n) begin
      @(posedge axi_drive);
    end
    write_lock = 1'b1;
    answered = 1'b0;
    taken_cycle = -1;
    answer_cycle = -1;
    address_delay = axi_stall > 0 ? $urandom_range(2, 0) : 0;
    data_delay = axi_stall > 0 ? $urandom_range(2, 0) : 0;
    address_done = 1'b0;
    data_done = 1'b0;
    count = 0;

    // address and data, each after its own delay
    s_axi_awaddr = address;
    s_axi_wdata = data;
    s_axi_wstrb = strobe;
    while (!(address_done && data_done)) begin
      if (!address_done && count >= address_delay) begin
        s_axi_awvalid = 1'b1;
      end
      if (!data_done && count >= data_delay) begin
        s_axi_wvalid = 1'b1;
      end
      @(posedge axi_sample);
      if (s_axi_awvalid && s_axi_awready) begin
        address_done = 1'b1;
        taken_cycle = cycle + 1;
      end
      if (s_axi_wvalid && s_axi_wready) begin
        data_done = 1'b1;
      end
      if (!axi_rst_n) begin
        @(posedge axi_drive);
        s_axi_awvalid = 1'b0;
        s_axi_wvalid = 1'b0;
        write_lock = 1'b0;
        return;
      end
      @(posedge axi_drive);
      if (address_done) begin
        s_axi_awvalid = 1'b0;
        s_axi_awaddr = address ^ 12'h004;
      end
      if (data_done) begin
        s_axi_wvalid = 1'b0;
        s_axi_wdata = ~data;
        s_axi_wstrb = ~strobe;
      end
      count++;
    end

    // response
    forever begin
      s_axi_bready = axi_stall == 0 || $urandom_range(99, 0) >= axi_stall;
      @(posedge axi_sample);
      if (s_axi_bvalid && s_axi_bready) begin
        break;
      end
      if (!axi_rst_n) begin
        @(posedge axi_drive);
        s_axi_bready = 1'b1;
        write_lock = 1'b0;
        return;
      end
      @(posedge axi_drive);
    end
    answered = 1'b1;
    answer_cycle = cycle + 1;
    @(posedge axi_drive);
    s_axi_bready = 1'b1;
    write_lock = 1'b0;
  endtask

  task automatic axi_read_timed(input logic [11:0] address, output logic [31:0] data, output bit answered,
                                output longint taken_cycle);
    int delay;
    int count;

    align_axi();
    while (read_lock || !axi_rst_n) begin
      @(posedge axi_drive);
    end
    read_lock = 1'b1;
    answered = 1'b0;
    data = '0;
    taken_cycle = -1;
    delay = axi_stall > 0 ? $urandom_range(2, 0) : 0;
    count = 0;

    s_axi_araddr = address;
    forever begin
      if (count >= delay) begin
        s_axi_arvalid = 1'b1;
      end
      @(posedge axi_sample);
      if (s_axi_arvalid && s_axi_arready) begin
        break;
      end
      if (!axi_rst_n) begin
        @(posedge axi_drive);
        s_axi_arvalid = 1'b0;
        read_lock = 1'b0;
        return;
      end
      @(posedge axi_drive);
      count++;
    end
    taken_cycle = cycle + 1;
    @(posedge axi_drive);
    s_axi_arvalid = 1'b0;

    // the address is free once taken, so the response must not follow it
    s_axi_araddr = address ^ 12'h004;

    forever begin
      s_axi_rready = axi_stall == 0 || $urandom_range(99, 0) >= axi_stall;
      @(posedge axi_sample);
      if (s_axi_rvalid && s_axi_rready) begin
        break;
      end
      if (!axi_rst_n) begin
        @(posedge axi_drive);
        s_axi_rready = 1'b1;
        read_lock = 1'b0;
        return;
      end
      @(posedge axi_drive);
    end
    data = s_axi_rdata;
    answered = 1'b1;
    @(posedge axi_drive);
    s_axi_rready = 1'b1;
    read_lock = 1'b0;
  endtask

  // writes and reads that repeat until they are answered, across resets of the axi domain
  task automatic write_register(logic [11:0] address, logic [31:0] data, logic [3:0] strobe = 4'hf);
    bit answered;
    longint taken_cycle;
    longint answer_cycle;

    do begin
      axi_write_timed(address, data, strobe, answered, taken_cycle, answer_cycle);
    end while (!answered);
  endtask

  task automatic read_register(logic [11:0] address, output logic [31:0] data);
    bit answered;
    longint taken_cycle;

    do begin
      axi_read_timed(address, data, answered, taken_cycle);
    end while (!answered);
  endtask

  task automatic expect_register(logic [11:0] address, logic [31:0] expected, string what);
    logic [31:0] value;

    read_register(address, value);
    if (value !== expected) begin
      fail($sformatf("register 0x%03h %s: expected 0x%08h, got 0x%08h", address, what, expected, value));
    end
  endtask

  // resets, asserted and released at falling edges of clk
  task automatic core_reset();
    align_core();
    rst_n = 1'b0;
    repeat (CORE_RESET_CYCLES) begin
      @(negedge clk);
    end
    rst_n = 1'b1;
  endtask

  longint axi_reset_edge = 0;

  task automatic axi_reset();
    align_axi();
    axi_reset_edge = cycle + 1;
    axi_rst_n = 1'b0;
    repeat (AXI_RESET_CYCLES) begin
      @(posedge axi_drive);
    end
    axi_rst_n = 1'b1;
  endtask

  // Assertions stay off until rst_n has reached every partition, because a port register's
  // power-up value can look like an earlier reset to the modules behind it.
  initial $assertoff;

  task automatic power_on();
    rst_n = 1'b0;
    axi_rst_n = 1'b0;
    repeat (CORE_RESET_CYCLES) begin
      @(posedge axi_drive);
    end
    $asserton;
    rst_n = 1'b1;
    axi_rst_n = 1'b1;
  endtask

  // case vectors
  string        case_name = "";
  int           step_count = 0;
  logic [31:0]  meta_lines [1];
  logic [31:0]  config_lines [MAX_STEPS * 8];
  logic [11:0]  name_lines [MAX_NAMES];
  logic [255:0] query_lines [MAX_STEPS * STEP_BEATS];
  logic [127:0] kv0_lines [KV_LINES];
  logic [127:0] kv1_lines [KV_LINES];
  logic [127:0] kv2_lines [KV_LINES];
  logic [127:0] kv3_lines [KV_LINES];
  logic [255:0] out_lines [MAX_STEPS * STEP_BEATS];
  logic [11:0]  evict_lines [MAX_STEPS * LIST_LINES];

  int step_tiles [MAX_STEPS];
  int step_kv_first [MAX_STEPS + 1];
  int step_name_first [MAX_STEPS + 1];

  function automatic bit readable(string path);
    int handle;

    handle = $fopen(path, "r");
    if (handle == 0) begin
      return 1'b0;
    end
    $fclose(handle);
    return 1'b1;
  endfunction

  function automatic int clamp_tiles(logic [31:0] value);
    if (value[4:0] == 0) begin
      return 1;
    end
    if (value[4:0] > MAX_TILES) begin
      return MAX_TILES;
    end
    return int'(value[4:0]);
  endfunction

  function automatic logic [31:0] config_word(int step, int index);
    return config_lines[8 * step + index];
  endfunction

  function automatic logic [11:0] config_address(int index);
    if (index == 0) begin
      return ADDRESS_TILES;
    end
    if (index <= 4) begin
      return ADDRESS_KEYS0 + 12'(4 * (index - 1));
    end
    if (index == 5) begin
      return ADDRESS_RECENT;
    end
    return ADDRESS_SCALE;
  endfunction

  function automatic logic [127:0] kv_line(int bank, int beat);
    case (bank)
      0: return kv0_lines[beat];
      1: return kv1_lines[beat];
      2: return kv2_lines[beat];
      default: return kv3_lines[beat];
    endcase
  endfunction

  function automatic int list_count(int step);
    return int'(evict_lines[LIST_LINES * step]);
  endfunction

  function automatic int list_entry(int step, int index);
    return int'(evict_lines[LIST_LINES * step + 1 + index]);
  endfunction

  function automatic bit in_list(int step, int slot);
    for (int index = 0; index < list_count(step); index++) begin
      if (list_entry(step, index) == slot) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  function automatic bit in_names(int step, int slot);
    for (int index = step_name_first[step]; index < step_name_first[step + 1]; index++) begin
      if (int'(name_lines[index]) == slot) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  task automatic load_case(string name);
    string folder;
    string files [10];

    folder = {"tests/cases/", name, "/"};
    files = '{"meta.hex", "config.hex", "newest.hex", "query.hex", "kv0.hex", "kv1.hex", "kv2.hex", "kv3.hex",
              "out.hex", "evict.hex"};
    foreach (files[index]) begin
      if (!readable({folder, files[index]})) begin
        fail($sformatf("vector file %s%s cannot be read", folder, files[index]));
        finish_run();
      end
    end

    $readmemh({folder, "meta.hex"}, meta_lines);
    $readmemh({folder, "config.hex"}, config_lines);
    $readmemh({folder, "newest.hex"}, name_lines);
    $readmemh({folder, "query.hex"}, query_lines);
    $readmemh({folder, "kv0.hex"}, kv0_lines);
    $readmemh({folder, "kv1.hex"}, kv1_lines);
    $readmemh({folder, "kv2.hex"}, kv2_lines);
    $readmemh({folder, "kv3.hex"}, kv3_lines);
    $readmemh({folder, "out.hex"}, out_lines);
    $readmemh({folder, "evict.hex"}, evict_lines);

    case_name = name;
    step_count = int'(meta_lines[0]);
    if (step_count < 1 || step_count > MAX_STEPS) begin
      fail($sformatf("case %s has %0d steps", name, step_count));
      finish_run();
    end
    step_kv_first[0] = 0;
    step_name_first[0] = 0;
    for (int step = 0; step < step_count; step++) begin
      step_tiles[step] = clamp_tiles(config_word(step, 0));
      step_kv_first[step + 1] = step_kv_first[step] + TILE_BEATS * step_tiles[step];
      step_name_first[step + 1] = step_name_first[step] + int'(config_word(step, 7));
    end
    note($sformatf("case %s: %0d steps, %0d beats a bank, %0d names", name, step_count, step_kv_first[step_count],
                   step_name_first[step_count]));
  endtask

  // registers of a case's first step, read without touching the loaded case
  logic [31:0] preset_lines [MAX_STEPS * 8];

  task automatic preset_config(string name);
    string path;

    path = {"tests/cases/", name, "/config.hex"};
    if (!readable(path)) begin
      fail($sformatf("vector file %s cannot be read", path));
      finish_run();
    end
    $readmemh(path, preset_lines);
  endtask

  // case state
  int     case_steps = 0;
  bit     judge_case = 1'b0;
  int     drivers_running = 0;
  int     out_seen = 0;
  int     lists_seen = 0;
  int     lists_expected = 0;
  int     list_steps [MAX_STEPS];
  bit     step_list_seen [MAX_STEPS];
  longint out_last_cycle [MAX_STEPS];
  int     queries_sent = 0;
  int     names_done = 0;
  int     kv_taken [4];
  int     kv_blocked [4];
  longint value_beat_cycle [MAX_TILES];
  real    value_beat_time [MAX_TILES];

  // case options
  int kv_limit [4];
  bit config_preset = 1'b0;
  bit query_after_tiles = 1'b0;
  bit queries_ahead = 1'b0;
  bit queries_by_test = 1'b0;
  int query_gate = MAX_STEPS;
  int names_delay = 0;
  int names_skip = 0;

  // a name written during the eviction scan of omit_step
  bit     omit_armed = 1'b0;
  int     omit_step = 0;
  int     omit_slot = 0;
  longint omit_answer_cycle = 0;

  // output beats
  always @(posedge sample) begin
    if (judge_case && rst_n && out_valid && out_ready) begin
      check_output_beat();
    end
  end

  task automatic check_output_beat();
    int step;
    int beat;
    int element;
    logic [255:0] expected;

    step = out_seen / STEP_BEATS;
    beat = out_seen % STEP_BEATS;
    if (out_seen >= case_steps * STEP_BEATS) begin
      fail($sformatf("case %s: output beat beyond the %0d expected", case_name, case_steps * STEP_BEATS));
      return;
    end
    expected = out_lines[out_seen];
    element = first_difference(expected, out_data);
    if (element >= 0) begin
      fail($sformatf("case %s step %0d output beat %0d element %0d (head %0d, dimension %0d): expected %04h, got %04h",
                     case_name, step, beat, element, beat / 8, 16 * (beat % 8) + element,
                     expected[16 * element +: 16], out_data[16 * element +: 16]));
    end
    if (out_last !== (beat == STEP_BEATS - 1)) begin
      fail($sformatf("case %s step %0d output beat %0d: out_last is %b", case_name, step, beat, out_last));
    end
    if (beat == STEP_BEATS - 1) begin
      out_last_cycle[step] = cycle + 1;
    end
    out_seen++;
  endtask

  // eviction lists
  int     list_got [LIST_LENGTH];
  int     list_length = 0;
  longint list_first_cycle = 0;

  always @(posedge sample) begin
    if (!judge_case || !rst_n) begin
      list_length = 0;
    end else if (evict_valid) begin
      if (list_length == 0) begin
        list_first_cycle = cycle + 1;
      end
      if (list_length < LIST_LENGTH) begin
        list_got[list_length] = int'(evict_slot);
      end
      list_length++;
      if (evict_last) begin
        check_list();
        list_length = 0;
      end
    end
  end

  task automatic check_list();
    int step;
    int expected [LIST_LENGTH];
    int count;
    int mismatch;

    if (lists_seen >= lists_expected) begin
      fail($sformatf("case %s: eviction list %0d beyond the %0d expected", case_name, lists_seen, lists_expected));
      return;
    end
    step = list_steps[lists_seen];
    count = 0;
    for (int index = 0; index < list_count(step); index++) begin
      if (omit_armed && omit_step == step && list_entry(step, index) == omit_slot) begin
        if (omit_answer_cycle + 16 >= list_first_cycle) begin
          fail($sformatf("case %s step %0d: the name of slot %0d was answered in cycle %0d, too close to the list in cycle %0d to judge",
                         case_name, step, omit_slot, omit_answer_cycle, list_first_cycle));
        end
        continue;
      end
      expected[count] = list_entry(step, index);
      count++;
    end

    if (list_length != count) begin
      fail($sformatf("case %s step %0d eviction list: expected %0d entries, got %0d", case_name, step, count, list_length));
    end
    mismatch = 0;
    for (int index = 0; index < count && index < list_length && index < LIST_LENGTH; index++) begin
      if (list_got[index] != expected[index] && mismatch < 4) begin
        mismatch++;
        fail($sformatf("case %s step %0d eviction entry %0d: expected slot %0d, got %0d", case_name, step, index,
                       expected[index], list_got[index]));
      end
    end
    step_list_seen[step] = 1'b1;
    lists_seen++;
  endtask

  function automatic int expected_list_length(int step);
    if (omit_armed && omit_step == step && in_list(step, omit_slot)) begin
      return list_count(step) - 1;
    end
    return list_count(step);
  endfunction

  // Ingress timing of a bank with no round or correction to run. After the last beat offered at
  // edge E the bank counts 16 quiet cycles behind its kv_valid register and drops its kv_ready
  // register, so kv_ready is seen high at edge E + 17 and low at E + 18. A beat offered to a
  // parked bank at edge E passes the top's kvN_valid register and wake register, b forwarding
  // registers and the bank's own ctl_wake register, and the bank's kv_ready register then rises:
  // kv_ready is first seen high at edge E + 4 + b.
  localparam int IDLE_READY_EDGES = 17;
  localparam int WAKE_READY_EDGES = 4;

  bit     ingress_timed = 1'b0;
  longint offer_last [4];
  longint offer_first [4];
  bit     ready_seen [4];
  bit     ready_before [4];
  bit     valid_before [4];
  bit     late_beat [4];
  bit     wake_pending [4];
  int     wakes_timed = 0;
  int     parks_timed = 0;

  always @(posedge sample) begin
    longint edge_now;

    edge_now = cycle + 1;
    for (int bank = 0; bank < 4; bank++) begin
      if (!ingress_timed || !rst_n) begin
        wake_pending[bank] = 1'b0;
        ready_seen[bank] = 1'b0;
        offer_last[bank] = edge_now;
      end else begin
        if (kv_valid[bank] && !valid_before[bank] && !ready_before[bank] && !wake_pending[bank]) begin
          wake_pending[bank] = 1'b1;
          offer_first[bank] = edge_now;
        end
        if (wake_pending[bank]) begin
          if (kv_ready[bank] && edge_now != offer_first[bank] + WAKE_READY_EDGES + bank) begin
            fail($sformatf("bank %0d: kv_ready rose at edge %0d after a beat was offered to the parked bank at edge %0d, expected %0d edges later",
                           bank, edge_now, offer_first[bank], WAKE_READY_EDGES + bank));
            wake_pending[bank] = 1'b0;
          end else if (kv_ready[bank]) begin
            wakes_timed++;
            wake_pending[bank] = 1'b0;
          end else if (edge_now == offer_first[bank] + WAKE_READY_EDGES + bank) begin
            fail($sformatf("bank %0d: kv_ready still low %0d edges after a beat was offered to the parked bank at edge %0d",
                           bank, WAKE_READY_EDGES + bank, offer_first[bank]));
            wake_pending[bank] = 1'b0;
          end
        end
        if (kv_ready[bank]) begin
          ready_seen[bank] = 1'b1;
        end
        // A beat taken on the last edge with kv_ready high meets the stop in flight, so kv_ready is
        // low for one edge and the count restarts.
        if (kv_valid[bank]) begin
          if (!valid_before[bank]) begin
            late_beat[bank] = ready_seen[bank] && edge_now == offer_last[bank] + IDLE_READY_EDGES;
          end
          offer_last[bank] = edge_now;
        end else if (late_beat[bank] && edge_now == offer_last[bank] + 1 && !kv_ready[bank]) begin
          late_beat[bank] = 1'b0;
        end else if (ready_seen[bank] && edge_now <= offer_last[bank] + IDLE_READY_EDGES && !kv_ready[bank]) begin
          fail($sformatf("bank %0d: kv_ready fell at edge %0d, %0d edges after the last beat offered",
                         bank, edge_now, edge_now - offer_last[bank]));
          ready_seen[bank] = 1'b0;
        end else if (ready_seen[bank] && edge_now == offer_last[bank] + IDLE_READY_EDGES + 1) begin
          if (kv_ready[bank]) begin
            fail($sformatf("bank %0d: kv_ready still high %0d edges after the last beat offered", bank,
                           IDLE_READY_EDGES + 1));
          end else begin
            parks_timed++;
          end
          ready_seen[bank] = 1'b0;
        end
      end
      ready_before[bank] = kv_ready[bank];
      valid_before[bank] = kv_valid[bank];
    end
  end

  // status polling
  logic [31:0] status_value = '0;

  task automatic read_status();
    read_register(ADDRESS_STATUS, status_value);
  endtask

  // Drivers belong to one case. A case that is abandoned before a reset bumps the generation,
  // so that its drivers stop and write nothing more into the next case.
  int case_generation = 0;

  function automatic bit stale(int generation);
    return generation != case_generation;
  endfunction

  task automatic driver_write(logic [11:0] address, logic [31:0] data, int generation);
    bit answered;
    longint taken_cycle;
    longint answer_cycle;

    do begin
      axi_write_timed(address, data, 4'hf, answered, taken_cycle, answer_cycle);
    end while (!answered && !stale(generation));
  endtask

  task automatic wait_step_done(int step, int generation);
    logic [31:0] value;
    bit answered;
    longint taken_cycle;

    while (!stale(generation) && !(out_seen >= STEP_BEATS * (step + 1) && (step_list_seen[step] || list_count(step) == 0))) begin
      @(negedge clk);
    end
    while (!stale(generation)) begin
      axi_read_timed(ADDRESS_STATUS, value, answered, taken_cycle);
      if (answered && int'(value[23:16]) >= step + 1) begin
        return;
      end
      repeat (8) begin
        @(posedge axi_drive);
      end
    end
  endtask

  // drivers
  task automatic kv_driver(int bank, int generation);
    int beat;
    int total;

    drivers_running++;
    align_core();
    beat = 0;
    total = step_kv_first[case_steps];
    while (beat < total && !stale(generation)) begin
      if (beat >= kv_limit[bank] || (kv_stall > 0 && $urandom_range(99, 0) < kv_stall)) begin
        kv_valid[bank] = 1'b0;
        @(negedge clk);
        continue;
      end
      kv_valid[bank] = 1'b1;
      kv_data[bank] = kv_line(bank, beat);
      kv_blocked[bank] = 0;
      @(posedge sample);
      while (!kv_ready[bank] && !stale(generation)) begin
        kv_blocked[bank]++;
        @(posedge sample);
      end
      if (stale(generation)) begin
        break;
      end
      if (bank == 0 && beat < step_kv_first[1] && beat % TILE_BEATS == KEY_BEATS) begin
        value_beat_cycle[beat / TILE_BEATS] = cycle + 1;
        value_beat_time[beat / TILE_BEATS] = $realtime + period_ns / 4.0;
      end
      kv_blocked[bank] = 0;
      beat++;
      kv_taken[bank] = beat;
      @(negedge clk);
      if (!stale(generation)) begin
        kv_valid[bank] = 1'b0;
      end
    end
    drivers_running--;
  endtask

  function automatic bit config_changed(int step);
    for (int index = 0; index < 7; index++) begin
      if (config_word(step, index) != config_word(step - 1, index)) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  task automatic write_step_config(int step, int generation);
    for (int index = 0; index < 7 && !stale(generation); index++) begin
      if (step == 0 || config_word(step, index) != config_word(step - 1, index)) begin
        driver_write(config_address(index), config_word(step, index), generation);
      end
    end
  endtask

  task automatic wait_tiles(int step, int generation);
    bit loaded;

    loaded = 1'b0;
    while (!loaded && !stale(generation)) begin
      @(negedge clk);
      loaded = 1'b1;
      for (int bank = 0; bank < 4; bank++) begin
        if (kv_taken[bank] < step_kv_first[step + 1] && kv_blocked[bank] < 64) begin
          loaded = 1'b0;
        end
      end
    end
  endtask

  task automatic query_driver(int generation);
    drivers_running++;
    for (int step = 0; step < case_steps && !stale(generation); step++) begin
      if (step > 0 && config_changed(step)) begin
        if (!queries_ahead) begin
          wait_step_done(step - 1, generation);
        end
        write_step_config(step, generation);
      end else if (step == 0 && !config_preset) begin
        write_step_config(0, generation);
      end
      if (query_after_tiles) begin
        wait_tiles(step, generation);
      end
      align_core();
      while (query_gate <= step && !stale(generation)) begin
        @(negedge clk);
      end
      send_query(step, generation);
    end
    drivers_running--;
  endtask

  task automatic send_query(int step, int generation);
    for (int beat = 0; beat < STEP_BEATS && !stale(generation); beat++) begin
      while (query_stall > 0 && $urandom_range(99, 0) < query_stall) begin
        query_valid = 1'b0;
        @(negedge clk);
      end
      query_valid = 1'b1;
      query_data = query_lines[STEP_BEATS * step + beat];
      query_last = beat == STEP_BEATS - 1;
      @(posedge sample);
      while (!query_ready && !stale(generation)) begin
        @(posedge sample);
      end
      @(negedge clk);
      if (!stale(generation)) begin
        query_valid = 1'b0;
        query_last = 1'b0;
      end
    end
    if (!stale(generation)) begin
      queries_sent = step + 1;
    end
  endtask

  task automatic names_driver(int generation);
    drivers_running++;
    for (int step = 0; step < case_steps && !stale(generation); step++) begin
      if (step > 0) begin
        wait_step_done(step - 1, generation);
      end
      wait_cycles(names_delay);
      for (int index = step_name_first[step] + (step == 0 ? names_skip : 0);
           index < step_name_first[step + 1] && !stale(generation); index++) begin
        driver_write(ADDRESS_NEWEST, 32'(name_lines[index]), generation);
      end
      if (!stale(generation)) begin
        names_done = step + 1;
      end
    end
    drivers_running--;
  endtask

  // start a case right away, or in the cycle after the caller's reset ends
  task automatic start_case(string name, int steps = 0);
    load_case(name);
    case_generation++;
    case_steps = steps > 0 && steps < step_count ? steps : step_count;
    out_seen = 0;
    lists_seen = 0;
    lists_expected = 0;
    queries_sent = 0;
    names_done = 0;
    for (int step = 0; step < MAX_STEPS; step++) begin
      step_list_seen[step] = 1'b0;
      out_last_cycle[step] = 0;
    end
    for (int step = 0; step < case_steps; step++) begin
      if (list_count(step) > 0) begin
        list_steps[lists_expected] = step;
        lists_expected++;
      end
    end
    for (int bank = 0; bank < 4; bank++) begin
      kv_taken[bank] = 0;
      kv_blocked[bank] = 0;
    end
    judge_case = 1'b1;
    for (int bank = 0; bank < 4; bank++) begin
      automatic int driven_bank = bank;
      automatic int generation = case_generation;
      fork
        kv_driver(driven_bank, generation);
      join_none
    end
    begin
      automatic int generation = case_generation;
      if (!queries_by_test) begin
        fork
          query_driver(generation);
        join_none
      end
      fork
        names_driver(generation);
      join_none
    end
  endtask

  // stop the drivers and stop judging, before a reset in mid-traffic
  task automatic abandon_case();
    judge_case = 1'b0;
    case_generation++;
    omit_armed = 1'b0;
    align_core();
    query_valid = 1'b0;
    query_last = 1'b0;
    for (int bank = 0; bank < 4; bank++) begin
      kv_valid[bank] = 1'b0;
    end
  endtask

  task automatic wait_drivers();
    while (drivers_running > 0) begin
      @(negedge clk);
    end
  endtask

  function automatic string progress();
    return $sformatf("case %s: %0d of %0d output beats, %0d of %0d lists, queries of %0d steps, names of %0d steps, kv beats %0d %0d %0d %0d of %0d",
                     case_name, out_seen, case_steps * STEP_BEATS, lists_seen, lists_expected, queries_sent, names_done,
                     kv_taken[0], kv_taken[1], kv_taken[2], kv_taken[3], step_kv_first[case_steps]);
  endfunction

  task automatic wait_case_done(longint limit);
    longint deadline;
    int last_step;

    deadline = cycle + limit;
    while (out_seen < case_steps * STEP_BEATS || lists_seen < lists_expected) begin
      if (cycle > deadline) begin
        fail($sformatf("case did not complete in %0d cycles: %s", limit, progress()));
        finish_run();
      end
      @(negedge clk);
    end

    // the status register agrees with the ports
    last_step = case_steps - 1;
    forever begin
      read_status();
      if (int'(status_value[23:16]) == case_steps % 256) begin
        break;
      end
      if (cycle > deadline) begin
        fail($sformatf("case %s: STATUS shows %0d steps completed, expected %0d", case_name, status_value[23:16], case_steps));
        finish_run();
      end
      repeat (8) begin
        @(posedge axi_drive);
      end
    end
    if (int'(status_value[13:8]) != expected_list_length(last_step)) begin
      fail($sformatf("case %s: STATUS shows %0d entries in the last list, expected %0d", case_name, status_value[13:8],
                     expected_list_length(last_step)));
    end
    if (status_value[1:0] !== 2'b01) begin
      fail($sformatf("case %s: STATUS bits 1 and 0 are %b after the last step, expected 01", case_name, status_value[1:0]));
    end
    wait_drivers();
    note($sformatf("case %s: %0d steps checked", case_name, case_steps));
  endtask

  function automatic longint case_budget();
    longint rounds;

    rounds = 0;
    for (int step = 0; step < case_steps; step++) begin
      rounds += step_tiles[step] + 1;
    end
    return 3 * (rounds * ROUND_CYCLES + case_steps * 3000) + 20000;
  endfunction

  task automatic run_case(string name, int steps = 0);
    start_case(name, steps);
    wait_case_done(case_budget());
  endtask

  task automatic reset_options();
    kv_stall = 0;
    query_stall = 0;
    out_stall = 0;
    axi_stall = 0;
    for (int bank = 0; bank < 4; bank++) begin
      kv_limit[bank] = KV_LINES;
    end
    config_preset = 1'b0;
    query_after_tiles = 1'b0;
    queries_ahead = 1'b0;
    queries_by_test = 1'b0;
    query_gate = MAX_STEPS;
    names_delay = 0;
    names_skip = 0;
    omit_armed = 1'b0;
  endtask

  // sustained workload, throughput figures and an idle window for power
  task automatic test_workload();
    longint first;
    longint last;
    longint idle_start;
    real idle_start_time;
    bit parked;

    power_on();
    run_case("workload");

    for (int tile = 4; tile <= 14; tile++) begin
      if (value_beat_cycle[tile] - value_beat_cycle[tile - 1] != ROUND_CYCLES) begin
        fail($sformatf("tile %0d started %0d cycles after tile %0d, a round takes %0d cycles", tile,
                       value_beat_cycle[tile] - value_beat_cycle[tile - 1], tile - 1, ROUND_CYCLES));
      end
    end
    first = value_beat_cycle[3];
    last = value_beat_cycle[14];
    $display("FIGURE round_cycles %0d", (last - first + 5) / 11);
    $display("FIGURE dot_width %0d", DOT_WIDTH);
    $display("FIGURE step_cycles %0d", out_last_cycle[1] - out_last_cycle[0]);
    $display("FIGURE busy_start_ns %0.3f", value_beat_time[3]);
    $display("FIGURE busy_end_ns %0.3f", value_beat_time[14]);

    // no traffic: every bank must park with kv_ready low
    wait_cycles(200);
    idle_start = cycle;
    idle_start_time = $realtime;
    parked = 1'b1;
    while (cycle < idle_start + 3000) begin
      for (int bank = 0; bank < 4; bank++) begin
        if (kv_ready[bank] !== 1'b0 && parked) begin
          parked = 1'b0;
          fail($sformatf("kv%0d_ready is high in the idle window, so bank %0d has not parked", bank, bank));
        end
      end
      @(negedge clk);
    end
    $display("FIGURE idle_start_ns %0.3f", idle_start_time);
    $display("FIGURE idle_end_ns %0.3f", $realtime);
    read_status();
    if (status_value[1] !== 1'b0) begin
      fail("STATUS shows a step active in the idle window");
    end
  endtask

  task automatic test_stalls();
    kv_stall = 30;
    query_stall = 30;
    out_stall = 30;
    axi_stall = 30;
    power_on();
    run_case("short", 2);
  endtask

  task automatic test_case(string name);
    power_on();
    run_case(name);
  endtask

  task automatic test_backtoback();
    query_after_tiles = 1'b1;
    power_on();
    run_case("backtoback");
  endtask

  // core reset alone in mid-traffic, then a fresh case with accesses in the first cycle
  task automatic test_reset_core();
    logic [31:0] value;

    kv_stall = 10;
    out_stall = 10;
    power_on();
    start_case("short");
    while (queries_sent < 1) begin
      @(negedge clk);
    end
    wait_cycles(ROUND_CYCLES + ROUND_CYCLES / 3);

    // the next case's registers go in while the abandoned case still runs
    preset_config("reset_a");
    for (int index = 0; index < 7; index++) begin
      write_register(config_address(index), preset_lines[index]);
    end

    // a read in flight while rst_n falls
    @(posedge axi_drive);
    abandon_case();
    fork
      core_reset();
      begin
        read_register(ADDRESS_RECENT, value);
        if (value !== preset_lines[5]) begin
          fail($sformatf("RECENT read 0x%08h during the core reset, expected 0x%08h", value, preset_lines[5]));
        end
      end
    join
    kv_stall = 0;
    out_stall = 0;
    config_preset = 1'b1;
    start_case("reset_a");
    fork
      begin
        read_register(ADDRESS_TILES, value);
        if (value !== config_word(0, 0)) begin
          fail($sformatf("TILES read 0x%08h after the core reset, expected 0x%08h", value, config_word(0, 0)));
        end
      end
    join_none
    wait_case_done(case_budget());
  endtask

  // axi reset alone in mid-step: the step finishes with what it latched
  task automatic test_reset_axi();
    logic [31:0] value;
    bit answered;
    longint read_cycle;
    bit write_answered;
    longint write_cycle;
    longint answer_cycle;

    axi_stall = 20;
    power_on();
    start_case("reset_b");
    while (queries_sent < 1) begin
      @(negedge clk);
    end
    wait_cycles(ROUND_CYCLES);

    // a read in flight while axi_rst_n falls
    @(posedge axi_drive);
    fork
      axi_read_timed(ADDRESS_ID, value, answered, read_cycle);
      axi_reset();
    join
    if (answered) begin
      fail("the read in flight was answered although axi_rst_n fell first");
    end
    axi_stall = 0;

    // first cycle after the reset: a read and a write of one register
    fork
      axi_read_timed(ADDRESS_RECENT, value, answered, read_cycle);
      axi_write_timed(ADDRESS_RECENT, config_word(0, 5), 4'hf, write_answered, write_cycle, answer_cycle);
    join
    if (!answered || !write_answered || read_cycle != write_cycle) begin
      fail($sformatf("the read and the write of RECENT after the reset were taken in cycles %0d and %0d", read_cycle, write_cycle));
    end
    if (value !== 32'd0) begin
      fail($sformatf("RECENT read 0x%08h in the cycle of its first write after the reset, expected the reset value 0", value));
    end
    expect_register(ADDRESS_TILES, 32'd16, "after axi_rst_n");
    expect_register(ADDRESS_SCALE, 32'(SCALE_RESET), "after axi_rst_n");
    for (int bank = 0; bank < 4; bank++) begin
      expect_register(ADDRESS_KEYS0 + 12'(4 * bank), 32'd512, "after axi_rst_n");
    end
    write_step_config(0, case_generation);
    wait_case_done(case_budget());
  endtask

  // both resets together from whatever state traffic left
  task automatic test_reset_both();
    int delay;

    kv_stall = 25;
    query_stall = 25;
    out_stall = 25;
    axi_stall = 25;
    power_on();
    start_case("short");
    delay = $urandom_range(3 * ROUND_CYCLES, ROUND_CYCLES / 2);
    note($sformatf("both resets after %0d cycles of traffic", delay));
    wait_cycles(delay);
    @(posedge axi_drive);
    abandon_case();
    fork
      core_reset();
      axi_reset();
    join
    kv_stall = 0;
    query_stall = 0;
    out_stall = 0;
    axi_stall = 0;
    start_case("reset_b", 1);
    wait_case_done(case_budget());
  endtask

  // registers
  function automatic logic [31:0] register_view(logic [11:0] address, logic [31:0] stored);
    case (address)
      ADDRESS_TILES: return 32'(clamp_tiles(stored));
      ADDRESS_RECENT: return stored[6:0] > 64 ? 32'd64 : 32'(stored[6:0]);
      ADDRESS_SCALE: return 32'(stored[15:0]);
      default: return stored[9:0] > 512 ? 32'd512 : 32'(stored[9:0]);
    endcase
  endfunction

  task automatic test_axi();
    logic [11:0] rw [7];
    logic [11:0] unmapped [6];
    logic [31:0] value;
    logic [31:0] data;
    logic [31:0] old_value;
    bit answered;
    bit write_answered;
    longint read_cycle;
    longint write_cycle;
    longint answer_cycle;

    rw = '{ADDRESS_TILES, ADDRESS_RECENT, ADDRESS_SCALE, ADDRESS_KEYS0, ADDRESS_KEYS0 + 12'd4, ADDRESS_KEYS0 + 12'd8,
           ADDRESS_KEYS0 + 12'd12};
    unmapped = '{12'h018, 12'h01c, 12'h030, 12'h034, 12'h100, 12'hffc};
    power_on();

    // reset values, the first read in the first cycle after the resets
    expect_register(ADDRESS_ID, ID_VALUE, "reset value");
    expect_register(ADDRESS_STATUS, 32'd0, "reset value");
    expect_register(ADDRESS_TILES, 32'd16, "reset value");
    expect_register(ADDRESS_RECENT, 32'd0, "reset value");
    expect_register(ADDRESS_SCALE, 32'(SCALE_RESET), "reset value");
    for (int bank = 0; bank < 4; bank++) begin
      expect_register(ADDRESS_KEYS0 + 12'(4 * bank), 32'd512, "reset value");
    end
    wait_cycles(600);
    expect_register(ADDRESS_STATUS, 32'd1, "once the score clear is done");

    // read-back with saturation
    foreach (rw[index]) begin
      for (int trial = 0; trial < 6; trial++) begin
        case (trial)
          0: data = 32'h0;
          1: data = 32'hffffffff;
          2: data = 32'h1 << $urandom_range(12, 0);
          default: data = $urandom;
        endcase
        write_register(rw[index], data);
        expect_register(rw[index], register_view(rw[index], data), $sformatf("after writing 0x%08h", data));
      end
    end
    write_register(ADDRESS_TILES, 32'd17);
    expect_register(ADDRESS_TILES, 32'd16, "after writing 17");
    write_register(ADDRESS_RECENT, 32'd65);
    expect_register(ADDRESS_RECENT, 32'd64, "after writing 65");
    write_register(ADDRESS_KEYS0, 32'd513);
    expect_register(ADDRESS_KEYS0, 32'd512, "after writing 513");

    // byte strobes
    write_register(ADDRESS_SCALE, 32'h00001234);
    write_register(ADDRESS_SCALE, 32'h0000abcd, 4'b0001);
    expect_register(ADDRESS_SCALE, 32'h000012cd, "after a write of byte 0");
    write_register(ADDRESS_SCALE, 32'h0000ef00, 4'b0010);
    expect_register(ADDRESS_SCALE, 32'h0000efcd, "after a write of byte 1");
    write_register(ADDRESS_SCALE, 32'h00000000, 4'b1100);
    expect_register(ADDRESS_SCALE, 32'h0000efcd, "after a write of bytes 2 and 3");
    write_register(ADDRESS_SCALE, 32'h00000000, 4'b0000);
    expect_register(ADDRESS_SCALE, 32'h0000efcd, "after a write with no strobe");
    write_register(ADDRESS_KEYS0 + 12'd4, 32'h00000155);
    write_register(ADDRESS_KEYS0 + 12'd4, 32'h000000aa, 4'b0001);
    expect_register(ADDRESS_KEYS0 + 12'd4, 32'h000001aa, "after a write of byte 0");
    write_register(ADDRESS_KEYS0 + 12'd4, 32'hffff0000, 4'b0010);
    expect_register(ADDRESS_KEYS0 + 12'd4, 32'h000000aa, "after a write of byte 1");
    write_register(ADDRESS_TILES, 32'd5);
    write_register(ADDRESS_TILES, 32'h0c0c0c0c, 4'b1110);
    expect_register(ADDRESS_TILES, 32'd5, "after a write of bytes 1 to 3");

    // unmapped addresses
    foreach (rw[index]) begin
      write_register(rw[index], 32'd3);
    end
    foreach (unmapped[index]) begin
      expect_register(unmapped[index], 32'd0, "unmapped, before a write");
      write_register(unmapped[index], 32'hffffffff);
      expect_register(unmapped[index], 32'd0, "unmapped, after a write");
    end
    foreach (rw[index]) begin
      expect_register(rw[index], 32'd3, "after writes to unmapped addresses");
    end
    // address bits 1 and 0 are ignored
    write_register(ADDRESS_TILES + 12'd3, 32'd9);
    expect_register(ADDRESS_TILES + 12'd1, 32'd9, "written and read at unaligned offsets");
    write_register(ADDRESS_TILES, 32'd3);
    write_register(ADDRESS_STATUS, 32'hffffffff);
    expect_register(ADDRESS_ID, ID_VALUE, "after a write to STATUS");
    write_register(ADDRESS_ID, 32'h0);
    expect_register(ADDRESS_ID, ID_VALUE, "after a write to ID");

    // a read and a write of one register in one cycle
    foreach (rw[index]) begin
      @(posedge axi_drive);
      fork
        axi_read_timed(rw[index], old_value, answered, read_cycle);
        axi_write_timed(rw[index], 32'd7, 4'hf, write_answered, write_cycle, answer_cycle);
      join
      if (read_cycle != write_cycle) begin
        fail($sformatf("the read and the write of 0x%03h were taken in cycles %0d and %0d", rw[index], read_cycle, write_cycle));
      end
      if (old_value !== 32'd3) begin
        fail($sformatf("a read of 0x%03h in the cycle of a write returned 0x%08h, expected the old value 3", rw[index], old_value));
      end
      expect_register(rw[index], 32'd7, "after the write that met a read");
    end

    // newest names, read back
    // the slots named here hold no key of the case that follows, so they never show in its lists
    write_register(ADDRESS_NEWEST, 32'd100);
    expect_register(ADDRESS_NEWEST, 32'd100, "after naming slot 100");
    write_register(ADDRESS_NEWEST, 32'h00000500, 4'b0010);
    expect_register(ADDRESS_NEWEST, 32'h00000564, "after a write of byte 1");
    write_register(ADDRESS_NEWEST, 32'h000007ff, 4'b0000);
    expect_register(ADDRESS_NEWEST, 32'h00000564, "after a write with no strobe");
    wait_cycles(20);
    run_case("reset_a", 1);
  endtask

  // clock gating: parked banks and merge, east bank first, beats around each stop
  task automatic test_wake();
    int first;
    int gap;
    int chosen;
    bit answered;
    longint taken_cycle;
    longint answer_cycle;
    longint deadline;

    power_on();
    for (int bank = 0; bank < 4; bank++) begin
      kv_limit[bank] = 0;
    end
    query_gate = 0;
    names_delay = 300;
    start_case("short", 2);

    for (int step = 0; step < case_steps; step++) begin
      if (step > 0) begin
        while (!(out_seen >= STEP_BEATS * step && (step_list_seen[step - 1] || list_count(step - 1) == 0))) begin
          @(negedge clk);
        end
      end
      while (names_done < step + 1) begin
        @(negedge clk);
      end
      wait_cycles(100);

      // one bank at a time from the east, each offered a beat, a gap, and the next beat
      ingress_timed = 1'b1;
      first = step_kv_first[step];
      for (int bank = 3; bank >= 0; bank--) begin
        gap = 12 + 4 * step + bank;
        kv_limit[bank] = first + 1;
        deadline = cycle + 400;
        while (kv_taken[bank] < first + 1 && cycle < deadline) begin
          @(negedge clk);
        end
        if (kv_taken[bank] < first + 1) begin
          fail($sformatf("step %0d: bank %0d took no beat in 400 cycles after waking from park", step, bank));
          finish_run();
        end
        wait_cycles(gap);
        kv_limit[bank] = first + 2;
        deadline = cycle + 400;
        while (kv_taken[bank] < first + 2 && cycle < deadline) begin
          @(negedge clk);
        end
        if (kv_taken[bank] < first + 2) begin
          fail($sformatf("step %0d: bank %0d took no beat offered %0d cycles after its last one", step, bank, gap));
          finish_run();
        end
        wait_cycles(40);
      end
      ingress_timed = 1'b0;
      for (int bank = 0; bank < 4; bank++) begin
        kv_limit[bank] = step_kv_first[step + 1];
      end
      query_gate = step + 1;
    end

    // a name written during the last scan is left out of that list
    while (out_seen < STEP_BEATS * case_steps) begin
      @(negedge clk);
    end
    wait_cycles(1000);
    chosen = list_count(case_steps - 1) > 4 ? list_entry(case_steps - 1, 4) : -1;
    if (chosen < 0) begin
      fail("the last step of case short has too short a list for the scan test");
    end else begin
      axi_write_timed(ADDRESS_NEWEST, 32'(chosen), 4'hf, answered, taken_cycle, answer_cycle);
      omit_step = case_steps - 1;
      omit_slot = chosen;
      omit_answer_cycle = answer_cycle;
      omit_armed = 1'b1;
      if (step_list_seen[case_steps - 1]) begin
        fail("the last list was emitted within 1,000 cycles of the last output beat, before the scan test");
      end
    end
    wait_case_done(case_budget());
    note($sformatf("%0d wakes and %0d idle entries timed at the ingress", wakes_timed, parks_timed));
    if (wakes_timed < 4 * case_steps || parks_timed < 4 * case_steps) begin
      fail("the ingress timing checks saw too few wakes or idle entries");
    end
  endtask

  // resets in each cycle of a newest-name transfer
  int extra_names [8];

  task automatic test_newest();
    int latency;
    int trials;
    int effective;
    int lost;
    bit answered;
    longint start;
    longint taken_cycle;
    longint answer_cycle;

    power_on();
    load_case("tiles1");
    wait_cycles(400);

    // slots that would show if a lost name took effect
    lost = 0;
    for (int slot = 0; slot < SLOTS && lost < 8; slot++) begin
      if (slot % 512 < 32 && slot % 512 < int'(config_word(0, 1 + slot / 512)) && !in_names(0, slot) && !in_list(0, slot)) begin
        extra_names[lost] = slot;
        lost++;
      end
    end

    // cycles of one name from valid to the taken write
    @(posedge axi_drive);
    start = cycle;
    axi_write_timed(ADDRESS_NEWEST, 32'd812, 4'hf, answered, taken_cycle, answer_cycle);
    latency = int'((taken_cycle - start + 1) / 2);
    note($sformatf("a name is taken %0d and answered %0d axi_clk cycles after it is offered", latency,
                   (answer_cycle - start + 1) / 2));

    // axi_rst_n in each cycle: a name taken before the edge that first samples the reset acts,
    // even when the reset removes its response, and one taken on that edge or later is lost
    effective = 0;
    lost = 0;
    trials = latency + 4;
    for (int offset = 0; offset < trials; offset++) begin
      automatic bit expect_effect = offset >= latency;
      automatic int name = expect_effect ? int'(name_lines[effective]) : extra_names[lost];
      automatic bit taken_before;
      @(posedge axi_drive);
      fork
        axi_write_timed(ADDRESS_NEWEST, 32'(name), 4'hf, answered, taken_cycle, answer_cycle);
        begin
          repeat (offset) begin
            @(posedge axi_drive);
          end
          axi_reset();
        end
      join
      wait_cycles(64);
      taken_before = taken_cycle >= 0 && taken_cycle < axi_reset_edge;
      if (taken_before != expect_effect) begin
        fail($sformatf("name of slot %0d with axi_rst_n %0d cycles after it was offered: taken in cycle %0d, reset edge %0d, so the trial does not test what it should",
                       name, offset, taken_cycle, axi_reset_edge));
      end
      if (expect_effect) begin
        effective++;
      end else begin
        lost++;
      end
    end
    note($sformatf("%0d names taken and %0d lost across axi_rst_n", effective, lost));
    names_skip = effective;
    run_case("tiles1", 1);

    // rst_n in each cycle: the name in transfer is taken again after the reset
    names_skip = 1;
    for (int offset = 0; offset < 2 * latency + 2; offset++) begin
      @(posedge axi_drive);
      abandon_case();
      fork
        begin
          axi_write_timed(ADDRESS_NEWEST, 32'(name_lines[0]), 4'hf, answered, taken_cycle, answer_cycle);
          if (!answered) begin
            fail("a name was not answered across a core reset");
          end
        end
        begin
          repeat (offset) begin
            @(negedge clk);
          end
          core_reset();
        end
      join
      note($sformatf("rst_n %0d cycles after the name was offered", offset));
      config_preset = 1'b1;
      run_case("tiles1", 1);
    end
  endtask

  // Queries of two steps go in before any tile, with TILES written before each step's first beat,
  // so neither step's round 0 has started when the next step's TILES is written.
  task automatic test_ahead();
    power_on();
    for (int bank = 0; bank < 4; bank++) begin
      kv_limit[bank] = 0;
    end
    queries_ahead = 1'b1;
    start_case("ahead");

    // step 1's configuration is first written while step 0's beats are still being taken, and
    // must not reach step 0, which latched its own with its first beat
    begin
      int beats = 0;

      while (beats < 8) begin
        @(posedge clk);
        if (query_valid && query_ready) begin
          beats++;
        end
      end
      @(negedge clk);
      for (int index = 0; index < 7; index++) begin
        if (config_word(1, index) != config_word(0, index)) begin
          write_register(config_address(index), config_word(1, index));
        end
      end
      if (queries_sent != 0) begin
        fail("step 1's configuration was written after step 0's last beat");
      end
    end

    while (queries_sent < case_steps) begin
      @(negedge clk);
    end
    read_status();
    if (status_value[1] !== 1'b0) begin
      fail("STATUS shows a step active before any tile was offered");
    end
    for (int bank = 0; bank < 4; bank++) begin
      kv_limit[bank] = KV_LINES;
    end
    wait_case_done(case_budget());
  endtask

  // Step A's queries and names go in, then step B's KEYS and RECENT and queries, all before any
  // tile. A's eviction list must still use A's own key counts and RECENT. In case ahead_boundary
  // A's names hold merge's boundary until after B's round 0 has started.
  task automatic test_ahead_list(string name);
    power_on();
    for (int bank = 0; bank < 4; bank++) begin
      kv_limit[bank] = 0;
    end
    queries_by_test = 1'b1;
    names_skip = MAX_NAMES;
    start_case(name);

    for (int index = 0; index < 6; index++) begin
      write_register(config_address(index), config_word(0, index));
    end
    align_core();
    send_query(0, case_generation);
    for (int index = 0; index < step_name_first[1]; index++) begin
      write_register(ADDRESS_NEWEST, 32'(name_lines[index]));
    end
    for (int index = 0; index < 7; index++) begin
      if (config_word(1, index) != config_word(0, index)) begin
        write_register(config_address(index), config_word(1, index));
      end
    end
    align_core();
    send_query(1, case_generation);

    read_status();
    if (status_value[1] !== 1'b0) begin
      fail("STATUS shows a step active before any tile was offered");
    end
    for (int bank = 0; bank < 4; bank++) begin
      kv_limit[bank] = KV_LINES;
    end
    wait_case_done(case_budget());
  endtask

  // register writes that must complete while merge holds more names than the window
  localparam int WRITE_BOUND_CYCLES = 4000;

  bit     writes_running = 1'b0;
  bit     first_answered;
  bit     second_answered;
  longint write_taken_cycle;
  longint write_answer_cycle;

  // the second write is offered once the first is answered, as a master with one write channel does
  task automatic bounded_writes(logic [11:0] first_address, logic [31:0] first_data, bit pair,
                                logic [11:0] second_address, logic [31:0] second_data, string what, output bit done);
    longint start;

    while (writes_running) begin
      @(negedge clk);
    end
    align_axi();
    start = cycle;
    first_answered = 1'b0;
    second_answered = !pair;
    writes_running = 1'b1;
    fork
      begin
        axi_write_timed(first_address, first_data, 4'hf, first_answered, write_taken_cycle, write_answer_cycle);
        if (first_answered && pair) begin
          axi_write_timed(second_address, second_data, 4'hf, second_answered, write_taken_cycle, write_answer_cycle);
        end
        writes_running = 1'b0;
      end
    join_none
    while (writes_running && cycle < start + WRITE_BOUND_CYCLES) begin
      @(negedge clk);
    end
    done = first_answered && second_answered;
    if (!done) begin
      fail($sformatf("%s: not answered %0d cycles after it was offered (first write answered: %b)", what,
                     WRITE_BOUND_CYCLES, first_answered));
    end else if (pair) begin
      note($sformatf("%s: answered %0d cycles after it was offered", what, write_answer_cycle - start));
    end
  endtask

  task automatic bounded_name(int index, output bit done);
    bounded_writes(ADDRESS_NEWEST, 32'(name_lines[index]), 1'b0, ADDRESS_NEWEST, 32'd0, $sformatf("name %0d", index + 1),
                   done);
  endtask

  // 66 names, more than the recent window holds, then a SCALE write behind the last one. Every
  // write completes, each named slot is cleared at the boundary and the last 64 names form the
  // window. The second pass resets the axi_clk domain while the 65th name is in transfer to merge.
  task automatic test_many_names();
    int names;
    bit done;

    power_on();
    load_case("many_names");
    names = step_name_first[1];
    for (int index = 0; index < 6; index++) begin
      write_register(config_address(index), config_word(0, index));
    end
    done = 1'b1;
    for (int index = 0; index < names - 1 && done; index++) begin
      bounded_name(index, done);
    end
    if (done) begin
      bounded_writes(ADDRESS_NEWEST, 32'(name_lines[names - 1]), 1'b1, ADDRESS_SCALE, config_word(0, 6),
                     $sformatf("name %0d and the SCALE write behind it", names), done);
    end
    if (done) begin
      config_preset = 1'b1;
      names_skip = names;
      run_case("many_names");
    end

    // axi_rst_n two axi_clk edges after the 65th name was taken, so its command is still in transfer
    power_on();
    while (writes_running) begin
      @(negedge clk);
    end
    reset_options();
    done = 1'b1;
    for (int index = 0; index < names - 2 && done; index++) begin
      bounded_name(index, done);
    end
    if (done) begin
      fork
        axi_write_timed(ADDRESS_NEWEST, 32'(name_lines[names - 2]), 4'hf, first_answered, write_taken_cycle,
                        write_answer_cycle);
        begin
          @(posedge axi_sample);
          while (!(s_axi_bvalid && s_axi_bready)) begin
            @(posedge axi_sample);
          end
          axi_reset();
        end
      join
      if (!first_answered || axi_reset_edge > write_taken_cycle + 4) begin
        fail($sformatf("name %0d was taken in cycle %0d and axi_rst_n first sampled in cycle %0d, so it may have left transfer",
                       names - 1, write_taken_cycle, axi_reset_edge));
      end
      bounded_writes(ADDRESS_NEWEST, 32'(name_lines[names - 1]), 1'b1, ADDRESS_SCALE, config_word(0, 6),
                     $sformatf("name %0d and the SCALE write behind it, after axi_rst_n", names), done);
    end
    if (done) begin
      for (int index = 0; index < 6; index++) begin
        write_register(config_address(index), config_word(0, index));
      end
      config_preset = 1'b1;
      names_skip = names;
      run_case("many_names");
    end
  endtask

  // test selection
  task automatic run_test(string name);
    longint limit;

    current_test = name;
    reset_options();
    case (name)
      "workload": limit = 200000;
      "stalls", "tiles1", "masked", "extremes", "carries", "reset_core", "reset_both": limit = 80000;
      "backtoback", "wake", "ahead_boundary": limit = 100000;
      "reset_axi", "axi", "ahead", "ahead_list", "many_names": limit = 60000;
      "newest": limit = 150000;
      default: begin
        fail($sformatf("unknown test %s", name));
        return;
      end
    endcase
    run_limit = cycle + limit;
    case (name)
      "workload": test_workload();
      "stalls": test_stalls();
      "tiles1", "masked", "extremes", "carries": test_case(name);
      "backtoback": test_backtoback();
      "reset_core": test_reset_core();
      "reset_axi": test_reset_axi();
      "reset_both": test_reset_both();
      "axi": test_axi();
      "wake": test_wake();
      "newest": test_newest();
      "ahead": test_ahead();
      "ahead_list", "ahead_boundary": test_ahead_list(name);
      "many_names": test_many_names();
    endcase
  endtask

  initial begin
    int seed;

    $timeformat(-9, 3, " ns", 0);
    if ($value$plusargs("seed=%d", seed)) begin
      void'($urandom(seed));
    end
    void'($value$plusargs("test=%s", test_name));
    reset_options();
    note($sformatf("test %s, clk period %0.3f ns, DOT_WIDTH %0d", test_name, period_ns, DOT_WIDTH));
    begin
      int first;

      first = 0;
      for (int index = 0; index <= test_name.len(); index++) begin
        if (index == test_name.len() || test_name[index] == ",") begin
          run_test(test_name.substr(first, index - 1));
          first = index + 1;
        end
      end
    end
    finish_run();
  end

endmodule
