package kve_tb_pkg;

  timeunit 1ns;
  timeprecision 1ps;

  // register offsets
  localparam logic [11:0] ADDRESS_ID = 12'h000;
  localparam logic [11:0] ADDRESS_STATUS = 12'h004;
  localparam logic [11:0] ADDRESS_TILES = 12'h008;
  localparam logic [11:0] ADDRESS_RECENT = 12'h00c;
  localparam logic [11:0] ADDRESS_SCALE = 12'h010;
  localparam logic [11:0] ADDRESS_NEWEST = 12'h014;
  localparam logic [11:0] ADDRESS_KEYS0 = 12'h020;

  localparam logic [31:0] ID_VALUE = 32'h4b564531;
  localparam logic [15:0] SCALE_RESET = 16'h3e03;

  // reset lengths, and the core pipeline of an entry register, two top stages and a partition port
  localparam int CORE_RESET_CYCLES = 16;
  localparam int CORE_RESET_PIPELINE = 4;
  localparam int AXI_RESET_CYCLES = 4;

  int failures = 0;
  int printed = 0;

  function automatic void fail(string message);
    failures++;
    if (printed < 60) begin
      printed++;
      $display("[%0t] FAIL %s", $realtime, message);
    end
    if (printed == 60) begin
      printed++;
      $display("[%0t] further failures are counted but not printed", $realtime);
    end
  endfunction

  function automatic void note(string message);
    $display("[%0t] %s", $realtime, message);
  endfunction

  // element of a 256-bit beat where two beats differ, for the failure message
  function automatic int first_difference(logic [255:0] expected, logic [255:0] got);
    for (int element = 0; element < 16; element++) begin
      if (expected[16 * element +: 16] !== got[16 * element +: 16]) begin
        return element;
      end
    end
    return -1;
  endfunction

endpackage
