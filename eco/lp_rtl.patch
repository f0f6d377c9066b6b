diff -ru a/rtl/qdec_apb_bridge.sv b/rtl/qdec_apb_bridge.sv
--- a/rtl/qdec_apb_bridge.sv
+++ b/rtl/qdec_apb_bridge.sv
@@ -2,6 +2,7 @@
 module qdec_apb_bridge (
   input  logic        pclk,
   input  logic        preset,
+  input  logic        test_enable,         // scan_en or test_mode, for both clocks
   input  logic        apb_psel,
   input  logic        apb_penable,
   input  logic        apb_pwrite,
@@ -41,6 +42,10 @@
   logic        respond;
   logic [31:0] hold_rdata;
   logic        hold_error;
+  logic        transfer_clk;
+  logic        response_clk;
+  logic        request_clk;
+  logic        hold_clk;
 
   // APB HALF
 
@@ -65,20 +70,34 @@
   end
 
   // Transfer capture
-  always_ff @(posedge pclk) begin
-    if (setup_phase) begin
-      apb_write <= apb_pwrite;
-      apb_addr <= apb_paddr;
-      apb_wdata <= apb_pwdata;
-    end
+  qdec_clock_gate #(
+    .DRIVE (3)
+  ) u_gate_transfer (
+    .clk         (pclk),
+    .enable      (setup_phase),
+    .test_enable (test_enable),
+    .gated_clk   (transfer_clk)
+  );
+
+  always_ff @(posedge transfer_clk) begin
+    apb_write <= apb_pwrite;
+    apb_addr <= apb_paddr;
+    apb_wdata <= apb_pwdata;
   end
 
   // Response capture, qualified by the synchronized acknowledge
-  always_ff @(posedge pclk) begin
-    if (take_response) begin
-      apb_prdata <= hold_rdata;
-      apb_error <= hold_error;
-    end
+  qdec_clock_gate #(
+    .DRIVE (4)
+  ) u_gate_response (
+    .clk         (pclk),
+    .enable      (take_response),
+    .test_enable (test_enable),
+    .gated_clk   (response_clk)
+  );
+
+  always_ff @(posedge response_clk) begin
+    apb_prdata <= hold_rdata;
+    apb_error <= hold_error;
   end
 
   // The reset is asserted without waiting for pclk, so the ready flop is
@@ -124,12 +143,19 @@
   end
 
   // Request capture, qualified by the synchronized request
-  always_ff @(posedge clk) begin
-    if (open_request) begin
-      req_write <= apb_write;
-      req_addr <= apb_addr;
-      req_wdata <= apb_wdata;
-    end
+  qdec_clock_gate #(
+    .DRIVE (3)
+  ) u_gate_request (
+    .clk         (clk),
+    .enable      (open_request),
+    .test_enable (test_enable),
+    .gated_clk   (request_clk)
+  );
+
+  always_ff @(posedge request_clk) begin
+    req_write <= apb_write;
+    req_addr <= apb_addr;
+    req_wdata <= apb_wdata;
   end
 
   // The register file is not asked while the core is in reset, and a
@@ -138,11 +164,18 @@
   // the hold register keeps them while the acknowledge is high.
   assign req_valid = issue && !core_rst;
 
-  always_ff @(posedge clk) begin
-    if (respond) begin
-      hold_rdata <= core_rst ? 32'd0 : resp_rdata;
-      hold_error <= core_rst || resp_error;
-    end
+  qdec_clock_gate #(
+    .DRIVE (4)
+  ) u_gate_hold (
+    .clk         (clk),
+    .enable      (respond),
+    .test_enable (test_enable),
+    .gated_clk   (hold_clk)
+  );
+
+  always_ff @(posedge hold_clk) begin
+    hold_rdata <= core_rst ? 32'd0 : resp_rdata;
+    hold_error <= core_rst || resp_error;
   end
 
 endmodule
