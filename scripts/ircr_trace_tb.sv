`timescale 1ns / 1ps

// Testbench top that dumps the block's activity over one window of a run

module ircr_trace_tb;

  ircr_tb bench ();

  real   from_ns;
  real   to_ns;
  string dump_file = "activity.vcd";

  // Only the block's own nets are dumped, one level deep. Every pin of the flat netlist sits on one of
  // them, and the cells' insides would only double the file.
  initial begin
    if ($value$plusargs("trace_from_ns=%f", from_ns) && $value$plusargs("trace_to_ns=%f", to_ns)) begin
      void'($value$plusargs("trace_file=%s", dump_file));
      #(from_ns);
      $dumpfile(dump_file);
      $dumpvars(1, bench.dut);
      #(to_ns - from_ns);
      $dumpflush;
      $finish;
    end
  end

endmodule
