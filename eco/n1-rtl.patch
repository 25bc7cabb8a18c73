--- a/rtl/quad/rxa_fifo_read.v
+++ b/rtl/quad/rxa_fifo_read.v
@@ -11,6 +11,7 @@
     input  wire        read,
     input  wire        skip_next,
     input  wire        voted_boundary,
+    input  wire [5:0]  skip_threshold,
     output wire        ready,
     output wire        has_word,
     output wire        has_two,
@@ -30,7 +31,6 @@
     localparam [1:0] STREAM  = 2'd2;
 
     localparam [6:0] FILL_LOW_WORDS  = 7'd3;
-    localparam [6:0] FILL_HIGH_WORDS = 7'd24;
 
     reg  [1:0] state;
     reg  [1:0] state_next;
@@ -179,7 +179,7 @@
             fill_high <= 1'b0;
         end else begin
             fill_low  <= (fill <= FILL_LOW_WORDS);
-            fill_high <= (fill > FILL_HIGH_WORDS);
+            fill_high <= (fill > {1'b0, skip_threshold});
         end
     end
 
--- a/rtl/quad/rxa_quad.v
+++ b/rtl/quad/rxa_quad.v
@@ -30,6 +30,7 @@
     input  wire         t2q_release,
     input  wire         t2q_read,
     input  wire         t2q_skip_en,
+    input  wire [5:0]   t2q_skip_threshold,
 
     output wire [255:0] q2t_data,
     output wire         q2t_valid,
@@ -164,6 +165,7 @@
         .t2q_release   (t2q_release),
         .t2q_read      (t2q_read),
         .t2q_skip_en   (t2q_skip_en),
+        .t2q_skip_threshold (t2q_skip_threshold),
         .wgray_sync    (wgray_sync),
         .tag_os        (tag_os),
         .tag_boundary  (tag_boundary),
--- a/rtl/quad/rxa_quad_read.v
+++ b/rtl/quad/rxa_quad_read.v
@@ -8,6 +8,7 @@
     input  wire         t2q_release,
     input  wire         t2q_read,
     input  wire         t2q_skip_en,
+    input  wire [5:0]   t2q_skip_threshold,
     input  wire [27:0]  wgray_sync,
     input  wire [255:0] tag_os,
     input  wire [255:0] tag_boundary,
@@ -30,6 +31,7 @@
     reg         flush_q;
     reg         read_q;
     reg         skip_en_q;
+    reg  [5:0]  skip_threshold_q;
 
     // Keep the registered release as a named net. The metal-only respin gates the early
     // removal with it.
@@ -70,6 +72,12 @@
         end
     end
 
+    // Reload the threshold copy every cycle. It takes no reset, so a soft reset of the quad
+    // leaves it as the top's register holds it.
+    always @(posedge core_clk) begin
+        skip_threshold_q <= t2q_skip_threshold;
+    end
+
     // run the lane read sides
     genvar lane;
     generate
@@ -87,6 +95,7 @@
                 .read           (read_go),
                 .skip_next      (skip_next),
                 .voted_boundary (voted_boundary),
+                .skip_threshold (skip_threshold_q),
                 .ready          (ready[lane]),
                 .has_word       (has_word[lane]),
                 .has_two        (has_two[lane]),
--- a/rtl/top/margay_rxa.v
+++ b/rtl/top/margay_rxa.v
@@ -134,6 +134,7 @@
     wire [7:0]    marker_interval;
     wire [15:0]   pol_override;
     wire [15:0]   pol_invert;
+    wire [5:0]    skip_threshold;
 
     // quads
     rxa_quad u_quad0 (
@@ -162,6 +163,7 @@
         .t2q_release         (t2q_release[0]),
         .t2q_read            (t2q_read[0]),
         .t2q_skip_en         (t2q_skip_en[0]),
+        .t2q_skip_threshold  (skip_threshold),
         .q2t_data            (quad_data[255:0]),
         .q2t_valid           (q2t_valid[0]),
         .q2t_skip            (q2t_skip[0]),
@@ -201,6 +203,7 @@
         .t2q_release         (t2q_release[1]),
         .t2q_read            (t2q_read[1]),
         .t2q_skip_en         (t2q_skip_en[1]),
+        .t2q_skip_threshold  (skip_threshold),
         .q2t_data            (quad_data[511:256]),
         .q2t_valid           (q2t_valid[1]),
         .q2t_skip            (q2t_skip[1]),
@@ -240,6 +243,7 @@
         .t2q_release         (t2q_release[2]),
         .t2q_read            (t2q_read[2]),
         .t2q_skip_en         (t2q_skip_en[2]),
+        .t2q_skip_threshold  (skip_threshold),
         .q2t_data            (quad_data[767:512]),
         .q2t_valid           (q2t_valid[2]),
         .q2t_skip            (q2t_skip[2]),
@@ -279,6 +283,7 @@
         .t2q_release         (t2q_release[3]),
         .t2q_read            (t2q_read[3]),
         .t2q_skip_en         (t2q_skip_en[3]),
+        .t2q_skip_threshold  (skip_threshold),
         .q2t_data            (quad_data[1023:768]),
         .q2t_valid           (q2t_valid[3]),
         .q2t_skip            (q2t_skip[3]),
@@ -393,6 +398,7 @@
         .marker_interval (marker_interval),
         .pol_override    (pol_override),
         .pol_invert      (pol_invert),
+        .skip_threshold  (skip_threshold),
         .lane_lock       (st_lane_lock),
         .link_up         (st_link_up),
         .flit_lock       (st_flit_lock),
--- a/rtl/top/rxa_cfg_parser.v
+++ b/rtl/top/rxa_cfg_parser.v
@@ -20,7 +20,7 @@
     output reg         cmd_write,
     output reg         cmd_read,
     output reg         cmd_error,
-    output reg  [11:0] cmd_select,
+    output reg  [12:0] cmd_select,
     output reg  [31:0] cmd_data,
     input  wire        read_valid,
     input  wire [31:0] read_data
@@ -31,6 +31,10 @@
     localparam [3:0] OP_RESPONSE = 4'h3;
 
     localparam SEL_LINK_CFG = 1;
+    localparam SEL_SKIP_CFG = 12;
+
+    localparam [5:0] SKIP_MIN = 6'd22;
+    localparam [5:0] SKIP_MAX = 6'd51;
 
     // capture each word taken
     wire take = in_valid & in_ready;
@@ -60,23 +64,24 @@
     end
 
     // decode the address
-    reg [11:0] address_select;
+    reg [12:0] address_select;
 
     always @(*) begin
         case (word[7:0])
-            8'h00:   address_select = 12'h001;
-            8'h01:   address_select = 12'h002;
-            8'h02:   address_select = 12'h004;
-            8'h03:   address_select = 12'h008;
-            8'h04:   address_select = 12'h010;
-            8'h08:   address_select = 12'h020;
-            8'h10:   address_select = 12'h040;
-            8'h11:   address_select = 12'h080;
-            8'h12:   address_select = 12'h100;
-            8'h13:   address_select = 12'h200;
-            8'h14:   address_select = 12'h400;
-            8'h18:   address_select = 12'h800;
-            default: address_select = 12'h000;
+            8'h00:   address_select = 13'h0001;
+            8'h01:   address_select = 13'h0002;
+            8'h02:   address_select = 13'h0004;
+            8'h03:   address_select = 13'h0008;
+            8'h04:   address_select = 13'h0010;
+            8'h08:   address_select = 13'h0020;
+            8'h10:   address_select = 13'h0040;
+            8'h11:   address_select = 13'h0080;
+            8'h12:   address_select = 13'h0100;
+            8'h13:   address_select = 13'h0200;
+            8'h14:   address_select = 13'h0400;
+            8'h18:   address_select = 13'h0800;
+            8'h0A:   address_select = 13'h1000;
+            default: address_select = 13'h0000;
         endcase
     end
 
@@ -105,20 +110,21 @@
 
     // parse the packet
     reg        write_pending;
-    reg [11:0] write_select;
+    reg [12:0] write_select;
     reg [7:0]  read_address;
 
     wire reserved_bifurcation = write_select[SEL_LINK_CFG] & word[2] & (word[1] | word[0]);
+    wire skip_out_of_range    = write_select[SEL_SKIP_CFG] & ((word[5:0] < SKIP_MIN) | (word[5:0] > SKIP_MAX));
 
     always @(posedge clk) begin
         if (!rst_n) begin
             write_pending <= 1'b0;
-            write_select  <= 12'd0;
+            write_select  <= 13'd0;
             read_address  <= 8'd0;
             cmd_write     <= 1'b0;
             cmd_read      <= 1'b0;
             cmd_error     <= 1'b0;
-            cmd_select    <= 12'd0;
+            cmd_select    <= 13'd0;
             cmd_data      <= 32'd0;
         end else begin
             cmd_write <= 1'b0;
@@ -139,7 +145,7 @@
                 end
             end else if (word_valid && write_pending) begin
                 write_pending <= 1'b0;
-                if (word_last && (|write_select) && !reserved_bifurcation) begin
+                if (word_last && (|write_select) && !reserved_bifurcation && !skip_out_of_range) begin
                     cmd_write  <= 1'b1;
                     cmd_select <= write_select;
                     cmd_data   <= word;
--- a/rtl/top/rxa_cfg_regs.v
+++ b/rtl/top/rxa_cfg_regs.v
@@ -8,7 +8,7 @@
     input  wire        cmd_write,
     input  wire        cmd_read,
     input  wire        cmd_error,
-    input  wire [11:0] cmd_select,
+    input  wire [12:0] cmd_select,
     input  wire [31:0] cmd_data,
     output reg         read_valid,
     output reg  [31:0] read_data,
@@ -24,6 +24,7 @@
     output reg  [7:0]  marker_interval,
     output reg  [15:0] pol_override,
     output reg  [15:0] pol_invert,
+    output reg  [5:0]  skip_threshold,
 
     // status and events
     input  wire [15:0] lane_lock,
@@ -46,10 +47,11 @@
     localparam SEL_LINK_COUNT = 6;
     localparam SEL_CFG_ERRORS = 10;
     localparam SEL_EVENTS     = 11;
+    localparam SEL_SKIP_CFG   = 12;
 
     localparam [31:0] BLOCK_ID = 32'h4D52_5841;
 
-    wire [11:0] write_select = cmd_select & {12{cmd_write}};
+    wire [12:0] write_select = cmd_select & {13{cmd_write}};
 
     // Keep the bifurcation decoded as well, written in the same cycle, so that the link
     // control starts each cycle from registered link masks. Bit 0 is x16, bit 1 an x8
@@ -95,6 +97,7 @@
             marker_interval <= 8'd32;
             pol_override    <= 16'd0;
             pol_invert      <= 16'd0;
+            skip_threshold  <= 6'd24;
         end else begin
             if (write_select[SEL_LINK_CFG]) begin
                 bifurcation <= cmd_data[2:0];
@@ -113,6 +116,9 @@
                 pol_override <= cmd_data[15:0];
                 pol_invert   <= cmd_data[31:16];
             end
+            if (write_select[SEL_SKIP_CFG]) begin
+                skip_threshold <= cmd_data[5:0];
+            end
         end
     end
 
@@ -186,7 +192,8 @@
     );
 
     // select the read data
-    wire [32 * 12 - 1:0] read_values = {
+    wire [32 * 13 - 1:0] read_values = {
+        {26'd0, skip_threshold},
         {23'd0, events_spare, events},
         {16'd0, error_count},
         {drop_count[3], flush_count[3]},
@@ -206,7 +213,7 @@
 
     always @(*) begin
         read_mux = 32'd0;
-        for (index = 0; index < 12; index = index + 1) begin
+        for (index = 0; index < 13; index = index + 1) begin
             read_mux = read_mux | (read_values[32 * index +: 32] & {32{cmd_select[index]}});
         end
     end
--- a/rtl/top/rxa_cfg_unit.v
+++ b/rtl/top/rxa_cfg_unit.v
@@ -25,6 +25,7 @@
     output wire [7:0]  marker_interval,
     output wire [15:0] pol_override,
     output wire [15:0] pol_invert,
+    output wire [5:0]  skip_threshold,
 
     // status and events
     input  wire [15:0] lane_lock,
@@ -40,7 +41,7 @@
     wire        cmd_write;
     wire        cmd_read;
     wire        cmd_error;
-    wire [11:0] cmd_select;
+    wire [12:0] cmd_select;
     wire [31:0] cmd_data;
     wire        read_valid;
     wire [31:0] read_data;
@@ -85,6 +86,7 @@
         .marker_interval (marker_interval),
         .pol_override    (pol_override),
         .pol_invert      (pol_invert),
+        .skip_threshold  (skip_threshold),
         .lane_lock       (lane_lock),
         .link_up         (link_up),
         .flit_lock       (flit_lock),