diff -ru a/rtl/qdec_bist.sv b/rtl/qdec_bist.sv
--- a/rtl/qdec_bist.sv
+++ b/rtl/qdec_bist.sv
@@ -2,6 +2,7 @@
 module qdec_bist (
   input  logic       clk,
   input  logic       rst,
+  input  logic       test_enable,     // scan_en or test_mode
   input  logic       start,
   output logic       busy,
   output logic       done,
@@ -35,6 +36,8 @@
   logic       next_write_value;
   logic [7:0] next_addr;
   logic [2:0] tail;                   // last read still on its way
+  logic       sequencer_enable;
+  logic       sequencer_clk;
 
   // ELEMENT DECODE
 
@@ -71,7 +74,19 @@
     end
   end
 
-  always_ff @(posedge clk) begin
+  // The sequencer holds its state while it is idle and no start comes.
+  assign sequencer_enable = rst || start || active;
+
+  qdec_clock_gate #(
+    .DRIVE (2)
+  ) u_gate_sequencer (
+    .clk         (clk),
+    .enable      (sequencer_enable),
+    .test_enable (test_enable),
+    .gated_clk   (sequencer_clk)
+  );
+
+  always_ff @(posedge sequencer_clk) begin
     if (rst) begin
       active <= 1'b0;
       element <= 3'd0;
diff -ru a/rtl/qdec_collector.sv b/rtl/qdec_collector.sv
--- a/rtl/qdec_collector.sv
+++ b/rtl/qdec_collector.sv
@@ -2,6 +2,7 @@
 module qdec_collector (
   input  logic            clk,
   input  logic            rst,
+  input  logic            test_enable,         // scan_en or test_mode
   // tile outputs
   input  logic [7:0]      pair_valid,
   input  logic [8*25-1:0] pair_data,
@@ -35,6 +36,7 @@
   logic [BANKS-1:0]                  capture_last;
   logic [BANKS-1:0]                  write_valid;
   logic [BANKS-1:0][24:0]            write_data;
+  /* verilator lint_off MULTIDRIVEN */
   logic [BANKS-1:0][1:0]             fill_region;
   logic [BANKS-1:0][1:0]             head_region;
   logic [BANKS-1:0][2:0]             used;        // regions reserved
@@ -42,6 +44,7 @@
   logic [BANKS-1:0][6:0]             fill_count;  // pairs of the window being matched
   logic [BANKS-1:0][REGIONS-1:0][6:0] count;
   logic [BANKS-1:0][REGIONS-1:0]     done;
+  /* verilator lint_on MULTIDRIVEN */
   logic [BANKS-1:0]                  read_here;
   logic [BANKS-1:0]                  release_here;
 
@@ -86,11 +89,24 @@
 
     // REGIONS
 
-    always_ff @(posedge clk) begin
+    logic region_enable;
+    logic region_clk;
+
+    assign region_enable = rst || write_valid[k] || window_done[k] || release_here[k];
+
+    qdec_clock_gate #(
+      .DRIVE (2)
+    ) u_gate_region (
+      .clk         (clk),
+      .enable      (region_enable),
+      .test_enable (test_enable),
+      .gated_clk   (region_clk)
+    );
+
+    always_ff @(posedge region_clk) begin
       if (rst) begin
         fill_region[k] <= 2'd0;
         head_region[k] <= 2'd0;
-        used[k] <= 3'd0;
         fill_count[k] <= 7'd0;
         done[k] <= '0;
       end else begin
@@ -108,6 +124,13 @@
           done[k][head_region[k]] <= 1'b0;
           head_region[k] <= head_region[k] + 2'd1;
         end
+      end
+    end
+
+    always_ff @(posedge clk) begin
+      if (rst) begin
+        used[k] <= 3'd0;
+      end else begin
         used[k] <= next_used[k];
       end
     end
@@ -131,10 +154,21 @@
       end
     end
 
-    always_ff @(posedge clk) begin
-      if (window_done[k]) begin
-        count[k][fill_region[k]] <= fill_count[k];
-      end
+    // One gate serves the four counts of the bank, so the region select
+    // stays in front of them.
+    logic count_clk;
+
+    qdec_clock_gate #(
+      .DRIVE (3)
+    ) u_gate_count (
+      .clk         (clk),
+      .enable      (window_done[k]),
+      .test_enable (test_enable),
+      .gated_clk   (count_clk)
+    );
+
+    always_ff @(posedge count_clk) begin
+      count[k][fill_region[k]] <= fill_count[k];
     end
 
     assign head_done[k] = done[k][head_region[k]];
