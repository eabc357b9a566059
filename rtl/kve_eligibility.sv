module kve_eligibility (
  input  logic              clk,
  input  logic [10:0]       slot,
  input  logic [39:0]       keys,
  input  logic [4:0]        tiles,
  input  logic [63:0][10:0] window,
  input  logic [63:0]       window_mask,
  output logic              eligible
);

  logic [9:0]  index;
  logic [9:0]  bank_keys;
  logic        holds_key;
  logic [63:0] recent_match;
  logic        recent;

  // a slot holds a key below its bank's frozen key count and within the step's tiles
  assign index = {1'b0, slot[8:0]};
  assign bank_keys = keys[10 * slot[10:9] +: 10];
  assign holds_key = index < bank_keys && index < {tiles, 5'd0};

  // a slot among the last RECENT names stays
  for (genvar i = 0; i < 64; i++) begin : g_recent
    assign recent_match[i] = window_mask[i] && window[i] == slot;
  end

  assign recent = recent_match != '0;

  always_ff @(posedge clk) begin
    eligible <= holds_key && !recent;
  end

endmodule
