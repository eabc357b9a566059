module kve_dot_array #(
  parameter int DOT_WIDTH = kve_pkg::DOT_WIDTH
) (
  input  logic                      clk,
  input  logic                      reset,

  // issue
  input  logic                      issue_valid,
  input  logic                      issue_value,
  input  logic                      issue_first,
  input  logic                      issue_last,
  input  logic                      issue_odd_head,
  input  logic [1:0]                issue_slot,
  input  logic [1:0]                issue_part,
  input  logic [4:0]                issue_key,
  input  logic [255:0]              query,

  // operands, one cycle after issue
  input  logic                      operand_load,
  input  logic [127:0]              operand_data,
  output logic [1:0]                operand_part,
  input  logic [DOT_WIDTH*13-1:0]   probability,

  // accumulator, six cycles after issue
  output logic signed [47:0]        sum,
  output logic                      sum_valid,
  output logic                      sum_value,
  output logic                      sum_last,
  output logic [1:0]                sum_slot,
  output logic [4:0]                sum_key,
  output logic                      busy
);

  localparam int STAGES = 5;

  typedef struct packed {
    logic       valid;
    logic       value;
    logic       first;
    logic       last;
    logic [1:0] slot;
    logic [4:0] key;
  } tag_t;

  tag_t                      operand_tag;
  tag_t [STAGES-1:0]         tags;
  logic [127:0]              query_half;
  logic [143:0]              query_decoded;
  logic [DOT_WIDTH*9-1:0]    query_lanes;
  logic [DOT_WIDTH*8-1:0]    b_lanes;
  logic [DOT_WIDTH-1:0]      a_sign;
  logic [7:0]                a_significand [DOT_WIDTH];
  logic [4:0]                a_shift [DOT_WIDTH];
  logic [DOT_WIDTH*8-1:0]    operand_b;
  logic signed [42:0]        terms [DOT_WIDTH];
  logic signed [47:0]        tree_sum;
  logic signed [47:0]        accumulator [4];

  // issue stage: the head's query chunk, each element as sign, significand and exponent - 1
  assign query_half = issue_odd_head ? query[255:128] : query[127:0];

  always_ff @(posedge clk) begin
    for (int element = 0; element < 16; element++) begin
      query_decoded[9*element+8] <= query_half[8*element+7];
      query_decoded[9*element+4 +: 4] <= {query_half[8*element+6 -: 4] != 4'd0, query_half[8*element +: 3]};
      query_decoded[9*element +: 4] <= query_half[8*element+6 -: 4] != 4'd0 ? query_half[8*element+6 -: 4] - 4'd1 : 4'd0;
    end
  end

  always_ff @(posedge clk) begin
    operand_part <= issue_part;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      operand_tag <= '0;
    end else begin
      operand_tag <= '{issue_valid, issue_value, issue_first, issue_last, issue_slot, issue_key};
    end
  end

  // operand stage: a word of 128/W chunks or key parts feeds W lanes
  generate
    if (DOT_WIDTH == 16) begin : g_full_word
      assign query_lanes = query_decoded;
      assign b_lanes = operand_data;
    end else begin : g_half_word
      assign query_lanes = operand_part[0] ? query_decoded[143:72] : query_decoded[71:0];
      assign b_lanes = operand_part[0] ? operand_data[127:64] : operand_data[63:0];
    end
  endgenerate

  // the key word stays for the four heads of a chunk
  always_ff @(posedge clk) begin
    if (operand_load) begin
      operand_b <= b_lanes;
    end
  end

  // lane operand a: sign, significand and shift offset of a query element or a probability
  always_ff @(posedge clk) begin
    for (int lane = 0; lane < DOT_WIDTH; lane++) begin
      if (operand_tag.value) begin
        a_sign[lane] <= 1'b0;
        a_significand[lane] <= {probability[13*lane+12], probability[13*lane +: 7]};
        a_shift[lane] <= probability[13*lane+7 +: 5];
      end else begin
        a_sign[lane] <= query_lanes[9*lane+8];
        a_significand[lane] <= {4'd0, query_lanes[9*lane+4 +: 4]};
        a_shift[lane] <= {1'b0, query_lanes[9*lane +: 4]};
      end
    end
  end

  // lanes
  generate
    for (genvar lane = 0; lane < DOT_WIDTH; lane++) begin : g_lane
      kve_dot_lane u_lane (
        .clk(clk),
        .a_sign(a_sign[lane]),
        .a_significand(a_significand[lane]),
        .a_shift(a_shift[lane]),
        .b(operand_b[8*lane +: 8]),
        .term(terms[lane])
      );
    end
  endgenerate

  // adder tree
  kve_dot_tree #(
    .DOT_WIDTH(DOT_WIDTH)
  ) u_tree (
    .clk(clk),
    .terms(terms),
    .sum(tree_sum)
  );

  // tags follow the data
  always_ff @(posedge clk) begin
    if (reset) begin
      for (int s = 0; s < STAGES; s++) begin
        tags[s] <= '0;
      end
    end else begin
      tags[0] <= operand_tag;
      for (int s = 1; s < STAGES; s++) begin
        tags[s] <= tags[s-1];
      end
    end
  end

  // Four interleaved accumulators: heads in the score phase, dimensions in the value phase. A sum
  // is cleared on its way back to the adder, a cycle before the first term arrives.
  always_ff @(posedge clk) begin
    accumulator[0] <= accumulator[3] + tree_sum;
    accumulator[1] <= accumulator[0];
    accumulator[2] <= accumulator[1];
    accumulator[3] <= tags[STAGES-3].first ? 48'sd0 : accumulator[2];
  end

  assign sum = accumulator[0];
  assign sum_valid = tags[STAGES-1].valid;
  assign sum_value = tags[STAGES-1].value;
  assign sum_last = tags[STAGES-1].last;
  assign sum_slot = tags[STAGES-1].slot;
  assign sum_key = tags[STAGES-1].key;

  always_comb begin
    busy = operand_tag.valid;
    for (int s = 0; s < STAGES; s++) begin
      busy = busy || tags[s].valid;
    end
  end

endmodule
