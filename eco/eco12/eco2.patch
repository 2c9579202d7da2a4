--- a/rtl/ptrk.v
+++ b/rtl/ptrk.v
@@ -298,6 +298,7 @@
   wire [15:0]  bursts;
   wire [15:0]  dropped_symbols;
   wire [15:0]  dropped_tails;
+  wire         late_event;
 
   // context engine and state memories
   wire [7:0]   state_addr0;
@@ -494,7 +495,8 @@
     .read_flags      (read_flags),
     .read_angle      (read_angle),
     .dropped_symbols (dropped_symbols),
-    .dropped_tails   (dropped_tails)
+    .dropped_tails   (dropped_tails),
+    .late_event      (late_event)
   );
 
   ptrk_sram_buffer u_buf0 (
@@ -548,6 +550,8 @@
   wire         config_busy;
   wire [79:0]  fabric_status;
   wire         core_in_reset;
+  wire         context_late;
+  wire         late_clear;
 
   ptrk_core_regs u_core_regs (
     .clk                    (clk_core),
@@ -604,7 +608,10 @@
     .fabric_rst_n  (fabric_rst_n),
     .scan_en       (scan_en),
     .status_word   (status_word),
+    .late_event    (late_event),
+    .late_clear    (late_clear),
     .status        (fabric_status),
+    .context_late  (context_late),
     .core_in_reset (core_in_reset)
   );
 
@@ -624,6 +631,8 @@
     .ahb_hresp         (ahb_hresp),
     .core_in_reset     (core_in_reset),
     .status            (fabric_status),
+    .context_late      (context_late),
+    .late_clear        (late_clear),
     .config_ready      (config_ready),
     .config_busy       (config_busy),
     .config_load       (config_load),
--- a/rtl/ptrk_burst_buf.v
+++ b/rtl/ptrk_burst_buf.v
@@ -33,7 +33,8 @@
   output reg  [15:0] read_angle,
 
   output reg  [15:0] dropped_symbols,
-  output reg  [15:0] dropped_tails
+  output reg  [15:0] dropped_tails,
+  output wire        late_event
 );
 
   // buffer state
@@ -183,6 +184,9 @@
     unrefined <= (ready_now & ~ready & ~residual_known) | (~(ready_now & ~ready) & unrefined);
   end
 
+  // a burst that becomes ready before its header correction is known is read out unrefined
+  assign late_event = |(ready_now & ~ready & ~residual_known);
+
   // header correction of each buffer's burst
   wire [1:0] residual_clk;
   reg [23:0] phase0;
--- a/rtl/ptrk_cdc_status.v
+++ b/rtl/ptrk_cdc_status.v
@@ -6,27 +6,42 @@
   input  wire        scan_en,
 
   input  wire [79:0] status_word,
+  input  wire        late_event,
+  input  wire        late_clear,
 
   output reg  [79:0] status,
+  output reg         context_late,
   output wire        core_in_reset
 );
 
   wire        request;
-  wire [79:0] hold;
+  wire [80:0] hold;
   wire        ready;
   wire        busy;
   reg         acknowledge;
 
+  // context-late events since the last status load
+  reg late_pending;
+
+  always @(posedge core_clk or negedge core_rst_n) begin
+    if (!core_rst_n)
+      late_pending <= 1'b0;
+    else if (late_event)
+      late_pending <= 1'b1;
+    else if (ready)
+      late_pending <= 1'b0;
+  end
+
   // core side
   ptrk_cdc_source #(
