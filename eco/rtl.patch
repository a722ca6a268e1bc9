--- a/rtl/rpu_ahb_regs.sv
+++ b/rtl/rpu_ahb_regs.sv
@@ -29,7 +29,7 @@
     output logic [1:0]  start_pulse
 );
 
-    localparam logic [31:0] ID_VALUE = 32'h5250_5531;
+    localparam logic [31:0] ID_VALUE = 32'h5250_5532;
 
     localparam int REG_ID        = 0;
     localparam int REG_START     = 1;
@@ -40,6 +40,8 @@
     localparam int REG_SATURATED = 6;
     localparam int REG_DEPTH     = 7;
 
+    localparam logic [9:0] WORD_SNAPCLR = 10'h008;
+
     localparam int WORD_BITS = 21;
 
     // FABRIC SIDE
@@ -48,6 +50,7 @@
     logic        mapped;
     logic [1:0]  lanes;
     logic        write_valid_q;
+    logic        clear_write_q;  // SNAPCLR data phase
     logic [2:0]  write_reg_q;
     logic [1:0]  write_lanes_q;  // byte lanes 0 and 1
     logic [7:0]  read_select_q;
@@ -63,6 +66,8 @@
     logic [1:0]  start_new;
     logic        refused_clear;
     logic        snapshot_write;
+    logic        snapclr_write;
+    logic        request_write;
 
     logic [1:0]  queued_q, queued_d;
     logic [1:0]  command_q, command_d;
@@ -82,6 +87,9 @@
     logic [31:0] status_value;
 
     logic        snap_want_q, snap_want_d;
+    logic        want_clear_q, want_clear_d;
+    logic        snap_clear_q, snap_clear_d;
+    logic [2:0]  settle_q;  // hclk cycles left before a request after hresetn
     logic        snap_req_q, snap_req_d;
     logic        snap_valid_q, snap_valid_d;
     logic        launch_snap;
@@ -118,11 +126,13 @@
     always_ff @(posedge hclk) begin
         if (!hresetn) begin
             write_valid_q <= 1'b0;
+            clear_write_q <= 1'b0;
             write_reg_q   <= 3'd0;
             write_lanes_q <= 2'd0;
             read_select_q <= 8'd0;
         end else begin
             write_valid_q <= take & ahb_hwrite & mapped;
