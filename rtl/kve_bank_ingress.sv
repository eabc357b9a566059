module kve_bank_ingress (
  input  logic         clk,
  input  logic         reset,

  // south edge
  input  logic         kv_valid,
  input  logic [127:0] kv_data,
  output logic         kv_ready,

  // control
  input  logic         stop,
  input  logic         key_claim,
  input  logic         value_claim,
  input  logic         key_release,
  input  logic         value_release,
  output logic         offered,

  // buffer writes
  output logic [1:0]   key_write,
  output logic [1:0]   value_write,
  output logic [7:0]   write_address,
  output logic [127:0] write_data,

  // buffers read by the running round
  output logic         key_read_select,
  output logic         value_select,

  output logic         sts_keys,
  output logic         sts_values
);

  logic       valid_q;
  logic       key_select;
  logic       ready_last;
  logic       beat;
  logic [7:0] load_word;
  logic       load_values;
  logic       key_load;
  logic       value_load;
  logic [1:0] key_full;
  logic [1:0] value_full;
  logic       key_next;
  logic       value_next;
  logic       crossing;
  logic       target_values;
  logic       target_full;

  // port registers
  always_ff @(posedge clk) begin
    if (reset) begin
      valid_q <= 1'b0;
      ready_last <= 1'b0;
    end else begin
      valid_q <= kv_valid;
      ready_last <= kv_ready;
    end
  end

  always_ff @(posedge clk) begin
    write_data <= kv_data;
  end

  // a beat was taken at the last edge when the registered ready was high there
  assign beat = valid_q && ready_last;
  assign offered = valid_q;
  assign write_address = load_word;

  always_comb begin
    key_write = '0;
    value_write = '0;
    if (beat && !load_values) begin
      key_write[key_load] = 1'b1;
    end
    if (beat && load_values) begin
      value_write[value_load] = 1'b1;
    end
  end

  // load position: 256 key beats, then 256 value beats, per tile
  always_ff @(posedge clk) begin
    if (reset) begin
      load_word <= '0;
      load_values <= 1'b0;
      key_load <= 1'b0;
      value_load <= 1'b0;
    end else if (beat) begin
      load_word <= load_word + 1'b1;
      if (load_word == 8'hff) begin
        load_values <= !load_values;
        if (load_values) begin
          value_load <= !value_load;
        end else begin
          key_load <= !key_load;
        end
      end
    end
  end

  // buffer state: full from the last load beat until the phase that reads it ends
  always_ff @(posedge clk) begin
    if (reset) begin
      key_full <= '0;
      value_full <= '0;
      key_next <= 1'b0;
      value_next <= 1'b0;
      key_select <= 1'b0;
      value_select <= 1'b0;
    end else begin
      if (key_release) begin
        key_full[key_select] <= 1'b0;
      end
      if (value_release) begin
        value_full[value_select] <= 1'b0;
      end
      if (beat && load_word == 8'hff && !load_values) begin
        key_full[key_load] <= 1'b1;
      end
      if (beat && load_word == 8'hff && load_values) begin
        value_full[value_load] <= 1'b1;
      end
      if (key_claim) begin
        key_select <= key_next;
        key_next <= !key_next;
      end
      if (value_claim) begin
        value_select <= value_next;
        value_next <= !value_next;
      end
    end
  end

  assign key_read_select = key_claim ? key_next : key_select;

  // ready covers the beat that may be in flight at the current edge
  assign crossing = {1'b0, load_word} + 9'(beat) + 9'(kv_ready) >= 9'd256;
  assign target_values = load_values ^ crossing;
  assign target_full = target_values ? value_full[value_load] : key_full[key_load];

  always_ff @(posedge clk) begin
    if (reset) begin
      kv_ready <= 1'b0;
      sts_keys <= 1'b0;
      sts_values <= 1'b0;
    end else begin
      kv_ready <= !stop && !target_full;
      sts_keys <= key_full[key_next];
      sts_values <= value_full[value_next];
    end
  end

endmodule
