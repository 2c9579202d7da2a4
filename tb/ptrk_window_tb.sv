`timescale 1ns/1ps

module ptrk_window_tb;

  ptrk_tb bench ();

  // The bench may not reach inside the dut, so this top watches the expiry scan in
  // u_context. It holds each strobe that case scan_window marks until the scan is
  // about to read the strobe's written-back beam, and releases it so that the
  // write-back lands a given number of cycles after the scan asks for that read.
  // The write-back follows its strobe by WRITE_BACK_DELAY cycles, and every hold
  // checks the offset that it reached.
  localparam integer WRITE_BACK_DELAY = 6;
  localparam integer STEER_DEPTH = 64;
  localparam integer SCAN_LIMIT = 12000;
  localparam [2:0] WAIT = 3'd0;
  localparam [2:0] READ = 3'd1;
  localparam [2:0] CHECK = 3'd4;

  reg [31:0] steer [0:3*STEER_DEPTH];
  integer steer_count;
  integer trial;
  integer steered;
  integer cycle;

  integer hold_start;
  integer request_cycle;
  integer release_cycle;
  integer asked_cycle;
  integer read_cycle;
  integer write_back_cycle;
  reg found_expired;
  reg [7:0] beam;
  integer offset;

  integer watch_read;
  integer watch_write_back;
  reg [7:0] watch_beam;

  task automatic fail(input string message);
    begin
      $display("BENCH FAIL: %s", message);
      $error("%s", message);
      $finish;
    end
  endtask

  task automatic arm(input integer index);
    begin
      trial = index;
      hold_start = -1;
      request_cycle = -1;
      release_cycle = -1;
      asked_cycle = -1;
      read_cycle = -1;
      write_back_cycle = -1;
      found_expired = 1'b0;
      bench.hold_released = 1'b0;
      if (index < steer_count) begin
        beam = steer[3 * index + 1][7:0] ^ bench.beam_mask;
        offset = steer[3 * index + 2];
        bench.hold_line = steer[3 * index];
        if (bench.stimulus[steer[3 * index]][49:48] != 2'b11)
          fail($sformatf("scan window: line %0d of the case is no strobe", steer[3 * index]));
      end else begin
        bench.hold_line = -1;
      end
    end
  endtask

  initial begin
    steer_count = 0;
    trial = -1;
    steered = 0;
    cycle = 0;
    watch_read = -1;
    watch_write_back = -1;
    watch_beam = 8'd0;
  end

  // port 0 from the scan's read of a beam to its flag write
  always @(negedge bench.clk_core) begin : watch
    integer count;

    cycle = cycle + 1;
    if (bench.dut.u_context.scan_read_go === 1'b1) begin
      watch_read = cycle;
      watch_write_back = -1;
      watch_beam = bench.dut.u_context.scan_beam;
    end else if (watch_read >= 0 && watch_write_back < 0 && bench.dut.u_context.writeback_go === 1'b1
                 && bench.dut.u_context.outgoing_beam == watch_beam) begin
      watch_write_back = cycle;
    end
    if (bench.dut.u_context.scan_write_go === 1'b1) begin
      if (watch_read >= 0 && watch_write_back >= 0 && bench.dut.u_context.scan_beam == watch_beam)
        fail($sformatf("scan window: the flag write to beam %0d in cycle %0d comes after its write-back in cycle %0d, which followed the scan's read in cycle %0d",
                       watch_beam, cycle, watch_write_back, watch_read));
      watch_read = -1;
    end

    // steering
    if (trial < 0 && bench.case_name == "scan_window" && bench.stimulus_index < 0) begin
      for (count = 0; count <= 3 * STEER_DEPTH; count = count + 1)
        steer[count] = 32'hFFFF_FFFF;
      $readmemh("tests/cases/scan_window/steer.hex", steer);
      while (steer_count < STEER_DEPTH && steer[3 * steer_count] != 32'hFFFF_FFFF)
        steer_count = steer_count + 1;
      if (steer_count == 0)
        fail("scan window: the case marks no strobe to steer");
      arm(0);
    end else if (trial >= 0 && trial < steer_count) begin

      // wait for the scan's first cycle in WAIT before the beam's read
      if (!bench.hold_released && bench.stimulus_index >= bench.hold_line - 1) begin
        if (hold_start < 0)
          hold_start = cycle;
        if (cycle - hold_start > SCAN_LIMIT)
          fail($sformatf("scan window: the scan did not come round to beam %0d in %0d cycles", beam, SCAN_LIMIT));
        if (request_cycle < 0 && bench.dut.u_context.u_scan.state == WAIT && bench.dut.u_context.u_scan.interval == 3'd0
            && bench.dut.u_context.scan_beam == beam) begin
          request_cycle = cycle + 8;
          release_cycle = request_cycle + offset - WRITE_BACK_DELAY - 1;
        end
        if (request_cycle >= 0 && cycle == release_cycle)
          bench.hold_released = 1'b1;
      end

      // what port 0 did with the beam
      if (request_cycle >= 0) begin
        if (asked_cycle < 0 && bench.dut.u_context.u_scan.state == READ && bench.dut.u_context.scan_beam == beam)
          asked_cycle = cycle;
        if (read_cycle < 0 && bench.dut.u_context.scan_read_go === 1'b1 && bench.dut.u_context.scan_beam == beam)
          read_cycle = cycle;
        if (bench.dut.u_context.u_scan.state == CHECK && bench.dut.u_context.scan_beam == beam)
          found_expired = bench.dut.u_context.u_scan.expire;
        if (write_back_cycle < 0 && bench.dut.u_context.writeback_go === 1'b1 && bench.dut.u_context.outgoing_beam == beam)
          write_back_cycle = cycle;
        if (cycle > request_cycle + 40)
          fail($sformatf("scan window: no write-back of beam %0d within 40 cycles of the scan's read", beam));
      end

      // the hold is done once the scan has moved on
      if (write_back_cycle >= 0 && read_cycle >= 0 && bench.dut.u_context.u_scan.state == WAIT
          && bench.dut.u_context.scan_beam != beam) begin
        $display("scan window: beam %0d asked for in cycle %0d, read in cycle %0d, written back in cycle %0d (offset %0d), found expired %0d",
                 beam, asked_cycle, read_cycle, write_back_cycle, write_back_cycle - asked_cycle, found_expired);
        if (asked_cycle != request_cycle || write_back_cycle - asked_cycle != offset)
          fail($sformatf("scan window: the write-back of beam %0d came %0d cycles after the scan asked for its read in cycle %0d, not %0d after cycle %0d",
                         beam, write_back_cycle - asked_cycle, asked_cycle, offset, request_cycle));
        if (offset > 0 && !found_expired)
          fail($sformatf("scan window: the scan did not find beam %0d expired, so no flag write met its write-back", beam));
        steered = steered + 1;
        arm(trial + 1);
      end
    end
  end

  final begin
    if (trial >= 0) begin
      $display("scan window: %0d of %0d write-backs steered", steered, steer_count);
      if (steered != steer_count)
        $error("scan window: %0d of %0d write-backs steered", steered, steer_count);
    end
  end

endmodule