diff -ru a/rtl/qdec_distributor.sv b/rtl/qdec_distributor.sv
--- a/rtl/qdec_distributor.sv
+++ b/rtl/qdec_distributor.sv
@@ -2,6 +2,7 @@
 module qdec_distributor (
   input  logic            clk,
   input  logic            rst,
+  input  logic            test_enable,     // scan_en or test_mode
   // window items
   input  logic            item_valid,
   input  logic [2:0]      item_patch,
@@ -48,15 +49,16 @@
       .WIDTH (15),
       .DEPTH (DEPTH)
     ) u_fifo (
-      .clk       (clk),
-      .rst       (rst),
-      .push      (push[k]),
-      .push_data (item_data),
-      .pop       (pop[k]),
-      .head      (head[k]),
-      .empty     (empty[k]),
-      .full      (fifo_full[k]),
-      .count     ()
+      .clk         (clk),
+      .rst         (rst),
+      .test_enable (test_enable),
+      .push        (push[k]),
+      .push_data   (item_data),
+      .pop         (pop[k]),
+      .head        (head[k]),
+      .empty       (empty[k]),
+      .full        (fifo_full[k]),
+      .count       ()
     );
     /* verilator lint_on PINCONNECTEMPTY */
 
@@ -121,10 +123,19 @@
       end
     end
 
-    always_ff @(posedge clk) begin
-      if (send_event[k]) begin
-        evt_data[12*k +: 12] <= head[k][11:0];
-      end
+    logic event_clk;
+
+    qdec_clock_gate #(
+      .DRIVE (2)
+    ) u_gate_event (
+      .clk         (clk),
+      .enable      (send_event[k]),
+      .test_enable (test_enable),
+      .gated_clk   (event_clk)
+    );
+
+    always_ff @(posedge event_clk) begin
+      evt_data[12*k +: 12] <= head[k][11:0];
     end
 
   end
diff -ru a/rtl/qdec_event_encoder.sv b/rtl/qdec_event_encoder.sv
--- a/rtl/qdec_event_encoder.sv
+++ b/rtl/qdec_event_encoder.sv
@@ -2,6 +2,7 @@
 module qdec_event_encoder (
   input  logic        clk,
   input  logic        rst,
+  input  logic        test_enable,         // scan_en or test_mode
   input  logic        load,
   output logic        load_ready,
   input  logic [27:0] load_mask,
@@ -48,6 +49,11 @@
   logic        basis;
   logic [3:0]  column;
   logic [3:0]  time_offset;
+  logic        load_taken;
+  logic        row_clk;
+  logic        mask_enable;
+  logic        mask_clk;
+  logic        item_clk;
 
   // ITEM HANDSHAKE
 
@@ -86,30 +92,55 @@
 
   // ROW REGISTERS
 
+  assign load_taken = load && load_ready;
+
   always_ff @(posedge clk) begin
     if (rst) begin
       busy <= 1'b0;
-    end else if (load && load_ready) begin
+    end else if (load_taken) begin
       busy <= 1'b1;
     end else if (emit && last) begin
       busy <= 1'b0;
     end
   end
 
-  always_ff @(posedge clk) begin
-    if (load && load_ready) begin
+  qdec_clock_gate #(
+    .DRIVE (3)
+  ) u_gate_row (
+    .clk         (clk),
+    .enable      (load_taken),
+    .test_enable (test_enable),
+    .gated_clk   (row_clk)
+  );
+
+  always_ff @(posedge row_clk) begin
+    patch <= load_patch;
+    row <= load_row;
+    offset <= load_offset;
+    split_index <= load_split_index;
+    last_plain <= load_last_plain;
+    last_split <= load_last_split;
+    marker <= load_marker;
+  end
+
+  assign mask_enable = load_taken || emit;
+
+  qdec_clock_gate #(
+    .DRIVE (4)
+  ) u_gate_mask (
+    .clk         (clk),
+    .enable      (mask_enable),
+    .test_enable (test_enable),
+    .gated_clk   (mask_clk)
+  );
+
+  always_ff @(posedge mask_clk) begin
+    if (load_taken) begin
       mask <= load_mask;
-      patch <= load_patch;
-      row <= load_row;
-      offset <= load_offset;
       close_first <= load_close_first;
-      split_index <= load_split_index;
-      last_plain <= load_last_plain;
-      last_split <= load_last_split;
-      marker <= load_marker;
       index <= 5'd0;
       overflowed <= 1'b0;
-    end else if (emit) begin
+    end else begin
       mask <= remaining;
       close_first <= 1'b0;
       index <= index + 5'd1;
