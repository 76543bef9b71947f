--- a/rtl/top/alarm_cdc.sv
+++ b/rtl/top/alarm_cdc.sv
@@ -3,7 +3,9 @@
 // one handshake from the clk side, in which the read half enters reset first,
 // the write pointer is cleared only while the read half is in reset, and the
 // write half is released last. Updates that find the FIFO full are dropped
-// and counted, and the count leaves the alarm domain as a Gray code.
+// and counted, and the count leaves the alarm domain as a Gray code. While
+// hold is high the read half takes nothing, so the FIFO fills and further
+// updates are dropped and counted as above.
 module alarm_cdc (
     input  logic        alarm_clk,
     input  logic        alarm_rst_pre_n,
@@ -17,6 +19,7 @@
     input  logic        clk,
     input  logic        rst_pre_n,
     input  logic        rst_n,
+    input  logic        hold,
     output logic        upd_valid,
     output logic [11:0] upd_circuit,
     output logic [3:0]  upd_status
@@ -181,7 +184,7 @@
     end
 
     assign c_empty = rd_gray == c_wr_gray;
-    assign c_read = !read_rst_q && !c_req_q && !c_empty;
+    assign c_read = !read_rst_q && !c_req_q && !c_empty && !hold;
     assign rd_ptr_next = rd_ptr + 2'd1;
 
     // the read pointer is cleared once the write half has acknowledged
--- a/rtl/top/cfg_loader.sv
+++ b/rtl/top/cfg_loader.sv
@@ -2,9 +2,9 @@
 // of the 16 values has a pending bit, set by a host write to it and set for
 // all of them by a core reset and while the axi_clk domain is in reset; one
 // pending value is picked per cycle and read from the host registers in the
-// next, when it is sent. cfg_loaded rises once nothing is pending after a core reset and
-// stays up through an axi_clk reset; loaded also waits for the reload that
-// follows an axi_clk reset and feeds the core-ready status.
+// next, when it is sent. cfg_loaded and loaded rise once nothing is pending
+// after the last core or axi_clk reset, so a slice that is still initializing
+// waits for the reload that follows an axi_clk reset.
 module cfg_loader (
     input  logic            clk,
     input  logic            rst_n,
@@ -80,9 +80,9 @@
     end
 
     always_ff @(posedge clk) begin
-        if (!rst_n) begin
+        if (!rst_n || axi_in_reset) begin
             cfg_loaded_q <= 1'b0;
-        end else if (!axi_in_reset) begin
+        end else begin
             cfg_loaded_q <= cfg_loaded_q || (!any && !pick_q);
         end
     end
--- a/rtl/top/host_bridge.sv
+++ b/rtl/top/host_bridge.sv
@@ -4,7 +4,8 @@
 // requests are taken and responses handed over only at such edges. The clk
 // side serves one access at a time, sends slice accesses down the host pipe,
 // pops the top event FIFO for EVENT, and completes and drops an access when
-// the axi_clk side is reset meanwhile.
+// the axi_clk side is reset meanwhile. A slice access that has waited 64
+// cycles holds back the framer updates until it is answered.
 module host_bridge (
     input  logic        axi_clk,
     input  logic        axi_rst_pre_n,
@@ -44,7 +45,10 @@
     // clk side, top event FIFO
     output logic        evt_pop,
     input  logic        evt_ready,
-    input  logic [22:0] evt_word
+    input  logic [22:0] evt_word,
+
+    // clk side, to the alarm crossing
+    output logic        hold_updates
 );
 
     typedef enum logic [1:0] {
@@ -78,6 +82,7 @@
     logic [31:0] req_wdata_q;
     logic        rsp_error_q;
     logic [31:0] rsp_rdata_q;
+    logic [6:0]  wait_count;
 
     // request register, held for one axi_clk cycle
     always_ff @(posedge axi_clk) begin
@@ -161,6 +166,20 @@
         end
     end
 
+    // wait for the slice
+    // A framer that breaks its rate keeps the slice's update hold full, and
+    // updates go ahead of the host there, so after 64 cycles the crossing
+    // stops passing updates until the slice has answered.
+    always_ff @(posedge clk) begin
+        if (!rst_n || state != WAIT) begin
+            wait_count <= 7'd0;
+        end else if (!wait_count[6]) begin
+            wait_count <= wait_count + 7'd1;
+        end
+    end
+
+    assign hold_updates = wait_count[6];
+
     // response capture
     assign evt_pop = (state == POP) && evt_ready;
 
--- a/rtl/top/nightjar_oam.sv
+++ b/rtl/top/nightjar_oam.sv
@@ -246,6 +246,7 @@
     logic [11:0] upd_circuit;
     logic [3:0]  upd_status;
     logic [7:0]  stage_rst_n;
+    logic        hold_updates;
 
     host_bridge u_host_bridge (
         .axi_clk        (axi_clk),
@@ -278,7 +279,8 @@
         .pipe_rsp_rdata (rsp_rdata),
         .evt_pop        (host_pop),
         .evt_ready      (head_valid),
-        .evt_word       (head_word)
+        .evt_word       (head_word),
+        .hold_updates   (hold_updates)
     );
 
     irq_ctrl u_irq_ctrl (
@@ -355,6 +357,7 @@
         .clk              (clk),
         .rst_pre_n        (core_pre_n),
         .rst_n            (crossing_rst_n),
+        .hold             (hold_updates),
         .upd_valid        (upd_valid),
         .upd_circuit      (upd_circuit),
         .upd_status       (upd_status)
