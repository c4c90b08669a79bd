diff -ruN a/design.json b/design.json
--- a/design.json
+++ b/design.json
@@ -22,6 +22,7 @@
     "rtl/tmo_commit_sync.sv",
     "rtl/tmo_table_access.sv",
     "rtl/tmo_frame_store.sv",
+    "rtl/tmo_gamut_count.sv",
     "rtl/ictcp_tmo.sv"
   ],
   "inc": [],
diff -ruN a/rtl/ictcp_tmo.sv b/rtl/ictcp_tmo.sv
--- a/rtl/ictcp_tmo.sv
+++ b/rtl/ictcp_tmo.sv
@@ -106,6 +106,7 @@
   logic                 table_busy;
   logic                 table_error;
   logic [31:0]          table_rdata;
+  logic [20:0]          gamut_count;
   logic                 commit_start;
   logic                 table_post_write;
   logic                 table_post_read;
@@ -144,6 +145,7 @@
     .table_error       (table_error),
     .pix_in_reset      (pix_in_reset_apb),
     .table_rdata       (table_rdata),
+    .gamut_count       (gamut_count),
     .commit_start      (commit_start),
     .table_post_write  (table_post_write),
     .table_post_read   (table_post_read),
@@ -504,6 +506,20 @@
     .quo_o (chroma_ratio)
   );
 
+  // out-of-gamut count, from the ratio of cycle 37
+  tmo_gamut_count u_gamut_count (
+    .clk_pix          (clk_pix),
+    .rst_pix_n        (rst_pix_sync_n),
+    .apb_in_reset_pix (apb_in_reset_pix),
+    .valid_i          (valid_q[37-2]),
+    .user_i           (user_q[37-2]),
+    .r_i              (chroma_ratio),
+    .clk_apb          (clk_apb),
+    .rst_apb_n        (rst_apb_sync_n),
+    .pix_in_reset_apb (pix_in_reset_apb),
+    .count_o          (gamut_count)
+  );
+
   // soft knee, cycles 38 to 41
   logic [27:0] scaled_pair_37;
   logic [11:0] ct_out;
diff -ruN a/rtl/tmo_apb_regs.sv b/rtl/tmo_apb_regs.sv
--- a/rtl/tmo_apb_regs.sv
+++ b/rtl/tmo_apb_regs.sv
@@ -28,6 +28,7 @@
   input  wire         table_error,
   input  wire         pix_in_reset,
   input  wire [31:0]  table_rdata,
+  input  wire [20:0]  gamut_count,
 
   // commit and table requests
   output wire         commit_start,
@@ -51,7 +52,7 @@
   output wire [KNOTS*20-1:0]   knot_d_shadow
 );
 
-  localparam logic [31:0] ID_VALUE = 32'h544d_4f01;
+  localparam logic [31:0] ID_VALUE = 32'h544d_4f02;
   localparam logic [7:0] LATENCY_FIELD = LATENCY[7:0];
   localparam logic [5:0] KNOTS_FIELD = KNOTS[5:0];
 
@@ -64,6 +65,7 @@
   localparam logic [9:0] WORD_TABLE_WDATA = 10'h005;
   localparam logic [9:0] WORD_TABLE_READ = 10'h006;
   localparam logic [9:0] WORD_TABLE_RDATA = 10'h007;
+  localparam logic [9:0] WORD_GAMUT_COUNT = 10'h008;
   localparam logic [9:0] WORD_KNEE_START = 10'h060;
   localparam logic [9:0] WORD_KNEE_SHIFT = 10'h061;
   localparam logic [9:0] WORD_KNEE_GAIN = 10'h070;
@@ -86,6 +88,7 @@
   logic hit_table_wdata;
   logic hit_table_read;
   logic hit_table_rdata;
+  logic hit_gamut_count;
   logic hit_coef;
   logic hit_knee_start;
   logic hit_knee_shift;
@@ -103,6 +106,7 @@
   assign hit_table_wdata = word == WORD_TABLE_WDATA;
   assign hit_table_read = word == WORD_TABLE_READ;
   assign hit_table_rdata = word == WORD_TABLE_RDATA;