@@ -129,12 +160,19 @@
     end
   end
 
+  qdec_clock_gate #(
+    .DRIVE (3)
+  ) u_gate_item (
+    .clk         (clk),
+    .enable      (emit),
+    .test_enable (test_enable),
+    .gated_clk   (item_clk)
+  );
+
   // Item fields: close after, close before, event present, tile coordinate
-  always_ff @(posedge clk) begin
-    if (emit) begin
-      item_patch <= patch;
-      item_data <= {close_after, close_before, !marker, basis, time_offset, row, column};
-    end
+  always_ff @(posedge item_clk) begin
+    item_patch <= patch;
+    item_data <= {close_after, close_before, !marker, basis, time_offset, row, column};
   end
 
   assign event_sent = emit && !marker;
diff -ru a/rtl/qdec_extractor.sv b/rtl/qdec_extractor.sv
--- a/rtl/qdec_extractor.sv
+++ b/rtl/qdec_extractor.sv
@@ -4,6 +4,7 @@
 ) (
   input  logic        clk,
   input  logic        rst,
+  input  logic        test_enable,         // scan_en or test_mode
   input  logic [4:0]  win_rounds,
   input  logic        flush_request,
   input  logic        hold,                // no row next cycle: BIST start or core reset
@@ -54,6 +55,7 @@
   logic [15:0] port_round;
   logic [4:0]  port_limit;                 // W when the row is taken
   logic        issue;
+  logic        port_clk;
 
   // Memory clear
   logic [5:0]  clear_addr;
@@ -70,11 +72,14 @@
   logic        beyond;
   logic        reopen;
   logic        keep_row;
+  logic        write_clk;
 
   // Window state
   logic [PATCHES-1:0]                  window_known;
+  /* verilator lint_off MULTIDRIVEN */
   logic [PATCHES-1:0][15:0]            window_base;
   logic [PATCHES-1:0][COUNT_WIDTH-1:0] window_count;
+  /* verilator lint_on MULTIDRIVEN */
   logic [PATCHES-1:0]                  window_events;
 
   // Row stage
@@ -93,6 +98,7 @@
   logic [4:0]  row_limit;                  // W of this row
   logic        row_leaving;
   logic        row_free;
+  logic        row_clk;
 
   // Window update
   logic [4:0]  event_total;
@@ -120,6 +126,7 @@
   logic [15:0] push_base;
   logic [15:0] first_base;
   logic [15:0] second_base;
+  logic        close_clk;
 
   // Flush walk
   logic        flush_walk;
@@ -169,14 +176,21 @@
     end
   end
 
-  always_ff @(posedge clk) begin
-    if (accept) begin
-      port_stab <= syn_tdata[27:0];
-      port_row <= syn_tdata[30:28];
-      port_patch <= syn_tdata[34:32];
-      port_round <= syn_tdata[63:48];
-      port_limit <= win_rounds;
-    end
+  qdec_clock_gate #(
+    .DRIVE (4)
+  ) u_gate_port (
+    .clk         (clk),
+    .enable      (accept),
+    .test_enable (test_enable),
+    .gated_clk   (port_clk)
+  );
+
+  always_ff @(posedge port_clk) begin
+    port_stab <= syn_tdata[27:0];
+    port_row <= syn_tdata[30:28];
+    port_patch <= syn_tdata[34:32];
+    port_round <= syn_tdata[63:48];
+    port_limit <= win_rounds;
   end
 
   // Counter steps are registered to keep the port and the window update
@@ -242,14 +256,21 @@
     end
   end
 
-  always_ff @(posedge clk) begin
-    if (issue) begin
-      write_stab <= port_stab;
-      write_row <= port_row;
-      write_patch <= port_patch;
-      write_round <= port_round;
-      write_limit <= port_limit;
-    end
+  qdec_clock_gate #(
+    .DRIVE (4)
+  ) u_gate_write (
+    .clk         (clk),
+    .enable      (issue),
+    .test_enable (test_enable),
+    .gated_clk   (write_clk)
+  );
+
+  always_ff @(posedge write_clk) begin
+    write_stab <= port_stab;
+    write_row <= port_row;
+    write_patch <= port_patch;
+    write_round <= port_round;
+    write_limit <= port_limit;
   end
 
   // Rules 1 to 3 against the window state, which the previous row updated
