// Kernel marks and a value dump around the top's bench, for per-tile toggle counts
`timescale 1ns/1ps

module cgra_activity_top;

  cgra_tb bench ();

  always @(posedge bench.dut.u_tile0.run)
    $display("ACTIVITY mark kernel_start %0.3f", $realtime);

  always @(negedge bench.dut.u_tile0.run)
    $display("ACTIVITY mark kernel_end %0.3f", $realtime);

  // value dump of the eight tiles
  string dump;
  initial begin
    if ($value$plusargs("dump=%s", dump)) begin
      $dumpfile(dump);
      $dumpvars(0, bench.dut.u_tile0);
      $dumpvars(0, bench.dut.u_tile1);
      $dumpvars(0, bench.dut.u_tile2);
      $dumpvars(0, bench.dut.u_tile3);
      $dumpvars(0, bench.dut.u_tile4);
      $dumpvars(0, bench.dut.u_tile5);
      $dumpvars(0, bench.dut.u_tile6);
      $dumpvars(0, bench.dut.u_tile7);
    end
  end

endmodule
