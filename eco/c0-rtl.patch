--- a/rtl/quad/rxa_hunter.v
+++ b/rtl/quad/rxa_hunter.v
@@ -5,6 +5,7 @@
 ) (
     input  wire         rx_clk,
     input  wire         rx_rst_n,
+    input  wire         scan_en,
     input  wire [126:0] window,
     input  wire         word_valid,
     input  wire [3:0]   lock_count,
@@ -66,11 +67,36 @@
 
     // Register the matches
     always @(posedge rx_clk) begin
-        match_marker <= marker_at & {HUNT_OFFSETS{allow_marker}};
-        match_complement <= complement_at & {HUNT_OFFSETS{allow_complement}};
         match_group <= scan_group;
     end
 
+    // Eight offsets share a gated clock, which runs only while a match of
+    // theirs is seen or held. Data words rarely match, and a group that
+    // holds no match and sees none keeps its zeros.
+    wire [HUNT_OFFSETS-1:0] marker_next = marker_at & {HUNT_OFFSETS{allow_marker}};
+    wire [HUNT_OFFSETS-1:0] complement_next = complement_at & {HUNT_OFFSETS{allow_complement}};
+
+    genvar group;
+    generate
+        for (group = 0; group < HUNT_OFFSETS / 8; group = group + 1) begin : g_match
+            wire match_clock;
+            wire match_seen = |marker_next[8 * group +: 8] || |complement_next[8 * group +: 8]
+                           || |match_marker[8 * group +: 8] || |match_complement[8 * group +: 8];
+
+            rxa_clock_gate u_match_gate (
+                .clk         (rx_clk),
+                .enable      (match_seen),
+                .test_enable (scan_en),
+                .gclk        (match_clock)
+            );
+
+            always @(posedge match_clock) begin
+                match_marker[8 * group +: 8] <= marker_next[8 * group +: 8];
+                match_complement[8 * group +: 8] <= complement_next[8 * group +: 8];
+            end
+        end
+    endgenerate
+
     always @(posedge rx_clk) begin
         if (!rx_rst_n) begin
             match_valid <= 1'b0;
--- a/rtl/quad/rxa_lane_fifo.v
+++ b/rtl/quad/rxa_lane_fifo.v
@@ -56,13 +56,33 @@
     end
 
     // Leave the tags without reset. The read side looks only at entries that the
-    // synchronized write pointer shows written.
-    always @(posedge rx_clk) begin
-        if (write) begin
-            tag_os[wbin[5:0]]       <= wr_os;
-            tag_boundary[wbin[5:0]] <= wr_boundary;
+    // synchronized write pointer shows written. Each eight entries share a
+    // gated clock, since an entry is written only once in 64 words.
+    genvar group;
+    genvar entry;
+    generate
+        for (group = 0; group < 8; group = group + 1) begin : g_tag_group
+            wire tag_clock;
+
+            rxa_clock_gate u_tag_gate (
+                .clk         (rx_clk),
+                .enable      (write && wbin[5:3] == group),
+                .test_enable (scan_en),
+                .gclk        (tag_clock)
+            );
+
+            for (entry = 8 * group; entry < 8 * group + 8; entry = entry + 1) begin : g_entry
+                localparam integer SLOT = entry % 8;
+
+                always @(posedge tag_clock) begin
+                    if (wbin[2:0] == SLOT[2:0]) begin
+                        tag_os[entry]       <= wr_os;
+                        tag_boundary[entry] <= wr_boundary;
+                    end
+                end
+            end
         end
-    end
+    endgenerate
 
     // gate the macro clocks
     rxa_clock_gate u_wclk_gate (
--- a/rtl/quad/rxa_lane_rx.v
+++ b/rtl/quad/rxa_lane_rx.v
@@ -5,6 +5,7 @@
 ) (
     input  wire        rx_clk,
     input  wire        rx_rst_n,
+    input  wire        scan_en,
     input  wire [63:0] rx_data,
     input  wire        rx_valid,
     input  wire [3:0]  lock_count,
@@ -144,6 +145,7 @@
     ) u_hunter (
         .rx_clk          (rx_clk),
         .rx_rst_n        (rx_rst_n),
+        .scan_en         (scan_en),
         .window          (window),
         .word_valid      (word_valid),
         .lock_count      (lock_count),
--- a/rtl/quad/rxa_quad.v
+++ b/rtl/quad/rxa_quad.v
@@ -118,6 +118,7 @@
             ) u_rx (
                 .rx_clk          (rx_clk),
                 .rx_rst_n        (rx_rst_n),
+                .scan_en         (scan_en),
                 .rx_data         (rx_data[64*lane +: 64]),
                 .rx_valid        (rx_valid[lane]),
                 .lock_count      (lock_count),
--- a/rtl/top/rxa_flit_path.v
+++ b/rtl/top/rxa_flit_path.v
@@ -119,6 +119,7 @@
             ) u_stage (
                 .core_clk         (core_clk),
                 .rst_n            (rst_n),
+                .scan_en          (scan_en),
                 .active           (link_active[link]),
                 .wide8            (link_wide8_all[link]),
                 .wide16           (link == 0 ? link_wide16 : 1'b0),
@@ -367,6 +368,7 @@
 
     rxa_reassembly u_reassembly (
         .core_clk        (core_clk),
+        .scan_en         (scan_en),
         .read_data       (read_data),
         .write_data      (write_data),
         .flit_data       (flit_data),
--- a/rtl/top/rxa_reassembly.v
+++ b/rtl/top/rxa_reassembly.v
@@ -2,6 +2,7 @@
 
 module rxa_reassembly (
     input  wire          core_clk,
+    input  wire          scan_en,
     input  wire [1023:0] read_data,
     input  wire [1023:0] write_data,
     input  wire [1023:0] flit_data,
@@ -30,15 +31,33 @@
 
     reg [1023:0] row0;
 
-    // load R0
+    // Load R0 on a gated clock. R0 holds in every cycle that neither reads a
+    // row nor follows the write data.
     wire [1023:0] row0_next = ({1024{row0_read}} & read_data)
-                            | ({1024{row0_follow}} & write_data)
-                            | ({1024{!row0_read && !row0_follow}} & row0);
+                            | ({1024{row0_follow}} & write_data);
+    wire          row0_clock;
 
-    always @(posedge core_clk) begin
+    rxa_clock_gate u_row0_gate (
+        .clk         (core_clk),
+        .enable      (row0_read || row0_follow),
+        .test_enable (scan_en),
+        .gclk        (row0_clock)
+    );
+
+    always @(posedge row0_clock) begin
         row0 <= row0_next;
     end
 
+    // Gate R1 too, since it holds while the second beat is out
+    wire row1_clock;
+
+    rxa_clock_gate u_row1_gate (
+        .clk         (core_clk),
+        .enable      (!take_second),
+        .test_enable (scan_en),
+        .gclk        (row1_clock)
+    );
+
     // Each output byte takes one fixed byte for the first beat and one for
     // the second. R1 takes the whole second beat together with the first,
     // from R0 and from the row that completes the flit, and holds it while
@@ -59,8 +78,8 @@
                                    | ({8{row1_write}} & write_data[8 * (SECOND - 128) +: 8]);
             end
 
-            always @(posedge core_clk) begin
-                row1 <= take_second ? row1 : second_next;
+            always @(posedge row1_clock) begin
+                row1 <= second_next;
             end
 
             // keep the read data one select level from the output
--- a/rtl/top/rxa_stage.v
+++ b/rtl/top/rxa_stage.v
@@ -5,6 +5,7 @@
 ) (
     input  wire          core_clk,
     input  wire          rst_n,
+    input  wire          scan_en,
     input  wire          active,
     input  wire          wide8,
     input  wire          wide16,
@@ -152,15 +153,31 @@
                             end
                         end
 
-                        always @(posedge core_clk) begin
-                            if (load_spill) begin
-                                spill <= aligned[64 * group +: 64];
-                            end
-                            if (load_main) begin
-                                main <= aligned[64 * group +: 64];
-                            end else if (from_spill) begin
-                                main <= spill;
-                            end
+                        wire spill_clock;
+                        wire main_clock;
+
+                        // Gate each word's clock with its load, because most
+                        // cycles of a wide link load no staging word.
+                        rxa_clock_gate u_spill_gate (
+                            .clk         (core_clk),
+                            .enable      (load_spill),
+                            .test_enable (scan_en),
+                            .gclk        (spill_clock)
+                        );
+
+                        rxa_clock_gate u_main_gate (
+                            .clk         (core_clk),
+                            .enable      (load_main || from_spill),
+                            .test_enable (scan_en),
+                            .gclk        (main_clock)
+                        );
+
+                        always @(posedge spill_clock) begin
+                            spill <= aligned[64 * group +: 64];
+                        end
+
+                        always @(posedge main_clock) begin
+                            main <= load_main ? aligned[64 * group +: 64] : spill;
                         end
                     end else begin : g_plain
                         always @(posedge core_clk) begin
@@ -171,10 +188,18 @@
                             end
                         end
 
-                        always @(posedge core_clk) begin
-                            if (load_main) begin
-                                main <= aligned[64 * group +: 64];
-                            end
+                        wire main_clock;
+
+                        // gate the word's clock with its load
+                        rxa_clock_gate u_main_gate (
+                            .clk         (core_clk),
+                            .enable      (load_main),
+                            .test_enable (scan_en),
+                            .gclk        (main_clock)
+                        );
+
+                        always @(posedge main_clock) begin
+                            main <= aligned[64 * group +: 64];
                         end
                     end
 
