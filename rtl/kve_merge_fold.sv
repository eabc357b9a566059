module kve_merge_fold (
  input  logic             clk,
  input  logic             reset,

  input  logic             beat_valid,
  input  logic [1:0]       beat_kind,
  input  logic [3:0][63:0] beat_data,

  output logic [1:0]       acc_read_enable,
  output logic [6:0]       acc_read_address,
  input  logic [1:0][63:0] acc_read_data,
  output logic [1:0]       acc_write_enable,
  output logic [6:0]       acc_write_address,
  output logic [63:0]      acc_write_data,

  output logic             nrm_valid,
  output logic [127:0]     nrm_data,

  output logic [4:0]       step_tiles,
  output logic             last_tile_started,
  output logic             accumulated,
  output logic             busy
);

  localparam int PART_ENTRIES = 2;
  localparam int COUNT_BITS = $clog2(PART_ENTRIES) + 1;
  localparam logic [15:0] NEG_INF_KEY = 16'h007f;

  // max on order keys: a BF16 code becomes an unsigned key with the same order
  function automatic logic [15:0] order_key(input logic [15:0] code);
    order_key = code[15] ? ~code : {1'b1, code[14:0]};
  endfunction

  function automatic logic [15:0] key_code(input logic [15:0] key);
    key_code = key[15] ? {1'b0, key[14:0]} : ~key;
  endfunction

  function automatic logic [15:0] key_max(input logic [15:0] a, input logic [15:0] b);
    key_max = (b > a) ? b : a;
  endfunction

  // beat classes
  logic stat_beat;
  logic stat_last;
  logic part_beat;

  assign stat_beat = beat_valid && (beat_kind == kve_pkg::RES_STAT || beat_kind == kve_pkg::RES_STAT_LAST);
  assign stat_last = beat_kind == kve_pkg::RES_STAT_LAST;
  assign part_beat = beat_valid && beat_kind == kve_pkg::RES_PART;

  // tile accounting
  logic [1:0] stat_head;
  logic       stat_parity;
  logic       first_tile;
  logic [4:0] stat_tiles;
  logic       last_seen;
  logic [7:0] part_count;
  logic       part_parity;
  logic [4:0] part_tile;
  logic       part_last_tile;
  logic       part_step_last;

  assign part_last_tile = last_seen && part_tile + 5'd1 == step_tiles;
  assign part_step_last = part_last_tile && part_count == 8'd255;

  always_ff @(posedge clk) begin
    if (reset) begin
      stat_head <= 2'd0;
      stat_parity <= 1'b0;
      first_tile <= 1'b1;
      stat_tiles <= 5'd0;
      step_tiles <= 5'd1;
      last_seen <= 1'b0;
      part_count <= 8'd0;
      part_parity <= 1'b0;
      part_tile <= 5'd0;
    end else begin
      if (stat_beat) begin
        stat_head <= stat_head + 2'd1;
        if (stat_head == 2'd3) begin
          stat_parity <= !stat_parity;
          first_tile <= stat_last;
          if (stat_last) begin
            step_tiles <= stat_tiles + 5'd1;
            stat_tiles <= 5'd0;
            last_seen <= 1'b1;
          end else begin
            stat_tiles <= stat_tiles + 5'd1;
          end
        end
      end

      if (part_beat) begin
        part_count <= part_count + 8'd1;
        if (part_count == 8'd255) begin
          part_parity <= !part_parity;
          part_tile <= part_step_last ? 5'd0 : part_tile + 5'd1;
        end
        if (part_step_last) begin
          last_seen <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      last_tile_started <= 1'b0;
    end else begin
      last_tile_started <= part_beat && part_last_tile && part_count == 8'd0;
    end
  end

  // tile maximum
  logic [3:0][15:0] beat_keys;
  logic [15:0]      tile_key;

  for (genvar b = 0; b < 4; b++) begin : g_key
    assign beat_keys[b] = order_key(beat_data[b][63:48]);
  end

  assign tile_key = key_max(key_max(beat_keys[0], beat_keys[1]), key_max(beat_keys[2], beat_keys[3]));

  // statistics pipeline, stage 1
  logic             s1_valid;
  logic [1:0]       s1_head;
  logic             s1_first;
  logic             s1_last;
  logic             s1_parity;
  logic [15:0]      s1_tile_key;
  logic [3:0][15:0] s1_maxima;
  logic [3:0][31:0] s1_sums;

  always_ff @(posedge clk) begin
    if (reset) begin
      s1_valid <= 1'b0;
    end else begin
      s1_valid <= stat_beat;
    end
  end

  always_ff @(posedge clk) begin
    s1_head <= stat_head;
    s1_first <= first_tile;
    s1_last <= stat_last;
    s1_parity <= stat_parity;
    s1_tile_key <= tile_key;
    for (int b = 0; b < 4; b++) begin
      s1_maxima[b] <= beat_data[b][63:48];
      s1_sums[b] <= beat_data[b][31:0];
    end
  end

  // running maximum: a ring of four heads, so the loop is one compare and select
  logic [3:0][15:0] maximum_ring;
  logic [15:0]      old_key;
  logic [15:0]      new_key;

  assign old_key = s1_first ? NEG_INF_KEY : maximum_ring[0];
  assign new_key = key_max(old_key, s1_tile_key);

  always_ff @(posedge clk) begin
    if (s1_valid) begin
      maximum_ring[0] <= maximum_ring[1];
      maximum_ring[1] <= maximum_ring[2];
      maximum_ring[2] <= maximum_ring[3];
      maximum_ring[3] <= new_key;
    end
  end

  // stage 2: factor inputs
  logic             s2_valid;
  logic [1:0]       s2_head;
  logic             s2_first;
  logic             s2_last;
  logic             s2_parity;
  logic [15:0]      s2_old_maximum;
  logic [15:0]      s2_new_maximum;
  logic [3:0][15:0] s2_maxima;
  logic [3:0][31:0] s2_sums;

  always_ff @(posedge clk) begin
    if (reset) begin
      s2_valid <= 1'b0;
    end else begin
      s2_valid <= s1_valid;
    end
  end

  always_ff @(posedge clk) begin
    s2_head <= s1_head;
    s2_first <= s1_first;
    s2_last <= s1_last;
    s2_parity <= s1_parity;
    s2_old_maximum <= key_code(old_key);
    s2_new_maximum <= key_code(new_key);
    s2_maxima <= s1_maxima;
    s2_sums <= s1_sums;
  end

  logic [15:0]      old_factor;
  logic [3:0][15:0] bank_factors;

  kve_exp2diff u_old_factor (
    .clk(clk),
    .x(s2_old_maximum),
    .y(s2_new_maximum),
    .result(old_factor)
  );

  for (genvar b = 0; b < 4; b++) begin : g_factor
    kve_exp2diff u_bank_factor (
      .clk(clk),
      .x(s2_maxima[b]),
      .y(s2_new_maximum),
      .result(bank_factors[b])
    );
  end

  // stages 3 and 4 wait for the factors
  logic             s3_valid;
  logic [1:0]       s3_head;
  logic             s3_first;
  logic             s3_last;
  logic             s3_parity;
  logic [3:0][31:0] s3_sums;
  logic             s4_valid;
  logic [1:0]       s4_head;
  logic             s4_first;
  logic             s4_last;
  logic             s4_parity;
  logic [3:0][31:0] s4_sums;

  always_ff @(posedge clk) begin
    if (reset) begin
      s3_valid <= 1'b0;
      s4_valid <= 1'b0;
    end else begin
      s3_valid <= s2_valid;
      s4_valid <= s3_valid;
    end
  end

  always_ff @(posedge clk) begin
    s3_head <= s2_head;
    s3_first <= s2_first;
    s3_last <= s2_last;
    s3_parity <= s2_parity;
    s3_sums <= s2_sums;
    s4_head <= s3_head;
    s4_first <= s3_first;
    s4_last <= s3_last;
    s4_parity <= s3_parity;
    s4_sums <= s3_sums;
  end

  // factors of the last two tiles
  logic [1:0][3:0][15:0]      old_factors;
  logic [1:0][3:0][3:0][15:0] tile_factors;
  logic [1:0]                 set_first;

  always_ff @(posedge clk) begin
    if (s4_valid) begin
      old_factors[s4_parity][s4_head] <= old_factor;
      tile_factors[s4_parity][s4_head] <= bank_factors;
      set_first[s4_parity] <= s4_first;
    end
  end

  // final maxima beat, as soon as head 3 of the last tile has its maximum
  logic [2:0]  recip_valid;
  logic [2:0]  recip_final;
  logic [31:0] reciprocal;

  always_ff @(posedge clk) begin
    if (reset) begin
      nrm_valid <= 1'b0;
    end else begin
      nrm_valid <= s2_valid && s2_last && s2_head == 2'd3 || recip_valid[2] && recip_final[2];
    end
  end

  always_ff @(posedge clk) begin
    if (s2_valid && s2_last && s2_head == 2'd3) begin
      for (int h = 0; h < 4; h++) begin
        nrm_data[32 * h +: 32] <= {key_code(maximum_ring[h]), 16'h0000};
      end
    end else if (recip_valid[2]) begin
      nrm_data <= {reciprocal, nrm_data[127:32]};
    end
  end

  // partial output queue
  logic [PART_ENTRIES-1:0][3:0][63:0] queue_data;
  logic [PART_ENTRIES-1:0][7:0]       queue_index;
  logic [PART_ENTRIES-1:0]            queue_parity;
  logic [PART_ENTRIES-1:0]            queue_last;
  logic [COUNT_BITS-1:0]             queue_count;
  logic [$clog2(PART_ENTRIES)-1:0]    queue_write;
  logic [$clog2(PART_ENTRIES)-1:0]    queue_read;
  logic                               queue_pop;

  always_ff @(posedge clk) begin
    if (reset) begin
      queue_count <= '0;
      queue_write <= '0;
      queue_read <= '0;
    end else begin
      if (part_beat) begin
        queue_write <= queue_write + 1'b1;
      end
      if (queue_pop) begin
        queue_read <= queue_read + 1'b1;
      end
      queue_count <= queue_count + COUNT_BITS'(part_beat) - COUNT_BITS'(queue_pop);
    end
  end

  always_ff @(posedge clk) begin
    if (part_beat) begin
      queue_data[queue_write] <= beat_data;
      queue_index[queue_write] <= part_count;
      queue_parity[queue_write] <= part_parity;
      queue_last[queue_write] <= part_step_last;
    end
  end

  // issue: statistics take the operand stage first, a partial output beat takes two cycles
  logic             part_high;
  logic             part_high_load;
  logic [3:0][63:0] current_data;
  logic [7:0]       current_index;
  logic             current_parity;
  logic             current_last;
  logic [7:0]       issue_index;
  logic             issue_parity;

  assign queue_pop = queue_count != '0 && !part_high && !s2_valid && !s3_valid;
  assign issue_index = queue_index[queue_read];
  assign issue_parity = queue_parity[queue_read];

  always_ff @(posedge clk) begin
    if (reset) begin
      part_high <= 1'b0;
      part_high_load <= 1'b0;
    end else begin
      part_high <= queue_pop;
      part_high_load <= part_high;
    end
  end

  always_ff @(posedge clk) begin
    if (queue_pop) begin
      current_data <= queue_data[queue_read];
      current_index <= issue_index;
      current_parity <= issue_parity;
      current_last <= queue_last[queue_read];
    end
  end

  // accumulator reads, both halves of one word in consecutive cycles
  always_comb begin
    acc_read_enable = 2'b00;
    if (queue_pop) begin
      acc_read_address = {issue_index[6], issue_index[5:0]};
      acc_read_enable[issue_index[7]] = !set_first[issue_parity];
    end else begin
      acc_read_address = {current_index[6], current_index[5:0]};
      acc_read_enable[current_index[7]] = part_high && !set_first[current_parity];
    end
  end

  // operand stage
  logic             op_valid;
  logic             op_stat;
  logic             op_high;
  logic [1:0]       op_head;
  logic [5:0]       op_word;
  logic             op_last;
  logic [31:0]      op_old_value;
  logic [15:0]      op_old_factor;
  logic [3:0][31:0] op_bank_values;
  logic [3:0][15:0] op_bank_factors;
  logic [3:0][31:0] totals;
  logic [63:0]      old_word;
  logic [1:0]       current_head;

  assign current_head = current_index[7:6];
  assign old_word = acc_read_data[current_head[1]];

  always_ff @(posedge clk) begin
    if (reset) begin
      op_valid <= 1'b0;
    end else begin
      op_valid <= s4_valid || part_high || part_high_load;
    end
  end

  always_ff @(posedge clk) begin
    if (s4_valid) begin
      op_stat <= 1'b1;
      op_high <= 1'b0;
      op_head <= s4_head;
      op_word <= 6'd0;
      op_last <= s4_last;
      op_old_value <= s4_first ? 32'd0 : totals[s4_head];
      op_old_factor <= old_factor;
      op_bank_values <= s4_sums;
      op_bank_factors <= bank_factors;
    end else begin
      op_stat <= 1'b0;
      op_high <= part_high_load;
      op_head <= current_head;
      op_word <= current_index[5:0];
      op_last <= current_last;
      op_old_factor <= old_factors[current_parity][current_head];
      op_bank_factors <= tile_factors[current_parity][current_head];
      if (set_first[current_parity]) begin
        op_old_value <= 32'd0;
      end else if (part_high_load) begin
        op_old_value <= old_word[63:32];
      end else begin
        op_old_value <= old_word[31:0];
      end
      for (int b = 0; b < 4; b++) begin
        op_bank_values[b] <= part_high_load ? current_data[b][63:32] : current_data[b][31:0];
      end
    end
  end

  // shared fold datapath
  logic [31:0] result;

  kve_merge_datapath u_datapath (
    .clk(clk),
    .old_value(op_old_value),
    .old_factor(op_old_factor),
    .bank_values(op_bank_values),
    .bank_factors(op_bank_factors),
    .result(result)
  );

  localparam int FOLD_LATENCY = 8;

  logic [FOLD_LATENCY-1:0]      tag_valid;
  logic [FOLD_LATENCY-1:0]      tag_stat;
  logic [FOLD_LATENCY-1:0]      tag_high;
  logic [FOLD_LATENCY-1:0][1:0] tag_head;
  logic [FOLD_LATENCY-1:0][5:0] tag_word;
  logic [FOLD_LATENCY-1:0]      tag_last;

  always_ff @(posedge clk) begin
    if (reset) begin
      tag_valid <= '0;
    end else begin
      tag_valid <= {tag_valid[FOLD_LATENCY-2:0], op_valid};
    end
  end

  always_ff @(posedge clk) begin
    tag_stat <= {tag_stat[FOLD_LATENCY-2:0], op_stat};
    tag_high <= {tag_high[FOLD_LATENCY-2:0], op_high};
    tag_head <= {tag_head[FOLD_LATENCY-2:0], op_head};
    tag_word <= {tag_word[FOLD_LATENCY-2:0], op_word};
    tag_last <= {tag_last[FOLD_LATENCY-2:0], op_last};
  end

  logic        result_valid;
  logic        result_stat;
  logic        result_high;
  logic [1:0]  result_head;
  logic        result_last;
  logic [31:0] low_result;

  assign result_valid = tag_valid[FOLD_LATENCY-1];
  assign result_stat = tag_stat[FOLD_LATENCY-1];
  assign result_high = tag_high[FOLD_LATENCY-1];
  assign result_head = tag_head[FOLD_LATENCY-1];
  assign result_last = tag_last[FOLD_LATENCY-1];

  // running sums
  always_ff @(posedge clk) begin
    if (result_valid && result_stat) begin
      totals[result_head] <= result;
    end
  end

  // accumulator write-back, one word when its high half is done
  always_ff @(posedge clk) begin
    if (result_valid && !result_stat && !result_high) begin
      low_result <= result;
    end
  end

  always_comb begin
    acc_write_enable = 2'b00;
    acc_write_enable[result_head[1]] = result_valid && !result_stat && result_high;
  end

  assign acc_write_address = {result_head[0], tag_word[FOLD_LATENCY-1]};
  assign acc_write_data = {result, low_result};

  always_ff @(posedge clk) begin
    if (reset) begin
      accumulated <= 1'b0;
    end else begin
      accumulated <= result_valid && !result_stat && result_high && result_last;
    end
  end

  // reciprocals of the final sums
  kve_recip u_recip (
    .clk(clk),
    .value(result),
    .result(reciprocal)
  );

  always_ff @(posedge clk) begin
    if (reset) begin
      recip_valid <= '0;
    end else begin
      recip_valid <= {recip_valid[1:0], result_valid && result_stat && result_last};
    end
  end

  always_ff @(posedge clk) begin
    recip_final <= {recip_final[1:0], result_head == 2'd3};
  end

  // step activity
  logic step_open;

  always_ff @(posedge clk) begin
    if (reset) begin
      step_open <= 1'b0;
    end else if (stat_beat || part_beat) begin
      step_open <= 1'b1;
    end else if (accumulated) begin
      step_open <= 1'b0;
    end
  end

  assign busy = step_open || s1_valid || s2_valid || s3_valid || s4_valid || queue_count != '0 || part_high
    || part_high_load || op_valid || tag_valid != '0 || recip_valid != '0 || nrm_valid || accumulated;

  // hazards the schedule rules out
  queue_room: assert property (@(posedge clk) disable iff (reset)
    !(part_beat && queue_count == COUNT_BITS'(PART_ENTRIES) && !queue_pop))
    else $error("partial output queue overflow");

  operand_slot: assert property (@(posedge clk) disable iff (reset)
    !(s4_valid && (part_high || part_high_load)))
    else $error("statistics and partial outputs meet in the operand stage");

endmodule
