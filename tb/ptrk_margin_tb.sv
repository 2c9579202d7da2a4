`timescale 1ns/1ps

module ptrk_margin_tb;

  ptrk_tb bench ();

  // The timing loop's update follows the carrier loop's on the shared engine
  // and waits for the magnitude's divide, so its correction is posted 19 cycles
  // after the carrier's. Every correction must be waiting before the
  // accumulator reaches the word that takes it. A run fails on a correction
  // taken fewer than margin_least cycles after its post, and on a symbol at the
  // apply index that passes while a posted correction still waits.
  integer margin_least;
  integer margin_smallest;
  integer margin_count;
  integer cycle;
  integer post_cycle;

  initial begin
    if (!$value$plusargs("margin_least=%d", margin_least))
      margin_least = 1;
    margin_smallest = -1;
    margin_count = 0;
    cycle = 0;
    post_cycle = -1;
  end

  task automatic fail(input string message);
    begin
      $display("BENCH FAIL: %s", message);
      $error("%s", message);
      $finish;
    end
  endtask

  always @(posedge bench.clk_core) begin
    cycle = cycle + 1;
    if (!bench.dut.core_rst_n || bench.dut.corr_flush) begin
      post_cycle = -1;
    end else begin
      if (post_cycle >= 0 && bench.dut.u_timing_nco.emit && bench.dut.u_timing_nco.index_now == bench.dut.corr_index)
        fail($sformatf("timing correction posted in cycle %0d missed its apply index %0d", post_cycle, bench.dut.corr_index));
      if (bench.dut.u_timing_nco.set_due && post_cycle >= 0) begin
        if (cycle - post_cycle < margin_least)
          fail($sformatf("timing correction taken %0d cycles after its post, fewer than %0d", cycle - post_cycle, margin_least));
        if (margin_smallest < 0 || cycle - post_cycle < margin_smallest)
          margin_smallest = cycle - post_cycle;
        margin_count = margin_count + 1;
        post_cycle = -1;
      end
      if (bench.dut.u_context.timing_corr_post)
        post_cycle = cycle;
    end
  end

  final begin
    $display("timing corrections %0d, smallest margin %0d cycles", margin_count, margin_smallest);
  end

endmodule
