diff --git a/rtl/apb_regfile.sv b/rtl/apb_regfile.sv
index 6665650..b46cccf 100644
--- a/rtl/apb_regfile.sv
+++ b/rtl/apb_regfile.sv
@@ -20,10 +20,12 @@ module apb_regfile (
   input  logic        layer_ack,
   input  logic [2:0]  layer_code,
   input  logic        layer_busy,
-  input  logic        core_reset_flag
+  input  logic        core_reset_flag,
+  input  logic        bist_done,
+  input  logic        bist_fail
 );
 
-  localparam logic [31:0] BLOCK_ID = 32'h1C2C_0100;
+  localparam logic [31:0] BLOCK_ID = 32'h1C2C_0101;
 
   localparam logic [9:0] WORD_ID = 10'h000;
   localparam logic [9:0] WORD_CONTROL = 10'h001;
@@ -66,6 +68,24 @@ module apb_regfile (
     .q   (core_reset_sync)
   );
 
+  // bist result synchronizers, cleared by the apb reset
+  logic bist_done_sync;
+  logic bist_fail_sync;
+
+  sync_2ff_clear u_bist_done_sync (
+    .clk   (clk),
+    .rst_n (rst_n),
+    .d     (bist_done),
+    .q     (bist_done_sync)
+  );
+
+  sync_2ff_clear u_bist_fail_sync (
+    .clk   (clk),
+    .rst_n (rst_n),
+    .d     (bist_fail),
+    .q     (bist_fail_sync)
+  );
+
   // address decode
   logic [9:0] word;
   logic       setup;
