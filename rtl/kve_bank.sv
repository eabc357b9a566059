module kve_bank #(
  parameter int DOT_WIDTH = kve_pkg::DOT_WIDTH
) (
  input  logic                             clk,
  input  logic                             rst_n,

  // west: query broadcast and round control
  input  logic                             qb_in_valid,
  input  logic [255:0]                     qb_in_data,
  input  logic                             ctl_in_start,
  input  logic [4:0]                       ctl_in_round,
  input  logic [4:0]                       ctl_in_tiles,
  input  logic [39:0]                      ctl_in_keys,
  input  logic [3:0]                       ctl_in_wake,

  // east: registered copies for the next bank
  output logic                             qb_out_valid,
  output logic [255:0]                     qb_out_data,
  output logic                             ctl_out_start,
  output logic [4:0]                       ctl_out_round,
  output logic [4:0]                       ctl_out_tiles,
  output logic [39:0]                      ctl_out_keys,
  output logic [3:0]                       ctl_out_wake,

  // north: results, normalization, status
  output logic                             res_valid,
  output logic [1:0]                       res_kind,
  output logic [63:0]                      res_data,
  input  logic                             nrm_valid,
  input  logic [127:0]                     nrm_data,
  output logic                             sts_keys,
  output logic                             sts_values,
  output logic                             sts_released,
  output logic                             sts_idle,

  // south: ingress
  input  logic                             kv_valid,
  output logic                             kv_ready,
  input  logic [127:0]                     kv_data,

  // scan, stitched in the flow, so the inputs have no load in RTL
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic                             scan_en,
  input  logic [kve_pkg::BANK_CHAINS-1:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [kve_pkg::BANK_CHAINS-1:0]  scan_out
);

  localparam int ROUND_CYCLES = 32768 / DOT_WIDTH;
  localparam int CYCLE_BITS = $clog2(ROUND_CYCLES);

  // Buffer words hold 16 elements, so only 8 and 16 lanes keep every lane busy. Verilator reports
  // an elaboration $fatal as a warning only, so the instance of a missing module stops it as well.
  generate
    if (DOT_WIDTH != 16 && DOT_WIDTH != 8) begin : g_width_check
      $fatal(1, "kve_bank: DOT_WIDTH must be 8 or 16");
      kve_bank_dot_width_must_be_8_or_16 u_width_check ();
    end
  endgenerate

  logic                  reset;
  logic                  qb_valid_q;
  logic [255:0]          qb_data_q;
  logic                  ctl_start_q;
  logic [4:0]            ctl_round_q;
  logic [4:0]            ctl_tiles_q;
  logic [39:0]           ctl_keys_q;
  logic [3:0]            ctl_wake_q;
  logic                  nrm_valid_q;
  logic [127:0]          nrm_data_q;
  logic [1:0]            nrm_count;
  logic [63:0]           final_maxima;

  logic                  round_active;
  logic [CYCLE_BITS-1:0] cycle;
  logic                  score_round;
  logic                  value_round;
  logic                  last_tile;
  logic [4:0]            round_index;
  logic [4:0]            tiles;
  logic [9:0]            keys;
  logic                  issue_valid;
  logic                  issue_value;
  logic                  issue_first;
  logic                  issue_last;
  logic                  issue_odd_head;
  logic [1:0]            issue_slot;
  logic [1:0]            issue_part;
  logic [4:0]            issue_key;
  logic                  key_read;
  logic [7:0]            key_address;
  logic                  value_read;
  logic [7:0]            value_address;
  logic                  key_claim;
  logic                  value_claim;
  logic                  key_release;
  logic                  value_release;
  logic                  correction_start;
  logic                  correction_running;
  logic                  correction_done;
  logic                  ingress_stop;
  logic                  offered;
  logic                  datapath_busy;

  logic [1:0]            key_write;
  logic [1:0]            value_write;
  logic [7:0]            write_address;
  logic [127:0]          write_data;
  logic                  key_read_select;
  logic                  value_select;
  logic [127:0]          key_data [2];
  logic [127:0]          value_data [2];
  logic [63:0]           prob_data [2];
  logic [1:0]            prob_enable;
  logic [1:0]            prob_write;
  logic [7:0]            prob_address [2];
  logic [63:0]           prob_write_data [2];

  logic [3:0]            operand_source;
  logic [127:0]          operand_data;
  logic [1:0]            operand_part;
  logic [DOT_WIDTH*13-1:0] probability;
  logic signed [47:0]    sum;
  logic                  sum_valid;
  logic                  sum_value;
  logic                  sum_last;
  logic [1:0]            sum_slot;
  logic [4:0]            sum_key;
  logic                  array_busy;
  logic                  score_busy;

  logic                  score_write;
  logic [7:0]            score_address;
  logic [63:0]           score_data;
  logic [63:0]           running_maxima;
  logic                  part_valid;
  logic [63:0]           part_data;

  logic [15:0]           exponent_x;
  logic [15:0]           exponent_y;
  logic                  exponent_enable;
  logic                  exponent_write;
  logic [7:0]            exponent_address;
  logic [63:0]           exponent_data;
  logic                  maxima_push;
  logic                  stat_valid;
  logic [1:0]            stat_kind;
  logic [63:0]           stat_data;

  logic                  operand_read;
  logic [7:0]            operand_address;

  logic [63:0]           front_maxima;
  logic                  maxima_rotate;
  logic [15:0]           correction_x;
  logic [15:0]           correction_y;
  logic                  correction_read;
  logic                  correction_macro;
  logic [7:0]            correction_address;
  logic                  incr_valid;
  logic [63:0]           incr_data;

  logic [15:0]           exp_x;
  logic [15:0]           exp_y;
  logic [15:0]           exp_result;

  // reset, registered once more at the port
  always_ff @(posedge clk) begin
    reset <= !rst_n;
  end

  // west registers, also driven out of the east edge
  always_ff @(posedge clk) begin
    if (reset) begin
      qb_valid_q <= 1'b0;
      ctl_start_q <= 1'b0;
      ctl_wake_q <= '0;
    end else begin
      qb_valid_q <= qb_in_valid;
      ctl_start_q <= ctl_in_start;
      ctl_wake_q <= ctl_in_wake;
    end
  end

  always_ff @(posedge clk) begin
    qb_data_q <= qb_in_data;
    ctl_round_q <= ctl_in_round;
    ctl_tiles_q <= ctl_in_tiles;
    ctl_keys_q <= ctl_in_keys;
  end

  assign qb_out_valid = qb_valid_q;
  assign qb_out_data = qb_data_q;
  assign ctl_out_start = ctl_start_q;
  assign ctl_out_round = ctl_round_q;
  assign ctl_out_tiles = ctl_tiles_q;
  assign ctl_out_keys = {ctl_keys_q[9:0], ctl_keys_q[39:10]};
  assign ctl_out_wake = {ctl_wake_q[0], ctl_wake_q[3:1]};

  // north: normalization beats, maxima first, the reciprocal beat stays in the port register
  always_ff @(posedge clk) begin
    if (reset) begin
      nrm_valid_q <= 1'b0;
    end else begin
      nrm_valid_q <= nrm_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (nrm_valid) begin
      nrm_data_q <= nrm_data;
    end
  end

  always_ff @(posedge clk) begin
    if (reset || correction_done) begin
      nrm_count <= '0;
    end else if (nrm_valid_q && nrm_count != 2'd2) begin
      nrm_count <= nrm_count + 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (nrm_valid_q && nrm_count == 2'd0) begin
      final_maxima <= {nrm_data_q[127:112], nrm_data_q[95:80], nrm_data_q[63:48], nrm_data_q[31:16]};
    end
  end

  // round control
  kve_bank_control #(
    .DOT_WIDTH(DOT_WIDTH)
  ) u_control (
    .clk(clk),
    .reset(reset),
    .start(ctl_start_q),
    .start_round(ctl_round_q),
    .start_tiles(ctl_tiles_q),
    .start_keys(ctl_keys_q[9:0]),
    .wake(ctl_wake_q[0]),
    .offered(offered),
    .datapath_busy(datapath_busy),
    .normalization_held(nrm_count == 2'd2),
    .correction_done(correction_done),
    .round_active(round_active),
    .cycle(cycle),
    .score_round(score_round),
    .value_round(value_round),
    .last_tile(last_tile),
    .round_index(round_index),
    .tiles(tiles),
    .keys(keys),
    .issue_valid(issue_valid),
    .issue_value(issue_value),
    .issue_first(issue_first),
    .issue_last(issue_last),
    .issue_odd_head(issue_odd_head),
    .issue_slot(issue_slot),
    .issue_part(issue_part),
    .issue_key(issue_key),
    .key_read(key_read),
    .key_address(key_address),
    .value_read(value_read),
    .value_address(value_address),
    .key_claim(key_claim),
    .value_claim(value_claim),
    .key_release(key_release),
    .value_release(value_release),
    .correction_start(correction_start),
    .correction_running(correction_running),
    .ingress_stop(ingress_stop),
    .sts_released(sts_released),
    .sts_idle(sts_idle)
  );

  assign datapath_busy = array_busy || score_busy;

  // ingress and buffer ownership
  kve_bank_ingress u_ingress (
    .clk(clk),
    .reset(reset),
    .kv_valid(kv_valid),
    .kv_data(kv_data),
    .kv_ready(kv_ready),
    .stop(ingress_stop),
    .key_claim(key_claim),
    .value_claim(value_claim),
    .key_release(key_release),
    .value_release(value_release),
    .offered(offered),
    .key_write(key_write),
    .value_write(value_write),
    .write_address(write_address),
    .write_data(write_data),
    .key_read_select(key_read_select),
    .value_select(value_select),
    .sts_keys(sts_keys),
    .sts_values(sts_values)
  );

  // key and value buffers: the ingress writes one macro of a ring while the round reads the other
  kve_sram_256x128 u_key0 (
    .clk(clk),
    .enable(key_write[0] || key_read && !key_read_select),
    .write(key_write[0]),
    .address(key_write[0] ? write_address : key_address),
    .write_data(write_data),
    .read_data(key_data[0])
  );

  kve_sram_256x128 u_key1 (
    .clk(clk),
    .enable(key_write[1] || key_read && key_read_select),
    .write(key_write[1]),
    .address(key_write[1] ? write_address : key_address),
    .write_data(write_data),
    .read_data(key_data[1])
  );

  kve_sram_256x128 u_val0 (
    .clk(clk),
    .enable(value_write[0] || value_read && !value_select),
    .write(value_write[0]),
    .address(value_write[0] ? write_address : value_address),
    .write_data(write_data),
    .read_data(value_data[0])
  );

  kve_sram_256x128 u_val1 (
    .clk(clk),
    .enable(value_write[1] || value_read && value_select),
    .write(value_write[1]),
    .address(value_write[1] ? write_address : value_address),
    .write_data(write_data),
    .read_data(value_data[1])
  );

  // buffer word of the array operand, one of four macros, selected a cycle ahead
  always_ff @(posedge clk) begin
    if (reset) begin
      operand_source <= '0;
    end else begin
      operand_source <= {value_read && value_select, value_read && !value_select,
                         key_read && key_read_select, key_read && !key_read_select};
    end
  end

  assign operand_data = {128{operand_source[0]}} & key_data[0]
                      | {128{operand_source[1]}} & key_data[1]
                      | {128{operand_source[2]}} & value_data[0]
                      | {128{operand_source[3]}} & value_data[1];

  // dot-product array
  kve_dot_array #(
    .DOT_WIDTH(DOT_WIDTH)
  ) u_array (
    .clk(clk),
    .reset(reset),
    .issue_valid(issue_valid),
    .issue_value(issue_value),
    .issue_first(issue_first),
    .issue_last(issue_last),
    .issue_odd_head(issue_odd_head),
    .issue_slot(issue_slot),
    .issue_part(issue_part),
    .issue_key(issue_key),
    .query(qb_data_q),
    .operand_load(|operand_source),
    .operand_data(operand_data),
    .operand_part(operand_part),
    .probability(probability),
    .sum(sum),
    .sum_valid(sum_valid),
    .sum_value(sum_value),
    .sum_last(sum_last),
    .sum_slot(sum_slot),
    .sum_key(sum_key),
    .busy(array_busy)
  );

  // scores, tile maxima and partial outputs
  kve_bank_score u_score (
    .clk(clk),
    .reset(reset),
    .sum(sum),
    .sum_valid(sum_valid),
    .sum_value(sum_value),
    .sum_last(sum_last),
    .sum_slot(sum_slot),
    .sum_key(sum_key),
    .tile(round_index[3:0]),
    .keys(keys),
    .prob_write(score_write),
    .prob_address(score_address),
    .prob_data(score_data),
    .maxima(running_maxima),
    .part_valid(part_valid),
    .part_data(part_data),
    .busy(score_busy)
  );

  // exponent unit
  kve_bank_exponent #(
    .DOT_WIDTH(DOT_WIDTH)
  ) u_exponent (
    .clk(clk),
    .reset(reset),
    .round_active(round_active),
    .cycle(cycle),
    .score_round(score_round),
    .last_tile(last_tile),
    .tile(round_index[3:0]),
    .keys(keys),
    .maxima(running_maxima),
    .exp_x(exponent_x),
    .exp_y(exponent_y),
    .exp_result(exp_result),
    .prob_enable(exponent_enable),
    .prob_write(exponent_write),
    .prob_address(exponent_address),
    .prob_write_data(exponent_data),
    .prob_data(prob_data[round_index[0]]),
    .maxima_push(maxima_push),
    .stat_valid(stat_valid),
    .stat_kind(stat_kind),
    .stat_data(stat_data)
  );

  // probability operand of the value phase
  kve_bank_operand #(
    .DOT_WIDTH(DOT_WIDTH)
  ) u_operand (
    .clk(clk),
    .reset(reset),
    .round_active(round_active),
    .cycle(cycle),
    .value_round(value_round),
    .round_index(round_index),
    .prob_read(operand_read),
    .prob_address(operand_address),
    .prob_data(prob_data[!round_index[0]]),
    .part_select(operand_part),
    .probability(probability)
  );

  // tile maxima of the step
  kve_bank_maxima u_maxima (
    .clk(clk),
    .reset(reset),
    .push(maxima_push),
    .push_data(running_maxima),
    .rotate(maxima_rotate),
    .first(front_maxima)
  );

  // correction and increments
  kve_bank_correction u_correction (
    .clk(clk),
    .reset(reset),
    .start(correction_start),
    .tiles(tiles),
    .maxima(front_maxima),
    .maxima_rotate(maxima_rotate),
    .final_maxima(final_maxima),
    .reciprocals(nrm_data_q),
    .exp_x(correction_x),
    .exp_y(correction_y),
    .exp_result(exp_result),
    .prob_read(correction_read),
    .prob_macro(correction_macro),
    .prob_address(correction_address),
    .prob_data0(prob_data[0]),
    .prob_data1(prob_data[1]),
    .incr_valid(incr_valid),
    .incr_data(incr_data),
    .done(correction_done)
  );

  // exponent function, shared by the exponent unit and the correction, inputs registered
  always_ff @(posedge clk) begin
    exp_x <= correction_running ? correction_x : exponent_x;
    exp_y <= correction_running ? correction_y : exponent_y;
  end

  kve_exp2diff u_exp2diff (
    .clk(clk),
    .x(exp_x),
    .y(exp_y),
    .result(exp_result)
  );

  // Probability store access. Tile r's macro takes score writes and the exponent unit, the other
  // macro feeds the operand register, and the correction runs alone after the drain round.
  always_comb begin
    for (int m = 0; m < 2; m++) begin
      if (correction_running) begin
        prob_enable[m] = correction_read && correction_macro == m[0];
        prob_write[m] = 1'b0;
        prob_address[m] = correction_address;
      end else if (round_index[0] == m[0]) begin
        prob_enable[m] = score_write || exponent_enable;
        prob_write[m] = score_write || exponent_write;
        prob_address[m] = score_write ? score_address : exponent_address;
      end else begin
        prob_enable[m] = operand_read;
        prob_write[m] = 1'b0;
        prob_address[m] = operand_address;
      end
      prob_write_data[m] = score_write ? score_data : exponent_data;
    end
  end

  kve_sram_256x64 u_prob0 (
    .clk(clk),
    .enable(prob_enable[0]),
    .write(prob_write[0]),
    .address(prob_address[0]),
    .write_data(prob_write_data[0]),
    .read_data(prob_data[0])
  );

  kve_sram_256x64 u_prob1 (
    .clk(clk),
    .enable(prob_enable[1]),
    .write(prob_write[1]),
    .address(prob_address[1]),
    .write_data(prob_write_data[1]),
    .read_data(prob_data[1])
  );

  // north: result stream, statistics, partial outputs and increments never meet
  always_ff @(posedge clk) begin
    if (reset) begin
      res_valid <= 1'b0;
    end else begin
      res_valid <= stat_valid || part_valid || incr_valid;
    end
  end

  always_ff @(posedge clk) begin
    res_kind <= {2{stat_valid}} & stat_kind | {2{part_valid}} & kve_pkg::RES_PART | {2{incr_valid}} & kve_pkg::RES_INCR;
    res_data <= {64{stat_valid}} & stat_data | {64{part_valid}} & part_data | {64{incr_valid}} & incr_data;
  end

  assign scan_out = '0;

endmodule
