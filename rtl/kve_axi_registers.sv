module kve_axi_registers (
  input  logic        axi_clk,
  input  logic        axi_rst_n,

  // AXI4-Lite slave; no register reaches past bit 15, and byte offsets within a word are ignored
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic        s_axi_awvalid,
  output logic        s_axi_awready,
  input  logic [11:0] s_axi_awaddr,
  input  logic        s_axi_wvalid,
  output logic        s_axi_wready,
  input  logic [31:0] s_axi_wdata,
  input  logic [3:0]  s_axi_wstrb,
  output logic        s_axi_bvalid,
  input  logic        s_axi_bready,
  output logic [1:0]  s_axi_bresp,
  input  logic        s_axi_arvalid,
  output logic        s_axi_arready,
  input  logic [11:0] s_axi_araddr,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic        s_axi_rvalid,
  input  logic        s_axi_rready,
  output logic [31:0] s_axi_rdata,
  output logic [1:0]  s_axi_rresp,

  // status from the clk domain
  input  logic        status_clear_done,
  input  logic        status_step_active,
  input  logic [5:0]  status_list_count,
  input  logic [7:0]  status_steps,

  // newest-slot command
  output logic        newest_request,
  output logic [10:0] newest_slot,
  input  logic        newest_acknowledge,
  input  logic        newest_busy,

  // configuration
  output logic        running,
  output logic [4:0]  tiles,
  output logic [6:0]  recent,
  output logic [15:0] scale,
  output logic [39:0] keys
);

  localparam logic [31:0] ID_VALUE = 32'h4B56_4531;
  localparam logic [15:0] SCALE_RESET = 16'h3E03;

  // word addresses
  localparam logic [9:0] ADDRESS_ID = 10'h000;
  localparam logic [9:0] ADDRESS_STATUS = 10'h001;
  localparam logic [9:0] ADDRESS_TILES = 10'h002;
  localparam logic [9:0] ADDRESS_RECENT = 10'h003;
  localparam logic [9:0] ADDRESS_SCALE = 10'h004;
  localparam logic [9:0] ADDRESS_NEWEST = 10'h005;
  localparam logic [9:0] ADDRESS_KEYS = 10'h008;

  logic        running_q;
  logic        bvalid_q;
  logic        rvalid_q;
  logic [31:0] rdata_q;
  logic        request_q;
  logic        waiting_q;
  logic [4:0]  tiles_q;
  logic [6:0]  recent_q;
  logic [15:0] scale_q;
  logic [10:0] slot_q;
  logic [9:0]  keys_q [4];

  logic [9:0]  write_word;
  logic [9:0]  read_word;
  logic        write_newest;
  logic        write_alias;
  logic        write_take;
  logic        read_take;
  logic [31:0] read_value;
  logic [9:0]  keys_merged [4];

  function automatic logic [4:0] saturate_tiles(input logic [4:0] value);
    if (value == 5'd0) begin
      return 5'd1;
    end
    if (value > 5'd16) begin
      return 5'd16;
    end
    return value;
  endfunction

  function automatic logic [6:0] saturate_recent(input logic [6:0] value);
    return value > 7'd64 ? 7'd64 : value;
  endfunction

  function automatic logic [9:0] saturate_keys(input logic [9:0] value);
    return value > 10'd512 ? 10'd512 : value;
  endfunction

  // entry register
  always_ff @(posedge axi_clk) begin
    running_q <= axi_rst_n;
  end

  // Both channels of a write meet in one cycle. A NEWEST write also waits until the previous
  // command has been taken by merge and the clk side is idle again. The ready output is a port
  // to port path with about 200 ps, so the wait decodes address bits 4 to 2 alone and also holds
  // writes to the unmapped aliases of NEWEST.
  assign write_word = s_axi_awaddr[11:2];
  assign write_newest = write_word == ADDRESS_NEWEST;
  assign write_alias = s_axi_awaddr[4:2] == ADDRESS_NEWEST[2:0];
  assign write_take = running_q && s_axi_awvalid && s_axi_wvalid && !bvalid_q && !(write_alias && waiting_q);

  assign read_word = s_axi_araddr[11:2];
  assign read_take = running_q && s_axi_arvalid && !rvalid_q;

  // responses
  always_ff @(posedge axi_clk) begin
    if (!running_q) begin
      bvalid_q <= 1'b0;
      rvalid_q <= 1'b0;
    end else begin
      bvalid_q <= write_take || (bvalid_q && !s_axi_bready);
      rvalid_q <= read_take || (rvalid_q && !s_axi_rready);
    end
  end

  // registers
  for (genvar bank = 0; bank < 4; bank++) begin : gen_keys
    assign keys_merged[bank][9:8] = s_axi_wstrb[1] ? s_axi_wdata[9:8] : keys_q[bank][9:8];
    assign keys_merged[bank][7:0] = s_axi_wstrb[0] ? s_axi_wdata[7:0] : keys_q[bank][7:0];
  end

  always_ff @(posedge axi_clk) begin
    if (!running_q) begin
      tiles_q <= 5'd16;
      recent_q <= 7'd0;
      scale_q <= SCALE_RESET;
      keys_q[0] <= 10'd512;
      keys_q[1] <= 10'd512;
      keys_q[2] <= 10'd512;
      keys_q[3] <= 10'd512;
    end else if (write_take) begin
      if (write_word == ADDRESS_TILES && s_axi_wstrb[0]) begin
        tiles_q <= saturate_tiles(s_axi_wdata[4:0]);
      end
      if (write_word == ADDRESS_RECENT && s_axi_wstrb[0]) begin
        recent_q <= saturate_recent(s_axi_wdata[6:0]);
      end
      if (write_word == ADDRESS_SCALE && s_axi_wstrb[0]) begin
        scale_q[7:0] <= s_axi_wdata[7:0];
      end
      if (write_word == ADDRESS_SCALE && s_axi_wstrb[1]) begin
        scale_q[15:8] <= s_axi_wdata[15:8];
      end
      for (int bank = 0; bank < 4; bank++) begin
        if (write_word == ADDRESS_KEYS + 10'(bank)) begin
          keys_q[bank] <= saturate_keys(keys_merged[bank]);
        end
      end
    end
  end

  // NEWEST keeps its value through a reset, so no reset here
  always_ff @(posedge axi_clk) begin
    if (write_take && write_newest && s_axi_wstrb[0]) begin
      slot_q[7:0] <= s_axi_wdata[7:0];
    end
    if (write_take && write_newest && s_axi_wstrb[1]) begin
      slot_q[10:8] <= s_axi_wdata[10:8];
    end
  end

  // level request to the clk domain, dropped when the acknowledge arrives
  always_ff @(posedge axi_clk) begin
    if (!running_q) begin
      request_q <= 1'b0;
    end else begin
      request_q <= (write_take && write_newest) || (request_q && !newest_acknowledge);
    end
  end

  // Registered here so that s_axi_awready depends on no clk-domain register. It stays up
  // through a reset while the clk side still finishes an earlier command.
  always_ff @(posedge axi_clk) begin
    waiting_q <= (write_take && write_newest) || request_q || newest_busy;
  end

  // read data
  always_comb begin
    case (read_word)
      ADDRESS_ID: read_value = ID_VALUE;
      ADDRESS_STATUS: read_value = {8'd0, status_steps, 2'd0, status_list_count, 6'd0, status_step_active, status_clear_done};
      ADDRESS_TILES: read_value = {27'd0, tiles_q};
      ADDRESS_RECENT: read_value = {25'd0, recent_q};
      ADDRESS_SCALE: read_value = {16'd0, scale_q};
      ADDRESS_NEWEST: read_value = {21'd0, slot_q};
      ADDRESS_KEYS: read_value = {22'd0, keys_q[0]};
      ADDRESS_KEYS + 10'd1: read_value = {22'd0, keys_q[1]};
      ADDRESS_KEYS + 10'd2: read_value = {22'd0, keys_q[2]};
      ADDRESS_KEYS + 10'd3: read_value = {22'd0, keys_q[3]};
      default: read_value = 32'd0;
    endcase
  end

  always_ff @(posedge axi_clk) begin
    if (read_take) begin
      rdata_q <= read_value;
    end
  end

  // every output is low from the first cycle of a reset
  assign s_axi_awready = write_take;
  assign s_axi_wready = write_take;
  assign s_axi_bvalid = bvalid_q && running_q;
  assign s_axi_bresp = 2'b00;
  assign s_axi_arready = running_q && !rvalid_q;
  assign s_axi_rvalid = rvalid_q && running_q;
  assign s_axi_rdata = rdata_q & {32{running_q}};
  assign s_axi_rresp = 2'b00;

  assign running = running_q;
  assign newest_request = request_q;
  assign newest_slot = slot_q;
  assign tiles = tiles_q;
  assign recent = recent_q;
  assign scale = scale_q;
  assign keys = {keys_q[3], keys_q[2], keys_q[1], keys_q[0]};

endmodule
