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
