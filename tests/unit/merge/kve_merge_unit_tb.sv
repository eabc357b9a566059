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

  // second merge for directed tests of newest names and lists, seen only at its ports, with
  // increments alone in each step (one tile) and 32 keys in every bank
  localparam int ACK_BOUND = 2087;
  localparam int NEVER = 32'h7fffffff;

  logic [3:0]       directed_valid = '0;
  logic [3:0][63:0] directed_data = '0;
  logic             directed_rst_n = 1'b0;
  logic [6:0]       directed_recent = 7'd64;
  logic             directed_request = 1'b0;
  logic [10:0]      directed_slot = '0;
  logic             directed_ack;
  logic             directed_ready;
  logic             directed_busy;
  logic [5:0]       directed_list_count;
  logic [7:0]       directed_steps;
  logic             directed_evict_valid;
  logic [10:0]      directed_evict_slot;
  logic             directed_evict_last;
  logic             directed_nrm_valid;
  logic [127:0]     directed_nrm_data;
  logic             directed_out_valid;
  logic [255:0]     directed_out_data;
  logic             directed_out_last;
  logic [kve_pkg::MERGE_CHAINS-1:0] directed_scan_out;

  kve_merge dut_directed (
    .clk(clk),
    .rst_n(directed_rst_n),
    .res0_valid(directed_valid[0]),
    .res0_kind(kve_pkg::RES_INCR),
    .res0_data(directed_data[0]),
    .res1_valid(directed_valid[1]),
    .res1_kind(kve_pkg::RES_INCR),
    .res1_data(directed_data[1]),
    .res2_valid(directed_valid[2]),
    .res2_kind(kve_pkg::RES_INCR),
    .res2_data(directed_data[2]),
    .res3_valid(directed_valid[3]),
    .res3_kind(kve_pkg::RES_INCR),
    .res3_data(directed_data[3]),
    .nrm_valid(directed_nrm_valid),
    .nrm_data(directed_nrm_data),
    .cfg_recent(directed_recent),
    .cfg_keys({4{10'd32}}),
    .cfg_newest_req(directed_request),
    .cfg_newest_slot(directed_slot),
    .sts_newest_ack(directed_ack),
    .sts_ready(directed_ready),
    .sts_busy(directed_busy),
    .sts_list_count(directed_list_count),
    .sts_steps(directed_steps),
    .out_valid(directed_out_valid),
    .out_data(directed_out_data),
    .out_last(directed_out_last),
    .out_ready(1'b1),
    .evict_valid(directed_evict_valid),
    .evict_slot(directed_evict_slot),
    .evict_last(directed_evict_last),
    .scan_en(1'b0),
    .scan_in('0),
    .scan_out(directed_scan_out)
  );

  // integer sums stay exact in FP32
  function automatic logic [31:0] fp32_of(int value);
    int exponent;
    if (value == 0) begin
      return 32'd0;
    end
    exponent = $clog2(value + 1) - 1;
    return {1'b0, 8'(127 + exponent), 23'((value << (23 - exponent)) & 32'h7fffff)};
  endfunction

  // The bench knows the second merge's boundary from the beats it drives. A word whose bank 0 beat
  // is on the port in cycle t can be read from the score SRAMs from cycle t + 5, reads fall in
  // every other cycle counted from the first cycle out of reset, and a word is written five cycles
  // after its read. Names never move a read. The boundary is the cycle of the last write.
  int release_cycle = 0;
  int boundary_cycle = NEVER;
  int word_beat [16];
  int word_read [16];

  function automatic bit read_cycle(int c);
    return ((c - release_cycle) & 1) == 0;
  endfunction

  function automatic void plan_reads();
    int read;
    read = -1000;
    for (int w = 0; w < 16; w++) begin
      read = word_beat[w] + 5 > read + 2 ? word_beat[w] + 5 : read + 2;
      if (!read_cycle(read)) begin
        read++;
      end
      word_read[w] = read;
    end
    boundary_cycle = read + 5;
  endfunction

  // reference: sums, waiting names, recent window and lists
  int  part = 0;
  int  part_errors [5] = '{0, 0, 0, 0, 0};
  bit  aborted = 1'b0;
  bit  watching = 1'b0;
  int  model_sum [2048];
  int  increment [2048];
  int  model_window [$];
  int  waiting [$];
  int  replaced [$];
  int  named_cycle [2048];
  int  requested [$];
  int  request_cycles [$];
  int  request_cycle = 0;
  int  taken_cycle = 0;
  int  longest_wait = 0;
  int  replacements = 0;
  int  replaced_cycle = NEVER;
  int  quick_replacements = 0;
  int  carried_marks = 0;
  int  early_beats = 0;
  int  last_boundary = 0;
  int  applied = 0;
  int  boundaries = 0;
  bit  list_open = 1'b0;
  int  expected_list [$];
  int  list_position = 0;
  int  list_emitted = 0;
  bit  list_closed = 1'b0;
  int  first_emit = 0;
  int  last_emit = 0;
  int  emit_cycle [32];
  bit  emitted_slot [2048];
  int  lists_done = 0;
  int  list_end = 0;
  logic       ack_before = 1'b0;
  logic [7:0] directed_steps_seen = 8'd0;
  bit         list_last_before = 1'b0;

  task automatic fail(string message);
    $error("directed part %0d, cycle %0d: %s", part, cycle, message);
    part_errors[part]++;
  endtask

  function automatic void build_list();
    longint keys [$];
    int recent;
    recent = directed_recent > 7'd64 ? 64 : int'(directed_recent);
    expected_list.delete();
    for (int s = 0; s < 2048; s++) begin
      bit excluded;
      excluded = s % 512 >= 32;
      for (int i = model_window.size() - recent; i < model_window.size(); i++) begin
        if (i >= 0 && model_window[i] == s) begin
          excluded = 1'b1;
        end
      end
      if (!excluded) begin
        keys.push_back(longint'(model_sum[s]) * 2048 + longint'(s));
      end
    end
    keys.sort();
    for (int i = 0; i < 32 && i < keys.size(); i++) begin
      expected_list.push_back(int'(keys[i][10:0]));
    end
  endfunction

  // the names of the last boundary leave the queue in its cycles 3, 6, 9 and so on
  function automatic int still_waiting(int c);
    int left;
    left = applied;
    for (int j = 0; j < applied; j++) begin
      if (last_boundary + 3 + 3 * j < c) begin
        left--;
      end
    end
    return left;
  endfunction

  // a name taken with 64 waiting between boundaries replaces the oldest
  task automatic name_taken(int taken);
    int slot;
    int offered;
    int waited;
    if (requested.size() == 0) begin
      fail("acknowledge without a request");
      return;
    end
    slot = requested.pop_front();
    offered = request_cycles.pop_front();
    waited = taken - offered;
    taken_cycle = taken;
    if (waited > longest_wait) begin
      longest_wait = waited;
    end
    if (waited > ACK_BOUND) begin
      fail($sformatf("name for slot %0d taken %0d cycles after the request", slot, waited));
    end
    if (list_open) begin
      if (still_waiting(taken) + waiting.size() >= 64) begin
        fail($sformatf("slot %0d taken with 64 names waiting during a boundary, scan or list", slot));
      end
      if (list_emitted != 0 && taken >= first_emit && (!list_closed || taken <= last_emit)) begin
        fail($sformatf("slot %0d taken while the list leaves", slot));
      end
    end else if (waiting.size() == 64) begin
      int oldest;
      oldest = waiting.pop_front();
      replaced.push_back(oldest);
      replacements++;

      // a request toggled in the cycle after the last replacement's acknowledge reaches merge in
      // the cycle between that replacement's mark read and mark write
      if (replaced_cycle != NEVER && offered == replaced_cycle + 1) begin
        quick_replacements++;
      end
      replaced_cycle = taken;

      // A beat that reaches the port four or three cycles before the replacement enters the beat
      // queue in the cycle of the replacement or the next, so its read falls between the mark's
      // read and write. An earlier beat is read before the replacement.
      if (boundary_cycle != NEVER) begin
        int offset;
        offset = word_beat[oldest % 512 / 2] - taken;
        if (offset >= -4) begin
          carried_marks++;
        end
        if (offset == -4 || offset == -3) begin
          early_beats++;
        end
      end
    end
    waiting.push_back(slot);
    if (named_cycle[slot] == NEVER) begin
      named_cycle[slot] = taken;
    end
  endtask

  // at the boundary every name since the last one clears its sum, and the queued ones enter the window
  task automatic boundary();
    if (list_open) begin
      fail("a boundary before the last list ended");
    end
    foreach (replaced[i]) begin
      model_sum[replaced[i]] = 0;
    end
    foreach (waiting[i]) begin
      model_sum[waiting[i]] = 0;
      model_window.push_back(waiting[i]);
    end
    while (model_window.size() > 64) begin
      void'(model_window.pop_front());
    end
    applied = waiting.size();
    last_boundary = cycle;
    waiting.delete();
    replaced.delete();
    for (int s = 0; s < 2048; s++) begin
      named_cycle[s] = NEVER;
    end
    build_list();
    list_open = 1'b1;
    list_position = 0;
    list_emitted = 0;
    list_closed = 1'b0;
    emit_cycle = '{default: NEVER};
    emitted_slot = '{default: 1'b0};
    boundary_cycle = NEVER;
    boundaries++;
  endtask

  // an entry leaves unless its slot was taken as a name after the boundary and before it left
  task automatic entry_left(int slot, logic last);
    bit all_named;
    if (!list_open) begin
      fail($sformatf("slot %0d emitted outside a list", slot));
      return;
    end
    if (list_closed) begin
      fail($sformatf("slot %0d emitted after evict_last", slot));
    end
    while (list_position < expected_list.size() && named_cycle[expected_list[list_position]] < cycle) begin
      list_position++;
    end
    if (list_position == expected_list.size()) begin
      fail($sformatf("slot %0d (sum %0d) emitted after the last expected entry", slot, model_sum[slot]));
      return;
    end
    if (expected_list[list_position] != slot) begin
      fail($sformatf("entry %0d: slot %0d (sum %0d) expected, slot %0d (sum %0d) emitted", list_position,
                     expected_list[list_position], model_sum[expected_list[list_position]], slot, model_sum[slot]));
    end
    if (named_cycle[slot] < cycle) begin
      fail($sformatf("slot %0d emitted, but its name was taken in cycle %0d", slot, named_cycle[slot]));
    end
    emit_cycle[list_position] = cycle - last_boundary;
    emitted_slot[slot] = 1'b1;
    if (list_emitted == 0) begin
      first_emit = cycle;
    end
    last_emit = cycle;
    list_position++;
    list_emitted++;
    all_named = 1'b1;
    for (int i = list_position; i < expected_list.size(); i++) begin
      if (named_cycle[expected_list[i]] >= cycle) begin
        all_named = 1'b0;
      end
    end
    if (last && !all_named) begin
      fail($sformatf("evict_last on slot %0d, but a later entry was not named", slot));
    end
    if (!last && all_named) begin
      fail($sformatf("slot %0d left last without evict_last", slot));
    end
    list_closed = last;
  endtask

  task automatic step_done();
    if (!list_open) begin
      fail("steps completed rose without a boundary");
      return;
    end
    if (list_emitted != 0 && !list_closed) begin
      fail("the list ended without evict_last");
    end
    if (list_emitted != 0 && !list_last_before) begin
      fail("steps completed did not rise in the cycle after the last entry");
    end
    if (list_emitted == 0) begin
      foreach (expected_list[i]) begin
        if (named_cycle[expected_list[i]] >= cycle) begin
          fail($sformatf("empty list, but slot %0d was not named", expected_list[i]));
        end
      end
    end
    if (int'(directed_list_count) != list_emitted) begin
      fail($sformatf("list count %0d, %0d entries emitted", directed_list_count, list_emitted));
    end
    list_open = 1'b0;
    lists_done++;
    list_end = cycle;
  endtask

  always @(posedge clk) begin
    if (watching) begin
      if (directed_ack != ack_before) begin
        name_taken(cycle - 1);
        ack_before = directed_ack;
      end
      if (cycle == boundary_cycle) begin
        boundary();
      end
      if (directed_evict_valid) begin
        entry_left(int'(directed_evict_slot), directed_evict_last);
      end
      if (directed_steps != directed_steps_seen) begin
        step_done();
        directed_steps_seen = directed_steps;
      end
      list_last_before = directed_evict_valid && directed_evict_last;
    end
  end

  // stimulus
  logic [95:0] beats [4][$];

  always @(negedge clk) begin
    for (int b = 0; b < 4; b++) begin
      directed_valid[b] <= 1'b0;
      if (beats[b].size() != 0 && int'(beats[b][0][95:64]) == cycle) begin
        logic [95:0] beat;
        beat = beats[b].pop_front();
        directed_valid[b] <= 1'b1;
        directed_data[b] <= beat[63:0];
      end
    end
  end

  task automatic restart();
    watching = 1'b0;
    directed_rst_n <= 1'b0;
    directed_request <= 1'b0;
    repeat (20) @(negedge clk);
    for (int s = 0; s < 2048; s++) begin
      model_sum[s] = 0;
      named_cycle[s] = NEVER;
    end
    model_window.delete();
    waiting.delete();
    replaced.delete();
    requested.delete();
    request_cycles.delete();
    expected_list.delete();
    boundary_cycle = NEVER;
    list_open = 1'b0;
    applied = 0;
    boundaries = lists_done;
    replaced_cycle = NEVER;
    quick_replacements = 0;
    aborted = 1'b0;
    for (int b = 0; b < 4; b++) begin
      beats[b].delete();
    end
    directed_rst_n <= 1'b1;
    release_cycle = cycle + 1;
    wait (directed_ready);
    ack_before = 1'b0;
    directed_steps_seen = 8'd0;
    list_last_before = 1'b0;
    watching = 1'b1;
    @(negedge clk);
  endtask

  task automatic wait_taken();
    while (!aborted && directed_request != directed_ack) begin
      @(negedge clk);
      if (cycle - request_cycle > ACK_BOUND + 8) begin
        fail($sformatf("name for slot %0d not taken within %0d cycles", requested[0], ACK_BOUND));
        aborted = 1'b1;
      end
    end
  endtask

  // one name, offered at a falling edge once the last one is taken
  task automatic offer(int slot);
    wait_taken();
    if (aborted) begin
      return;
    end
    directed_slot <= 11'(slot);
    directed_request <= !directed_request;
    requested.push_back(slot);
    request_cycles.push_back(cycle);
    request_cycle = cycle;
    @(negedge clk);
  endtask

  // a name that reaches merge's input register in the given cycle
  task automatic offer_at(int slot, int arrival);
    wait_taken();
    if (!aborted && cycle >= arrival) begin
      fail($sformatf("the name for slot %0d could not reach merge in cycle %0d", slot, arrival));
    end
    while (!aborted && cycle < arrival - 1) begin
      @(negedge clk);
    end
    offer(slot);
  endtask

  // slots 0 to 3 take the highest sums, so they are never listed
  function automatic void set_increments(int seed);
    for (int s = 0; s < 2048; s++) begin
      increment[s] = s < 4 ? 1000 : seed < 0 ? 0 : 1 + (s * 37 + seed * 11) % 61;
    end
  endfunction

  // one tile of increments, two or three cycles apart or as spaced, with bank b's beat b cycles
  // after bank 0's, and the beat of a later first word ten cycles after the one before, as between
  // a bank's tiles
  task automatic schedule_increments(int first, int spacing = 0, int gap_word = 0);
    int start;
    start = first;
    for (int w = 0; w < 16; w++) begin
      for (int b = 0; b < 4; b++) begin
        int low;
        int high;
        low = 512 * b + 2 * w;
        high = low + 1;
        model_sum[low] += increment[low];
        model_sum[high] += increment[high];
        beats[b].push_back({32'(start + b), fp32_of(increment[high]), fp32_of(increment[low])});
      end
      word_beat[w] = start;
      if (w + 1 == gap_word) begin
        start += 10;
      end else begin
        start += spacing != 0 ? spacing : 2 + (w % 3 == 2 ? 1 : 0);
      end
    end
    plan_reads();
  endtask

  task automatic wait_boundary();
    int start;
    start = cycle;
    while (!aborted && boundary_cycle != NEVER) begin
      @(negedge clk);
      if (cycle - start > 2000) begin
        fail("no boundary within 2,000 cycles");
        aborted = 1'b1;
      end
    end
  endtask

  task automatic wait_list();
    int start;
    start = cycle;
    while (!aborted && (boundary_cycle != NEVER || lists_done < boundaries)) begin
      @(negedge clk);
      if (cycle - start > 6000) begin
        fail("no list within 6,000 cycles");
        aborted = 1'b1;
      end
    end
    repeat (4) @(negedge clk);
  endtask

  int eligible_slot [124];

  // the other slots of the replaced ones take the lowest sums
  function automatic void small_beside(int seed, int beside [15]);
    set_increments(seed);
    for (int s = 4; s < 2048; s++) begin
      increment[s] += 100;
    end
    foreach (beside[j]) begin
      increment[beside[j]] = 1 + j;
    end
  endfunction

  // After a step that leaves a sum in every slot, the 15 oldest of 64 waiting names are in words 1
  // to 15, in banks 1 to 3, and later names replace them one between each pair of beats. Names
  // offered at once to beats ten cycles apart are replaced in the cycle after the beat of their
  // word. Late names reach merge in the cycle before a read and must wait for it. Aligned names
  // reach merge three or four cycles after the beat of the replaced slot's word, so that the read
  // of the word falls between the mark's read and write, and beats eleven cycles apart take both
  // offsets in turn. The next step shows that the scan cleared the marks and kept the other slot of
  // each word.
  task automatic replace_between_beats(int spacing, bit late = 1'b0, bit aligned = 1'b0);
    int queued [64];
    int stream [16];
    int beside [15];
    int next;
    int first;
    int carried;
    int early;
    int lost;
    bit used [2048];
    string timing;
    timing = late ? " with late names" : aligned ? " with aligned names" : "";
    used = '{default: 1'b0};
    for (int j = 0; j < 15; j++) begin
      queued[j] = 512 * (1 + j % 3) + 2 * (j + 1) + (j & 1);
      beside[j] = queued[j] ^ 1;
      used[queued[j]] = 1'b1;
      used[beside[j]] = 1'b1;
    end
    next = 0;
    for (int j = 15; j < 80; j++) begin
      while (used[eligible_slot[next]]) begin
        next++;
      end
      used[eligible_slot[next]] = 1'b1;
      if (j < 64) begin
        queued[j] = eligible_slot[next];
      end else begin
        stream[j - 64] = eligible_slot[next];
      end
    end

    restart();
    directed_recent <= 7'd64;
    small_beside(5, beside);
    schedule_increments(cycle + 4);
    wait_list();
    small_beside(6, beside);
    foreach (queued[j]) begin
      offer(queued[j]);
    end
    wait_taken();
    first = cycle + 8;
    if (!read_cycle(first + 5)) begin
      first++;
    end
    carried = carried_marks;
    early = early_beats;
    schedule_increments(first, spacing);
    for (int k = 0; k < 16; k++) begin
      if (late) begin
        offer_at(stream[k], word_read[k] - 1);
      end else if (aligned && k < 15) begin
        offer_at(stream[k], word_beat[k + 1] + (read_cycle(word_beat[k + 1] + 3) ? 3 : 4));
      end else if (k == 0) begin
        offer_at(stream[k], word_read[0]);
      end else begin
        offer(stream[k]);
      end
    end
    wait_taken();
    wait_list();
    carried = carried_marks - carried;
    early = early_beats - early;
    if (!aborted && carried != 15) begin
      fail($sformatf("%0d names replaced before the increment of their word, expected 15", carried));
    end
    if (!aborted && aligned && early != 15) begin
      fail($sformatf("%0d names replaced three or four cycles after the beat of their word, expected 15", early));
    end

    // the replaced slots lead the list unless an increment dropped their marks
    lost = 0;
    foreach (beside[j]) begin
      if (!emitted_slot[queued[j]]) begin
        lost++;
      end
    end
    if (!aborted && lost != 0) begin
      fail($sformatf("%0d of 15 replaced slots left out of the list: their sums lost their marks", lost));
    end
    for (int j = 0; j < 15 && !aborted; j++) begin
      bit leads;
      leads = 1'b0;
      for (int i = 0; i < 15 && i < expected_list.size(); i++) begin
        if (expected_list[i] == queued[j]) begin
          leads = 1'b1;
        end
      end
      if (!leads) begin
        fail($sformatf("replaced slot %0d does not lead the expected list", queued[j]));
      end
    end
    $display("directed part 3: beats %0d cycles apart%s, %0d of 15 replaced slots three or four cycles after the beat of their word",
             spacing, timing, early);

    set_increments(7);
    for (int s = 4; s < 2048; s++) begin
      increment[s] += 100;
    end
    foreach (beside[j]) begin
      increment[queued[j]] = 16 + 2 * j;
      increment[beside[j]] = 1;
    end
    schedule_increments(cycle + 4);
    wait_list();
  endtask

  // With 64 names waiting, a name reaches merge in a cycle around the one in which the first beat
  // of a burst enters the beat queue. Beats come at the full rate, one every two cycles, from the
  // step's first word, or from word 8 after a gap of ten cycles as between a bank's tiles, and the
  // first beat enters in a read or in a write cycle. The oldest waiting name lies in the burst's
  // first word, so its mark meets that word's increment. A name that reaches merge before the
  // first read of the burst replaces the oldest, and a later one waits for the boundary. Words 0 to
  // 7 of bank 1 and 8 to 15 of bank 2 take the 32 lowest sums, all different, so that a lost or
  // misplaced beat changes the list, which the replaced slot leads.
  task automatic replace_at_burst(int gap_word, bit write_cycle, int offset, int seed, output int taken_at);
    int oldest;
    int replacing;
    int first;
    int push;
    int earlier;
    int next;
    int lowest [32];
    bit reserved [2048];
    reserved = '{default: 1'b0};
    for (int i = 0; i < 16; i++) begin
      lowest[i] = 512 + i;
      lowest[16 + i] = 1024 + 16 + i;
    end
    oldest = 512 * 3 + 2 * gap_word + seed % 2;
    reserved[oldest] = 1'b1;
    set_increments(seed);
    for (int s = 4; s < 2048; s++) begin
      increment[s] += 100;
    end
    foreach (lowest[i]) begin
      increment[lowest[i]] = 1 + (7 * i + seed) % 32;
      reserved[lowest[i]] = 1'b1;
    end

    restart();
    directed_recent <= 7'd64;
    offer(oldest);
    next = seed % 124;
    for (int k = 0; k < 64; k++) begin
      while (reserved[eligible_slot[next]]) begin
        next = (next + 1) % 124;
      end
      if (k < 63) begin
        offer(eligible_slot[next]);
      end else begin
        replacing = eligible_slot[next];
      end
      next = (next + 1) % 124;
    end
    wait_taken();

    first = cycle + 8;
    push = first + 4 + (gap_word == 0 ? 0 : 2 * gap_word + 8);
    if (read_cycle(push) == write_cycle) begin
      first++;
      push++;
    end
    earlier = replacements;
    schedule_increments(first, 2, gap_word);
    offer_at(replacing, push + offset);
    wait_taken();
    @(negedge clk);
    taken_at = replacements == earlier ? NEVER : taken_cycle - push;
    wait_list();
    if (!aborted && offset <= (write_cycle ? -1 : 0) && taken_at == NEVER) begin
      fail($sformatf("the name that reached merge at offset %0d replaced no waiting name", offset));
    end
    if (!aborted && taken_at != NEVER && (expected_list.size() == 0 || expected_list[0] != oldest
        || !emitted_slot[oldest])) begin
      fail($sformatf("replaced slot %0d does not lead the list", oldest));
    end
  endtask

  int directed_done = 0;

  initial begin
    int index;
    int arrival;
    int calibration [32];
    int positions [3];
    positions = '{0, 15, 31};
    index = 0;
    for (int b = 0; b < 4; b++) begin
      for (int i = b == 0 ? 4 : 0; i < 32; i++) begin
        eligible_slot[index] = 512 * b + i;
        index++;
      end
    end

    // part 1: more names than the queue holds
    part = 1;
    restart();
    directed_recent <= 7'd64;

    // 70 names, the last ten repeating names 10 to 19, so the first six are replaced and lead the
    // list. The replacing names come at the fastest rate of the port, each offered in the cycle
    // after the last acknowledge, so merge must hold the next one until the last mark is written.
    // A name that reaches merge at the boundary finds 64 waiting and waits for room.
    for (int k = 0; k < 70; k++) begin
      offer(eligible_slot[k < 60 ? k : k - 50]);
    end
    wait_taken();
    set_increments(1);
    schedule_increments(cycle + 4);
    offer_at(eligible_slot[70], boundary_cycle);
    wait_taken();
    wait_list();
    if (!aborted && quick_replacements != 5) begin
      fail($sformatf("%0d of 5 replacing names offered in the cycle after the last replacement", quick_replacements));
    end

    // no increments: RECENT 54 lets the window's older names lead, and a name taken in the cycle
    // before the last increment write applies at this boundary
    directed_recent <= 7'd54;
    set_increments(-1);
    schedule_increments(cycle + 4);
    arrival = boundary_cycle - 1;
    offer_at(eligible_slot[71], arrival);
    wait_taken();
    @(negedge clk);
    if (!aborted && taken_cycle != arrival) begin
      fail($sformatf("the name that reached merge in cycle %0d was taken in cycle %0d", arrival, taken_cycle));
    end
    wait_list();

    // RECENT 30 reaches further back, and a name taken in the cycle of the last increment write
    // leaves its listed slot out and applies at the next boundary
    directed_recent <= 7'd30;
    set_increments(-1);
    schedule_increments(cycle + 4);
    arrival = boundary_cycle;
    offer_at(eligible_slot[0], arrival);
    wait_taken();
    @(negedge clk);
    if (!aborted && taken_cycle != arrival) begin
      fail($sformatf("the name that reached merge in cycle %0d was taken in cycle %0d", arrival, taken_cycle));
    end
    wait_list();
    if (!aborted && (expected_list.size() == 0 || expected_list[0] != eligible_slot[0]
        || emitted_slot[eligible_slot[0]])) begin
      fail($sformatf("slot %0d, named at the boundary, was not the first entry left out", eligible_slot[0]));
    end

    // names during the scan leave listed slots out, the last three among them, and one during the
    // list waits for its end
    if (!aborted) begin
      int start;
      directed_recent <= 7'd64;
      set_increments(2);
      schedule_increments(cycle + 4);
      wait_boundary();
      for (int k = 6; k < 16; k++) begin
        offer(expected_list[k]);
      end
      for (int k = 29; k < 32; k++) begin
        offer(expected_list[k]);
      end
      start = cycle;
      while (!aborted && list_emitted == 0) begin
        @(negedge clk);
        if (cycle - start > 3000) begin
          fail("no entry within 3,000 cycles");
          aborted = 1'b1;
        end
      end
      offer(expected_list[20]);
      wait_taken();
      @(negedge clk);
      if (!aborted && list_open) begin
        fail("the name offered during the list was taken before the list ended");
      end
      wait_list();
    end

    // every listed slot named during the scan: nothing leaves, and the step still counts
    if (!aborted) begin
      set_increments(3);
      schedule_increments(cycle + 4);
      wait_boundary();
      for (int k = 0; k < 32; k++) begin
        offer(expected_list[k]);
      end
      wait_taken();
      wait_list();
    end

    // names without a pause from before a boundary to after its list
    if (!aborted) begin
      int sent;
      int lists;
      sent = 0;
      lists = lists_done;
      longest_wait = 0;
      fork
        while (!aborted && (lists_done == lists || cycle < list_end + 300)) begin
          offer(eligible_slot[(7 * sent) % 124]);
          sent++;
        end
        begin
          wait (sent >= 80);
          set_increments(4);
          schedule_increments(cycle + 4);
        end
      join
      wait_taken();
      if (!aborted && longest_wait < 2000) begin
        fail($sformatf("no name waited through a scan, longest wait %0d cycles", longest_wait));
      end
      $display("directed part 1: longest wait for a name %0d cycles", longest_wait);
      set_increments(5);
      schedule_increments(cycle + 4);
      wait_list();
    end

    // part 2: a name for a listed slot around the cycle in which the slot leaves, with one name at
    // every boundary so that every list leaves in the same cycles after it, and RECENT 0 so that
    // the slot named in one step leads the next list
    part = 2;
    restart();
    longest_wait = 0;
    directed_recent <= 7'd0;
    offer(eligible_slot[123]);
    wait_taken();
    set_increments(5);
    schedule_increments(cycle + 4);
    wait_list();
    calibration = emit_cycle;
    if (!aborted && list_emitted != 32) begin
      fail($sformatf("calibration list of %0d entries", list_emitted));
    end
    offer(eligible_slot[122]);
    wait_taken();
    $display("directed part 2: list positions 0, 15 and 31 leave %0d, %0d and %0d cycles after the boundary",
             calibration[0], calibration[15], calibration[31]);
    foreach (positions[i]) begin
      string outcome;
      outcome = "";
      for (int offset = -4; offset <= 3; offset++) begin
        int slot;
        if (aborted) begin
          break;
        end
        set_increments(10 + 8 * i + offset);
        schedule_increments(cycle + 4);
        wait_boundary();
        slot = expected_list[positions[i]];
        offer_at(slot, last_boundary + calibration[positions[i]] + offset);
        wait_taken();
        wait_list();
        outcome = {outcome, emitted_slot[slot] ? " listed" : " out"};
      end
      $display("directed part 2: position %0d named at offsets -4 to 3:%s", positions[i], outcome);
    end
    if (!aborted) begin
      set_increments(40);
      schedule_increments(cycle + 4);
      wait_list();
    end
    $display("directed part 2: longest wait for a name %0d cycles", longest_wait);

    // part 3: names replaced between increment beats
    part = 3;
    replacements = 0;
    carried_marks = 0;
    early_beats = 0;
    replace_between_beats(10);
    if (!aborted) begin
      replace_between_beats(16, 1'b1);
    end
    if (!aborted) begin
      replace_between_beats(11, 1'b0, 1'b1);
    end
    $display("directed part 3: %0d names replaced, %0d of them before the increment of their word, %0d three or four cycles after its beat",
             replacements, carried_marks, early_beats);

    // part 4: a name that replaces the oldest as an increment burst starts
    part = 4;
    replacements = 0;

    // A name later than two cycles after the first beat waits for the boundary as the one at 2
    // does, and after the gap one earlier than -3 meets the same cycles as the one at -3.
    for (int gap_word = 0; gap_word <= 8; gap_word += 8) begin
      for (int write_cycle = 0; write_cycle < 2; write_cycle++) begin
        string outcome;
        string first_cycle;
        int earliest;
        int latest;
        outcome = "";
        first_cycle = write_cycle != 0 ? "write" : "read";
        earliest = gap_word == 0 ? -6 : -3;
        latest = gap_word == 0 ? 2 : 1;
        for (int offset = earliest; offset <= latest && !aborted; offset++) begin
          int taken_at;
          replace_at_burst(gap_word, 1'(write_cycle), offset, 60 + 13 * (gap_word + write_cycle) + offset, taken_at);
          outcome = {outcome, taken_at == NEVER ? " boundary" : $sformatf(" %0d", taken_at)};
        end
        $display("directed part 4: word %0d first in a %s cycle, names at offsets %0d to %0d replace at:%s", gap_word,
                 first_cycle, earliest, latest, outcome);
      end
    end
    $display("directed part 4: %0d names replaced", replacements);
    directed_done = 1;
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

    wait (directed_done == 1 || cycle >= 400000);
    if (directed_done == 0) begin
      fail("directed tests unfinished");
    end
    $display("directed tests: %0d lists on the second merge", lists_done);
    $display("%0d passed, %0d failed", int'(errors == 0) + int'(part_errors[1] == 0) + int'(part_errors[2] == 0)
             + int'(part_errors[3] == 0) + int'(part_errors[4] == 0), int'(errors != 0) + int'(part_errors[1] != 0)
             + int'(part_errors[2] != 0) + int'(part_errors[3] != 0) + int'(part_errors[4] != 0));
    if (errors == 0 && part_errors[1] == 0 && part_errors[2] == 0 && part_errors[3] == 0 && part_errors[4] == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