+  assign hit_gamut_count = word == WORD_GAMUT_COUNT;
   assign hit_coef = (apb_paddr[11:6] == 6'h04) && (apb_paddr[5:2] < 4'd9);
   assign hit_knee_start = word == WORD_KNEE_START;
   assign hit_knee_shift = word == WORD_KNEE_SHIFT;
@@ -110,7 +114,7 @@
   assign hit_knot = (apb_paddr[11:10] == 2'b01) && ({1'b0, knot_index} < 6'(KNOTS)) && (knot_field < 3'd6);
   assign hit_shadow = hit_coef | hit_knee_start | hit_knee_shift | hit_knee_gain | hit_knot;
   assign mapped = aligned & (hit_id | hit_config | hit_status | hit_commit | hit_table_addr | hit_table_wdata
-                             | hit_table_read | hit_table_rdata | hit_shadow);
+                             | hit_table_read | hit_table_rdata | hit_gamut_count | hit_shadow);
 
   // one select per shadow register, without the block decode
   logic [8:0]         coef_select;
@@ -358,7 +362,7 @@
   assign low_row = {32{block_line[0]}} & upper_line;
   assign knot_row = {KNOTS{block_line[1]}} & upper_line[KNOTS-1:0];
 
-  localparam int CONTROL_TERMS = 7;
+  localparam int CONTROL_TERMS = 8;
   localparam int COEF_BASE = CONTROL_TERMS;
   localparam int GAIN_BASE = COEF_BASE + 9;
   localparam int KNOT_BASE = GAIN_BASE + 17;