@@ -280,20 +301,27 @@
     end
   end
 
-  always_ff @(posedge clk) begin
-    if (keep_row) begin
-      row_mask <= memory_rdata ^ write_stab;
-      row_row <= write_row;
-      row_patch <= write_patch;
-      row_round <= write_round;
-      row_base <= window_base[write_patch];
-      row_reopen <= reopen;
-      row_close <= beyond && window_events[write_patch];
-      row_count <= reopen ? '0 : window_count[write_patch];
-      row_room <= 7'(SLOTS) - (reopen ? 7'd0 : 7'(window_count[write_patch]));
-      row_offset <= reopen ? 4'd0 : write_offset[3:0];
-      row_limit <= write_limit;
-    end
+  qdec_clock_gate #(
+    .DRIVE (5)
+  ) u_gate_row (
+    .clk         (clk),
+    .enable      (keep_row),
+    .test_enable (test_enable),
+    .gated_clk   (row_clk)
+  );
+
+  always_ff @(posedge row_clk) begin
+    row_mask <= memory_rdata ^ write_stab;
+    row_row <= write_row;
+    row_patch <= write_patch;
+    row_round <= write_round;
+    row_base <= window_base[write_patch];
+    row_reopen <= reopen;
+    row_close <= beyond && window_events[write_patch];
+    row_count <= reopen ? '0 : window_count[write_patch];
+    row_room <= 7'(SLOTS) - (reopen ? 7'd0 : 7'(window_count[write_patch]));
+    row_offset <= reopen ? 4'd0 : write_offset[3:0];
+    row_limit <= write_limit;
   end
 
   // WINDOW UPDATE
@@ -325,19 +353,38 @@
         window_known[p] <= 1'b0;
       end else if (row_fresh && row_patch == 3'(p)) begin
         window_known[p] <= 1'b1;
-        if (split ? last_split : last_plain) begin
-          window_base[p] <= split ? next_round : next_start;
-          window_count[p] <= '0;
-        end else begin
-          window_base[p] <= base_end;
-          window_count[p] <= COUNT_WIDTH'(count_after);
-        end
       end else if (flush_step && flush_patch == 3'(p)) begin
         window_known[p] <= 1'b0;
       end
     end
   end
 
+  for (genvar p = 0; p < PATCHES; p++) begin : g_window
+    logic window_enable;
+    logic window_clk;
+
+    assign window_enable = !rst && row_fresh && row_patch == 3'(p);
+
+    qdec_clock_gate #(
+      .DRIVE (3)
+    ) u_gate_window (
+      .clk         (clk),
+      .enable      (window_enable),
+      .test_enable (test_enable),
+      .gated_clk   (window_clk)
+    );
+
+    always_ff @(posedge window_clk) begin
+      if (split ? last_split : last_plain) begin
+        window_base[p] <= split ? next_round : next_start;
+        window_count[p] <= '0;
+      end else begin
+        window_base[p] <= base_end;
+        window_count[p] <= COUNT_WIDTH'(count_after);
+      end
+    end
+  end
+
   always_comb begin
     for (int p = 0; p < PATCHES; p++) begin
       window_events[p] = window_known[p] && window_count[p] != '0;
@@ -361,17 +408,24 @@
     end
   end
 
-  always_ff @(posedge clk) begin
-    if (row_fresh) begin
-      row_push_patch <= row_patch;
-      second_base <= base_end;
-      if (row_close) begin
-        first_base <= row_base;
-      end else if (split) begin
-        first_base <= base_start;
-      end else begin
-        first_base <= base_end;
-      end
+  qdec_clock_gate #(
+    .DRIVE (4)
+  ) u_gate_close (
+    .clk         (clk),
+    .enable      (row_fresh),
+    .test_enable (test_enable),
+    .gated_clk   (close_clk)
+  );
+
+  always_ff @(posedge close_clk) begin
+    row_push_patch <= row_patch;
+    second_base <= base_end;
+    if (row_close) begin
+      first_base <= row_base;
+    end else if (split) begin
+      first_base <= base_start;
+    end else begin
+      first_base <= base_end;
     end
   end
 
