`timescale 1ns / 1ps

// The workload bench around the netlists. With +saif=FILE +from_ns=T0 +to_ns=T1 the activity of
// the design between T0 and T1 is written to FILE and the run ends at T1.
module kve_power_tb;

  kve_tb bench ();

  initial begin
    string saif;
    real from_ns;
    real to_ns;

    if ($value$plusargs("saif=%s", saif) && $value$plusargs("from_ns=%f", from_ns) &&
        $value$plusargs("to_ns=%f", to_ns)) begin
      #(from_ns);
      $dumpfile(saif);
      $dumpvars(0, bench.dut);
      #(to_ns - from_ns);
      $display("POWER WINDOW %0.3f %0.3f", from_ns, to_ns);
      $finish;
    end
  end

endmodule
