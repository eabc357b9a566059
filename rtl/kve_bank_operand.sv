module kve_bank_operand #(
  parameter int DOT_WIDTH = kve_pkg::DOT_WIDTH,
  localparam int ROUND_CYCLES = 32768 / DOT_WIDTH,
  localparam int CYCLE_BITS = $clog2(ROUND_CYCLES)
) (
  input  logic                    clk,
  input  logic                    reset,

  // round
  input  logic                    round_active,
  input  logic [CYCLE_BITS-1:0]   cycle,
  input  logic                    value_round,
  input  logic [4:0]              round_index,

  // probability store, macro of the previous tile
  output logic                    prob_read,
  output logic [7:0]              prob_address,
  input  logic [63:0]             prob_data,

  // lanes of the value phase
  input  logic [1:0]              part_select,
  output logic [DOT_WIDTH*13-1:0] probability
);

  localparam int QUARTER_BITS = CYCLE_BITS - 3;

  logic                    value_half;
  logic [1:0]              quarter;
  logic [QUARTER_BITS-1:0] place;
  logic [1:0]              load_head;
  logic                    load_valid;
  logic [1:0]              data_head;
  logic [14:0]             element;
  logic [12:0]             encoded;
  logic                    swap;
  logic [12:0]             next [32];
  logic [12:0]             current [32];

  // Load the next head's 32 probabilities during the current head, head 0 during the score phase,
  // and move them to the lane register when the head changes.
  assign value_half = cycle[CYCLE_BITS-1];
  assign quarter = cycle[CYCLE_BITS-2 -: 2];
  assign place = cycle[QUARTER_BITS-1:0];
  assign load_head = value_half ? quarter + 2'd1 : 2'd0;
  assign prob_read = round_active && value_round && place[QUARTER_BITS-1:5] == (QUARTER_BITS-5)'(2)
                     && (value_half ? quarter != 2'd3 : quarter == 2'd0);
  assign prob_address = {3'((round_index - 5'd1) >> 1), place[4:0]};

  always_ff @(posedge clk) begin
    if (reset) begin
      load_valid <= 1'b0;
      swap <= 1'b0;
    end else begin
      load_valid <= prob_read;
      swap <= round_active && value_round && place == '1 && (value_half ? quarter != 2'd3 : quarter == 2'd3);
    end
  end

  always_ff @(posedge clk) begin
    data_head <= load_head;
  end

  // A probability is 2^(n-7) times 128 to 255 with n from -16 to 0, or zero. Keep a nonzero flag,
  // n + 16 and the mantissa, so that the lane finds its operand without arithmetic.
  assign element = prob_data[16*data_head +: 15];
  assign encoded = element[14:7] == 8'd0 ? 13'd0 : {1'b1, element[11:7] - 5'd15, element[6:0]};

  always_ff @(posedge clk) begin
    if (load_valid) begin
      for (int k = 0; k < 31; k++) begin
        next[k] <= next[k+1];
      end
      next[31] <= encoded;
    end
  end

  always_ff @(posedge clk) begin
    if (swap) begin
      for (int k = 0; k < 32; k++) begin
        current[k] <= next[k];
      end
    end
  end

  always_comb begin
    for (int lane = 0; lane < DOT_WIDTH; lane++) begin
      probability[13*lane +: 13] = current[5'(DOT_WIDTH * part_select + lane)];
    end
  end

endmodule
