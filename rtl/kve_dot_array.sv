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
  input  logic [127:0]              key_data,
  input  logic [127:0]              value_data,
  output logic                      operand_buffer,
  output logic [1:0]                operand_part,
  input  logic [DOT_WIDTH*12-1:0]   probability,

  // accumulator, seven cycles after issue
  output logic signed [47:0]        sum,
  output logic                      sum_valid,
  output logic                      sum_value,
  output logic                      sum_last,
  output logic [1:0]                sum_slot,
  output logic [4:0]                sum_key,
  output logic                      busy
);

  localparam int STAGES = 6;

  typedef struct packed {
    logic       valid;
    logic       value;
    logic       first;
    logic       last;
    logic [1:0] slot;
    logic [4:0] key;
  } tag_t;

  tag_t                      operand_tag;
  tag_t                      tags [STAGES];
  logic [127:0]              query_half;
  logic [DOT_WIDTH*8-1:0]    query_lanes;
  logic [DOT_WIDTH*8-1:0]    b_lanes;
  logic [DOT_WIDTH-1:0]      a_sign;
  logic [7:0]                a_significand [DOT_WIDTH];
  logic [4:0]                a_shift [DOT_WIDTH];
  logic [DOT_WIDTH*8-1:0]    operand_b;
  logic signed [42:0]        terms [DOT_WIDTH];
  logic signed [47:0]        tree_sum;
  logic signed [47:0]        accumulator [4];

  // issue stage
  always_ff @(posedge clk) begin
    query_half <= issue_odd_head ? query[255:128] : query[127:0];
    operand_buffer <= issue_odd_head;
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
      assign query_lanes = query_half;
      assign b_lanes = operand_tag.value ? value_data : key_data;
    end else begin : g_half_word
      assign query_lanes = operand_part[0] ? query_half[127:64] : query_half[63:0];
      assign b_lanes = operand_part[0] ? (operand_tag.value ? value_data[127:64] : key_data[127:64])
                                       : (operand_tag.value ? value_data[63:0] : key_data[63:0]);
    end
  endgenerate

  // the key word stays for the four heads of a chunk
  always_ff @(posedge clk) begin
    if (operand_tag.value || operand_tag.slot == 2'd0) begin
      operand_b <= b_lanes;
    end
  end

  // lane operand a: sign, significand and shift offset of a query element or a probability
  always_ff @(posedge clk) begin
    for (int lane = 0; lane < DOT_WIDTH; lane++) begin
      if (operand_tag.value) begin
        a_sign[lane] <= 1'b0;
        a_significand[lane] <= probability[12*lane+11 -: 5] != 5'd0 ? {1'b1, probability[12*lane +: 7]} : 8'd0;
        a_shift[lane] <= probability[12*lane+11 -: 5] != 5'd0 ? probability[12*lane+11 -: 5] - 5'd1 : 5'd0;
      end else begin
        a_sign[lane] <= query_lanes[8*lane+7];
        a_significand[lane] <= {4'd0, query_lanes[8*lane+6 -: 4] != 4'd0, query_lanes[8*lane +: 3]};
        a_shift[lane] <= query_lanes[8*lane+6 -: 4] != 4'd0 ? {1'b0, query_lanes[8*lane+6 -: 4]} - 5'd1 : 5'd0;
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

  // four interleaved accumulators: heads in the score phase, dimensions in the value phase
  always_ff @(posedge clk) begin
    accumulator[0] <= (tags[STAGES-2].first ? 48'sd0 : accumulator[3]) + tree_sum;
    accumulator[1] <= accumulator[0];
    accumulator[2] <= accumulator[1];
    accumulator[3] <= accumulator[2];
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
