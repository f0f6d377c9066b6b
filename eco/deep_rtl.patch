diff -ruN a/rtl/qdec_bist.sv b/rtl/qdec_bist.sv
--- a/rtl/qdec_bist.sv
+++ b/rtl/qdec_bist.sv
@@ -1,18 +1,18 @@
-// March C- memory test of the previous-round macro and the eight pair banks in parallel.
+// March C- memory test of the eighteen macros in parallel.
 module qdec_bist (
-  input  logic       clk,
-  input  logic       rst,
-  input  logic       start,
-  output logic       busy,
-  output logic       done,
-  output logic [8:0] fail,
-  output logic       bist_enable,
-  output logic       bist_ce_small,
-  output logic       bist_ce_bank,
-  output logic       bist_we,
-  output logic [7:0] bist_addr,
-  output logic       bist_data,
-  input  logic [8:0] mismatch         // registered beside each macro
+  input  logic        clk,
+  input  logic        rst,
+  input  logic        start,
+  output logic        busy,
+  output logic        done,
+  output logic [17:0] fail,
+  output logic        bist_enable,
+  output logic        bist_ce_small,    // the 64-word macros
+  output logic        bist_ce_bank,
+  output logic        bist_we,
+  output logic [7:0]  bist_addr,
+  output logic        bist_data,
+  input  logic [17:0] mismatch          // registered beside each macro
 );
 
   logic       active;                 // an operation is issued this cycle
@@ -124,14 +124,14 @@
     if (rst) begin
       busy <= 1'b0;
       done <= 1'b0;
-      fail <= 9'd0;
+      fail <= 18'd0;
       tail <= 3'd0;
     end else begin
       tail <= {tail[1:0], finish};
       if (start) begin
         busy <= 1'b1;
         done <= 1'b0;
-        fail <= 9'd0;
+        fail <= 18'd0;
       end else begin
         fail <= fail | mismatch;
         if (tail[2]) begin
diff -ruN a/rtl/qdec_collector.sv b/rtl/qdec_collector.sv
--- a/rtl/qdec_collector.sv
+++ b/rtl/qdec_collector.sv
@@ -1,54 +1,58 @@
-// Pair writes into the eight banks, with four window regions in each bank.
+// Pair writes into the sixteen banks, with eight window regions for each tile in two banks.
 module qdec_collector (
-  input  logic            clk,
-  input  logic            rst,
+  input  logic             clk,
+  input  logic             rst,
   // tile outputs
-  input  logic [7:0]      pair_valid,
-  input  logic [8*25-1:0] pair_data,
-  input  logic [7:0]      pair_last,
-  output logic [7:0]      window_done,         // pair_last, two cycles late
+  input  logic [7:0]       pair_valid,
+  input  logic [8*25-1:0]  pair_data,
+  input  logic [7:0]       pair_last,
+  output logic [7:0]       window_done,         // pair_last, two cycles late
   // regions
-  input  logic [7:0]      reserve,             // evt_last sent to the tile
-  output logic [7:0]      region_free,
-  output logic [7:0]      head_done,
-  output logic [8*7-1:0]  head_count,
+  input  logic [7:0]       reserve,             // evt_last sent to the tile
+  output logic [7:0]       region_free,
+  output logic [7:0]       head_done,
+  output logic [8*7-1:0]   head_count,
+  output logic [7:0]       head_upper,          // head region in the tile's second bank
   // readout port
-  input  logic            read_valid,
-  input  logic [2:0]      read_bank,
-  input  logic [5:0]      read_index,
-  output logic            read_grant,
-  input  logic            release_region,
-  input  logic [2:0]      release_bank,
-  // banks
-  output logic [7:0]      bank_ce,
-  output logic [7:0]      bank_we,
-  output logic [8*8-1:0]  bank_addr,
-  output logic [8*32-1:0] bank_wdata,
-  output logic            idle
+  input  logic             read_valid,
+  input  logic [2:0]       read_tile,
+  input  logic [5:0]       read_index,
+  output logic             read_grant,
+  input  logic             release_region,
+  input  logic [2:0]       release_tile,
+  // banks, two per tile
+  output logic [15:0]      bank_ce,
+  output logic [15:0]      bank_we,
+  output logic [16*8-1:0]  bank_addr,
+  output logic [16*32-1:0] bank_wdata,
+  output logic             idle
 );
 
