module kve_merge (
  input  logic                              clk,
  input  logic                              rst_n,

  input  logic                              res0_valid,
  input  logic [1:0]                        res0_kind,
  input  logic [63:0]                       res0_data,
  input  logic                              res1_valid,
  input  logic [1:0]                        res1_kind,
  input  logic [63:0]                       res1_data,
  input  logic                              res2_valid,
  input  logic [1:0]                        res2_kind,
  input  logic [63:0]                       res2_data,
  input  logic                              res3_valid,
  input  logic [1:0]                        res3_kind,
  input  logic [63:0]                       res3_data,

  output logic                              nrm_valid,
  output logic [127:0]                      nrm_data,

  input  logic [6:0]                        cfg_recent,
  input  logic [39:0]                       cfg_keys,
  input  logic                              cfg_newest_req,
  input  logic [10:0]                       cfg_newest_slot,

  output logic                              sts_newest_ack,
  output logic                              sts_ready,
  output logic                              sts_busy,
  output logic [5:0]                        sts_list_count,
  output logic [7:0]                        sts_steps,

  output logic                              out_valid,
  output logic [255:0]                      out_data,
  output logic                              out_last,
  input  logic                              out_ready,

  output logic                              evict_valid,
  output logic [10:0]                       evict_slot,
  output logic                              evict_last,

  // scan ports are connected when the chains are stitched after synthesis
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic                              scan_en,
  input  logic [kve_pkg::MERGE_CHAINS-1:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [kve_pkg::MERGE_CHAINS-1:0] scan_out
);

  // reset, registered once more at the port
  logic reset_n;
  logic reset;

  always_ff @(posedge clk) begin
    reset_n <= rst_n;
  end

  assign reset = !reset_n;

  // result streams at the south edge
  logic [3:0]       res_valid;
  logic [3:0][1:0]  res_kind;
  logic [3:0][63:0] res_data;

  always_ff @(posedge clk) begin
    if (reset) begin
      res_valid <= '0;
    end else begin
      res_valid <= {res3_valid, res2_valid, res1_valid, res0_valid};
    end
  end

  always_ff @(posedge clk) begin
    res_kind <= {res3_kind, res2_kind, res1_kind, res0_kind};
    res_data <= {res3_data, res2_data, res1_data, res0_data};
  end

  // bank b runs b cycles after bank 0, so it waits 3 - b cycles
  logic [2:0]       delay_valid [3];
  logic [2:0][1:0]  delay_kind [3];
  logic [2:0][63:0] delay_data [3];
  logic [3:0]       aligned_valid;
  logic [3:0][1:0]  aligned_kind;
  logic [3:0][63:0] aligned_data;

  for (genvar b = 0; b < 3; b++) begin : g_align
    localparam int DEPTH = 3 - b;

    always_ff @(posedge clk) begin
      if (reset) begin
        delay_valid[b] <= '0;
      end else begin
        delay_valid[b][0] <= res_valid[b];
        for (int s = 1; s < DEPTH; s++) begin
          delay_valid[b][s] <= delay_valid[b][s - 1];
        end
      end
    end

    always_ff @(posedge clk) begin
      delay_kind[b][0] <= res_kind[b];
      delay_data[b][0] <= res_data[b];
      for (int s = 1; s < DEPTH; s++) begin
        delay_kind[b][s] <= delay_kind[b][s - 1];
        delay_data[b][s] <= delay_data[b][s - 1];
      end
    end

    assign aligned_valid[b] = delay_valid[b][DEPTH - 1];
    assign aligned_kind[b] = delay_kind[b][DEPTH - 1];
    assign aligned_data[b] = delay_data[b][DEPTH - 1];
  end

  assign aligned_valid[3] = res_valid[3];
  assign aligned_kind[3] = res_kind[3];
  assign aligned_data[3] = res_data[3];

  // assertions only: a state from before the first reset is not judged
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (reset) begin
      reset_seen <= 1'b1;
    end
  end

  aligned_streams: assert property (@(posedge clk) disable iff (reset || !reset_seen)
    (aligned_valid == '0 || aligned_valid == '1)
    && (aligned_valid == '0 || aligned_kind[0] == aligned_kind[3] && aligned_kind[1] == aligned_kind[3]
    && aligned_kind[2] == aligned_kind[3]))
    else $error("bank result streams out of step");

  // configuration and handshakes at the west edge
  logic [6:0]  recent;
  logic [39:0] keys;
  logic        newest_request;
  logic [10:0] newest_slot;
  logic        room;

  always_ff @(posedge clk) begin
    if (reset) begin
      newest_request <= 1'b0;
      room <= 1'b0;
    end else begin
      newest_request <= cfg_newest_req;
      room <= out_ready;
    end
  end

  always_ff @(posedge clk) begin
    recent <= cfg_recent;
    keys <= cfg_keys;
    newest_slot <= cfg_newest_slot;
  end

  // beats that wait for the fold datapath or a score SRAM
  logic             incr_push;
  logic             part_push;
  logic [10:0]      part_tag;
  logic             part_pop;
  logic             incr_pop;
  logic [2:0]       queue_count;
  logic [3:0][63:0] queue_data;
  logic [10:0]      queue_tag;
  logic [10:0]      queue_next_tag;

  assign incr_push = aligned_valid[3] && aligned_kind[3] == kve_pkg::RES_INCR;

  kve_merge_queue #(
    .ENTRIES(3),
    .TAG_BITS(11)
  ) u_queue (
    .clk(clk),
    .reset(reset),
    .push(part_push || incr_push),
    .push_data(aligned_data),
    .push_tag(incr_push ? 11'h400 : part_tag),
    .pop(part_pop || incr_pop),
    .head_data(queue_data),
    .head_tag(queue_tag),
    .next_tag(queue_next_tag),
    .count(queue_count)
  );

  // statistics fold and accumulators
  logic [1:0]       fold_read_enable;
  logic [6:0]       fold_read_address;
  logic [1:0]       output_read_enable;
  logic [6:0]       output_read_address;
  logic [1:0]       acc_read_enable;
  logic [6:0]       acc_read_address;
  logic [1:0][63:0] acc_read_data;
  logic [1:0]       acc_write_enable;
  logic [6:0]       acc_write_address;
  logic [63:0]      acc_write_data;
  logic [31:0]      operand_old;
  logic [15:0]      operand_old_factor;
  logic [3:0][31:0] operand_banks;
  logic [3:0][15:0] operand_bank_factors;
  logic [31:0]      fold_result;
  logic [4:0]       step_tiles;
  logic             last_tile_started;
  logic             accumulated;
  logic             fold_busy;

  kve_merge_fold u_fold (
    .clk(clk),
    .reset(reset),
    .beat_valid(aligned_valid[3]),
    .beat_kind(aligned_kind[3]),
    .beat_data(aligned_data),
    .part_push(part_push),
    .part_tag(part_tag),
    .queue_count(queue_count),
    .queue_data(queue_data),
    .queue_tag(queue_tag),
    .queue_next_tag(queue_next_tag),
    .part_pop(part_pop),
    .acc_read_enable(fold_read_enable),
    .acc_read_address(fold_read_address),
    .acc_read_data(acc_read_data),
    .acc_write_enable(acc_write_enable),
    .acc_write_address(acc_write_address),
    .acc_write_data(acc_write_data),
    .operand_old(operand_old),
    .operand_old_factor(operand_old_factor),
    .operand_banks(operand_banks),
    .operand_bank_factors(operand_bank_factors),
    .result(fold_result),
    .nrm_valid(nrm_valid),
    .nrm_data(nrm_data),
    .step_tiles(step_tiles),
    .last_tile_started(last_tile_started),
    .accumulated(accumulated),
    .busy(fold_busy)
  );

  // one datapath folds sums and accumulators during a step and adds increments after it
  logic             sum_select;
  logic [3:0][31:0] sum_a;
  logic [3:0][31:0] sum_b;
  logic [3:0][31:0] sums;

  kve_merge_datapath u_datapath (
    .clk(clk),
    .old_value(operand_old),
    .old_factor(operand_old_factor),
    .bank_values(operand_banks),
    .bank_factors(operand_bank_factors),
    .result(fold_result),
    .sum_select(sum_select),
    .sum_a(sum_a),
    .sum_b(sum_b),
    .sums(sums)
  );

  datapath_owner: assert property (@(posedge clk) disable iff (reset || !reset_seen)
    !(sum_select && fold_busy))
    else $error("increments arrive while the fold datapath is in use");

  // output normalization
  logic output_active;
  logic output_done;

  kve_merge_output u_output (
    .clk(clk),
    .reset(reset),
    .start(accumulated),
    .ready(room),
    .reciprocals(nrm_data),
    .read_enable(output_read_enable),
    .read_address(output_read_address),
    .read_data(acc_read_data),
    .out_valid(out_valid),
    .out_data(out_data),
    .out_last(out_last),
    .active(output_active),
    .done(output_done)
  );

  // the output reads the accumulators only after the last write of the step
  assign acc_read_enable = fold_read_enable | output_read_enable;
  assign acc_read_address = output_active ? output_read_address : fold_read_address;

  kve_regfile_128x64 u_acc0 (
    .clk(clk),
    .read_enable(acc_read_enable[0]),
    .read_address(acc_read_address),
    .read_data(acc_read_data[0]),
    .write_enable(acc_write_enable[0]),
    .write_address(acc_write_address),
    .write_data(acc_write_data)
  );

  kve_regfile_128x64 u_acc1 (
    .clk(clk),
    .read_enable(acc_read_enable[1]),
    .read_address(acc_read_address),
    .read_data(acc_read_data[1]),
    .write_enable(acc_write_enable[1]),
    .write_address(acc_write_address),
    .write_data(acc_write_data)
  );

  accumulator_owner: assert property (@(posedge clk) disable iff (reset || !reset_seen)
    !(output_active && (fold_read_enable != '0 || acc_write_enable != '0)))
    else $error("partial outputs arrive while the output reads the accumulators");

  // newest names and the recent window
  logic              name_pop;
  logic [6:0]        names_waiting;
  logic [10:0]       name_slot;
  logic              name_drop;
  logic              names_between;
  logic              listing;
  logic              freeze;
  logic [63:0][10:0] window;
  logic [63:0]       window_mask;
  logic [10:0]       check_slot;
  logic              check_named;

  kve_merge_names u_names (
    .clk(clk),
    .reset(reset),
    .request(newest_request),
    .request_slot(newest_slot),
    .acknowledge(sts_newest_ack),
    .hold(listing),
    .between(names_between),
    .waiting(names_waiting),
    .head_slot(name_slot),
    .pop(name_pop),
    .drop(name_drop),
    .freeze(freeze),
    .recent(recent),
    .window(window),
    .window_mask(window_mask),
    .check_slot(check_slot),
    .check_named(check_named)
  );

  // score sums
  logic [10:0]      scan_slot;
  logic             candidate_valid;
  logic [10:0]      candidate_slot;
  logic [31:0]      candidate_sum;
  logic             candidate_end;
  logic             list_done;
  logic             clear_done;
  logic             scores_busy;
  logic [3:0]       score_enable;
  logic [3:0]       score_write;
  logic [3:0][7:0]  score_address;
  logic [3:0][63:0] score_write_data;
  logic [3:0][63:0] score_read_data;

  kve_merge_scores u_scores (
    .clk(clk),
    .reset(reset),
    .incr_push(incr_push),
    .queue_count(queue_count),
    .queue_increment(queue_tag[10]),
    .queue_data(queue_data),
    .incr_pop(incr_pop),
    .step_tiles(step_tiles),
    .sum_select(sum_select),
    .sum_a(sum_a),
    .sum_b(sum_b),
    .sums(sums),
    .names_waiting(names_waiting),
    .name_slot(name_slot),
    .name_pop(name_pop),
    .name_drop(name_drop),
    .names_between(names_between),
    .freeze(freeze),
    .scan_slot(scan_slot),
    .candidate_valid(candidate_valid),
    .candidate_slot(candidate_slot),
    .candidate_sum(candidate_sum),
    .candidate_end(candidate_end),
    .list_done(list_done),
    .clear_done(clear_done),
    .busy(scores_busy),
    .score_enable(score_enable),
    .score_write(score_write),
    .score_address(score_address),
    .score_write_data(score_write_data),
    .score_read_data(score_read_data)
  );

  kve_sram_256x64 u_score0 (
    .clk(clk),
    .enable(score_enable[0]),
    .write(score_write[0]),
    .address(score_address[0]),
    .write_data(score_write_data[0]),
    .read_data(score_read_data[0])
  );

  kve_sram_256x64 u_score1 (
    .clk(clk),
    .enable(score_enable[1]),
    .write(score_write[1]),
    .address(score_address[1]),
    .write_data(score_write_data[1]),
    .read_data(score_read_data[1])
  );

  kve_sram_256x64 u_score2 (
    .clk(clk),
    .enable(score_enable[2]),
    .write(score_write[2]),
    .address(score_address[2]),
    .write_data(score_write_data[2]),
    .read_data(score_read_data[2])
  );

  kve_sram_256x64 u_score3 (
    .clk(clk),
    .enable(score_enable[3]),
    .write(score_write[3]),
    .address(score_address[3]),
    .write_data(score_write_data[3]),
    .read_data(score_read_data[3])
  );

  // eligibility, with the key counts and tiles frozen at the boundary
  logic [39:0] frozen_keys;
  logic [4:0]  frozen_tiles;
  logic        eligible;

  always_ff @(posedge clk) begin
    if (freeze) begin
      frozen_keys <= keys;
      frozen_tiles <= step_tiles;
    end
  end

  kve_eligibility u_eligibility (
    .clk(clk),
    .slot(scan_slot),
    .keys(frozen_keys),
    .tiles(frozen_tiles),
    .window(window),
    .window_mask(window_mask),
    .eligible(eligible)
  );

  // eviction list
  logic evict_busy;

  kve_merge_evict u_evict (
    .clk(clk),
    .reset(reset),
    .clear(freeze),
    .candidate_valid(candidate_valid),
    .candidate_eligible(eligible),
    .candidate_slot(candidate_slot),
    .candidate_sum(candidate_sum),
    .candidate_end(candidate_end),
    .check_slot(check_slot),
    .check_named(check_named),
    .evict_valid(evict_valid),
    .evict_slot(evict_slot),
    .evict_last(evict_last),
    .list_count(sts_list_count),
    .steps(sts_steps),
    .list_done(list_done),
    .listing(listing),
    .busy(evict_busy)
  );

  // status at the west edge
  logic output_pending;

  always_ff @(posedge clk) begin
    if (reset) begin
      output_pending <= 1'b0;
      sts_ready <= 1'b0;
      sts_busy <= 1'b0;
    end else begin
      if (last_tile_started) begin
        output_pending <= 1'b1;
      end else if (output_done) begin
        output_pending <= 1'b0;
      end
      sts_ready <= clear_done && !output_pending && !last_tile_started;
      sts_busy <= !clear_done || res_valid != '0 || fold_busy || output_active || output_pending || scores_busy
        || evict_busy || names_waiting != 7'd0;
    end
  end

  assign scan_out = '0;

  // The 26 cycles inside merge stand for the specified 28-cycle normalization bound, which adds
  // one port register cycle in bank 3 and one in the nrm_ input of every bank.
  logic [1:0] last_head;
  logic       last_statistics;
  logic       reciprocal_beat;
  logic [4:0] normalization_age;

  assign last_statistics = res_valid[3] && res_kind[3] == kve_pkg::RES_STAT_LAST && last_head == 2'd3;

  always_ff @(posedge clk) begin
    if (reset) begin
      last_head <= 2'd0;
      reciprocal_beat <= 1'b0;
      normalization_age <= 5'd0;
    end else begin
      if (res_valid[3] && res_kind[3][0] == res_kind[3][1]) begin
        last_head <= last_head + 2'd1;
      end
      if (nrm_valid) begin
        reciprocal_beat <= !reciprocal_beat;
      end
      if (last_statistics) begin
        normalization_age <= 5'd1;
      end else if (nrm_valid && reciprocal_beat) begin
        normalization_age <= 5'd0;
      end else if (normalization_age != 5'd0 && normalization_age != 5'd31) begin
        normalization_age <= normalization_age + 5'd1;
      end
    end
  end

  normalization_bound: assert property (@(posedge clk) disable iff (reset || !reset_seen)
    normalization_age <= 5'd26 && !(nrm_valid && reciprocal_beat && normalization_age == 5'd0))
    else $error("normalization values later than 26 cycles after the last statistics beat");

endmodule