-    .WIDTH (80)
+    .WIDTH (81)
   ) u_source (
     .clk         (core_clk),
     .rst_n       (core_rst_n),
     .scan_en     (scan_en),
     .abort       (1'b0),
     .load        (ready),
-    .load_data   (status_word),
+    .load_data   ({late_pending, status_word}),
     .ready       (ready),
     .busy        (busy),
     .request     (request),
@@ -94,8 +109,20 @@
     end else if (core_in_reset) begin
       status <= 80'd0;
     end else begin
-      status <= hold;
+      status <= hold[79:0];
     end
   end
 
+  // sticky context-late flag, where an event in the cycle of a clear stays set
+  always @(posedge fabric_clk or negedge fabric_rst_n) begin
+    if (!fabric_rst_n)
+      context_late <= 1'b0;
+    else if (core_in_reset)
+      context_late <= 1'b0;
+    else if (capture && hold[80])
+      context_late <= 1'b1;
+    else if (late_clear)
+      context_late <= 1'b0;
+  end
+
 endmodule
--- a/rtl/ptrk_regfile.v
+++ b/rtl/ptrk_regfile.v
@@ -16,6 +16,8 @@
 
   input  wire        core_in_reset,
   input  wire [79:0] status,
+  input  wire        context_late,
+  output wire        late_clear,
 
   input  wire        config_ready,
   input  wire        config_busy,
@@ -33,6 +35,7 @@
   localparam PHASE_ERROR2 = 3'd6;
 
   localparam [31:0] BLOCK_ID = 32'h5054524B;
+  localparam [9:0]  CONTEXT_LATE = 10'h045;
 
   // register map, by word address
   function is_parameter;
@@ -121,7 +124,7 @@
   wire [9:0] address_word = ahb_haddr[11:2];
   wire       address_taken = ahb_hsel && ahb_hready && ahb_htrans[1];
   wire       address_config = is_parameter(address_word) || is_enable(address_word);
-  wire       address_core_side = address_config || is_counter(address_word);
+  wire       address_core_side = address_config || is_counter(address_word) || address_word == CONTEXT_LATE;
   wire       address_error = (ahb_hsize != 3'd2) || (address_core_side && core_in_reset);
 
   // configuration writes
@@ -130,6 +133,9 @@
   wire next_write_free = config_free && !write_now;
   wire [31:0] write_value = ahb_hwdata & index_mask(data_index);
 
+  // write one to clear
+  assign late_clear = phase == PHASE_WRITE && data_word == CONTEXT_LATE && ahb_hwdata[0];
+
   // resend sequencer
   wire resend_load = resend_running && config_ready && !write_now && (phase != PHASE_READ);
 
@@ -266,6 +272,8 @@
       read_value = copy_word;
     end else if (is_counter(data_word)) begin
       read_value = {16'd0, status[16*data_word[2:0] +: 16]};
+    end else if (data_word == CONTEXT_LATE) begin
+      read_value = {31'd0, context_late};
     end
   end
 
--- a/tb/ptrk_tb.sv
+++ b/tb/ptrk_tb.sv
@@ -5,7 +5,7 @@
   localparam integer STIM_DEPTH = 524288;
   localparam integer EXPECT_DEPTH = 524288;
   localparam integer CONFIG_DEPTH = 4096;
-  localparam integer OP_DEPTH = 256;
+  localparam integer OP_DEPTH = 512;
   localparam integer WAIT_LIMIT = 4000;
   localparam [31:0] ID_VALUE = 32'h5054_524B;
   localparam real DRIVE_DELAY = 1.0;
@@ -37,6 +37,7 @@
   localparam [11:0] BEAM_ENABLE0 = 12'h080;
   localparam [11:0] PROTOCOL_ERRORS = 12'h100;
   localparam [11:0] BURSTS = 12'h110;
+  localparam [11:0] CONTEXT_LATE = 12'h114;
   localparam [11:0] UNMAPPED = 12'h200;
 
   reg clk_core;
@@ -1818,6 +1819,163 @@
     end
   endtask
 
+  // context-late flag
+  reg [23:0] late_time;
+
+  task automatic expect_late(input [31:0] value);
+    begin
+      op_clear;
+      op_read(CONTEXT_LATE, 32'hFFFF_FFFF, value);
+      ahb_go;
+    end
+  endtask
+
+  // beam 0 twice, the first burst of short_words and the second of 300; a first burst
+  // shorter than the header field ends before its header correction is known
+  task automatic late_bursts(input integer short_words);
+    begin
+      @(posedge clk_core);
+      drive_random(1'b1, 8'd0, late_time);
+      repeat (short_words - 1) begin
+        @(posedge clk_core);
+        drive_random(1'b0, 8'd0, 24'd0);
+      end
+      @(posedge clk_core);
+      drive_random(1'b1, 8'd0, late_time + short_words);
+      repeat (299) begin
+        @(posedge clk_core);
+        drive_random(1'b0, 8'd0, 24'd0);
+      end
+      idle_cycles(200);
+      late_time = late_time + short_words + 500;
+    end
+  endtask
+
+  task automatic enable_beam0;
+    begin
+      op_clear;
+      op_write_register(BEAM_ENABLE0, 32'h1);
+      ahb_go;
+      wait_idle;
+    end
+  endtask
+
+  task automatic run_late;
+    integer index;
+    integer errors;
+    integer first_okay;
+    integer seen;
+    integer burst;
+    reg late_done;
+    begin
+      reset_both;
+      watchdog_limit = core_cycle + 400000;
+      compare_mode = 0;
+      bp_mode = 0;
+      late_time = 24'd1000;
+      enable_beam0;
+      expect_late(32'h0);
+
+      // bursts that meet the rules leave it clear, one cut short sets it
+      late_bursts(300);
+      expect_late(32'h0);
+      late_bursts(40);
+      op_clear;
+      op_read(CONTEXT_LATE, 32'hFFFF_FFFF, 32'h1);
+      op_read(CONTEXT_LATE, 32'hFFFF_FFFF, 32'h1);
+      op_write_register(CONTEXT_LATE, 32'hFFFF_FFFE);
+      op_read(CONTEXT_LATE, 32'hFFFF_FFFF, 32'h1);
+      op_write_register(CONTEXT_LATE, 32'h1);
+      op_read(CONTEXT_LATE, 32'hFFFF_FFFF, 32'h0);
+      ahb_go;
+
+      // A clear and a read in turn, three cycles apart, while events arrive. A read sees the flag
+      // only when its event reached the fabric in the cycle of the clear just before the read.
+      seen = 0;
+      late_done = 1'b0;
+      fork
+        begin
+          for (burst = 0; burst < 12; burst = burst + 1)
+            late_bursts(40 + burst);
+          late_done = 1'b1;
+        end
+        while (!late_done) begin
+          op_clear;
+          for (index = 0; index < OP_DEPTH / 3; index = index + 1) begin
+            op_write_register(CONTEXT_LATE, 32'h1);
+            op_read(CONTEXT_LATE, 32'h0, 32'h0);
+          end
+          ahb_go;
+          for (index = 1; index < op_count; index = index + 2)
+            seen = seen + op_read_data[index][0];
+        end
+      join
+      $display("%s: %0d of 12 context-late events met a clear in the same cycle and stayed set", test_name, seen);
+      if (seen == 0)
+        fail("late: no event that met a clear in the same cycle was read back");
+      op_clear;
+      op_write_register(CONTEXT_LATE, 32'h1);
+      op_read(CONTEXT_LATE, 32'hFFFF_FFFF, 32'h0);
+      ahb_go;
+      late_bursts(40);
+      expect_late(32'h1);
+
+      // fabric reset alone, read in the first cycle after it ends
+      @(posedge clk_fabric);
+      #(DRIVE_DELAY) rst_fabric_n = 1'b0;
+      repeat (4) @(posedge clk_fabric);
+      @(posedge clk_fabric);
+      #(DRIVE_DELAY) rst_fabric_n = 1'b1;
+      reset_register_copy;
+      op_clear;
+      op_in_reset(1'b0, CONTEXT_LATE, 32'h0);
+      op_read(CONTEXT_LATE, 32'hFFFF_FFFF, 32'h0);
+      ahb_go;
+      repeat (16) @(posedge clk_fabric);
+      wait_idle;
+      enable_beam0;
+      expect_late(32'h0);
+      late_bursts(40);
+      expect_late(32'h1);
+
+      // core reset alone: ERROR while the fabric shows it, then zero from the first read that is answered
+      @(posedge clk_core);
+      #(DRIVE_DELAY) rst_core_n = 1'b0;
+      repeat (4) @(posedge clk_fabric);
+      op_clear;
+      op_error(1'b0, CONTEXT_LATE, 32'h0, 3'd2, 1);
+      op_error(1'b1, CONTEXT_LATE, 32'h1, 3'd2, 1);
+      ahb_go;
+      @(posedge clk_core);
+      #(DRIVE_DELAY) rst_core_n = 1'b1;
+      op_clear;
+      for (index = 0; index < 60; index = index + 1)
+        op_add(NONSEQ, TO_DUT, 1'b0, CONTEXT_LATE, 32'h0, 3'd2, EITHER, 1, 1, 32'hFFFF_FFFF, 32'h0, 0);
+      ahb_go;
+      errors = 0;
+      first_okay = -1;
+      for (index = 0; index < 60; index = index + 1) begin
+        if (op_read_response[index] === 1'b1 && first_okay >= 0)
+          fail("late: CONTEXT_LATE answered ERROR after an OKAY read once the core left reset");
+        if (op_read_response[index] === 1'b1)
+          errors = errors + 1;
+        else if (first_okay < 0)
+          first_okay = index;
+      end
+      if (errors == 0 || first_okay < 0)
+        fail($sformatf("late: %0d reads of 60 after the core reset ended with ERROR, expected some and not all", errors));
+      $display("%s: first OKAY read of CONTEXT_LATE after the core reset is number %0d", test_name, first_okay);
+      repeat (16) @(posedge clk_fabric);
+      wait_idle;
+      late_bursts(40);
+      expect_late(32'h1);
+      op_clear;
+      op_write_register(CONTEXT_LATE, 32'h1);
+      op_read(CONTEXT_LATE, 32'hFFFF_FFFF, 32'h0);
+      ahb_go;
+    end
+  endtask
+
   initial begin : main
     if (!$value$plusargs("test=%s", test_name))
       test_name = "workload";
@@ -1936,6 +2094,7 @@
       run_resets;
     end else if (test_name == "ahb") begin
       run_ahb;
+      run_late;
     end else if (test_name == "expiry") begin
       run_case("expiry");
       run_case("scan_window");