-  localparam int BANKS = 8;
-  localparam int REGIONS = 4;
+  localparam int TILES = 8;
+  localparam int REGIONS = 8;
 
-  logic [BANKS-1:0]                  capture_valid;
-  logic [BANKS-1:0][24:0]            capture_data;
-  logic [BANKS-1:0]                  capture_last;
-  logic [BANKS-1:0]                  write_valid;
-  logic [BANKS-1:0][24:0]            write_data;
-  logic [BANKS-1:0][1:0]             fill_region;
-  logic [BANKS-1:0][1:0]             head_region;
-  logic [BANKS-1:0][2:0]             used;        // regions reserved
-  logic [BANKS-1:0][2:0]             next_used;
-  logic [BANKS-1:0][6:0]             fill_count;  // pairs of the window being matched
-  logic [BANKS-1:0][REGIONS-1:0][6:0] count;
-  logic [BANKS-1:0][REGIONS-1:0]     done;
-  logic [BANKS-1:0]                  read_here;
-  logic [BANKS-1:0]                  release_here;
+  logic [TILES-1:0]                  capture_valid;
+  logic [TILES-1:0][24:0]            capture_data;
+  logic [TILES-1:0]                  capture_last;
+  logic [TILES-1:0]                  write_valid;
+  logic [TILES-1:0][24:0]            write_data;
+  logic [TILES-1:0][2:0]             fill_region;
+  logic [TILES-1:0][2:0]             head_region;
+  logic [TILES-1:0][3:0]             used;        // regions reserved
+  logic [TILES-1:0][3:0]             next_used;
+  logic [TILES-1:0][6:0]             fill_count;  // pairs of the window being matched
+  logic [TILES-1:0][REGIONS-1:0][6:0] count;
+  logic [TILES-1:0][REGIONS-1:0]     done;
+  logic [TILES-1:0]                  read_here;
+  logic [TILES-1:0]                  release_here;
+  logic [TILES-1:0]                  read_blocked;
+  logic [2*TILES-1:0]                bank_write;
+  logic [2*TILES-1:0]                bank_read;
 
   // TILE OUTPUT REGISTERS
 
   // The tile outputs are captured beside the tile and registered again
-  // beside the bank, because a bank can lie across the neighbouring tile.
+  // beside the banks, because a bank can lie across the neighbouring tile.
   always_ff @(posedge clk) begin
     if (rst) begin
       capture_valid <= '0;
@@ -64,33 +68,44 @@
   end
 
   always_ff @(posedge clk) begin
-    for (int k = 0; k < BANKS; k++) begin
+    for (int k = 0; k < TILES; k++) begin
       capture_data[k] <= pair_data[25*k +: 25];
       write_data[k] <= capture_data[k];
     end
   end
 
-  for (genvar k = 0; k < BANKS; k++) begin : g_bank
+  for (genvar k = 0; k < TILES; k++) begin : g_tile
 
-    assign read_here[k] = read_valid && read_bank == 3'(k);
-    assign release_here[k] = release_region && release_bank == 3'(k);
+    assign read_here[k] = read_valid && read_tile == 3'(k);
+    assign release_here[k] = release_region && release_tile == 3'(k);
 
-    // BANK PORT
+    // BANK PORTS
 
