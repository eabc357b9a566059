module kve_merge_fold (
  input  logic             clk,
  input  logic             reset,

  input  logic             beat_valid,
  input  logic [1:0]       beat_kind,
  input  logic [3:0][63:0] beat_data,

  output logic             part_push,
  output logic [10:0]      part_tag,
  input  logic [2:0]       queue_count,
  input  logic [3:0][63:0] queue_data,
  input  logic [10:0]      queue_tag,
  // the next beat's step-end flag is read only once that beat is at the head
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [10:0]      queue_next_tag,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic             part_pop,

  output logic [1:0]       acc_read_enable,
  output logic [6:0]       acc_read_address,
  input  logic [1:0][63:0] acc_read_data,
  output logic [1:0]       acc_write_enable,
  output logic [6:0]       acc_write_address,
  output logic [63:0]      acc_write_data,

  output logic [31:0]      operand_old,
  output logic [15:0]      operand_old_factor,
  output logic [3:0][31:0] operand_banks,
  output logic [3:0][15:0] operand_bank_factors,
  input  logic [31:0]      result,

  output logic             nrm_valid,
  output logic [127:0]     nrm_data,

  output logic [4:0]       step_tiles,
  output logic             last_tile_started,
  output logic             accumulated,
  output logic             busy
);

  localparam logic [15:0] NEG_INF_KEY = 16'h007f;

  // a BF16 code maps to an unsigned key of the same order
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

  assign stat_beat = beat_valid && (beat_kind == kve_pkg::RES_STAT || beat_kind == kve_pkg::RES_STAT_LAST);
  assign stat_last = beat_kind == kve_pkg::RES_STAT_LAST;
  assign part_push = beat_valid && beat_kind == kve_pkg::RES_PART;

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
  assign part_tag = {1'b0, part_step_last, part_parity, part_count};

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

      if (part_push) begin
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
      last_tile_started <= part_push && part_last_tile && part_count == 8'd0;
    end
  end

  // statistics of the four heads wait here for their factors
  logic [63:0]      head_maxima [4];
  logic [127:0]     head_sums [4];
  logic [3:0][15:0] head_old;
  logic [3:0][15:0] head_new;

  always_ff @(posedge clk) begin
    if (stat_beat) begin
      head_maxima[stat_head] <= {beat_data[3][63:48], beat_data[2][63:48], beat_data[1][63:48], beat_data[0][63:48]};
      head_sums[stat_head] <= {beat_data[3][31:0], beat_data[2][31:0], beat_data[1][31:0], beat_data[0][31:0]};
    end
  end

  // running maximum in a ring of four heads, so the loop is one compare and select
  logic [3:0][15:0] beat_keys;
  logic             s1_valid;
  logic [1:0]       s1_head;
  logic             s1_first;
  logic             s1_last;
  logic             s1_parity;
  logic [15:0]      s1_tile_key;
  logic [3:0][15:0] maximum_ring;
  logic [15:0]      old_key;
  logic [15:0]      new_key;

  for (genvar b = 0; b < 4; b++) begin : g_key
    assign beat_keys[b] = order_key(beat_data[b][63:48]);
  end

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
    s1_tile_key <= key_max(key_max(beat_keys[0], beat_keys[1]), key_max(beat_keys[2], beat_keys[3]));
  end

  assign old_key = s1_first ? NEG_INF_KEY : maximum_ring[0];
  assign new_key = key_max(old_key, s1_tile_key);

  always_ff @(posedge clk) begin
    if (s1_valid) begin
      maximum_ring <= {new_key, maximum_ring[3:1]};
      head_old[s1_head] <= key_code(old_key);
      head_new[s1_head] <= key_code(new_key);
    end
  end

  // final maxima beat as soon as head 3 of the last tile has its maximum
  logic [2:0] recip_valid;
  logic [2:0] recip_final;
  logic [31:0] reciprocal;
  logic        maxima_ready;

  always_ff @(posedge clk) begin
    if (reset) begin
      maxima_ready <= 1'b0;
      nrm_valid <= 1'b0;
    end else begin
      maxima_ready <= s1_valid && s1_last && s1_head == 2'd3;
      nrm_valid <= maxima_ready || recip_valid[2] && recip_final[2];
    end
  end

  always_ff @(posedge clk) begin
    if (maxima_ready) begin
      for (int h = 0; h < 4; h++) begin
        nrm_data[32 * h +: 32] <= {key_code(maximum_ring[h]), 16'h0000};
      end
    end else if (recip_valid[2]) begin
      nrm_data <= {reciprocal, nrm_data[127:32]};
    end
  end

  // three exp2diff units, two cycles a head
  logic             exp_active;
  logic [1:0]       exp_head;
  logic             exp_second;
  logic             exp_first;
  logic             exp_last;
  logic             exp_parity;
  logic [15:0]      exp_x [3];
  logic [15:0]      exp_y;
  logic [15:0]      factor [3];

  always_ff @(posedge clk) begin
    if (reset) begin
      exp_active <= 1'b0;
      exp_head <= 2'd0;
      exp_second <= 1'b0;
    end else if (s1_valid && s1_head == 2'd0) begin
      exp_active <= 1'b1;
      exp_head <= 2'd0;
      exp_second <= 1'b0;
    end else if (exp_active) begin
      exp_second <= !exp_second;
      if (exp_second) begin
        exp_head <= exp_head + 2'd1;
        if (exp_head == 2'd3) begin
          exp_active <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (s1_valid && s1_head == 2'd0) begin
      exp_first <= s1_first;
      exp_last <= s1_last;
      exp_parity <= s1_parity;
    end
  end

  always_ff @(posedge clk) begin
    exp_y <= head_new[exp_head];
    exp_x[0] <= exp_second ? head_maxima[exp_head][47:32] : head_old[exp_head];
    exp_x[1] <= exp_second ? head_maxima[exp_head][63:48] : head_maxima[exp_head][15:0];
    exp_x[2] <= head_maxima[exp_head][31:16];
  end

  for (genvar u = 0; u < 3; u++) begin : g_factor
    kve_exp2diff u_factor (
      .clk(clk),
      .x(exp_x[u]),
      .y(exp_y),
      .result(factor[u])
    );
  end

  // factor schedule of a head
  localparam int STAT_STAGES = 5;

  logic [STAT_STAGES-1:0]      stat_stage;
  logic [STAT_STAGES-1:0][1:0] stat_stage_head;

  always_ff @(posedge clk) begin
    if (reset) begin
      stat_stage <= '0;
    end else begin
      stat_stage <= {stat_stage[STAT_STAGES-2:0], exp_active && !exp_second};
    end
  end

  always_ff @(posedge clk) begin
    stat_stage_head <= {stat_stage_head[STAT_STAGES-2:0], exp_head};
  end

  // factors of the last two tiles
  logic [15:0] old_factors [8];
  logic [63:0] tile_factors [8];
  logic [1:0]  set_first;

  always_ff @(posedge clk) begin
    if (stat_stage[2]) begin
      old_factors[{exp_parity, stat_stage_head[2]}] <= factor[0];
      tile_factors[{exp_parity, stat_stage_head[2]}][31:0] <= {factor[2], factor[1]};
      set_first[exp_parity] <= exp_first;
    end
    if (stat_stage[3]) begin
      tile_factors[{exp_parity, stat_stage_head[3]}][63:32] <= {factor[1], factor[0]};
    end
  end

  // fold elements: a head's sum, or one half of a partial output beat, one datapath cycle each
  logic        stat_load;
  logic        part_decide;
  logic        part_high;
  logic        part_load;
  logic        load_high;
  logic        pending_pop;
  logic [8:0]  decide_tag;
  logic        decide_increment;
  logic [1:0]  decide_head;
  logic [1:0]  part_head;
  logic        part_first;

  // while the head beat leaves, the next one is decided
  assign pending_pop = part_load && load_high;
  assign decide_tag = pending_pop ? queue_next_tag[8:0] : queue_tag[8:0];
  assign decide_increment = pending_pop ? queue_next_tag[10] : queue_tag[10];
  assign decide_head = decide_tag[7:6];
  assign stat_load = stat_stage[4];
  assign part_decide = queue_count > {2'd0, pending_pop} && !decide_increment && !stat_stage[3];
  assign part_pop = pending_pop;
  assign part_head = queue_tag[7:6];
  assign part_first = set_first[queue_tag[8]];

  always_ff @(posedge clk) begin
    if (reset) begin
      part_high <= 1'b0;
      part_load <= 1'b0;
    end else begin
      part_load <= part_decide;
      if (part_decide) begin
        part_high <= !part_high;
      end
    end
  end

  always_ff @(posedge clk) begin
    load_high <= part_high;
  end

  // accumulator read one cycle ahead of the load, the same word for both halves
  always_comb begin
    acc_read_enable = 2'b00;
    acc_read_enable[decide_head[1]] = part_decide && !set_first[decide_tag[8]];
  end

  assign acc_read_address = {decide_head[0], decide_tag[5:0]};

  // operand stage
  logic             op_valid;
  logic             op_stat;
  logic             op_high;
  logic [1:0]       op_head;
  logic [5:0]       op_word;
  logic             op_last;
  logic [3:0][31:0] totals;
  logic [63:0]      old_word;
  logic [1:0]       load_head;
  logic             load_parity;

  assign old_word = acc_read_data[part_head[1]];
  assign load_head = stat_load ? stat_stage_head[4] : part_head;
  assign load_parity = stat_load ? exp_parity : queue_tag[8];

  always_ff @(posedge clk) begin
    if (reset) begin
      op_valid <= 1'b0;
    end else begin
      op_valid <= stat_load || part_load;
    end
  end

  always_ff @(posedge clk) begin
    op_stat <= stat_load;
    op_high <= load_high;
    op_head <= load_head;
    op_word <= queue_tag[5:0];
    op_last <= stat_load ? exp_last : queue_tag[9];
    operand_old_factor <= old_factors[{load_parity, load_head}];
    operand_bank_factors <= tile_factors[{load_parity, load_head}];
    if (stat_load) begin
      operand_old <= exp_first ? 32'd0 : totals[load_head];
      operand_banks <= head_sums[load_head];
    end else begin
      operand_old <= part_first ? 32'd0 : load_high ? old_word[63:32] : old_word[31:0];
      if (load_high) begin
        operand_banks <= {queue_data[3][63:32], queue_data[2][63:32], queue_data[1][63:32], queue_data[0][63:32]};
      end else begin
        operand_banks <= {queue_data[3][31:0], queue_data[2][31:0], queue_data[1][31:0], queue_data[0][31:0]};
      end
    end
  end

  // results nine cycles after the operand load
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
    end else if (stat_beat || part_push) begin
      step_open <= 1'b1;
    end else if (accumulated) begin
      step_open <= 1'b0;
    end
  end

  assign busy = step_open || s1_valid || exp_active || stat_stage != '0 || part_load || op_valid
    || tag_valid != '0 || recip_valid != '0 || maxima_ready || nrm_valid || accumulated;

endmodule