@@ -464,6 +518,7 @@
   qdec_event_encoder u_encoder (
     .clk              (clk),
     .rst              (rst),
+    .test_enable      (test_enable),
     .load             (encoder_load),
     .load_ready       (encoder_ready),
     .load_mask        (load_mask),
diff -ru a/rtl/qdec_fifo.sv b/rtl/qdec_fifo.sv
--- a/rtl/qdec_fifo.sv
+++ b/rtl/qdec_fifo.sv
@@ -5,6 +5,7 @@
 ) (
   input  logic                     clk,
   input  logic                     rst,
+  input  logic                     test_enable,     // scan_en or test_mode
   input  logic                     push,
   input  logic [WIDTH-1:0]         push_data,
   input  logic                     pop,
@@ -15,8 +16,12 @@
 );
 
   localparam int POINTER = $clog2(DEPTH);
+  localparam int GATE_DRIVE = WIDTH <= 16 ? 2 : WIDTH <= 32 ? 3 : 4;
 
+  // Each entry is written on a gated clock of its own.
+  /* verilator lint_off MULTIDRIVEN */
   logic [DEPTH-1:0][WIDTH-1:0] entry;
+  /* verilator lint_on MULTIDRIVEN */
   logic [POINTER:0]            write_pointer;   // top bit counts the wraps
   logic [POINTER:0]            read_pointer;
 
@@ -29,9 +34,26 @@
 
   // STORAGE
 
-  always_ff @(posedge clk) begin
-    if (push) begin
-      entry[write_pointer[POINTER-1:0]] <= push_data;
+  // Each entry has a clock gate of its own, opened by the push that writes
+  // it. The enable is decoded from the pointer in the push cycle itself, so
+  // that back-to-back pushes land in consecutive entries.
+  for (genvar k = 0; k < DEPTH; k++) begin : g_entry
+    logic entry_enable;
+    logic entry_clk;
+
+    assign entry_enable = push && write_pointer[POINTER-1:0] == POINTER'(k);
+
+    qdec_clock_gate #(
+      .DRIVE (GATE_DRIVE)
+    ) u_gate_entry (
+      .clk         (clk),
+      .enable      (entry_enable),
+      .test_enable (test_enable),
+      .gated_clk   (entry_clk)
+    );
+
+    always_ff @(posedge entry_clk) begin
+      entry[k] <= push_data;
     end
   end
 
diff -ru a/rtl/qdec_readout.sv b/rtl/qdec_readout.sv
--- a/rtl/qdec_readout.sv
+++ b/rtl/qdec_readout.sv
@@ -2,6 +2,7 @@
 module qdec_readout (
   input  logic            clk,
   input  logic            rst,
+  input  logic            test_enable,     // scan_en or test_mode
   // close queue
   input  logic            close_push,
   input  logic [2:0]      close_patch,
@@ -49,6 +50,7 @@
   logic [6:0]  window_last;                // last index, fixed once the region is done
   logic [6:0]  index;
   logic        last_read;
+  logic        window_clk;
 
   // Bank word arriving
   logic        fetch_valid;
@@ -56,6 +58,7 @@
   logic [2:0]  fetch_patch;
   logic [15:0] fetch_base;
   logic [24:0] fetch_pair;
+  logic        fetch_clk;
 
   // Word buffer
   logic [44:0] word_head;
@@ -101,15 +104,16 @@
     .WIDTH (19),
     .DEPTH (QUEUE_DEPTH)
   ) u_queue (
-    .clk       (clk),
-    .rst       (rst),
-    .push      (push_valid),
-    .push_data ({push_patch, push_base}),
-    .pop       (queue_pop),
-    .head      (queue_head),
-    .empty     (queue_empty),
-    .full      (queue_full),
-    .count     (queue_count)
+    .clk         (clk),
+    .rst         (rst),
+    .test_enable (test_enable),
+    .push        (push_valid),
+    .push_data   ({push_patch, push_base}),
+    .pop         (queue_pop),
+    .head        (queue_head),
+    .empty       (queue_empty),
+    .full        (queue_full),
+    .count       (queue_count)
   );
 
   // Room comes from a register and counts the queue and the push register,
@@ -152,10 +156,22 @@
     end
   end
 
+  qdec_clock_gate #(
+    .DRIVE (3)
+  ) u_gate_window (
+    .clk         (clk),
+    .enable      (queue_pop),
+    .test_enable (test_enable),
+    .gated_clk   (window_clk)
+  );
+
+  always_ff @(posedge window_clk) begin
+    window_patch <= head_patch;
+    window_base <= head_base;
+  end
+
   always_ff @(posedge clk) begin
     if (queue_pop) begin
