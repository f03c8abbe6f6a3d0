// Events that the judgement of a gate-level run with delays needs (tools/timing_checks.py),
// printed as "TSIM event:" lines. A second top beside the testbench, for the final netlist only:
// it names two of its nets, and a run on another netlist fails to build if they are gone.
//
// Each assertion of a reset: rst_n falling at the chip's pin, and the core soft reset and the
// pixel link reset bits of CONTROL rising (each clears its domains asynchronously, as the
// specification's section Resets says).
//
// A reset bit is counted only on a clean step from 0 to 1, so that an unknown value set by a
// timing check's notifier opens no window.
`timescale 1ns/1ps
module tsim_events;
  logic core_soft_reset_last = 1'b0;
  logic link_reset_last = 1'b0;

  initial $display("TSIM events: monitor on");

  always @(negedge llucmajor_trg_tb.rst_n)
    $display("TSIM event: reset asserted at %0.3f ns by rst_n", $realtime);

  always @(llucmajor_trg_tb.dut.\u_core.u_ring.u_registers.core_reset_bit ) begin
    if (llucmajor_trg_tb.dut.\u_core.u_ring.u_registers.core_reset_bit  === 1'b1 && core_soft_reset_last === 1'b0)
      $display("TSIM event: reset asserted at %0.3f ns by the core soft reset", $realtime);
    core_soft_reset_last = llucmajor_trg_tb.dut.\u_core.u_ring.u_registers.core_reset_bit ;
  end

  always @(llucmajor_trg_tb.dut.\u_core.u_ring.u_registers.link_reset_bit ) begin
    if (llucmajor_trg_tb.dut.\u_core.u_ring.u_registers.link_reset_bit  === 1'b1 && link_reset_last === 1'b0)
      $display("TSIM event: reset asserted at %0.3f ns by the pixel link reset", $realtime);
    link_reset_last = llucmajor_trg_tb.dut.\u_core.u_ring.u_registers.link_reset_bit ;
  end
endmodule
