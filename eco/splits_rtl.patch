diff -ru a/rtl/qdec_extractor.sv b/rtl/qdec_extractor.sv
--- a/rtl/qdec_extractor.sv
+++ b/rtl/qdec_extractor.sv
@@ -36,7 +36,8 @@
   output logic        count_row,
   output logic        count_event,
   output logic        count_drop,
-  output logic        count_window
+  output logic        count_window,
+  output logic        count_split
 );
 
   localparam int PATCHES = 8;
@@ -185,11 +186,13 @@
       count_row <= 1'b0;
       count_drop <= 1'b0;
       count_window <= 1'b0;
+      count_split <= 1'b0;
       count_event <= 1'b0;
     end else begin
       count_row <= accept;
       count_drop <= write_valid && late;
       count_window <= close_push;
+      count_split <= row_fresh && split;
       count_event <= event_sent;
     end
   end
diff -ru a/rtl/qdec_regs.sv b/rtl/qdec_regs.sv
--- a/rtl/qdec_regs.sv
+++ b/rtl/qdec_regs.sv
@@ -28,15 +28,16 @@
   input  logic            count_pair,
   input  logic            count_drop,
   input  logic            count_window,
+  input  logic            count_split,
   input  logic [8*17-1:0] tile_status
 );
 
   localparam int TILES = 8;
-  localparam int COUNTERS = 5;
-  localparam logic [31:0] ID = {16'h51DC, 8'd1, 8'(SLOTS)};
+  localparam int COUNTERS = 6;
+  localparam logic [31:0] ID = {16'h51DC, 8'd2, 8'(SLOTS)};
 
   logic [COUNTERS-1:0]       count_step;
-  logic [COUNTERS-1:0][31:0] count;           // ROWS, EVENTS, PAIRS, DROPPED, WINDOWS
+  logic [COUNTERS-1:0][31:0] count;           // ROWS, EVENTS, PAIRS, DROPPED, WINDOWS, SPLITS
   logic [8*17-1:0]           status;          // local copy of tile_status
   logic [TILES-1:0][1:0]     tile_state;
   logic [TILES-1:0][6:0]     tile_rounds;
@@ -108,6 +109,7 @@
       12'h018: read_data = count[2];
       12'h01C: read_data = count[3];
       12'h020: read_data = count[4];
+      12'h024: read_data = count[5];
       12'h030: begin
         writable = 1'b1;
         select_bist_ctrl = 1'b1;
@@ -180,7 +182,7 @@
 
   // COUNTERS
 
-  assign count_step = {count_window, count_drop, count_pair, count_event, count_row};
+  assign count_step = {count_split, count_window, count_drop, count_pair, count_event, count_row};
 
   // A clear in the same cycle as an increment leaves the counter at zero.
   always_ff @(posedge clk) begin
diff -ru a/rtl/qdec_top.sv b/rtl/qdec_top.sv
--- a/rtl/qdec_top.sv
+++ b/rtl/qdec_top.sv
@@ -60,6 +60,7 @@
   logic                    count_pair;
   logic                    count_drop;
   logic                    count_window;
+  logic                    count_split;
 
   // Memory BIST
   logic                    bist_request;
@@ -263,6 +264,7 @@
     .count_pair    (count_pair),
     .count_drop    (count_drop),
     .count_window  (count_window),
+    .count_split   (count_split),
     .tile_status   (tile_status)
   );
 
@@ -314,7 +316,8 @@
     .count_row     (count_row),
     .count_event   (count_event),
     .count_drop    (count_drop),
-    .count_window  (count_window)
+    .count_window  (count_window),
+    .count_split   (count_split)
   );
 
   qdec_sram_64x28 u_previous_round (
