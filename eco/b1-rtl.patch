diff --git a/rtl/quad/rxa_fifo_read.v b/rtl/quad/rxa_fifo_read.v
index e099d6d..6724448 100644
--- a/rtl/quad/rxa_fifo_read.v
+++ b/rtl/quad/rxa_fifo_read.v
@@ -30,7 +30,7 @@ module rxa_fifo_read (
     localparam [1:0] STREAM  = 2'd2;
 
     localparam [6:0] FILL_LOW_WORDS  = 7'd3;
-    localparam [6:0] FILL_HIGH_WORDS = 7'd32;
+    localparam [6:0] FILL_HIGH_WORDS = 7'd24;
 
     reg  [1:0] state;
     reg  [1:0] state_next;
diff --git a/rtl/quad/rxa_quad_read.v b/rtl/quad/rxa_quad_read.v
index b58052b..ce1beba 100644
--- a/rtl/quad/rxa_quad_read.v
+++ b/rtl/quad/rxa_quad_read.v
@@ -122,9 +122,10 @@ module rxa_quad_read (
     assign voted_boundary = vote(head_boundary);
     assign voted_next_os  = vote(next_os);
 
-    // Drop a voted ordered-set word behind the head in the same read. Every lane of the link
-    // sees the same vote, command and skip enable and drops the same word on the same edge.
-    assign skip_next = skip_en_q & voted_next_os;
+    // Drop a voted ordered-set word behind the head in the same read, except in the release
+    // read. Every lane of the link sees the same vote, command, skip enable and release and
+    // drops the same word on the same edge.
+    assign skip_next = skip_en_q & voted_next_os & ~release_q;
 
     // gather lane k's byte i into byte 4i + k
     integer byte_index;
diff --git a/rtl/top/rxa_cfg_regs.v b/rtl/top/rxa_cfg_regs.v
index c0fd713..2603cbf 100644
--- a/rtl/top/rxa_cfg_regs.v
+++ b/rtl/top/rxa_cfg_regs.v
@@ -34,7 +34,7 @@ module rxa_cfg_regs (
     input  wire [3:0]  drop_event,
     input  wire [3:0]  error_event,
 
-    // left unloaded for the respin's sticky flag
+    // flit lock losses for the L0 flag
     (* keep *)
     input  wire [3:0]  flit_lock_lost
 );
@@ -168,12 +168,21 @@ module rxa_cfg_regs (
         end
     end
 
-    // Bit 8 reads a tie kept as the respin's provision for a sticky flit-lock-loss flag.
-    wire events_spare;
+    // Hold a loss of flit lock in L0 in bit 8 until it is read. The tie cell that bit 8 read
+    // in A0 stays in place with its output open.
+    reg events_spare;
+
+    always @(posedge clk) begin
+        if (!rst_n) begin
+            events_spare <= 1'b0;
+        end else begin
+            events_spare <= (events_spare & ~events_read) | (|(flit_lock_lost & link_l0));
+        end
+    end
 
     (* keep *)
     TIELOx1_ASAP7_75t_R u_events_spare_tie (
-        .L (events_spare)
+        .L ()
     );
 
     // select the read data
