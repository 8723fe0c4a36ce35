`timescale 1ns/1ps

// Harness of the bench for the core-reset flag at the third cfg_clk edge after
// the pin's fall, which Sokolovite-SCE interface, Resets, allows: at each fall
// of core_rst_n outside test mode, the first stage of the flag's synchronizer
// keeps its old value through the next cfg_clk edge, as a metastable
// resolution may. Everything else is the bench as sign-off runs it. Used by
// scripts/core_reset_errors.sh, outside sign-off, whose bench does not reach
// inside the design.
module sce_flag_hold_tb;

  sce_tb bench ();

  int holds = 0;

  always @(negedge bench.core_rst_n) begin
    if (!bench.test_mode) begin
      force bench.dut.u_cfg.u_core_reset_flag_sync.stage1 = 1'b1;
      @(posedge bench.cfg_clk);
      #(0.1);
      release bench.dut.u_cfg.u_core_reset_flag_sync.stage1;
      holds++;
      $display("flag hold %0d: first stage held through the cfg_clk edge at %0t", holds, $time - 0.1);
    end
  end

endmodule
