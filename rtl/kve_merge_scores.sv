module kve_merge_scores (
  input  logic             clk,
  input  logic             reset,

  input  logic             incr_push,
  input  logic [2:0]       queue_count,
  input  logic             queue_increment,
  input  logic [3:0][63:0] queue_data,
  output logic             incr_pop,
  input  logic [4:0]       step_tiles,

  output logic             sum_select,
  output logic [3:0][31:0] sum_a,
  output logic [3:0][31:0] sum_b,
  input  logic [3:0][31:0] sums,

  input  logic [6:0]       names_waiting,
  input  logic [10:0]      name_slot,
  output logic             name_pop,
  input  logic             name_drop,
  output logic             names_between,
  output logic             freeze,

  output logic [10:0]      scan_slot,
  output logic             candidate_valid,
  output logic [10:0]      candidate_slot,
  output logic [31:0]      candidate_sum,
  output logic             candidate_end,
  input  logic             list_done,

  output logic             clear_done,
  output logic             busy,

  output logic [3:0]       score_enable,
  output logic [3:0]       score_write,
  output logic [3:0][7:0]  score_address,
  output logic [3:0][63:0] score_write_data,
  input  logic [3:0][63:0] score_read_data
);

  typedef enum logic [2:0] {
    CLEAR,
    RUN,
    APPLY,
    SCAN,
    LIST
  } state_t;

  state_t      state;
  logic [7:0]  clear_address;
  logic [6:0]  apply_count;
  logic [1:0]  apply_step;
  logic [10:0] scan_count;
  logic        incr_done;
  logic        apply_end;

  // score sequence
  always_ff @(posedge clk) begin
    if (reset) begin
      state <= CLEAR;
      clear_address <= 8'd0;
      clear_done <= 1'b0;
      apply_count <= 7'd0;
      apply_step <= 2'd0;
      scan_count <= 11'd0;
    end else begin
      case (state)
        CLEAR: begin
          clear_address <= clear_address + 8'd1;
          if (clear_address == 8'd255) begin
            clear_done <= 1'b1;
            state <= RUN;
          end
        end
        RUN: begin
          if (incr_done) begin
            apply_count <= names_waiting;
            apply_step <= 2'd0;
            state <= APPLY;
          end
        end
        APPLY: begin
          if (apply_end) begin
            scan_count <= 11'd0;
            state <= SCAN;
          end else if (apply_step == 2'd2) begin
            apply_step <= 2'd0;
            apply_count <= apply_count - 7'd1;
          end else begin
            apply_step <= apply_step + 2'd1;
          end
        end
        SCAN: begin
          scan_count <= scan_count + 11'd1;
          if (scan_count == 11'd2047) begin
            state <= LIST;
          end
        end
        LIST: begin
          if (list_done) begin
            state <= RUN;
          end
        end
        default: begin
          state <= RUN;
        end
      endcase
    end
  end

  // each waiting name clears its half of a word by read, modify and write
  assign apply_end = state == APPLY && apply_count == 7'd0;
  assign freeze = apply_end;
  assign name_pop = state == APPLY && apply_count != 7'd0 && apply_step == 2'd2;

  // A name replaced between boundaries marks its slot's sum with the sign bit, which a score sum
  // never has otherwise, and the scan clears the marked sums. The mark starts only with no
  // increment in flight, so its read and write take odd cycles that no increment write can use,
  // and it never withholds an issue cycle. The increments carry the marks past the adders.
  logic        mark_read;
  logic        mark_wait;
  logic        mark_write;
  logic [10:0] mark_slot;

  // increments wait in the beat queue, with reads in even and writes in odd cycles
  logic       phase;
  logic [1:0] in_service;
  logic       issue;
  logic [7:0] incr_word;
  logic [7:0] last_word;

  assign issue = !phase && queue_increment && queue_count > {1'b0, in_service};
  assign last_word = step_tiles[4] ? 8'hff : {step_tiles[3:0] - 4'd1, 4'hf};

  always_ff @(posedge clk) begin
    if (reset) begin
      phase <= 1'b0;
      in_service <= 2'd0;
      incr_word <= 8'd0;
    end else begin
      phase <= !phase;
      in_service <= in_service + 2'(issue) - 2'(incr_pop);
      if (issue) begin
        incr_word <= incr_word == last_word ? 8'd0 : incr_word + 8'd1;
      end
    end
  end

  logic [5:1]      incr_stage;
  logic [5:1]      incr_last;
  logic [5:1][7:0] incr_address;

  always_ff @(posedge clk) begin
    if (reset) begin
      incr_stage <= '0;
    end else begin
      incr_stage <= {incr_stage[4:1], issue};
    end
  end

  always_ff @(posedge clk) begin
    incr_last <= {incr_last[4:1], incr_word == last_word};
    incr_address <= {incr_address[4:1], incr_word};
  end

  assign incr_done = incr_stage[5] && incr_last[5];
  assign incr_pop = incr_stage[3];

  // An increment issued between a mark's read and write reads the word without the mark, so it
  // carries the mark into its own write. The marked slot holds until then, because a name is
  // replaced only with no increment in flight.
  logic       mark_carry;
  logic [3:1] carry_stage;

  assign mark_carry = issue && mark_wait && incr_word == mark_slot[8:1];

  always_ff @(posedge clk) begin
    if (reset) begin
      carry_stage <= '0;
    end else begin
      carry_stage <= {carry_stage[2:1], mark_carry};
    end
  end

  assign names_between = state == RUN && !phase && !issue && incr_stage == '0 && !mark_read && !mark_wait
    && !mark_write;

  always_ff @(posedge clk) begin
    if (reset) begin
      mark_read <= 1'b0;
      mark_wait <= 1'b0;
      mark_write <= 1'b0;
    end else begin
      mark_read <= name_drop;
      mark_wait <= mark_read;
      mark_write <= mark_wait;
    end
  end

  always_ff @(posedge clk) begin
    if (name_drop) begin
      mark_slot <= name_slot;
    end
  end

  // the shared adder of a bank takes the low half, then the high half, and the marks pass around it
  logic [3:0]       read_issued;
  logic [63:0]      word [4];
  logic [3:0][31:0] low_sum;
  logic [3:0][1:0]  marks;
  logic [3:0][1:0]  increment_signs;

  always_ff @(posedge clk) begin
    if (reset) begin
      read_issued <= '0;
    end else begin
      read_issued <= score_enable & ~score_write;
    end
  end

  assign sum_select = incr_stage[2] || incr_stage[3];

  for (genvar b = 0; b < 4; b++) begin : g_bank
    always_ff @(posedge clk) begin
      if (read_issued[b]) begin
        word[b] <= score_read_data[b];
      end
      if (incr_stage[4]) begin
        low_sum[b] <= sums[b];
      end
      if (incr_stage[3]) begin
        marks[b] <= {word[b][63], word[b][31]};
        if (carry_stage[3] && mark_slot[10:9] == b[1:0]) begin
          marks[b] <= {word[b][63] || mark_slot[0], word[b][31] || !mark_slot[0]};
        end
      end
    end

    assign sum_a[b] = incr_stage[3] ? {1'b0, word[b][62:32]} : {1'b0, word[b][30:0]};
    assign sum_b[b] = incr_stage[3] ? queue_data[b][63:32] : queue_data[b][31:0];
    assign increment_signs[b] = {queue_data[b][63], queue_data[b][31]};
  end

  // scan reads one word every other cycle, low slot first
  logic        scan_read;
  logic        scan_write;
  logic [63:0] scan_word;
  logic [1:0]  scan_marks;
  logic        scan_valid_1;
  logic        scan_valid_2;
  logic [10:0] slot_2;

  assign scan_read = state == SCAN && !scan_count[0];

  always_ff @(posedge clk) begin
    if (reset) begin
      scan_valid_1 <= 1'b0;
      scan_valid_2 <= 1'b0;
    end else begin
      scan_valid_1 <= state == SCAN;
      scan_valid_2 <= scan_valid_1;
    end
  end

  always_ff @(posedge clk) begin
    scan_slot <= scan_count;
    slot_2 <= scan_slot;
  end

  // a marked sum counts as zero and is written back cleared in the odd slot's cycle
  assign scan_word = word[slot_2[10:9]];
  assign scan_marks = {scan_word[63], scan_word[31]};
  assign candidate_valid = scan_valid_2;
  assign candidate_slot = slot_2;
  assign candidate_sum = scan_marks[slot_2[0]] ? 32'd0 : slot_2[0] ? scan_word[63:32] : scan_word[31:0];
  assign candidate_end = scan_valid_2 && slot_2 == 11'd2047;
  assign scan_write = scan_valid_2 && slot_2[0] && scan_marks != 2'b00;

  // port of each score SRAM
  logic [1:0] name_bank;
  logic       apply_read;
  logic       apply_write;

  assign name_bank = name_slot[10:9];
  assign apply_read = state == APPLY && apply_count != 7'd0 && apply_step == 2'd0;
  assign apply_write = name_pop;

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      score_enable[b] = 1'b0;
      score_write[b] = 1'b0;
      score_address[b] = incr_word;
      score_write_data[b] = {marks[b][1], sums[b][30:0], marks[b][0], low_sum[b][30:0]};
      if (state == CLEAR) begin
        score_enable[b] = 1'b1;
        score_write[b] = 1'b1;
        score_address[b] = clear_address;
        score_write_data[b] = 64'd0;
      end else if (incr_stage[5]) begin
        score_enable[b] = 1'b1;
        score_write[b] = 1'b1;
        score_address[b] = incr_address[5];
      end else if (issue) begin
        score_enable[b] = 1'b1;
      end else if (name_bank == b[1:0] && (apply_read || apply_write)) begin
        score_enable[b] = 1'b1;
        score_write[b] = apply_write;
        score_address[b] = name_slot[8:1];
        score_write_data[b] = name_slot[0] ? {32'd0, word[b][31:0]} : {word[b][63:32], 32'd0};
      end else if (scan_read && scan_count[10:9] == b[1:0]) begin
        score_enable[b] = 1'b1;
        score_address[b] = scan_count[8:1];
      end else if (scan_write && slot_2[10:9] == b[1:0]) begin
        score_enable[b] = 1'b1;
        score_write[b] = 1'b1;
        score_address[b] = slot_2[8:1];
        score_write_data[b] = {scan_marks[1] ? 32'd0 : word[b][63:32], scan_marks[0] ? 32'd0 : word[b][31:0]};
      end else if ((mark_read || mark_write) && mark_slot[10:9] == b[1:0]) begin
        score_enable[b] = 1'b1;
        score_write[b] = mark_write;
        score_address[b] = mark_slot[8:1];
        score_write_data[b] = word[b] | {mark_slot[0], 31'd0, !mark_slot[0], 31'd0};
      end
    end
  end

  assign busy = state != RUN || incr_stage != '0 || incr_word != 8'd0;

  // assertions only: a state from before the first reset is not judged
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (reset) begin
      reset_seen <= 1'b1;
    end
  end

  // increment beats only between boundaries
  increment_time: assert property (@(posedge clk) disable iff (reset || !reset_seen)
    !(incr_push && state != RUN))
    else $error("increment beat outside the increment window");

  // a score sum keeps its sign bit clear for the marks
  increment_sign: assert property (@(posedge clk) disable iff (reset || !reset_seen)
    !(issue && increment_signs != '0))
    else $error("negative increment");

  // the scan's write-back and the marks take cycles that nothing else uses
  score_port_free: assert property (@(posedge clk) disable iff (reset || !reset_seen)
    !((scan_write || mark_read || mark_write) && (state == CLEAR || incr_stage[5] || issue || apply_read
    || apply_write || scan_read)) && !(scan_write && (mark_read || mark_write)))
    else $error("scan write-back or mark meets another score access");

endmodule