-      window_patch <= head_patch;
-      window_base <= head_base;
       index <= 7'd0;
     end else if (read_grant) begin
       index <= index + 7'd1;
@@ -205,12 +221,19 @@
     end
   end
 
-  always_ff @(posedge clk) begin
-    if (read_grant) begin
-      fetch_last <= last_read;
-      fetch_patch <= window_patch;
-      fetch_base <= window_base;
-    end
+  qdec_clock_gate #(
+    .DRIVE (3)
+  ) u_gate_fetch (
+    .clk         (clk),
+    .enable      (read_grant),
+    .test_enable (test_enable),
+    .gated_clk   (fetch_clk)
+  );
+
+  always_ff @(posedge fetch_clk) begin
+    fetch_last <= last_read;
+    fetch_patch <= window_patch;
+    fetch_base <= window_base;
   end
 
   assign fetch_pair = bank_rdata[32*fetch_patch +: 25];
@@ -220,15 +243,16 @@
     .WIDTH (45),
     .DEPTH (WORD_DEPTH)
   ) u_words (
-    .clk       (clk),
-    .rst       (rst),
-    .push      (fetch_valid),
-    .push_data ({fetch_last, fetch_patch, fetch_base, fetch_pair}),
-    .pop       (word_pop),
-    .head      (word_head),
-    .empty     (word_empty),
-    .full      (),
-    .count     (word_count)
+    .clk         (clk),
+    .rst         (rst),
+    .test_enable (test_enable),
+    .push        (fetch_valid),
+    .push_data   ({fetch_last, fetch_patch, fetch_base, fetch_pair}),
+    .pop         (word_pop),
+    .head        (word_head),
+    .empty       (word_empty),
+    .full        (),
+    .count       (word_count)
   );
   /* verilator lint_on PINCONNECTEMPTY */
 
diff -ru a/rtl/qdec_regs.sv b/rtl/qdec_regs.sv
--- a/rtl/qdec_regs.sv
+++ b/rtl/qdec_regs.sv
@@ -4,6 +4,7 @@
 ) (
   input  logic            clk,
   input  logic            rst,
+  input  logic            test_enable,      // scan_en or test_mode
   input  logic            req_valid,
   input  logic            req_write,
   input  logic [11:0]     req_addr,
@@ -37,12 +38,16 @@
   localparam logic [31:0] ID = {16'h51DC, 8'd2, 8'(SLOTS)};
 
   logic [COUNTERS-1:0]       count_step;
+  /* verilator lint_off MULTIDRIVEN */
   logic [COUNTERS-1:0][31:0] count;           // ROWS, EVENTS, PAIRS, DROPPED, WINDOWS, SPLITS
+  /* verilator lint_on MULTIDRIVEN */
   logic [8*17-1:0]           status;          // local copy of tile_status
   logic [TILES-1:0][1:0]     tile_state;
   logic [TILES-1:0][6:0]     tile_rounds;
   logic [TILES-1:0][7:0]     tile_cycles;
+  /* verilator lint_off MULTIDRIVEN */
   logic [TILES-1:0][7:0]     tile_max;
+  /* verilator lint_on MULTIDRIVEN */
   logic [TILES-1:0]          tile_matching;
   logic [TILES-1:0]          tile_loading;
   logic [2:0]                tile_index;
@@ -185,11 +190,25 @@
   assign count_step = {count_split, count_window, count_drop, count_pair, count_event, count_row};
 
   // A clear in the same cycle as an increment leaves the counter at zero.
-  always_ff @(posedge clk) begin
-    for (int i = 0; i < COUNTERS; i++) begin
+  for (genvar i = 0; i < COUNTERS; i++) begin : g_counter
+    logic counter_enable;
+    logic counter_clk;
+
+    assign counter_enable = rst || clear || count_step[i];
+
+    qdec_clock_gate #(
+      .DRIVE (3)
+    ) u_gate_counter (
+      .clk         (clk),
+      .enable      (counter_enable),
+      .test_enable (test_enable),
+      .gated_clk   (counter_clk)
+    );
+
+    always_ff @(posedge counter_clk) begin
       if (rst || clear) begin
         count[i] <= 32'd0;
-      end else if (count_step[i]) begin
+      end else begin
         count[i] <= count[i] + 32'd1;
       end
     end
@@ -199,11 +218,25 @@
 
   // The tile holds its last round length as a level, so only values seen
   // while it matches count. Otherwise a clear would be undone at once.
-  always_ff @(posedge clk) begin
-    for (int k = 0; k < TILES; k++) begin
+  for (genvar k = 0; k < TILES; k++) begin : g_tile
+    logic tile_max_enable;
+    logic tile_max_clk;
+
+    assign tile_max_enable = rst || clear || (tile_matching[k] && tile_cycles[k] > tile_max[k]);
+
+    qdec_clock_gate #(
+      .DRIVE (2)
+    ) u_gate_tile_max (
+      .clk         (clk),
+      .enable      (tile_max_enable),
+      .test_enable (test_enable),
+      .gated_clk   (tile_max_clk)
+    );
+
+    always_ff @(posedge tile_max_clk) begin
       if (rst || clear) begin
         tile_max[k] <= 8'd0;
