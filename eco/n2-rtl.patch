--- a/rtl/quad/rxa_lane_rx.v
+++ b/rtl/quad/rxa_lane_rx.v
@@ -39,6 +39,7 @@
     reg         align_invert;
     reg  [1:0]  settle;
     reg         follows_os;
+    reg         in_training;
     wire        found;
     wire [5:0]  found_offset;
     wire        found_invert;
@@ -103,7 +104,15 @@
     wire is_eios = aligned_word == EIOS_WORD;
     wire is_ts1 = aligned_word[15:0] == TS1_HEAD;
     wire is_ts2 = aligned_word[15:0] == TS2_HEAD;
-    wire is_os = is_skp | is_sds | is_eieos | is_eios | is_ts1 | is_ts2;
+    wire is_full_os = is_skp | is_sds | is_eieos | is_eios;
+    wire shows_os = is_full_os | is_ts1 | is_ts2;
+
+    // Tag a two-byte training-set match as an ordered set only inside a training group, after
+    // an EIEOS or another such word. Flit data matches it about once in 32,768 words, and such
+    // a word must stay data in the FIFO: it must neither make a boundary nor be removed by the
+    // quad vote. The status still shows it, as the two-byte rule has it.
+    wire group_ts = (is_ts1 | is_ts2) & in_training;
+    wire is_os = is_full_os | group_ts;
 
     // Each code bit is a plain OR because the classes exclude each other.
     wire [2:0] word_type = {is_eios | is_ts1 | is_ts2, is_sds | is_eieos | is_ts2, is_skp | is_eieos | is_ts1};
@@ -123,15 +132,17 @@
             wr_boundary <= 1'b0;
             os_type <= 3'd0;
             follows_os <= 1'b0;
+            in_training <= 1'b0;
         end else begin
             wr_en <= write_word;
             wr_os <= write_word & is_os;
             wr_boundary <= write_word & ~is_os & follows_os;
-            if (write_word & is_os) begin
+            if (write_word & shows_os) begin
                 os_type <= word_type;
             end
             if (aligned_valid) begin
                 follows_os <= is_os;
+                in_training <= is_eieos | group_ts;
             end
         end
     end
--- a/rtl/quad/rxa_quad_reset.v
+++ b/rtl/quad/rxa_quad_reset.v
@@ -36,8 +36,10 @@
     end
 
     // Feed the soft reset to the receive synchronizer's asynchronous input so that it acts
-    // while rx_clk is stopped. Both terms come from a pin or a flop and cannot glitch.
-    assign rx_arst_n = rst_n & ~soft_reset;
+    // while rx_clk is stopped. The core reset holds the receive domain until the core side
+    // has left reset, because the settings bundle takes the top's reset values only on the
+    // second core edge of a rst_n pulse. Every term comes from a pin or a flop and cannot glitch.
+    assign rx_arst_n = rst_n & ~soft_reset & core_rst_n;
 
     rxa_reset_sync u_rx_reset (
         .clk        (rx_clk),
