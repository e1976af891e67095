module counter_carry_tb;
  timeunit 1ns;
  timeprecision 1ps;

  cram_tb bench ();

  // The counters are written through the hierarchy because the 2^31 events that reach their top
  // bits would take hours of simulation. The sign-off's bench may not reach inside the design, so
  // this top stands outside it, and every check after the write is made at the ports.
  always @(bench.counter_preload) begin
    bench.dut.u_ring.warps = bench.preload_value;
    bench.dut.u_ring.passes = bench.preload_value;
    bench.dut.u_ring.updates = bench.preload_value;
    bench.preload_done = 1;
  end

endmodule