@@ -90,7 +110,7 @@ module apb_regfile (
   always_comb begin
     case (word)
       WORD_ID:      read_value = BLOCK_ID;
-      WORD_STATUS:  read_value = {25'd0, core_reset_seen, busy_sync, pending, 1'b0, outcome};
+      WORD_STATUS:  read_value = {22'd0, bist_fail_sync, bist_done_sync, 1'b0, core_reset_seen, busy_sync, pending, 1'b0, outcome};
       WORD_SHAPE:   read_value = {11'd0, layer_shape};
       WORD_KERNEL:  read_value = {17'd0, layer_kernel};
       WORD_PADDING: read_value = {16'd0, layer_padding};
diff --git a/rtl/bist_report.sv b/rtl/bist_report.sv
new file mode 100644
index 0000000..b1155db
--- /dev/null
+++ b/rtl/bist_report.sv
@@ -0,0 +1,26 @@
+module bist_report
+  import im2col_pkg::*;
+(
+  input  logic              clk,
+  input  logic              done,
+  input  logic              done_next,
+  input  logic [MACROS-1:0] fail,
+  output logic              done_report,
+  output logic              fail_report
+);
+
+  // The fail summary settles one cycle before done is reported, and the
+  // reported done falls at the edge at which the flags clear, a cycle before
+  // the summary does. Both cross to pclk through equal synchronizers, so a
+  // read that sees done high also sees the summary of the same run. Neither
+  // flop needs a reset: done_next is low in reset, and the summary follows
+  // the flags, which reset clears.
+  logic done_delay;
+
+  always_ff @(posedge clk) begin
+    done_delay <= done;
+    done_report <= done_delay && done_next;
+    fail_report <= |fail;
+  end
+
+endmodule
diff --git a/rtl/im2col_top.sv b/rtl/im2col_top.sv
index a93f4ba..65be672 100644
--- a/rtl/im2col_top.sv
+++ b/rtl/im2col_top.sv
@@ -112,7 +112,9 @@ module im2col_top
     .layer_ack       (layer_ack),
     .layer_code      (layer_code),
     .layer_busy      (layer_busy),
-    .core_reset_flag (core_reset_flag)
+    .core_reset_flag (core_reset_flag),
+    .bist_done       (bist_done_report),
+    .bist_fail       (bist_fail_report)
   );
 
   // start control and slice configuration
@@ -140,6 +142,9 @@ module im2col_top
   logic              bist_finished;
   logic              bist_running;
   logic              bist_done;
+  logic              bist_done_next;
+  logic              bist_done_report;
+  logic              bist_fail_report;
   logic [MACROS-1:0] bist_fail;
   logic              write_hold;
 
@@ -381,6 +386,7 @@ module im2col_top
     .finished         (bist_finished),
     .running          (bist_running),
     .done             (bist_done),
+    .done_next        (bist_done_next),
     .fail             (bist_fail),
     .bank_bist_select (bank_bist_select),
     .bank_bist_ce     (bank_bist_ce),
@@ -393,6 +399,15 @@ module im2col_top
     .slice_fail       (slice_mbist_fail)
   );
 
+  bist_report u_bist_report (
+    .clk         (clk),
+    .done        (bist_done),
+    .done_next   (bist_done_next),
+    .fail        (bist_fail),
+    .done_report (bist_done_report),
+    .fail_report (bist_fail_report)
+  );
+
   jtag_tap u_jtag_tap (
     .tck          (tck),
     .trst_n       (trst_n),
diff --git a/rtl/jtag_tap.sv b/rtl/jtag_tap.sv
index ab2425b..6d05f21 100644
--- a/rtl/jtag_tap.sv
+++ b/rtl/jtag_tap.sv
@@ -17,7 +17,7 @@ module jtag_tap
   input  logic              core_reset_flag
 );
 
-  localparam logic [31:0] IDCODE_VALUE = 32'h10C2_C001;
+  localparam logic [31:0] IDCODE_VALUE = 32'h20C2_C001;
 
   localparam logic [3:0] IR_IDCODE = 4'h1;
   localparam logic [3:0] IR_MBIST_START = 4'h8;
diff --git a/rtl/mbist_controller.sv b/rtl/mbist_controller.sv
index d521f7f..172ad61 100644
--- a/rtl/mbist_controller.sv
+++ b/rtl/mbist_controller.sv
@@ -9,6 +9,7 @@ module mbist_controller
   output logic                           finished,
   output logic                           running,
   output logic                           done,
+  output logic                           done_next,
   output logic [MACROS-1:0]              fail,
 
   output logic                           bank_bist_select,
@@ -56,6 +57,22 @@ module mbist_controller
   // for the whole run, so a slice done left over from the last run is masked
   assign all_done = engine_done && (&slice_done) && !slice_start;
 
+  // done and its next value
+  always_comb begin
+    done_next = done;
+    if (!rst_n) begin
+      done_next = 1'b0;
+    end else if ((state == BIST_IDLE) && accept) begin
+      done_next = 1'b0;
+    end else if ((state != BIST_IDLE) && (state != BIST_DRAIN) && all_done) begin
+      done_next = 1'b1;
+    end
+  end
+
+  always_ff @(posedge clk) begin
+    done <= done_next;
+  end
+
   // run sequence: drain the tile, start every engine, gather
   always_ff @(posedge clk) begin
     if (!rst_n) begin
@@ -63,7 +80,6 @@ module mbist_controller
       slice_start <= 1'b0;
       finished <= 1'b0;
       running <= 1'b0;
-      done <= 1'b0;
       fail <= '0;
     end else begin
       slice_start <= 1'b0;
@@ -73,7 +89,6 @@ module mbist_controller
           if (accept) begin
             state <= BIST_DRAIN;
             running <= 1'b1;
-            done <= 1'b0;
             fail <= '0;
           end
         end
@@ -88,7 +103,6 @@ module mbist_controller
             state <= BIST_IDLE;
             finished <= 1'b1;
             running <= 1'b0;
-            done <= 1'b1;
             fail <= {slice_fail[3], slice_fail[2], slice_fail[1], slice_fail[0], engine_fail};
           end
         end
diff --git a/rtl/sync_2ff_clear.sv b/rtl/sync_2ff_clear.sv
new file mode 100644
index 0000000..df8cdb3
--- /dev/null
+++ b/rtl/sync_2ff_clear.sv
@@ -0,0 +1,23 @@
+module sync_2ff_clear (
+  input  logic clk,
+  input  logic rst_n,
+  input  logic d,
+  output logic q
+);
+
+  logic stage1;
+  logic stage2;
+
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      stage1 <= 1'b0;
+      stage2 <= 1'b0;
+    end else begin
+      stage1 <= d;
+      stage2 <= stage1;
+    end
+  end
+
+  assign q = stage2;
+
+endmodule
diff --git a/tb/bist_gate_tb.sv b/tb/bist_gate_tb.sv
index 92ab51a..2eaaeb2 100644
--- a/tb/bist_gate_tb.sv
+++ b/tb/bist_gate_tb.sv
@@ -11,6 +11,7 @@ module bist_gate_tb;
 
   localparam logic [3:0] IR_MBIST_START = 4'h8;
   localparam logic [3:0] IR_MBIST_STATUS = 4'h9;
+  localparam logic [11:0] ADDR_STATUS = 12'h008;
   localparam int MAX_BITS = 256;
   localparam real TCK_PERIOD_NS = 20.0;
 
@@ -533,7 +534,26 @@ module bist_gate_tb;
     $fclose(svf_file);
   endtask
 
+  // apb read; inputs change on the falling edge of pclk
+  task automatic apb_read(input logic [11:0] address, output logic [31:0] data);
+    @(negedge pclk);
+    apb_psel = 1'b1;
+    apb_pwrite = 1'b0;
+    apb_paddr = address;
+    @(negedge pclk);
+    apb_penable = 1'b1;
+    @(posedge pclk);
+    if (apb_pready !== 1'b1 || apb_pslverr !== 1'b0) begin
+      fail($sformatf("APB read of 0x%03h with apb_pready %b, apb_pslverr %b", address, apb_pready, apb_pslverr));
+    end
+    data = apb_prdata;
+    @(negedge pclk);
+    apb_psel = 1'b0;
+    apb_penable = 1'b0;
+  endtask
+
   string svf_path;
+  logic [31:0] apb_status;
 
   initial begin
     expect_fail = '0;
@@ -565,6 +585,17 @@ module bist_gate_tb;
       fail($sformatf("%0d core cycles from start to read-back, limit %0d", end_cycle - start_cycle, LIMIT_CYCLES));
     end
 
+    // STATUS over APB after the read-back with DONE: BIST_DONE, and
+    // BIST_FAIL as the OR of the fail flags that the TAP read
+    apb_read(ADDR_STATUS, apb_status);
+    $display("status over APB %h", apb_status);
+    if (status[0] !== 1'b1) begin
+      fail("the last MBIST_STATUS read has no DONE, so STATUS was not judged");
+    end else if (apb_status !== {22'h0, |status[STATUS_BITS-1:4], 1'b1, 8'h0}) begin
+      fail($sformatf("STATUS reads %h over APB, expected BIST_DONE 1 and BIST_FAIL %b alone", apb_status,
+                     |status[STATUS_BITS-1:4]));
+    end
+
     // per macro, from the last status read
     for (int m = 0; m < MACROS; m++) begin
       $display("%s: %s%s", macro_name(m),
diff --git a/tb/bist_status_timing.sv b/tb/bist_status_timing.sv
new file mode 100644
index 0000000..1d1c8c7
--- /dev/null
+++ b/tb/bist_status_timing.sv
@@ -0,0 +1,164 @@
+`timescale 1ns/1ps
+
+// Reaches into the top for the core's BIST DONE and fail flags, so only the
+// RTL runs of make bench compile it, as with peak_grants.
+module bist_status_timing;
+
+  localparam int MAX_REPORTS = 8;
+
+  int reports = 0;
+
+  task automatic report(input string message);
+    im2col_tb.errors++;
+    if (reports < MAX_REPORTS) begin
+      $display("ERROR %0.1f ns run %s: %s", $realtime, im2col_tb.test_name, message);
+    end
+    reports++;
+  endtask
+
+  // core edges of the last run end (DONE and the flags set) and of the last
+  // clear (DONE or the flags cleared), seen half a core cycle later
+  realtime end_edge = -1.0;
+  realtime clear_edge = -1.0;
+  logic end_fail = 1'b0;
+  logic done_before = 1'b0;
+  logic flags_before = 1'b0;
+  bit end_placed = 1'b1;
+
+  always @(negedge im2col_tb.clk) begin
+    logic done_now;
+    logic flags_now;
+    done_now = im2col_tb.dut.bist_done;
+    flags_now = |im2col_tb.dut.bist_fail;
+    if (done_now === 1'b1 && done_before !== 1'b1) begin
+      end_edge = $realtime - im2col_tb.period_ns / 2.0;
+      end_fail = flags_now;
+      end_placed = 1'b0;
+    end
+    if ((done_before === 1'b1 && done_now !== 1'b1) || (flags_before === 1'b1 && flags_now !== 1'b1)) begin
+      clear_edge = $realtime - im2col_tb.period_ns / 2.0;
+    end
+    done_before = done_now;
+    flags_before = flags_now;
+  end
+
+  // pclk rising edges after core edge T+2 of the last end, where the
+  // reported done rises, and after core edge T+1 of the last clear, where
+  // the fail summary falls; a read is judged by their counts at the edge at
+  // which its setup phase began
+  int end_edges = 0;
+  int clear_edges = 0;
+  realtime end_counted = -1.0;
+  realtime clear_counted = -1.0;
+  int last_end_edges = 0;
+  int last_clear_edges = 0;
+  bit last_end_latest = 1'b0;
+  bit last_any = 1'b0;
+
+  int read_end_edges = 0;
+  int read_clear_edges = 0;
+  bit read_end_latest = 1'b0;
+  bit read_any = 1'b0;
+  int read_cycles_out = 0;
+
+  int ends_in_setup = 0;
+  int ends_in_access = 0;
+  int ends_elsewhere = 0;
+  bit [4:0] end_positions = '0;
+  int reads_judged = 0;
+
+  always @(posedge im2col_tb.pclk) begin
+    bit status_bus;
+    logic [31:0] value;
+    status_bus = im2col_tb.apb_psel && !im2col_tb.apb_pwrite && im2col_tb.apb_paddr[11:2] == 10'h002;
+
+    if (im2col_tb.live && status_bus && im2col_tb.apb_penable && im2col_tb.apb_pready && read_cycles_out >= 2) begin
+      value = im2col_tb.apb_prdata;
+      reads_judged++;
+      if (!read_any) begin
+        if (value[9:8] !== 2'b00) begin
+          report($sformatf("STATUS 0x%08h before any BIST result", value));
+        end
+      end else if (read_end_latest) begin
+        if (read_end_edges >= 3 && (value[8] !== 1'b1 || value[9] !== end_fail)) begin
+          report($sformatf("STATUS 0x%08h read from pclk edge %0d after the reported done rose (core edge T+2), expected BIST_DONE 1 and BIST_FAIL %b",
+                           value, read_end_edges, end_fail));
+        end
+        if (read_end_edges <= 1 && value[8] !== 1'b0) begin
+          report($sformatf("STATUS 0x%08h read from pclk edge %0d after the reported done rose, BIST_DONE may read 1 from the second",
+                           value, read_end_edges));
+        end
+      end else if (read_clear_edges >= 3 && value[9:8] !== 2'b00) begin
+        report($sformatf("STATUS 0x%08h read from pclk edge %0d after a clear reached the fail summary (core edge T+1), expected both bits 0",
+                         value, read_clear_edges));
+      end
+      if (value[8] === 1'b1 && value[9] !== end_fail) begin
+        report($sformatf("STATUS 0x%08h: BIST_FAIL %b with BIST_DONE, the run's flags give %b", value, value[9], end_fail));
+      end
+    end
+    if (im2col_tb.apb_psel && !im2col_tb.apb_penable) begin
+      read_end_edges = last_end_edges;
+      read_clear_edges = last_clear_edges;
+      read_end_latest = last_end_latest;
+      read_any = last_any;
+      read_cycles_out = im2col_tb.apb_cycles_out;
+    end
+
+    // the phase of the bus in the pclk cycle that held core edge T, and the
+    // place of T among the cycle's core edges, 0 for the last before this edge
+    if (!end_placed && end_edge < $realtime) begin
+      int position;
+      string phase;
+      end_placed = 1'b1;
+      position = int'($floor(($realtime - end_edge) / im2col_tb.period_ns));
+      if (position >= 0 && position < 5) begin
+        end_positions[position] = 1'b1;
+      end
+      if (status_bus && !im2col_tb.apb_penable) begin
+        ends_in_setup++;
+        phase = "the setup phase of a STATUS read";
+      end else if (status_bus) begin
+        ends_in_access++;
+        phase = "the access phase of a STATUS read";
+      end else begin
+        ends_elsewhere++;
+        phase = "no STATUS read";
+      end
+      $display("BIST run ended at %0.1f ns, %0.1f ns before a pclk edge, in %s", end_edge, $realtime - end_edge, phase);
+    end
+
+    if (end_edge != end_counted) begin
+      end_counted = end_edge;
+      end_edges = 0;
+    end
+    if (end_edge >= 0.0 && $realtime > end_edge + 2.0 * im2col_tb.period_ns) begin
+      end_edges++;
+    end
+    if (clear_edge != clear_counted) begin
+      clear_counted = clear_edge;
+      clear_edges = 0;
+    end
+    if (clear_edge >= 0.0 && $realtime > clear_edge + im2col_tb.period_ns) begin
+      clear_edges++;
+    end
+    last_end_edges = end_edges;
+    last_clear_edges = clear_edges;
+    last_end_latest = end_edge > clear_edge;
+    last_any = end_edge >= 0.0 || clear_edge >= 0.0;
+  end
+
+  // the polled runs must have ended once in each phase of a STATUS read
+  initial begin
+    wait (im2col_tb.test_finished);
+    $display("STATUS reads judged by the core's edges: %0d; BIST runs ended in a setup phase %0d, an access phase %0d, elsewhere %0d, core edges %b of a pclk cycle",
+             reads_judged, ends_in_setup, ends_in_access, ends_elsewhere, end_positions);
+    if (im2col_tb.test_name == "bist_status" || im2col_tb.test_name == "bist_fault") begin
+      if (ends_in_setup == 0 || ends_in_access == 0 || end_positions != 5'b11111) begin
+        report("the polled BIST runs did not end in both phases of a STATUS read and on each core edge of a pclk cycle");
+      end
+    end
+  end
+
+endmodule
+
+bind im2col_tb bist_status_timing u_bist_status_timing ();
diff --git a/tb/im2col_tb.sv b/tb/im2col_tb.sv
index 8c57f67..6f04ab5 100644
--- a/tb/im2col_tb.sv
+++ b/tb/im2col_tb.sv
@@ -17,8 +17,14 @@ module im2col_tb;
   localparam logic [11:0] ADDR_PADDING = 12'h018;
   localparam logic [11:0] ADDR_BASE = 12'h01C;
 
-  localparam logic [31:0] ID_VALUE = 32'h1C2C0100;
-  localparam logic [31:0] IDCODE_VALUE = 32'h10C2C001;
+  localparam logic [31:0] ID_VALUE = 32'h1C2C0101;
+  localparam logic [31:0] IDCODE_VALUE = 32'h20C2C001;
+
+  localparam logic [31:0] STATUS_CORE_BUSY = 32'h0000_0020;
+  localparam logic [31:0] STATUS_CORE_RESET = 32'h0000_0040;
+  localparam logic [31:0] STATUS_BIST_DONE = 32'h0000_0100;
+  localparam logic [31:0] STATUS_BIST_FAIL = 32'h0000_0200;
+  localparam logic [31:0] STATUS_FIELDS = 32'h0000_0377;
 
   localparam logic [3:0] IR_IDCODE = 4'h1;
   localparam logic [3:0] IR_MBIST_START = 4'h8;
@@ -176,11 +182,19 @@ module im2col_tb;
     end
   end
 
+  // a stretch lengthens one low phase of tck, which moves every later TAP
+  // access, and with it the BIST runs, against clk and pclk
+  real tck_stretch_ns = 0.0;
+
   initial begin
     #0.61;
     forever begin
       #(tck_ns / 2.0) tck = 1'b1;
       #(tck_ns / 2.0) tck = 1'b0;
+      if (tck_stretch_ns > 0.0) begin
+        #(tck_stretch_ns);
+        tck_stretch_ns = 0.0;
+      end
     end
   end
 
@@ -536,6 +550,118 @@ module im2col_tb;
     core_reset = status[6];
   endtask
 
+  // STATUS reads of every run, at the ports; the result of every BIST run in
+  // one simulation is the same, so BIST_FAIL is known from +ram_fault
+  logic [23:0] fault_macros = '0;
+  bit fault_expected = 1'b0;
+
+  int apb_cycles_out = 0;
+  bit tap_saw_done = 1'b0;
+  realtime core_reset_time = -1.0;
+  int setup_cycles_out = 0;
+  bit setup_after_done = 1'b0;
+  bit edge_after_done = 1'b0;
+  int status_checked = 0;
+  int status_misses = 0;
+  bit [3:0] status_reported = '0;
+
+  function automatic logic [31:0] result_status();
+    return STATUS_BIST_DONE | (fault_expected ? STATUS_BIST_FAIL : 32'h0);
+  endfunction
+
+  task automatic status_miss(input int rule, input string message);
+    if (!status_reported[rule]) begin
+      status_reported[rule] = 1'b1;
+      fail(message);
+    end else begin
+      status_misses++;
+    end
+  endtask
+
+  // pclk edges since the APB domain left reset, 0 at the release edge and
+  // at every edge that the domain spends in reset
+  always @(posedge pclk) begin
+    apb_cycles_out <= apb_sync1 && apb_sync2 ? apb_cycles_out + 1 : 0;
+  end
+
+  always @(negedge rst_n) begin
+    tap_saw_done = 1'b0;
+    core_reset_time = $realtime;
+  end
+
+  // A read is judged by the cycle in which its setup phase began. Once the
+  // TAP has read DONE, the core's result is at least two TAP synchronizer
+  // stages old, so every later read must show it, up to a core reset or a
+  // scan that may start a run.
+  always @(posedge pclk) begin
+    if (live && apb_psel && apb_penable && apb_pready && !apb_pwrite && apb_paddr[11:2] == ADDR_STATUS[11:2]) begin
+      status_checked++;
+      if ((apb_prdata & ~STATUS_FIELDS) !== 32'h0) begin
+        status_miss(0, $sformatf("STATUS read 0x%08h with reserved bits set", apb_prdata));
+      end
+      if (apb_prdata[8] === 1'b1 && apb_prdata[9] !== fault_expected) begin
+        status_miss(1, $sformatf("STATUS read 0x%08h: BIST_FAIL %b with BIST_DONE, expected %b", apb_prdata,
+                                 apb_prdata[9], fault_expected));
+      end
+      if (setup_cycles_out < 2 && apb_prdata[9:8] !== 2'b00) begin
+        status_miss(2, $sformatf("STATUS read 0x%08h with its setup phase in cycle %0d after an APB reset, BIST bits must read 0",
+                                 apb_prdata, setup_cycles_out + 1));
+      end else if (setup_cycles_out >= 2 && setup_after_done && apb_prdata[8] !== 1'b1) begin
+        status_miss(3, $sformatf("STATUS read 0x%08h: BIST_DONE 0 after the TAP read MBIST_STATUS.DONE", apb_prdata));
+      end
+    end
+    if (apb_psel && !apb_penable) begin
+      setup_cycles_out = apb_cycles_out;
+      setup_after_done = edge_after_done;
+    end
+    edge_after_done = tap_saw_done;
+  end
+
+  task automatic report_status_misses();
+    $display("STATUS reads checked: %0d", status_checked);
+    if (status_misses > 0) begin
+      fail($sformatf("%0d further STATUS reads broke the rules reported above", status_misses));
+    end
+  endtask
+
+  // back-to-back STATUS reads: the first setup phase begins at the pclk edge
+  // before the next falling edge, and each access phase is followed at once
+  // by the next setup phase
+  longint stream_setup_cycle = 0;
+
+  task automatic stream_begin();
+    @(negedge pclk);
+    apb_psel = 1'b1;
+    apb_penable = 1'b0;
+    apb_pwrite = 1'b0;
+    apb_paddr = ADDR_STATUS;
+    apb_pwdata = '0;
+    stream_setup_cycle = cycle;
+  endtask
+
+  task automatic stream_read(output logic [31:0] value, output longint setup_cycle);
+    setup_cycle = stream_setup_cycle;
+    @(negedge pclk);
+    apb_penable = 1'b1;
+    @(posedge pclk);
+    if (apb_pready !== 1'b1 || apb_pslverr !== 1'b0) begin
+      fail($sformatf("STATUS read with apb_pready %b, apb_pslverr %b", apb_pready, apb_pslverr));
+    end
+    value = apb_prdata;
+  endtask
+
+  task automatic stream_next();
+    @(negedge pclk);
+    apb_penable = 1'b0;
+    stream_setup_cycle = cycle;
+  endtask
+
+  task automatic stream_end();
+    @(negedge pclk);
+    apb_psel = 1'b0;
+    apb_penable = 1'b0;
+  endtask
+
   task automatic wait_answer(output int outcome);
     bit pending = 1'b1;
     bit busy;
@@ -604,6 +730,9 @@ module im2col_tb;
   endtask
 
   task automatic tap_dr(input logic [63:0] data_in, input int bits, output logic [63:0] data_out);
+    if (data_in[0]) begin
+      tap_saw_done = 1'b0;
+    end
     tap_move(1'b1);
     tap_move(1'b0);
     tap_move(1'b0);
@@ -662,6 +791,9 @@ module im2col_tb;
                                output logic [63:0] data_out);
     logic [63:0] first;
     logic [63:0] second;
+    if (data_in[0]) begin
+      tap_saw_done = 1'b0;
+    end
     tap_move(1'b1);
     tap_move(1'b0);
     tap_move(1'b0);
@@ -701,9 +833,14 @@ module im2col_tb;
   task automatic bist_status(output logic [27:0] status);
     logic [3:0] captured;
     logic [63:0] out;
+    realtime scan_start;
     tap_ir(IR_MBIST_STATUS, captured);
+    scan_start = $realtime;
     tap_dr(64'h0, 28, out);
     status = out[27:0];
+    if (status[0] === 1'b1 && core_reset_time < scan_start) begin
+      tap_saw_done = 1'b1;
+    end
   endtask
 
   task automatic bist_request();
@@ -1014,15 +1151,13 @@ module im2col_tb;
     end
   endtask
 
-  task automatic expect_status(input int outcome, input bit core_reset);
-    int got_outcome;
-    bit pending;
-    bit busy;
-    bit got_reset;
-    read_status(got_outcome, pending, busy, got_reset);
-    if (got_outcome != outcome || got_reset != core_reset || pending) begin
-      fail($sformatf("STATUS OUTCOME %0d PENDING %b CORE_RESET %b, expected OUTCOME %0d PENDING 0 CORE_RESET %b",
-                     got_outcome, pending, got_reset, outcome, core_reset));
+  // bist holds BIST_FAIL and BIST_DONE
+  task automatic expect_status(input int outcome, input bit core_reset, input logic [1:0] bist = 2'b00);
+    logic [31:0] status;
+    apb_read(ADDR_STATUS, status);
+    if (int'(status[2:0]) != outcome || status[6] !== core_reset || status[4] !== 1'b0 || status[9:8] !== bist) begin
+      fail($sformatf("STATUS OUTCOME %0d PENDING %b CORE_RESET %b BIST_DONE %b BIST_FAIL %b, expected OUTCOME %0d PENDING 0 CORE_RESET %b BIST_DONE %b BIST_FAIL %b",
+                     status[2:0], status[4], status[6], status[8], status[9], outcome, core_reset, bist[0], bist[1]));
     end
   endtask
 
@@ -1034,6 +1169,277 @@ module im2col_tb;
 
 `include "tb/scan_power.svh"
 
+  // STATUS read back to back through a BIST run whose Update-DR came in core
+  // cycle start_update. From 200 cycles after it, when the start has been
+  // taken and an earlier result cleared, until the march can have ended,
+  // both BIST bits read 0. BIST_DONE must then rise and stay, and the other
+  // fields must keep the value others. done_cycle is the core cycle in which
+  // the setup phase of the first read with BIST_DONE began.
+  task automatic poll_bist_run(input longint start_update, input logic [31:0] others, input int reads_after_done,
+                               output longint done_cycle);
+    logic [31:0] value;
+    longint setup_cycle;
+    longint deadline;
+    int reads_after;
+    bit done_seen;
+    bit [2:0] reported;
+    deadline = start_update + 8000;
+    reads_after = 0;
+    done_seen = 1'b0;
+    reported = '0;
+    done_cycle = -1;
+    stream_begin();
+    forever begin
+      stream_read(value, setup_cycle);
+      if ((value & ~(STATUS_BIST_DONE | STATUS_BIST_FAIL)) !== others && !reported[0]) begin
+        reported[0] = 1'b1;
+        fail($sformatf("STATUS 0x%08h during a BIST run: fields besides BIST_DONE and BIST_FAIL differ from 0x%08h",
+                       value, others));
+      end
+      if (setup_cycle >= start_update + 200) begin
+        if (setup_cycle + 10 < start_update + MARCH_OPERATIONS && value[9:8] !== 2'b00 && !reported[1]) begin
+          reported[1] = 1'b1;
+          fail($sformatf("STATUS 0x%08h %0d cycles after Update-DR of a BIST start, before the march can have ended",
+                         value, setup_cycle - start_update));
+        end
+        if (value[8] === 1'b1 && !done_seen) begin
+          done_seen = 1'b1;
+          done_cycle = setup_cycle;
+        end else if (value[8] !== 1'b1 && done_seen && !reported[2]) begin
+          reported[2] = 1'b1;
+          fail($sformatf("STATUS 0x%08h: BIST_DONE fell %0d cycles after it first read 1, with no reset or start",
+                         value, setup_cycle - done_cycle));
+        end
+      end
+      if (done_seen) begin
+        reads_after++;
+      end
+      if (reads_after >= reads_after_done || cycle > deadline) begin
+        break;
+      end
+      stream_next();
+    end
+    stream_end();
+    if (!done_seen) begin
+      fail($sformatf("BIST_DONE did not read 1 within %0d cycles of Update-DR of a BIST start", deadline - start_update));
+    end
+  endtask
+
+  // STATUS read back to back for a number of core cycles, both BIST bits 0
+  task automatic poll_bist_clear(input longint cycles, input string when);
+    logic [31:0] value;
+    longint setup_cycle;
+    longint stop_cycle;
+    bit reported;
+    stop_cycle = cycle + cycles;
+    reported = 1'b0;
+    stream_begin();
+    forever begin
+      stream_read(value, setup_cycle);
+      if (value[9:8] !== 2'b00 && !reported) begin
+        reported = 1'b1;
+        fail($sformatf("STATUS 0x%08h %s: BIST_DONE and BIST_FAIL must read 0", value, when));
+      end
+      if (cycle >= stop_cycle) begin
+        break;
+      end
+      stream_next();
+    end
+    stream_end();
+  endtask
+
+  // trst_n low for two tck cycles with tms low, released between edges
+  task automatic tap_reset_pulse();
+    @(negedge tck);
+    trst_n = 1'b0;
+    jtag_tms = 1'b0;
+    repeat (2) @(negedge tck);
+    #5;
+    trst_n = 1'b1;
+  endtask
+
+  // returns at the edge at which the APB domain leaves reset
+  task automatic apb_reset_pulse(input int cycles);
+    @(negedge pclk);
+    presetn = 1'b0;
+    repeat (cycles) @(negedge pclk);
+    presetn = 1'b1;
+    wait (apb_sync2 === 1'b1);
+  endtask
+
+  // an APB read and an IDCODE scan, each in the first cycle of its clock
+  // after trst_n rises
+  task automatic expect_after_tap_reset(input logic [31:0] expected);
+    fork
+      begin
+        @(posedge pclk);
+        apb_expect(ADDR_STATUS, expected);
+      end
+      begin
+        @(posedge tck);
+        tap_check_idcode();
+      end
+    join
+  endtask
+
+  // BIST_DONE and BIST_FAIL through BIST runs and each reset alone; every
+  // run gives the result that +ram_fault sets
+  task automatic check_bist_status();
+    logic [31:0] held;
+    logic [27:0] kept;
+    logic [27:0] status;
+    logic [31:0] rdata;
+    logic [31:0] first;
+    logic [31:0] second;
+    logic error;
+    longint setup_cycle;
+    longint bist_start;
+    longint start_update;
+    longint done_cycle;
+    longint run_cycles;
+
+    held = result_status();
+    kept = {fault_macros, 2'b01, 2'b01};
+    run_cycles = 2600;
+    $display("STATUS with a BIST result held: 0x%08h", held);
+
+    // nothing held before the first run, once the power-up's busy time is over
+    quiet_cycles(100);
+    apb_expect(ADDR_STATUS, 32'h0);
+
+    // ten runs polled back to back, each with tck a core cycle later and
+    // every second one with its reads a pclk cycle later, so that the runs'
+    // ends fall on each of the five core edges of a pclk cycle in both
+    // phases of a read
+    tap_reset_by_tms();
+    for (int run = 0; run < 10; run++) begin
+      if (run > 0) begin
+        tck_stretch_ns = period_ns;
+        wait (tck_stretch_ns == 0.0);
+      end
+      bist_start = cycle;
+      bist_request();
+      start_update = update_cycle;
+      repeat (run % 2) @(negedge pclk);
+      poll_bist_run(start_update, 32'h0, 16, done_cycle);
+      bist_finish(bist_start, 1'b0, fault_macros);
+      apb_expect(ADDR_STATUS, held);
+      if (done_cycle < 0) begin
+        break;
+      end
+      run_cycles = done_cycle - start_update;
+      $display("BIST run %0d: BIST_DONE first read in a setup phase %0d cycles after Update-DR", run, run_cycles);
+    end
+
+    // TAP reset with the result held: nothing changes
+    tap_reset_pulse();
+    expect_after_tap_reset(held);
+    bist_status(status);
+    if (status !== kept) begin
+      fail($sformatf("MBIST_STATUS 0x%07h after a TAP reset, expected 0x%07h", status, kept));
+    end
+
+    // APB reset with the result held: the bits read 0 in reads whose setup
+    // phase is one of the first two cycles after the release, and the result
+    // from the third
+    for (int offset = 0; offset < 4; offset++) begin
+      apb_reset_pulse(4);
+      repeat (offset) @(posedge pclk);
+      apb_read(ADDR_STATUS, rdata);
+      if (rdata !== (offset < 2 ? 32'h0 : held)) begin
+        fail($sformatf("STATUS read with its setup phase in cycle %0d after an APB reset gave 0x%08h, expected 0x%08h",
+                       offset + 1, rdata, offset < 2 ? 32'h0 : held));
+      end
+    end
+    apb_access_across_reset(1'b0, ADDR_STATUS, 32'h0, 3, rdata, error);
+    if (rdata !== 32'h0 || error !== 1'b0) begin
+      fail($sformatf("STATUS read across an APB reset gave 0x%08h pslverr %b, expected 0 and 0", rdata, error));
+    end
+    apb_expect(ADDR_STATUS, held);
+    bist_status(status);
+    if (status !== kept) begin
+      fail($sformatf("MBIST_STATUS 0x%07h after APB resets, expected 0x%07h", status, kept));
+    end
+
+    // core reset with the result held: both bits read 0 in the reset, in the
+    // first cycle after it and for a run's length after that
+    fork
+      core_reset_pulse(60);
+      begin
+        wait (core_sync2 === 1'b0);
+        repeat (40) @(posedge clk);
+        apb_expect(ADDR_STATUS, STATUS_CORE_BUSY | STATUS_CORE_RESET);
+      end
+    join
+    wait (core_sync2 === 1'b1);
+    @(posedge pclk);
+    apb_expect(ADDR_STATUS, STATUS_CORE_BUSY | STATUS_CORE_RESET);
+    poll_bist_clear(run_cycles + 1000, "after a core reset");
+    bist_status(status);
+    if (status !== 28'h000_0000) begin
+      fail($sformatf("MBIST_STATUS 0x%07h after a core reset, expected 0", status));
+    end
+    apb_write(ADDR_CONTROL, 32'h2);
+    apb_expect(ADDR_STATUS, 32'h0);
+
+    // core reset in mid-run: the run is aborted and both bits stay 0
+    bist_request();
+    start_update = update_cycle;
+    wait (cycle >= start_update + 1000);
+    apb_expect(ADDR_STATUS, 32'h0);
+    core_reset_pulse(30);
+    wait (core_sync2 === 1'b1);
+    @(posedge pclk);
+    apb_expect(ADDR_STATUS, STATUS_CORE_BUSY | STATUS_CORE_RESET);
+    poll_bist_clear(run_cycles + 1000, "after a core reset in mid-run");
+    bist_status(status);
+    if (status !== 28'h000_000C) begin
+      fail($sformatf("MBIST_STATUS 0x%07h after a core reset in mid-run, expected OUTCOME 3 alone", status));
+    end
+    apb_write(ADDR_CONTROL, 32'h2);
+    apb_expect(ADDR_STATUS, 32'h0);
+
+    // TAP reset in mid-run: the run ends with its result
+    bist_start = cycle;
+    bist_request();
+    start_update = update_cycle;
+    wait (cycle >= start_update + 1000);
+    tap_reset_pulse();
+    expect_after_tap_reset(32'h0);
+    poll_bist_run(start_update, 32'h0, 16, done_cycle);
+    bist_finish(bist_start, 1'b0, fault_macros);
+    apb_expect(ADDR_STATUS, held);
+
+    // APB reset in mid-run, then one held across the run's end, timed from
+    // the first runs: the run goes on, its result reads from the third cycle
+    // after the release, and MBIST_STATUS keeps it
+    bist_start = cycle;
+    bist_request();
+    start_update = update_cycle;
+    wait (cycle >= start_update + 1000);
+    apb_reset_pulse(6);
+    apb_expect(ADDR_STATUS, 32'h0);
+    wait (cycle >= start_update + run_cycles - 300);
+    apb_expect(ADDR_STATUS, 32'h0);
+    @(negedge pclk);
+    presetn = 1'b0;
+    wait (cycle >= start_update + run_cycles + 300);
+    @(negedge pclk);
+    presetn = 1'b1;
+    wait (apb_sync2 === 1'b1);
+    stream_begin();
+    stream_read(first, setup_cycle);
+    stream_next();
+    stream_read(second, setup_cycle);
+    stream_end();
+    if (first !== 32'h0 || second !== held) begin
+      fail($sformatf("STATUS reads in the first and third cycles after an APB reset across a run's end gave 0x%08h and 0x%08h, expected 0 and 0x%08h",
+                     first, second, held));
+    end
+    bist_finish(bist_start, 1'b0, fault_macros);
+    apb_expect(ADDR_STATUS, held);
+  endtask
+
   // runs
 
   task automatic test_workload();
@@ -1325,6 +1731,7 @@ module im2col_tb;
     bist_request();
     watch_bist_window();
     bist_finish(bist_start, 1'b1);
+    apb_expect(ADDR_STATUS, result_status());
     wait (cycle > window_high);
     judge_bist_window();
   endtask
@@ -1398,6 +1805,7 @@ module im2col_tb;
     tap_check_idcode();
     tap_idle(2);
     bist_finish(bist_start, 1'b0);
+    apb_expect(ADDR_STATUS, result_status());
     wait (cycle > window_high);
     judge_bist_window();
     wait_writes(3000);
@@ -1416,6 +1824,13 @@ module im2col_tb;
     if (rdata !== ID_VALUE || error !== 1'b0) begin
       fail($sformatf("ID read across an APB reset gave 0x%08h pslverr %b", rdata, error));
     end
+
+    // the core still holds the BIST result, which STATUS shows again after the reset
+    apb_access_across_reset(1'b0, ADDR_STATUS, 32'h0, 3, rdata, error);
+    if (rdata !== 32'h0 || error !== 1'b0) begin
+      fail($sformatf("STATUS read across an APB reset gave 0x%08h pslverr %b, expected 0 and 0", rdata, error));
+    end
+    apb_expect(ADDR_STATUS, result_status());
     apb_access_across_reset(1'b1, ADDR_BASE, 32'h0003_0201, 5, rdata, error);
     if (rdata !== 32'h0 || error !== 1'b0) begin
       fail($sformatf("BASE write across an APB reset gave prdata 0x%08h pslverr %b, expected 0 and 0", rdata, error));
@@ -1430,7 +1845,7 @@ module im2col_tb;
     if (rdata !== 32'h0 || error !== 1'b1) begin
       fail($sformatf("unmapped read across an APB reset gave 0x%08h pslverr %b, expected 0 and 1", rdata, error));
     end
-    expect_status(OUTCOME_NONE, 1'b0);
+    expect_status(OUTCOME_NONE, 1'b0, 2'b01);
   endtask
 
   task automatic test_arbitration();
@@ -1711,6 +2126,7 @@ module im2col_tb;
     queue_writes(0, 64);
     tap_idle(4);
     bist_finish(bist_start, 1'b1);
+    apb_expect(ADDR_STATUS, result_status());
     wait (cycle > window_high);
     judge_bist_window();
     wait_writes(4000);
@@ -1757,6 +2173,7 @@ module im2col_tb;
     queue_writes(0, 64);
     tap_idle(4);
     bist_finish(bist_start, 1'b1, expected);
+    apb_expect(ADDR_STATUS, STATUS_BIST_DONE | STATUS_BIST_FAIL);
     wait (cycle > window_high);
     judge_bist_window();
     wait_writes(4000);
@@ -1772,6 +2189,7 @@ module im2col_tb;
     if (status !== {expected, 2'b01, 2'b01}) begin
       fail($sformatf("MBIST_STATUS 0x%07h after a TAP reset, expected 0x%07h", status, {expected, 2'b01, 2'b01}));
     end
+    apb_expect(ADDR_STATUS, STATUS_BIST_DONE | STATUS_BIST_FAIL);
 
     // a layer start during a second run is refused, and the second run
     // clears the flags until it ends with the same result
@@ -1792,6 +2210,7 @@ module im2col_tb;
     end
     bist_finish(bist_start, 1'b0, expected);
     apb_write(ADDR_CONTROL, 32'h2);
+    apb_expect(ADDR_STATUS, STATUS_BIST_DONE | STATUS_BIST_FAIL);
 
     // a core reset clears the result, and the outcome reads 0 for a run that ended
     core_reset_pulse(12);
@@ -1804,6 +2223,9 @@ module im2col_tb;
     expect_status(OUTCOME_NONE, 1'b1);
     apb_write(ADDR_CONTROL, 32'h2);
 
+    // the STATUS bits through polled runs and each reset alone, with the fault
+    check_bist_status();
+
     // a run with the macros that +ram_fault_next names failing alone, which
     // the memory models take in place of +ram_fault from +ram_fault_next_ns
     if (!$value$plusargs("ram_fault_next=%s", next_pattern) || next_pattern.len() == 0) begin
@@ -1839,6 +2261,8 @@ module im2col_tb;
 
   longint limit_ns = 400000;
   int seed = 1;
+  string fault_pattern = "";
+  bit test_finished = 1'b0;
 
   initial begin
     void'($value$plusargs("test=%s", test_name));
@@ -1856,6 +2280,12 @@ module im2col_tb;
     join_none
 
     $readmemh("tests/cases/tile.hex", tile);
+    if ($value$plusargs("ram_fault=%s", fault_pattern) && fault_pattern.len() > 0) begin
+      for (int m = 0; m < 24; m++) begin
+        fault_macros[m] = contains(macro_path(m), fault_pattern);
+      end
+    end
+    fault_expected = fault_macros != '0;
     for (int k = 0; k < SLICES; k++) begin
       armed[k] = 1'b0;
       case_count[k] = 0;
@@ -1891,10 +2321,13 @@ module im2col_tb;
       "bist_fault": test_bist_fault();
       "scan_shift_power": test_scan_shift_power();
       "capture_power": test_capture_power();
+      "bist_status": check_bist_status();
       default: fail($sformatf("unknown test %s", test_name));
     endcase
+    test_finished = 1'b1;
 
     quiet_cycles(50);
+    report_status_misses();
     $display("FIGURE cycles %0d", cycle);
     if (errors == 0) begin
       $display("BENCH PASS");
diff --git a/tb/reset_gate_tb.sv b/tb/reset_gate_tb.sv
index d15f1c1..812d772 100644
--- a/tb/reset_gate_tb.sv
+++ b/tb/reset_gate_tb.sv
@@ -6,8 +6,8 @@ module reset_gate_tb;
   localparam int VECTOR_BITS = 192;
   localparam int REPORTS = 20;
 
-  localparam logic [31:0] ID_VALUE = 32'h1C2C0100;
-  localparam logic [31:0] IDCODE_VALUE = 32'h10C2C001;
+  localparam logic [31:0] ID_VALUE = 32'h1C2C0101;
+  localparam logic [31:0] IDCODE_VALUE = 32'h20C2C001;
 
   // clocks: core 1.0 GHz, apb 200 MHz, tck 50 MHz, with unrelated phases
   logic clk = 1'b0;
@@ -254,6 +254,12 @@ module reset_gate_tb;
         if (data !== ID_VALUE) begin
           fail($sformatf("ID reads %h", data));
         end
+
+        // no BIST run here, so BIST_DONE and BIST_FAIL read 0 after every reset
+        apb_read(12'h008, data);
+        if (data[9:8] !== 2'b00) begin
+          fail($sformatf("STATUS reads %h, BIST_DONE and BIST_FAIL must read 0", data));
+        end
       end
       begin
         tap_move(1'b0, 1'b0, data[0]);
