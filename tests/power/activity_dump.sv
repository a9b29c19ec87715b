// ==============================================================================
// activity_dump.sv    testbench run with a value dump over one window
// ==============================================================================

`timescale 1ns/1ps

module activity_dump;

  tb_sddmm_engine bench ();

  // The dump opens at +dump_from_ns and closes at +dump_to_ns, so that only
  // the power window of the run is written. It holds the netlist's nets
  // alone; the pins on each net are added to it afterwards.
  string dump_file;
  real   from_ns;
  real   to_ns;

  initial begin
    if ($value$plusargs("dump_file=%s", dump_file)) begin
      if (!$value$plusargs("dump_from_ns=%f", from_ns) || !$value$plusargs("dump_to_ns=%f", to_ns))
        $fatal(1, "a dump needs +dump_from_ns= and +dump_to_ns=");
      #(from_ns);
      $dumpfile(dump_file);
      $dumpvars(1, bench.dut);
      #(to_ns - from_ns);
      $dumpflush;
      $dumpoff;
      $display("dump closed %0.3f", $realtime);
    end
  end

endmodule
