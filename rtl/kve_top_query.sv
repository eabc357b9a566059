module kve_top_query (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         port_enable,

  // query port
  input  logic         query_valid,
  output logic         query_ready,
  input  logic [255:0] query_data,
  input  logic         query_last,
  input  logic [15:0]  scale,
  input  logic [4:0]   tiles,
  input  logic [6:0]   recent,
  input  logic [39:0]  keys,

  // step slots
  input  logic         slot_take,
  input  logic         slot_free,
  output logic         slot_ready,
  output logic [1:0]   read_slot,
  output logic [4:0]   step_tiles,
  output logic [6:0]   step_recent,
  output logic [39:0]  step_keys,

  // query SRAM write, in a cycle without a read
  input  logic         read_enable,
  output logic         write_enable,
  output logic [5:0]   write_address,
  output logic [255:0] write_data
);

  // A step's query is 32 beats in about 35,000 cycles, so four quantizers take a beat in four passes.
  localparam int QUANTIZERS = 4;
  localparam int PASSES = 16 / QUANTIZERS;
  localparam int PASS_BITS = $clog2(PASSES);
  localparam int GROUP = 8 * QUANTIZERS;
  localparam int SLOTS = 4;
  localparam logic [PASS_BITS-1:0] LAST_PASS = PASS_BITS'(PASSES - 1);

  // port
  logic                 ready_q;
  logic [2:0]           filled_q;
  logic                 beat_busy_q;
  logic [PASS_BITS-1:0] pass_q;
  logic                 beat_last_q;
  logic [255:0]         beat_q;
  logic                 accept;
  logic                 accept_last;
  logic [2:0]           filled_next;
  logic                 busy_next;
  logic [PASS_BITS-1:0] pass_next;

  // codes and word assembly
  logic [16*QUANTIZERS-1:0] elements;
  logic [GROUP-1:0]     code;
  logic                 code_valid_q;
  logic [PASS_BITS-1:0] code_pass_q;
  logic                 code_last_q;
  logic                 half_q;
  logic [255:0]         word_q;
  logic                 finish;

  // SRAM write and slots
  logic                 pending_q;
  logic                 pending_last_q;
  logic [3:0]           address_q;
  logic [1:0]           write_slot_q;
  logic [2:0]           complete_q;
  logic [1:0]           read_slot_q;
  logic                 close;

  // step configuration
  logic                 first_beat_q;
  logic [1:0]           take_slot_q;
  logic [4:0]           slot_tiles [SLOTS];
  logic [6:0]           slot_recent [SLOTS];
  logic [39:0]          slot_keys [SLOTS];

  // port handshake
  assign query_ready = ready_q && port_enable;
  assign accept = query_valid && query_ready;
  assign accept_last = accept && query_last;
  assign filled_next = filled_q + 3'(accept_last) - 3'(slot_free);
  assign busy_next = beat_busy_q && pass_q != LAST_PASS;
  assign pass_next = pass_q + 1'b1;

  // A new beat may arrive in the last pass of the one before. With at least two passes a beat is
  // never taken in the cycle after another, so the input handshake only clears the ready flag.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_q <= 1'b0;
      filled_q <= '0;
      beat_busy_q <= 1'b0;
    end else begin
      ready_q <= !accept && filled_q - 3'(slot_free) != 3'(SLOTS) && (!busy_next || pass_next == LAST_PASS);
      filled_q <= filled_next;
      beat_busy_q <= accept || busy_next;
    end
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      pass_q <= '0;
    end else if (beat_busy_q) begin
      pass_q <= pass_q + 1'b1;
    end
    if (accept) begin
      beat_last_q <= query_last;
    end
  end

  // A host may send up to four steps of queries ahead of the rounds, so TILES, RECENT and KEYS are
  // taken with a step's first beat and kept with its slot until its round 0 starts.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      first_beat_q <= 1'b1;
      take_slot_q <= '0;
    end else if (accept) begin
      first_beat_q <= query_last;
      take_slot_q <= take_slot_q + 2'(query_last);
    end
  end

  always_ff @(posedge clk) begin
    if (accept && first_beat_q) begin
      slot_tiles[take_slot_q] <= tiles;
      slot_recent[take_slot_q] <= recent;
      slot_keys[take_slot_q] <= keys;
    end
  end

  // the beat shifts down one pass a cycle, so the quantizers read their elements straight from flops
  always_ff @(posedge clk) begin
    if (accept) begin
      beat_q <= query_data;
    end else begin
      beat_q <= beat_q >> (16 * QUANTIZERS);
    end
  end

  // quantizers
  assign elements = beat_q[16*QUANTIZERS-1:0];

  for (genvar unit = 0; unit < QUANTIZERS; unit++) begin : gen_quantize
    kve_quantize u_quantize (
      .clk(clk),
      .element(elements[16*unit +: 16]),
      .scale(scale),
      .code(code[8*unit +: 8])
    );
  end

  // Even beats fill the low half of a word and odd beats the high half. The word is written
  // with the last codes as they arrive, or from the assembly register one cycle later when the
  // broadcast reads the SRAM. Broadcast reads never come in two cycles running.
  assign finish = code_valid_q && code_pass_q == LAST_PASS && half_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      code_valid_q <= 1'b0;
      half_q <= 1'b0;
      pending_q <= 1'b0;
    end else begin
      code_valid_q <= beat_busy_q;
      if (code_valid_q && code_pass_q == LAST_PASS) begin
        half_q <= !half_q;
      end
      pending_q <= finish && read_enable;
    end
  end

  always_ff @(posedge clk) begin
    code_pass_q <= pass_q;
    code_last_q <= beat_last_q;
    if (finish) begin
      pending_last_q <= code_last_q;
    end
    for (int group = 0; group < 256 / GROUP; group++) begin
      if (code_valid_q && {half_q, code_pass_q} == (PASS_BITS + 1)'(group)) begin
        word_q[GROUP*group +: GROUP] <= code;
      end
    end
  end

  // SRAM write and slot bookkeeping
  assign write_enable = (finish && !read_enable) || pending_q;
  assign write_address = {write_slot_q, address_q};
  assign write_data[255-GROUP:0] = word_q[255-GROUP:0];
  assign write_data[255 -: GROUP] = pending_q ? word_q[255 -: GROUP] : code;
  assign close = write_enable && (pending_q ? pending_last_q : code_last_q);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      address_q <= '0;
      write_slot_q <= '0;
      complete_q <= '0;
      read_slot_q <= '0;
    end else begin
      address_q <= address_q + 4'(write_enable);
      write_slot_q <= write_slot_q + 2'(close);
      complete_q <= complete_q + 3'(close) - 3'(slot_take);
      read_slot_q <= read_slot_q + 2'(slot_free);
    end
  end

  assign slot_ready = complete_q != '0;
  assign read_slot = read_slot_q;
  assign step_tiles = slot_tiles[read_slot_q];
  assign step_recent = slot_recent[read_slot_q];
  assign step_keys = slot_keys[read_slot_q];

endmodule
