diff --git a/rtl/ircr.v b/rtl/ircr.v
--- a/rtl/ircr.v
+++ b/rtl/ircr.v
@@ -169,6 +169,8 @@ module ircr #(
     wire [35:0]  cap_ram_addr;
     wire [31:0]  cap_ram_din;
 
+    wire         drop_pulse;
+
     ircr_capture u_capture (
         .clk               (clk),
         .clk_capture       (clk_capture),
@@ -190,6 +192,7 @@ module ircr #(
         .buffer_states     (buffer_states),
         .resync            (resync),
         .dropped           (dropped),
+        .drop_pulse        (drop_pulse),
         .read_men          (cap_men),
         .read_addr         (cap_addr),
         .ram_men           (cap_ram_men),
@@ -299,6 +302,7 @@ module ircr #(
         .preamble_lost      (preamble_lost),
         .resync             (resync),
         .dropped            (dropped),
+        .drop_pulse         (drop_pulse),
         .result_count       (result_count),
         .result_buffer      (result_buffer),
         .cycles             (cycles),
diff --git a/rtl/ircr_capture.v b/rtl/ircr_capture.v
--- a/rtl/ircr_capture.v
+++ b/rtl/ircr_capture.v
@@ -32,6 +32,7 @@ module ircr_capture (
     output wire [7:0]   buffer_states,
     output wire         resync,
     output wire [7:0]   dropped,
+    output wire         drop_pulse,
 
     input  wire [3:0]   read_men,
     input  wire [8:0]   read_addr,
@@ -157,6 +158,18 @@ module ircr_capture (
     assign resync  = resync_q;
     assign dropped = dropped_q;
 
+    // Every dropped zone, held for two cycles so that exactly one aclk edge
+    // takes it
+    reg drop_event_q;
+    reg drop_pulse_q;
+
+    always @(posedge clk) begin
+        drop_event_q <= early | late;
+        drop_pulse_q <= early | late | drop_event_q;
+    end
+
+    assign drop_pulse = drop_pulse_q;
+
     // Input stage
     reg        beat_valid;
     reg [1:0]  beat_buffer;
diff --git a/rtl/ircr_regs.v b/rtl/ircr_regs.v
--- a/rtl/ircr_regs.v
+++ b/rtl/ircr_regs.v
@@ -43,6 +43,7 @@
     input  wire         preamble_lost,
     input  wire         resync,
     input  wire [7:0]   dropped,
+    input  wire         drop_pulse,
     input  wire [2:0]   result_count,
     input  wire [1:0]   result_buffer,
     input  wire [19:0]  cycles,
@@ -51,7 +52,7 @@
 );
 
     localparam [31:0] ID_VALUE      = 32'h4952_4352;
-    localparam [7:0]  VERSION_VALUE = 8'd1;
+    localparam [7:0]  VERSION_VALUE = 8'd2;
 
     localparam [6:0] ID         = 7'h00;
     localparam [6:0] VERSION    = 7'h01;
@@ -68,6 +69,8 @@
 
     reg irq_enable;
     reg done;
+    reg drop_enable;
+    reg drop;
     reg valid_seen;
     reg window_waiting;
 
@@ -122,10 +125,10 @@
             case (index)
                 ID:         reply_rdata = ID_VALUE;
                 VERSION:    reply_rdata = {16'd0, VERSION_VALUE, LANES[7:0]};
-                CTRL:       reply_rdata = {30'd0, irq_enable, run};
+                CTRL:       reply_rdata = {29'd0, drop_enable, irq_enable, run};
                 STATUS:     reply_rdata = {8'd0, dropped, 3'd0, resync, preamble_lost, bist_active, valid, busy,
                                            buffer_states};
-                IRQ_STATUS: reply_rdata = {31'd0, done};
+                IRQ_STATUS: reply_rdata = {30'd0, drop, done};
                 THRESHOLD:  reply_rdata = threshold;
                 PHASE:      reply_rdata = {step, base};
                 WINDOW:     reply_rdata = {29'd0, window};
@@ -208,6 +211,7 @@
     wire release_write = (index == RELEASE) && byte_write[0] && access_wdata[0];
     wire done_clear    = (index == IRQ_STATUS) && byte_write[0] && access_wdata[0];
     wire done_set      = valid && !valid_seen;
+    wire drop_clear    = (index == IRQ_STATUS) && byte_write[0] && access_wdata[1];
 
     always @(posedge aclk) begin
         valid_seen <= valid;
@@ -217,8 +221,10 @@
         if (bus_reset) begin
             run             <= 1'b0;
             irq_enable      <= 1'b0;
+            drop_enable     <= 1'b0;
             release_request <= 1'b0;
             done            <= 1'b0;
+            drop            <= 1'b0;
             irq             <= 1'b0;
         end else begin
             if (core_reset_mark || run_clear) begin
@@ -228,7 +234,8 @@
             end
 
             if (ctrl_write) begin
-                irq_enable <= access_wdata[1];
+                irq_enable  <= access_wdata[1];
+                drop_enable <= access_wdata[2];
             end
 
             // A release acts only on results that this edge saw frozen. A completion at the
@@ -241,7 +248,14 @@
                 done <= 1'b0;
             end
 
-            irq <= done & irq_enable;
+            // A drop held over the edge of a clear wins, as a completion does
+            if (drop_pulse) begin
+                drop <= 1'b1;
+            end else if (drop_clear || core_reset_mark) begin
+                drop <= 1'b0;
+            end
+
+            irq <= (done & irq_enable) | (drop & drop_enable);
         end
     end
 