@@ -383,6 +387,8 @@
   assign term_value[5] = {20'd0, knee_start_q};
   assign term_select[6] = low_row[WORD_KNEE_SHIFT[7:3]] & lower_line[WORD_KNEE_SHIFT[2:0]];
   assign term_value[6] = {29'd0, knee_shift_q};
+  assign term_select[7] = low_row[WORD_GAMUT_COUNT[7:3]] & lower_line[WORD_GAMUT_COUNT[2:0]];
+  assign term_value[7] = {11'd0, gamut_count};
 
   for (genvar n = 0; n < 9; n++) begin : g_coef_term
     localparam int WORD = 'h40 + n;
diff -ruN a/rtl/tmo_gamut_count.sv b/rtl/tmo_gamut_count.sv
--- a/rtl/tmo_gamut_count.sv
+++ b/rtl/tmo_gamut_count.sv
@@ -0,0 +1,168 @@
+`default_nettype none
+
+// Out-of-gamut pixel count. In the pixel domain the count of valid pixels whose ratio r lies above 1.0 runs
+// from one start-of-frame pixel to the next; each finished frame's count goes to done_q, and held_q takes it
+// for a toggle handshake to the APB domain, which copies it into value_q. held_q changes only while no
+// transfer is in flight, so the APB end never copies a torn value. The pixel end is reset on clock edges,
+// from a two-stage copy of its synchronized reset, so that a reset never lands on the edge at which held_q
+// loads.
+module tmo_gamut_count (
+  // pixel end
+  input  wire        clk_pix,
+  input  wire        rst_pix_n,
+  input  wire        apb_in_reset_pix,
+  input  wire        valid_i,
+  input  wire        user_i,
+  input  wire [11:0] r_i,
+
+  // APB end
+  input  wire        clk_apb,
+  input  wire        rst_apb_n,
+  input  wire        pix_in_reset_apb,
+  output wire [20:0] count_o
+);
+
+  localparam logic [20:0] COUNT_MAX = '1;
+  localparam logic [11:0] R_ONE = 12'd1024;
+
+  logic        reset_n;
+  logic        outside_q;
+  logic        frame_start_q;
+  logic [20:0] count_q;
+  logic        open_q;
+  logic [20:0] done_q;
+  logic        fresh_q;
+  logic [20:0] held_q;
+  logic        request_q;
+  logic        acknowledge_sync;
+  logic        take;
+  logic        request_sync;
+  logic        acknowledge_q;
+  logic [20:0] value_q;
+
+  // pixel-end reset, asserted and released on clk_pix edges
+  tmo_sync #(
+    .WIDTH  (1),
+    .STAGES (2)
+  ) u_reset_sync (
+    .clk     (clk_pix),
+    .rst_n   (1'b1),
+    .clear_i (1'b0),
+    .d_i     (rst_pix_n),
+    .q_o     (reset_n)
+  );
+
+  // cycle 38
+  always_ff @(posedge clk_pix) begin
+    if (!reset_n) begin
+      outside_q <= 1'b0;
+      frame_start_q <= 1'b0;
+    end else begin
+      outside_q <= valid_i & (r_i > R_ONE);
+      frame_start_q <= valid_i & user_i;
+    end
+  end
+
+  // count of the frame in progress
+  always_ff @(posedge clk_pix) begin
+    if (!reset_n) begin
+      count_q <= '0;
+    end else if (frame_start_q) begin
+      count_q <= {20'd0, outside_q};
+    end else if (outside_q && count_q != COUNT_MAX) begin
+      count_q <= count_q + 21'd1;
+    end
+  end
+
+  always_ff @(posedge clk_pix) begin
+    if (!reset_n) begin
+      open_q <= 1'b0;
+    end else if (frame_start_q) begin
+      open_q <= 1'b1;
+    end
+  end
+
+  always_ff @(posedge clk_pix) begin
+    if (!reset_n) begin
+      done_q <= '0;
+    end else if (frame_start_q && open_q) begin
+      done_q <= count_q;
+    end
+  end
+
+  // transfer: a new count waits in done_q until the last one is acknowledged
+  assign take = fresh_q & (request_q == acknowledge_sync) & ~apb_in_reset_pix;
+
+  // While the APB domain is in reset the count is marked as new, so that it is sent once that domain is back
+  always_ff @(posedge clk_pix) begin
+    if (!reset_n) begin
+      fresh_q <= 1'b0;
+    end else if (apb_in_reset_pix || (frame_start_q && open_q)) begin
+      fresh_q <= 1'b1;
+    end else if (take) begin
+      fresh_q <= 1'b0;
+    end
+  end
+
+  always_ff @(posedge clk_pix) begin
+    if (take) begin
+      held_q <= done_q;
+    end
+  end
+
+  always_ff @(posedge clk_pix) begin
+    if (!reset_n) begin
+      request_q <= 1'b0;
+    end else if (apb_in_reset_pix) begin
+      request_q <= 1'b0;
+    end else if (take) begin
+      request_q <= ~request_q;
+    end
+  end
+
+  tmo_sync #(
+    .WIDTH  (1),
+    .STAGES (3)
+  ) u_acknowledge_sync (
+    .clk     (clk_pix),
+    .rst_n   (1'b1),
+    .clear_i (~reset_n | apb_in_reset_pix),
+    .d_i     (acknowledge_q),
+    .q_o     (acknowledge_sync)
+  );
+
+  // APB end
+  tmo_sync #(
+    .WIDTH  (1),
+    .STAGES (3)
+  ) u_request_sync (
+    .clk     (clk_apb),
+    .rst_n   (rst_apb_n),
+    .clear_i (pix_in_reset_apb),
+    .d_i     (request_q),
+    .q_o     (request_sync)
+  );
+
+  always_ff @(posedge clk_apb or negedge rst_apb_n) begin
+    if (!rst_apb_n) begin
+      acknowledge_q <= 1'b0;
+    end else if (pix_in_reset_apb) begin
+      acknowledge_q <= 1'b0;
+    end else begin
+      acknowledge_q <= request_sync;
+    end
+  end
+
+  always_ff @(posedge clk_apb or negedge rst_apb_n) begin
+    if (!rst_apb_n) begin
+      value_q <= '0;
+    end else if (!pix_in_reset_apb && request_sync != acknowledge_q) begin
+      value_q <= held_q;
+    end
+  end
+
+  assign count_o = value_q;
+
+endmodule
+
+`default_nettype wire