-      end else if (tile_matching[k] && tile_cycles[k] > tile_max[k]) begin
+      end else begin
         tile_max[k] <= tile_cycles[k];
       end
     end
diff -ru a/rtl/qdec_top.sv b/rtl/qdec_top.sv
--- a/rtl/qdec_top.sv
+++ b/rtl/qdec_top.sv
@@ -30,6 +30,9 @@
   localparam int SLOTS = 64;               // equal to the tile's default
   localparam int TILES = 8;
 
+  // Test
+  logic                    test_enable;             // every clock gate of the top
+
   // Resets
   logic                    core_reset_n;
   logic                    apb_reset_n;
@@ -95,7 +98,9 @@
 
   // Tile ports, top side
   logic [TILES-1:0]        evt_valid;
+  /* verilator lint_off MULTIDRIVEN */
   logic [TILES*12-1:0]     evt_data;
+  /* verilator lint_on MULTIDRIVEN */
   logic [TILES-1:0]        evt_last;
   logic [TILES-1:0]        pair_valid;
   logic [TILES*25-1:0]     pair_data;
@@ -132,6 +137,10 @@
   logic                    row_taken;
   logic                    flush_taken;
 
+  // TEST
+
+  assign test_enable = scan_en || test_mode;
+
   // RESETS
 
   qdec_reset_sync u_core_reset_sync (
@@ -179,6 +188,7 @@
   qdec_apb_bridge u_bridge (
     .pclk        (pclk),
     .preset      (!apb_reset_n),
+    .test_enable (test_enable),
     .apb_psel    (apb_psel),
     .apb_penable (apb_penable),
     .apb_pwrite  (apb_pwrite),
@@ -242,6 +252,7 @@
   ) u_regs (
     .clk           (clk),
     .rst           (core_rst),
+    .test_enable   (test_enable),
     .req_valid     (req_valid),
     .req_write     (req_write),
     .req_addr      (req_addr),
@@ -271,6 +282,7 @@
   qdec_bist u_bist (
     .clk           (clk),
     .rst           (core_rst),
+    .test_enable   (test_enable),
     .start         (bist_start),
     .busy          (bist_busy),
     .done          (bist_done),
@@ -291,6 +303,7 @@
   ) u_extractor (
     .clk           (clk),
     .rst           (extractor_rst),
+    .test_enable   (test_enable),
     .win_rounds    (win_rounds),
     .flush_request (flush_request),
     .hold          (stream_hold),
@@ -340,6 +353,7 @@
   qdec_distributor u_distributor (
     .clk         (clk),
     .rst         (distributor_rst),
+    .test_enable (test_enable),
     .item_valid  (item_valid),
     .item_patch  (item_patch),
     .item_data   (item_data),
@@ -388,6 +402,7 @@
   qdec_collector u_collector (
     .clk            (clk),
     .rst            (collector_rst),
+    .test_enable    (test_enable),
     .pair_valid     (pair_valid),
     .pair_data      (pair_data),
     .pair_last      (pair_last),
@@ -431,6 +446,7 @@
   qdec_readout u_readout (
     .clk            (clk),
     .rst            (readout_rst),
+    .test_enable    (test_enable),
     .close_push     (close_push),
     .close_patch    (close_patch),
     .close_base     (close_base),