+            clear_write_q <= take & ahb_hwrite & (ahb_haddr[11:2] == WORD_SNAPCLR);
             write_reg_q   <= ahb_haddr[4:2];
             write_lanes_q <= lanes;
             read_select_q <= (take & ~ahb_hwrite & mapped) ? (8'd1 << ahb_haddr[4:2]) : 8'd0;
@@ -135,6 +145,8 @@
     assign refused_clear  = write_valid_q && write_reg_q == 3'(REG_STATUS) && write_lanes_q[1] &&
                             ahb_hwdata[8];
     assign snapshot_write = write_valid_q && write_reg_q == 3'(REG_SNAPSHOT);
+    assign snapclr_write  = clear_write_q;
+    assign request_write  = snapshot_write | snapclr_write;
 
     // CROSSINGS INTO HCLK
     // The handshake synchronizers are never reset. They keep tracking the far
@@ -252,28 +264,33 @@
 
     // SNAPSHOT REQUEST
     // A write during a snapshot leaves valid low and asks again once the current
-    // handshake is over. A compute reset aborts the handshake, which is then
-    // raised again.
-    assign launch_snap = ~snap_req_q & ~snap_ack_sync & snap_want_q & ~compute_reset;
+    // handshake is over, with a clear if any of the writes was SNAPCLR. A compute
+    // reset aborts the handshake, which is then raised again with its clear.
+    assign launch_snap = ~snap_req_q & ~snap_ack_sync & snap_want_q & ~compute_reset & (settle_q == 3'd0);
     assign snap_done   = snap_req_q & snap_ack_sync & ~compute_reset;
 
     always_comb begin
-        snap_want_d  = snap_want_q | snapshot_write;
+        snap_want_d  = snap_want_q | request_write;
+        want_clear_d = want_clear_q | snapclr_write;
+        snap_clear_d = snap_clear_q;
         snap_req_d   = snap_req_q;
         snap_valid_d = snap_valid_q;
         if (compute_reset) begin
             snap_req_d = 1'b0;
             if (snap_req_q) begin
-                snap_want_d = 1'b1;
+                snap_want_d  = 1'b1;
+                want_clear_d = want_clear_q | snap_clear_q | snapclr_write;
             end
         end else if (launch_snap) begin
-            snap_want_d = snapshot_write;
-            snap_req_d  = 1'b1;
+            snap_want_d  = request_write;
+            want_clear_d = snapclr_write;
+            snap_clear_d = want_clear_q;
+            snap_req_d   = 1'b1;
         end else if (snap_done) begin
             snap_req_d   = 1'b0;
             snap_valid_d = ~snap_want_q;
         end
-        if (snapshot_write) begin
+        if (request_write) begin
             snap_valid_d = 1'b0;
         end
     end
@@ -281,15 +298,35 @@
     always_ff @(posedge hclk) begin
         if (!hresetn) begin
             snap_want_q  <= 1'b0;
+            want_clear_q <= 1'b0;
             snap_req_q   <= 1'b0;
             snap_valid_q <= 1'b0;
         end else begin
             snap_want_q  <= snap_want_d;
+            want_clear_q <= want_clear_d;
             snap_req_q   <= snap_req_d;
             snap_valid_q <= snap_valid_d;
         end
     end
 
+    // A request cut by hresetn may still be acknowledged after the reset, so no
+    // request is raised until that acknowledge has crossed and fallen.
+    always_ff @(posedge hclk) begin
+        if (!hresetn) begin
+            settle_q <= 3'd7;
+        end else if (settle_q != 3'd0) begin
+            settle_q <= settle_q - 3'd1;
+        end
+    end
+
+    // The clear bit crosses with the request and has no reset. It changes only
+    // at a launch, when the request and its synchronized acknowledge are both
+    // low, so a fabric reset in mid-handshake never moves it while the compute
+    // side may sample it.
+    always_ff @(posedge hclk) begin
+        snap_clear_q <= snap_clear_d;
+    end
+
     always_ff @(posedge hclk) begin
         if (!hresetn) begin
             snap_records_q   <= 32'd0;
@@ -331,6 +368,8 @@
     logic        word_ack_sync;
     logic        snap_req_sync;
     logic        snap_prev_q;
+    logic        snap_take;
+    logic        snap_clear;
 
     logic        done_q;
     logic        conflict_q;
@@ -426,12 +465,22 @@
         end
     end
 
+    // The copy edge is the one at which the synchronized request rises.
+    assign snap_take  = handshake_rst_n & snap_req_sync & ~snap_prev_q;
+    assign snap_clear = snap_take & snap_clear_q;
+
+    // A clear restarts each counter at the increment of its own edge.
     always_ff @(posedge clk) begin
         if (!rst_n) begin
             records_q         <= 32'd0;
             conflicts_q       <= 32'd0;
             saturated_count_q <= 32'd0;
             depth_count_q     <= 32'd0;
+        end else if (snap_clear) begin
+            records_q         <= {31'd0, done_q};
+            conflicts_q       <= {31'd0, conflict_q};
+            saturated_count_q <= {31'd0, saturated_q};
+            depth_count_q     <= {31'd0, depth_q};
         end else begin
             if (done_q && !(&records_q)) begin
                 records_q <= records_q + 32'd1;
@@ -474,7 +523,7 @@
     end
 
     always_ff @(posedge clk) begin
-        if (handshake_rst_n && snap_req_sync && !snap_prev_q) begin
+        if (snap_take) begin
             hold_records_q   <= records_q;
             hold_conflicts_q <= conflicts_q;
             hold_saturated_q <= saturated_count_q;
@@ -482,4 +531,14 @@
         end
     end
 
+    // CLEAR BIT CHECK
+    // The clear bit may change only while no request is in flight, so it holds
+    // still whenever the compute side can sample it.
+    always @(posedge hclk) begin
+        if (hresetn && snap_clear_d != snap_clear_q) begin
+            assert (!snap_req_q && !snap_ack_sync)
+                else $error("registers: the snapshot clear bit moved while a request is in flight");
+        end
+    end
+
 endmodule
