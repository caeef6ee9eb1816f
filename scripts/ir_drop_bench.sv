// Workload run of the testbench with the switching activity of the design written to a SAIF file.
`timescale 1ns / 1ps
module ir_drop_bench;

  tb_lehigh_ttd bench ();

  initial begin
    string path;
    if (!$value$plusargs("saif=%s", path))
      path = "workload.saif";
    $dumpfile(path);
    $dumpvars(0, bench.dut);
  end

endmodule