-    // The pair write goes first. A read that meets it is not granted and
-    // the readout repeats it in the next cycle.
-    assign bank_ce[k] = write_valid[k] || read_here[k];
-    assign bank_we[k] = write_valid[k];
-    assign bank_addr[8*k +: 8] = write_valid[k] ? {fill_region[k], fill_count[k][5:0]} : {head_region[k], read_index};
-    assign bank_wdata[32*k +: 32] = {7'd0, write_data[k]};
+    // Regions 0 to 3 lie in bank 2k and regions 4 to 7 in bank 2k + 1. The
+    // pair write goes first. A read that meets it in the same bank is not
+    // granted and the readout repeats it in the next cycle.
+    assign read_blocked[k] = write_valid[k] && fill_region[k][2] == head_region[k][2];
+
+    for (genvar half = 0; half < 2; half++) begin : g_half
+      localparam int J = 2 * k + half;
+
+      assign bank_write[J] = write_valid[k] && fill_region[k][2] == 1'(half);
+      assign bank_read[J] = read_here[k] && head_region[k][2] == 1'(half);
+      assign bank_ce[J] = bank_write[J] || bank_read[J];
+      assign bank_we[J] = bank_write[J];
+      assign bank_addr[8*J +: 8] = bank_write[J] ? {fill_region[k][1:0], fill_count[k][5:0]} : {head_region[k][1:0], read_index};
+      assign bank_wdata[32*J +: 32] = {7'd0, write_data[k]};
+    end
 
     // REGIONS
 
+    // Regions are taken and read in order, so one pointer of each kind
+    // serves both banks of the tile.
     always_ff @(posedge clk) begin
       if (rst) begin
-        fill_region[k] <= 2'd0;
-        head_region[k] <= 2'd0;
-        used[k] <= 3'd0;
+        fill_region[k] <= 3'd0;
+        head_region[k] <= 3'd0;
+        used[k] <= 4'd0;
         fill_count[k] <= 7'd0;
         done[k] <= '0;
       end else begin
@@ -102,11 +117,11 @@
         end
         if (window_done[k]) begin
           done[k][fill_region[k]] <= 1'b1;
-          fill_region[k] <= fill_region[k] + 2'd1;
+          fill_region[k] <= fill_region[k] + 3'd1;
         end
         if (release_here[k]) begin
           done[k][head_region[k]] <= 1'b0;
-          head_region[k] <= head_region[k] + 2'd1;
+          head_region[k] <= head_region[k] + 3'd1;
         end
         used[k] <= next_used[k];
       end
@@ -115,9 +130,9 @@
     always_comb begin
       next_used[k] = used[k];
       if (reserve[k] && !release_here[k]) begin
-        next_used[k] = used[k] + 3'd1;
+        next_used[k] = used[k] + 4'd1;
       end else if (release_here[k] && !reserve[k]) begin
-        next_used[k] = used[k] - 3'd1;
+        next_used[k] = used[k] - 4'd1;
       end
     end
 
@@ -127,7 +142,7 @@
       if (rst) begin
         region_free[k] <= 1'b1;
       end else begin
-        region_free[k] <= next_used[k] != 3'(REGIONS);
+        region_free[k] <= next_used[k] != 4'(REGIONS);
       end
     end
 
@@ -139,10 +154,11 @@
 
     assign head_done[k] = done[k][head_region[k]];
     assign head_count[7*k +: 7] = count[k][head_region[k]];
+    assign head_upper[k] = head_region[k][2];
 
   end
 
-  assign read_grant = read_valid && !write_valid[read_bank];
+  assign read_grant = read_valid && !read_blocked[read_tile];
 
   always_ff @(posedge clk) begin
     idle <= used == '0 && capture_valid == '0 && capture_last == '0 && write_valid == '0 && window_done == '0;
diff -ruN a/rtl/qdec_readout.sv b/rtl/qdec_readout.sv
--- a/rtl/qdec_readout.sv
+++ b/rtl/qdec_readout.sv
@@ -1,42 +1,65 @@
-// Bank reads in close order, coordinate widening and the correction stream.
+// Close queue, bank reads in close order, coordinate widening and the correction stream.
 module qdec_readout (
-  input  logic            clk,
-  input  logic            rst,
+  input  logic             clk,
+  input  logic             rst,
   // close queue
-  input  logic            close_push,
-  input  logic [2:0]      close_patch,
-  input  logic [15:0]     close_base,
-  output logic            close_room,
+  input  logic             close_push,
+  input  logic [2:0]       close_patch,
+  input  logic [15:0]      close_base,
+  output logic             close_room,
+  // close queue memory
+  output logic             queue_ce,
+  output logic             queue_we,
+  output logic [5:0]       queue_addr,
+  output logic [20:0]      queue_wdata,
+  /* verilator lint_off UNUSEDSIGNAL */
+  input  logic [20:0]      queue_rdata,     // bits 20 and 19 are written as zero
+  /* verilator lint_on UNUSEDSIGNAL */
   // regions
-  input  logic [7:0]      head_done,
-  input  logic [8*7-1:0]  head_count,
-  output logic            read_valid,
-  output logic [2:0]      read_bank,
-  output logic [5:0]      read_index,
-  input  logic            read_grant,
-  output logic            release_region,
-  output logic [2:0]      release_bank,
-  input  logic [8*32-1:0] bank_rdata,
+  input  logic [7:0]       head_done,
+  input  logic [8*7-1:0]   head_count,
+  input  logic [7:0]       head_upper,
+  output logic             read_valid,
+  output logic [2:0]       read_tile,
+  output logic [5:0]       read_index,
+  input  logic             read_grant,
+  output logic             release_region,
+  output logic [2:0]       release_tile,
+  input  logic [16*32-1:0] bank_rdata,
   // correction stream
-  output logic            cor_tvalid,
-  output logic [63:0]     cor_tdata,
-  output logic            cor_tlast,
-  input  logic            cor_tready,
-  output logic            count_pair,
-  output logic            idle
+  output logic             cor_tvalid,
+  output logic [63:0]      cor_tdata,
+  output logic             cor_tlast,
+  input  logic             cor_tready,
+  output logic             count_pair,
+  output logic             idle
 );
 
-  localparam int QUEUE_DEPTH = 16;
+  localparam int STAGE_DEPTH = 16;
+  localparam int MEMORY_DEPTH = 64;
+  localparam int QUEUE_DEPTH = STAGE_DEPTH + MEMORY_DEPTH;
+  localparam int RESERVED = 7;             // pushes that a row read now may still make
   localparam int WORD_DEPTH = 4;
 
   // Close queue
   logic        push_valid;
   logic [2:0]  push_patch;
   logic [15:0] push_base;
-  logic [18:0] queue_head;
-  logic        queue_empty;
-  logic        queue_full;
-  logic [4:0]  queue_count;
+  logic [18:0] stage_head;
+  logic        stage_empty;
+  logic        stage_full;
+  logic [4:0]  stage_count;
+  logic        stage_pop;                  // written into the queue memory
+  logic [6:0]  write_pointer;              // top bit counts the wraps
+  logic [6:0]  read_pointer;
+  logic [6:0]  memory_count;
+  logic        memory_empty;
+  logic        memory_full;
+  logic        memory_read;
+  logic        read_pending;               // queue memory word arrives this cycle
+  logic        head_valid;
+  logic [18:0] head_descriptor;
+  logic [6:0]  queue_count;                // head register not counted
   logic        queue_pop;
   logic [2:0]  head_patch;
   logic [15:0] head_base;
@@ -54,6 +77,8 @@
   logic        fetch_valid;
   logic        fetch_last;
   logic [2:0]  fetch_patch;
+  logic        fetch_upper;
+  logic [3:0]  fetch_bank;
   logic [15:0] fetch_base;
   logic [24:0] fetch_pair;
 
@@ -99,48 +124,109 @@
 
   qdec_fifo #(
     .WIDTH (19),
-    .DEPTH (QUEUE_DEPTH)
+    .DEPTH (STAGE_DEPTH)
   ) u_queue (
     .clk       (clk),
     .rst       (rst),
     .push      (push_valid),
     .push_data ({push_patch, push_base}),
-    .pop       (queue_pop),
-    .head      (queue_head),
-    .empty     (queue_empty),
-    .full      (queue_full),
-    .count     (queue_count)
+    .pop       (stage_pop),
+    .head      (stage_head),
+    .empty     (stage_empty),
+    .full      (stage_full),
+    .count     (stage_count)
   );
 
-  // Room comes from a register and counts the queue and the push register,
-  // but no pops. The extractor reads a row only with room, and decides the
-  // row's pushes three and four cycles after the read. Rows are read at least
-  // two cycles apart, so the pushes that the room has not yet counted are
-  // the last of the row read three rows before, those of the two rows read
-  // before, and the two of this row. The flush walk starts after the rows'
-  // last push and pushes at most once a cycle. Room for seven pushes
-  // therefore never lets the queue overflow, which the assertion checks.
+  // QUEUE MEMORY
+
+  // The register stage writes into the memory whenever it can, and the
+  // write has priority over the read of the next descriptor. The stage thus
+  // holds more than one entry only while the memory is full.
+  assign memory_count = write_pointer - read_pointer;
+  assign memory_empty = write_pointer == read_pointer;
+  assign memory_full = write_pointer == {~read_pointer[6], read_pointer[5:0]};
+  assign stage_pop = !stage_empty && !memory_full;
+
+  // The next descriptor is read ahead into the head register, so that the
+  // memory's clock-to-output time meets only that register.
+  assign memory_read = !stage_pop && !memory_empty && !read_pending && (!head_valid || queue_pop);
+
+  assign queue_ce = stage_pop || memory_read;
+  assign queue_we = stage_pop;
+  assign queue_addr = stage_pop ? write_pointer[5:0] : read_pointer[5:0];
+  assign queue_wdata = {2'd0, stage_head};
+
+  always_ff @(posedge clk) begin
+    if (rst) begin
+      write_pointer <= 7'd0;
+      read_pointer <= 7'd0;
+      read_pending <= 1'b0;
+    end else begin
+      if (stage_pop) begin
+        write_pointer <= write_pointer + 7'd1;
+      end
+      if (memory_read) begin
+        read_pointer <= read_pointer + 7'd1;
+      end
+      read_pending <= memory_read;
+    end
+  end
+
+  // HEAD REGISTER
+
+  // A read is issued only when the head register is empty or taken in that
+  // cycle, so a word never arrives while the register is still full.
+  always_ff @(posedge clk) begin
+    if (rst) begin
+      head_valid <= 1'b0;
+    end else if (read_pending) begin
+      head_valid <= 1'b1;
+    end else if (queue_pop) begin
+      head_valid <= 1'b0;
+    end
+  end
+
+  always_ff @(posedge clk) begin
+    if (read_pending) begin
+      head_descriptor <= queue_rdata[18:0];
+    end
+  end
+
+  assign head_patch = head_descriptor[18:16];
+  assign head_base = head_descriptor[15:0];
+
+  // ROOM
+
+  // Room comes from a register and counts the register stage, the memory,
+  // a read in flight and the push register, but not the head register,
+  // which the readout holds like its active window. The extractor reads a
+  // row only with room, and decides the row's pushes three and four cycles
+  // after the read. Rows are read at least two cycles apart, so the pushes
+  // that the room has not yet counted are the last of the row read three
+  // rows before, those of the two rows read before, and the two of this
+  // row. The flush walk starts after the rows' last push and pushes at most
+  // once a cycle. Room for seven pushes therefore never lets the queue
+  // overflow, which the assertion checks.
+  assign queue_count = 7'(stage_count) + memory_count + 7'(read_pending);
+
   always_ff @(posedge clk) begin
     if (rst) begin
       close_room <= 1'b0;
     end else if (push_valid) begin
-      close_room <= queue_count <= 5'(QUEUE_DEPTH - 8);
+      close_room <= queue_count <= 7'(QUEUE_DEPTH - RESERVED - 1);
     end else begin
-      close_room <= queue_count <= 5'(QUEUE_DEPTH - 7);
+      close_room <= queue_count <= 7'(QUEUE_DEPTH - RESERVED);
     end
   end
 
-  assert property (@(posedge clk) disable iff (rst !== 1'b0) !(push_valid && queue_full));
-
-  assign head_patch = queue_head[18:16];
-  assign head_base = queue_head[15:0];
+  assert property (@(posedge clk) disable iff (rst !== 1'b0) !(push_valid && stage_full && !stage_pop));
 
   // WINDOW READ
 
   // The head descriptor is taken at once, and the reads wait for the done
   // bit of its region. The region's done bit and count are registered from
   // the bank's side, and are ignored in the cycle after a new descriptor.
-  assign queue_pop = !active && !queue_empty;
+  assign queue_pop = !active && head_valid;
 
   always_ff @(posedge clk) begin
     if (rst) begin
@@ -178,7 +264,7 @@
   // flight, so a word is never lost while cor_tready is low.
   assign last_read = index == window_last;
   assign read_valid = active && window_done && ({2'b0, fetch_valid} + word_count) < 3'(WORD_DEPTH);
-  assign read_bank = window_patch;
+  assign read_tile = window_patch;
   assign read_index = index[5:0];
 
   // The region is freed in the cycle after its last read, before any new
@@ -192,7 +278,7 @@
   end
 
   always_ff @(posedge clk) begin
-    release_bank <= window_patch;
+    release_tile <= window_patch;
   end
 
   // READ DATA
@@ -209,11 +295,13 @@
     if (read_grant) begin
       fetch_last <= last_read;
       fetch_patch <= window_patch;
+      fetch_upper <= head_upper[window_patch];
       fetch_base <= window_base;
     end
   end
 
-  assign fetch_pair = bank_rdata[32*fetch_patch +: 25];
+  assign fetch_bank = {fetch_patch, fetch_upper};
+  assign fetch_pair = bank_rdata[32*fetch_bank +: 25];
 
   /* verilator lint_off PINCONNECTEMPTY */
   qdec_fifo #(
@@ -300,7 +388,7 @@
   end
 
   always_ff @(posedge clk) begin
-    idle <= !push_valid && queue_empty && !active && !release_region && !fetch_valid && word_empty && !out_valid;
+    idle <= !push_valid && stage_empty && memory_empty && !read_pending && !head_valid && !active && !release_region && !fetch_valid && word_empty && !out_valid;
   end
 
 endmodule
diff -ruN a/rtl/qdec_regs.sv b/rtl/qdec_regs.sv
--- a/rtl/qdec_regs.sv
+++ b/rtl/qdec_regs.sv
@@ -22,7 +22,7 @@
   input  logic            flush_pending,
   input  logic            bist_busy,
   input  logic            bist_done,
-  input  logic [8:0]      bist_fail,
+  input  logic [17:0]     bist_fail,
   input  logic            count_row,
   input  logic            count_event,
   input  logic            count_pair,
@@ -34,7 +34,7 @@
 
   localparam int TILES = 8;
   localparam int COUNTERS = 6;
-  localparam logic [31:0] ID = {16'h51DC, 8'd2, 8'(SLOTS)};
+  localparam logic [31:0] ID = {16'h51DC, 8'd3, 8'(SLOTS)};
 
   logic [COUNTERS-1:0]       count_step;
   logic [COUNTERS-1:0][31:0] count;           // ROWS, EVENTS, PAIRS, DROPPED, WINDOWS, SPLITS
@@ -45,6 +45,7 @@
   logic [TILES-1:0][7:0]     tile_max;
   logic [TILES-1:0]          tile_matching;
   logic [TILES-1:0]          tile_loading;
+  logic [TILES-1:0]          store_fail;      // either bank of tile k
   logic [2:0]                tile_index;
   logic [31:0]               read_data;
   logic                      mapped;
@@ -81,6 +82,14 @@
     end
   end
 
+  // BIST FAILS
+
+  always_comb begin
+    for (int k = 0; k < TILES; k++) begin
+      store_fail[k] = bist_fail[1+2*k] || bist_fail[2+2*k];
+    end
+  end
+
   // READ DECODE
 
   assign tile_index = req_addr[4:2];
@@ -114,8 +123,9 @@
         writable = 1'b1;
         select_bist_ctrl = 1'b1;
       end
-      12'h034: read_data = {7'd0, bist_fail, 13'd0, |bist_fail, bist_done, bist_busy};
+      12'h034: read_data = {6'd0, bist_fail[17], store_fail, bist_fail[0], 13'd0, |bist_fail, bist_done, bist_busy};
       12'h038: read_data = {16'd0, tile_loading, tile_matching};
+      12'h03C: read_data = {14'd0, bist_fail};
       12'h040, 12'h044, 12'h048, 12'h04C, 12'h050, 12'h054, 12'h058, 12'h05C:
         read_data = {8'd0, tile_cycles[tile_index], 1'b0, tile_rounds[tile_index], 6'd0, tile_state[tile_index]};
       12'h060, 12'h064, 12'h068, 12'h06C, 12'h070, 12'h074, 12'h078, 12'h07C:
diff -ruN a/rtl/qdec_sram_64x21.sv b/rtl/qdec_sram_64x21.sv
--- a/rtl/qdec_sram_64x21.sv
+++ b/rtl/qdec_sram_64x21.sv
@@ -0,0 +1,64 @@
+// Close queue macro with its BIST multiplexer and read compare.
+module qdec_sram_64x21 (
+  input  logic        clk,
+  input  logic        ce,
+  input  logic        we,
+  input  logic [5:0]  addr,
+  input  logic [20:0] wdata,
+  output logic [20:0] rdata,
+  input  logic        bist_enable,
+  input  logic        bist_ce,
+  input  logic        bist_we,
+  input  logic [5:0]  bist_addr,
+  input  logic        bist_data,
+  output logic        bist_mismatch
+);
+
+  logic        macro_ce;
+  logic        macro_we;
+  logic [5:0]  macro_addr;
+  logic [20:0] macro_wdata;
+  logic        march_enable;           // controller outputs, registered here
+  logic        march_ce;
+  logic        march_we;
+  logic [5:0]  march_addr;
+  logic        march_data;
+  logic        compare;                // BIST read data arrives this cycle
+  logic        expect_value;
+
+  // BIST MULTIPLEXER
+
+  // The controller's outputs cross the die, so they are registered again
+  // beside the macro and every BIST operation reaches it one cycle later.
+  always_ff @(posedge clk) begin
+    march_enable <= bist_enable;
+    march_ce <= bist_ce;
+    march_we <= bist_we;
+    march_addr <= bist_addr;
+    march_data <= bist_data;
+  end
+
+  assign macro_ce = march_enable ? march_ce : ce;
+  assign macro_we = march_enable ? march_we : we;
+  assign macro_addr = march_enable ? march_addr : addr;
+  assign macro_wdata = march_enable ? {21{march_data}} : wdata;
+
+  fakeram7_64x21 u_macro (
+    .clk     (clk),
+    .ce_in   (macro_ce),
+    .we_in   (macro_we),
+    .addr_in (macro_addr),
+    .wd_in   (macro_wdata),
+    .rd_out  (rdata)
+  );
+
+  // READ COMPARE
+
+  // On a BIST read the data bit carries the expected background.
+  always_ff @(posedge clk) begin
+    compare <= march_enable && march_ce && !march_we;
+    expect_value <= march_data;
+    bist_mismatch <= compare && rdata != {21{expect_value}};
+  end
+
+endmodule
diff -ruN a/rtl/qdec_top.sv b/rtl/qdec_top.sv
--- a/rtl/qdec_top.sv
+++ b/rtl/qdec_top.sv
@@ -1,4 +1,4 @@
-// Surface-code matching decoder with eight matcher tiles and nine SRAMs.
+// Surface-code matching decoder with eight matcher tiles and eighteen SRAMs.
 module qdec_top (
   input  logic        clk,
   input  logic        rst_n,
@@ -29,6 +29,7 @@
 
   localparam int SLOTS = 64;               // equal to the tile's default
   localparam int TILES = 8;
+  localparam int BANKS = 16;
 
   // Resets
   logic                    core_reset_n;
@@ -67,14 +68,14 @@
   logic                    bist_start;
   logic                    bist_busy;
   logic                    bist_done;
-  logic [8:0]              bist_fail;
+  logic [17:0]             bist_fail;
   logic                    bist_enable;
   logic                    bist_ce_small;
   logic                    bist_ce_bank;
   logic                    bist_we;
   logic [7:0]              bist_addr;
   logic                    bist_data;
-  logic [8:0]              bist_mismatch;
+  logic [17:0]             bist_mismatch;       // previous round, banks 0 to 15, close queue
 
   // Previous-round memory
   logic                    memory_ce;
@@ -92,6 +93,11 @@
   logic [2:0]              close_patch;
   logic [15:0]             close_base;
   logic                    close_room;
+  logic                    queue_ce;
+  logic                    queue_we;
+  logic [5:0]              queue_addr;
+  logic [20:0]             queue_wdata;
+  logic [20:0]             queue_rdata;
 
   // Tile ports, top side
   logic [TILES-1:0]        evt_valid;
@@ -110,17 +116,18 @@
   logic [TILES-1:0]        region_free;
   logic [TILES-1:0]        head_done;
   logic [TILES*7-1:0]      head_count;
+  logic [TILES-1:0]        head_upper;
   logic                    read_valid;
-  logic [2:0]              read_bank;
+  logic [2:0]              read_tile;
   logic [5:0]              read_index;
   logic                    read_grant;
   logic                    release_region;
-  logic [2:0]              release_bank;
-  logic [TILES-1:0]        bank_ce;
-  logic [TILES-1:0]        bank_we;
-  logic [TILES*8-1:0]      bank_addr;
-  logic [TILES*32-1:0]     bank_wdata;
-  logic [TILES*32-1:0]     bank_rdata;
+  logic [2:0]              release_tile;
+  logic [BANKS-1:0]        bank_ce;
+  logic [BANKS-1:0]        bank_we;
+  logic [BANKS*8-1:0]      bank_addr;
+  logic [BANKS*32-1:0]     bank_wdata;
+  logic [BANKS*32-1:0]     bank_rdata;
 
   // Unit status
   logic                    extractor_idle;          // registered in each unit
@@ -396,12 +403,13 @@
     .region_free    (region_free),
     .head_done      (head_done),
     .head_count     (head_count),
+    .head_upper     (head_upper),
     .read_valid     (read_valid),
-    .read_bank      (read_bank),
+    .read_tile      (read_tile),
     .read_index     (read_index),
     .read_grant     (read_grant),
     .release_region (release_region),
-    .release_bank   (release_bank),
+    .release_tile   (release_tile),
     .bank_ce        (bank_ce),
     .bank_we        (bank_we),
     .bank_addr      (bank_addr),
@@ -409,23 +417,41 @@
     .idle           (collector_idle)
   );
 
-  for (genvar k = 0; k < TILES; k++) begin : g_bank
+  // Bank j serves tile j / 2, regions 0 to 3 for j even and 4 to 7 for j odd.
+  for (genvar j = 0; j < BANKS; j++) begin : g_bank
     qdec_sram_256x32 u_bank (
       .clk           (clk),
-      .ce            (bank_ce[k]),
-      .we            (bank_we[k]),
-      .addr          (bank_addr[8*k +: 8]),
-      .wdata         (bank_wdata[32*k +: 32]),
-      .rdata         (bank_rdata[32*k +: 32]),
+      .ce            (bank_ce[j]),
+      .we            (bank_we[j]),
+      .addr          (bank_addr[8*j +: 8]),
+      .wdata         (bank_wdata[32*j +: 32]),
+      .rdata         (bank_rdata[32*j +: 32]),
       .bist_enable   (bist_enable),
       .bist_ce       (bist_ce_bank),
       .bist_we       (bist_we),
       .bist_addr     (bist_addr),
       .bist_data     (bist_data),
-      .bist_mismatch (bist_mismatch[1+k])
+      .bist_mismatch (bist_mismatch[1+j])
     );
   end
 
+  // CLOSE QUEUE MEMORY
+
+  qdec_sram_64x21 u_queue_memory (
+    .clk           (clk),
+    .ce            (queue_ce),
+    .we            (queue_we),
+    .addr          (queue_addr),
+    .wdata         (queue_wdata),
+    .rdata         (queue_rdata),
+    .bist_enable   (bist_enable),
+    .bist_ce       (bist_ce_small),
+    .bist_we       (bist_we),
+    .bist_addr     (bist_addr[5:0]),
+    .bist_data     (bist_data),
+    .bist_mismatch (bist_mismatch[17])
+  );
+
   // READOUT
 
   qdec_readout u_readout (
@@ -435,14 +461,20 @@
     .close_patch    (close_patch),
     .close_base     (close_base),
     .close_room     (close_room),
+    .queue_ce       (queue_ce),
+    .queue_we       (queue_we),
+    .queue_addr     (queue_addr),
+    .queue_wdata    (queue_wdata),
+    .queue_rdata    (queue_rdata),
     .head_done      (head_done),
     .head_count     (head_count),
+    .head_upper     (head_upper),
     .read_valid     (read_valid),
-    .read_bank      (read_bank),
+    .read_tile      (read_tile),
     .read_index     (read_index),
     .read_grant     (read_grant),
     .release_region (release_region),
-    .release_bank   (release_bank),
+    .release_tile   (release_tile),
     .bank_rdata     (bank_rdata),
     .cor_tvalid     (cor_tvalid),
     .cor_tdata      (cor_tdata),
