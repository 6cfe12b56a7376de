// the locked bench, unchanged, with a dump of the design under test for power
module sdm_slice_power_tb;

  sdm_slice_tb bench ();

  string dump_file = "power.vcd";

  // one level is every net of a flat netlist, and leaves the cell models' insides out of the file
  initial begin
    void'($value$plusargs("vcd=%s", dump_file));
    $dumpfile(dump_file);
    $dumpvars(1, bench.dut);
  end

endmodule
