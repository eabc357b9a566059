module kve_merge_evict (
  input  logic        clk,
  input  logic        reset,

  input  logic        clear,
  input  logic        candidate_valid,
  input  logic        candidate_eligible,
  input  logic [10:0] candidate_slot,
  input  logic [31:0] candidate_sum,
  input  logic        candidate_end,

  output logic [10:0] check_slot,
  input  logic        check_named,

  output logic        evict_valid,
  output logic [10:0] evict_slot,
  output logic        evict_last,
  output logic [5:0]  list_count,
  output logic [7:0]  steps,
  output logic        list_done,
  output logic        listing,
  output logic        busy
);

  localparam int ENTRIES = 32;

  // insertion stage
  logic        insert_valid;
  logic        insert_end;
  logic [10:0] insert_slot;
  logic [31:0] insert_sum;

  always_ff @(posedge clk) begin
    if (reset) begin
      insert_valid <= 1'b0;
      insert_end <= 1'b0;
    end else begin
      insert_valid <= candidate_valid && candidate_eligible;
      insert_end <= candidate_end;
    end
  end

  always_ff @(posedge clk) begin
    insert_slot <= candidate_slot;
    insert_sum <= candidate_sum;
  end

  // sorted list: slots arrive in ascending order, so an equal sum stays ahead of the new slot
  logic [ENTRIES-1:0]        entry_valid;
  logic [ENTRIES-1:0][31:0]  entry_sum;
  logic [ENTRIES-1:0][10:0]  entry_slot;
  logic [ENTRIES-1:0]        greater;

  for (genvar i = 0; i < ENTRIES; i++) begin : g_compare
    assign greater[i] = !entry_valid[i] || entry_sum[i] > insert_sum;
  end

  always_ff @(posedge clk) begin
    if (reset || clear) begin
      entry_valid <= '0;
    end else if (insert_valid) begin
      entry_valid <= {entry_valid[ENTRIES-2:0], 1'b1};
      for (int i = 0; i < ENTRIES; i++) begin
        if (!greater[i]) begin
          entry_valid[i] <= entry_valid[i];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (insert_valid) begin
      for (int i = 0; i < ENTRIES; i++) begin
        if (i > 0 && greater[i - 1]) begin
          entry_sum[i] <= entry_sum[i - 1];
          entry_slot[i] <= entry_slot[i - 1];
        end else if (greater[i]) begin
          entry_sum[i] <= insert_sum;
          entry_slot[i] <= insert_slot;
        end
      end
    end
  end

  // emission: each entry is checked against the names taken since the boundary
  logic       examining;
  logic [4:0] pointer;
  logic       look_valid;
  logic       look_entry;
  logic       look_final;
  logic       kept;
  logic       held_valid;
  logic [10:0] held_slot;
  logic       flush;
  logic       finish;
  logic [5:0] emitted;

  always_ff @(posedge clk) begin
    if (reset) begin
      examining <= 1'b0;
      pointer <= 5'd0;
      look_valid <= 1'b0;
    end else begin
      if (insert_end) begin
        examining <= 1'b1;
        pointer <= 5'd0;
      end else if (examining) begin
        pointer <= pointer + 5'd1;
        if (pointer == 5'd31) begin
          examining <= 1'b0;
        end
      end
      look_valid <= examining;
    end
  end

  always_ff @(posedge clk) begin
    look_entry <= entry_valid[pointer];
    check_slot <= entry_slot[pointer];
    look_final <= pointer == 5'd31;
  end

  assign kept = look_valid && look_entry && !check_named;

  // The held entry goes out once the next kept entry or the end of the list is known, so the
  // last entry can carry evict_last. The step counts in the cycle after the last entry.
  always_ff @(posedge clk) begin
    if (reset) begin
      held_valid <= 1'b0;
      flush <= 1'b0;
      finish <= 1'b0;
      emitted <= 6'd0;
      evict_valid <= 1'b0;
      evict_last <= 1'b0;
      list_count <= 6'd0;
      steps <= 8'd0;
    end else begin
      evict_valid <= 1'b0;
      evict_last <= 1'b0;
      flush <= look_valid && look_final;
      finish <= flush;

      if (kept) begin
        held_valid <= 1'b1;
        if (held_valid) begin
          evict_valid <= 1'b1;
          emitted <= emitted + 6'd1;
        end
      end

      if (flush) begin
        held_valid <= 1'b0;
        evict_valid <= held_valid;
        evict_last <= held_valid;
        emitted <= emitted + (held_valid ? 6'd1 : 6'd0);
      end

      if (finish) begin
        list_count <= emitted;
        emitted <= 6'd0;
        steps <= steps + 8'd1;
      end
    end
  end

  assign list_done = finish;

  // Names wait from the first look until the cycle of the last entry. The names held at an
  // entry's look are then those held when it leaves, and the last entry that leaves is known.
  assign listing = examining || look_valid || flush || finish;

  always_ff @(posedge clk) begin
    if (kept) begin
      held_slot <= check_slot;
    end
    if (kept || flush) begin
      evict_slot <= held_slot;
    end
  end

  assign busy = insert_valid || examining || look_valid || flush || finish || held_valid;

endmodule
