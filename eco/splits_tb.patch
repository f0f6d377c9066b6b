--- a/tb/qdec_tb.sv
+++ b/tb/qdec_tb.sv
@@ -13,6 +13,7 @@
   localparam logic [11:0] ADDR_PAIRS = 12'h018;
   localparam logic [11:0] ADDR_DROPPED = 12'h01C;
   localparam logic [11:0] ADDR_WINDOWS = 12'h020;
+  localparam logic [11:0] ADDR_SPLITS = 12'h024;
   localparam logic [11:0] ADDR_BIST_CTRL = 12'h030;
   localparam logic [11:0] ADDR_BIST_STATUS = 12'h034;
   localparam logic [11:0] ADDR_TILES = 12'h038;
@@ -527,6 +528,7 @@
   int unsigned rows_sent = 0;
   longint      first_row_cycle = -1;
   longint      last_row_cycle = 0;
+  realtime     last_row_time = 0.0;
   bit          source_go = 1'b0;
   bit          source_abort = 1'b0;
 
@@ -594,6 +596,7 @@
       first_row_cycle = cycle;
     end
     last_row_cycle = cycle;
+    last_row_time = $realtime;
   endfunction
 
   task automatic send_row(logic [63:0] word);
@@ -670,9 +673,15 @@
   // BACKGROUND PROCESSES
   // The stream, the resets and a second APB requester run as processes of their own, started by flags, so
   // that no task needs a fork.
+  realtime source_at = 0.0;
+
   initial begin
     forever begin
       wait (source_go);
+      if (source_at > $realtime) begin
+        #(source_at - $realtime);
+        @(negedge clk);
+      end
       drive_items();
       source_go = 1'b0;
     end
@@ -706,6 +715,13 @@
   end
 
   task automatic start_items();
+    source_at = 0.0;
+    source_go = 1'b1;
+  endtask
+
+  // The first row is driven at the first falling clk edge after the delay.
+  task automatic start_items_after(real delay_ns);
+    source_at = $realtime + delay_ns;
     source_go = 1'b1;
   endtask
 
@@ -721,7 +737,7 @@
 
   // DRAIN AND COUNTERS
   // Gives up once no transfer has come for limit cycles.
-  task automatic drain(int limit = 20000);
+  task automatic drain(int limit = 20000, int settle = 200);
     int waited;
     int unsigned seen;
     waited = 0;
@@ -739,7 +755,7 @@
     end
 
     // Rows of open windows may still pass the encoder.
-    wait_cycles(200);
+    wait_cycles(settle);
   endtask
 
   task automatic check_counters(string where);
@@ -754,6 +770,8 @@
     if (value !== model.dropped) fail($sformatf("%s: DROPPED %0d, model %0d", where, value, model.dropped));
     read_register(ADDR_WINDOWS, value);
     if (value !== model.windows) fail($sformatf("%s: WINDOWS %0d, model %0d", where, value, model.windows));
+    read_register(ADDR_SPLITS, value);
+    if (value !== model.splits) fail($sformatf("%s: SPLITS %0d, model %0d", where, value, model.splits));
   endtask
 
   // Each tile's last window: state, rounds and a round length within the register maximum
@@ -794,7 +812,10 @@
     wait (!apb_reset_go);
     wait_clear();
     read_register(ADDR_ID, id);
-    if (id[31:8] !== 24'h51DC01 || id[7:0] < 8'd32 || id[7:0] > 8'd64) begin
+    if (id[31:8] !== 24'h51DC02) begin
+      fail($sformatf("ID reads %h, expected 51dc02 above SLOTS", id));
+    end
+    if (id[7:0] < 8'd32 || id[7:0] > 8'd64) begin
       fail($sformatf("ID reads %h", id));
     end else begin
       slots = int'(id[7:0]);
@@ -969,8 +990,8 @@
       end
     end
     overhead = largest - 2 * slots;
-    $display("workload: %0d rows, %0d events, %0d windows, %0d pairs in %0d cycles; %0d of %0d polls saw all tiles matching",
-             model.rows, model.events, model.windows, pairs_received, last_pair_cycle - start, peak_polls, polls);
+    $display("workload: %0d rows, %0d events, %0d windows (%0d split), %0d pairs in %0d cycles; %0d of %0d polls saw all tiles matching",
+             model.rows, model.events, model.windows, model.splits, pairs_received, last_pair_cycle - start, peak_polls, polls);
     $display("FIGURE round_overhead_cycles %0d", overhead);
     $display("FIGURE round_cycles_max %0d", largest);
     if (peak_polls == 0) begin
@@ -982,6 +1003,10 @@
     $display("FIGURE workload_rows_per_kcycle %0.1f", 1000.0 * rows_sent / real'(last_row_cycle - first_row_cycle + 1));
     $display("FIGURE workload_pairs_per_kcycle %0.1f", 1000.0 * pairs_received / real'(last_pair_cycle - first_row_cycle + 1));
     $display("FIGURE workload_cycles %0d", last_pair_cycle - start);
+    $display("FIGURE workload_splits %0d", model.splits);
+    if (model.splits == 0) begin
+      fail("the workload split no window");
+    end
     check_counters("workload");
     check_tiles("workload");
     check_empty("workload");
@@ -1192,7 +1217,7 @@
           model.dropped != summary[3] || model.windows != summary[4]) begin
         fail($sformatf("case %s: the run does not reach the summary", name));
       end
-      $display("case %s: %0d rows, %0d transfers", name, model.rows, model.pairs);
+      $display("case %s: %0d rows, %0d transfers, %0d windows split", name, model.rows, model.pairs, model.splits);
       count++;
       name = "";
     end
@@ -1431,7 +1456,7 @@
     bist_finish(result);
   endtask
 
-  task automatic stuck_bit_test(string macro_path, int expected_bit, int width);
+  task automatic stuck_bit_test(string macro_path, logic [8:0] failing, int width);
     logic [31:0] result;
     qdec_sram_fault_pkg::stuck_enable = 1'b1;
     qdec_sram_fault_pkg::stuck_instance = macro_path;
@@ -1440,7 +1465,7 @@
     qdec_sram_fault_pkg::stuck_value = pick(1);
     run_bist(result);
     qdec_sram_fault_pkg::stuck_enable = 1'b0;
-    if (!result[2] || result[24:16] != 9'(1 << expected_bit)) begin
+    if (!result[2] || result[24:16] != failing) begin
       fail($sformatf("BIST_STATUS %h with bit %0d of %s stuck at %0d, address %0d", result,
                      qdec_sram_fault_pkg::stuck_bit, macro_path, qdec_sram_fault_pkg::stuck_value, qdec_sram_fault_pkg::stuck_address));
     end else begin
@@ -1497,8 +1522,11 @@
 
     // Stuck bits in one bank and in the previous-round memory
     bank = pick(7);
-    stuck_bit_test($sformatf("%s%0d]", bank_instance, bank), 1 + bank, 32);
-    stuck_bit_test(memory_instance, 0, 28);
+    stuck_bit_test($sformatf("%s%0d]", bank_instance, bank), 9'(1 << (1 + bank)), 32);
+    stuck_bit_test(memory_instance, 9'h001, 28);
+
+    // One bit stuck in all eight banks, so that each bank's own compare must report it
+    stuck_bit_test(bank_instance, 9'h1FE, 32);
 
     // A new start clears the failing bits
     run_bist(result);
@@ -1514,6 +1542,126 @@
     check_counters("decoding after BIST");
   endtask
 
+  // TEST: CLEAR AGAINST A SPLIT
+  // Rows 0 and 7 with the sixteen events at boundary distance 1, which all commit alone in the first round, so
+  // that a full window takes a single round.
+  localparam logic [27:0] EDGE_MASK = 28'hFFF_E001;
+  localparam int SPLIT_LEAD = 10;  // bound taken for the counter's delay behind the port, clk cycles
+
+  int    split_before_clear = 0;
+  int    split_after_clear = 0;
+  string split_outcomes = "";
+
+  // From an empty window, leaves the patch with exactly SLOTS events open, after one split.
+  task automatic fill_past_split(int patch, int round);
+    for (int index = 0; index < 2 * slots / 16; index++) begin
+      push_row(patch, round + index / 2, 7 * (index % 2), EDGE_MASK);
+    end
+    start_items();
+    wait (!source_go);
+    drain(20000, 20);
+  endtask
+
+  // A CLEAR with the splitting row driven offset clk cycles after the write's setup edge, and SPLITS after both
+  task automatic clear_against_split(int patch, int round, int offset, output logic [31:0] value, output realtime late);
+    int      status;
+    realtime start;
+    realtime setup;
+    realtime finish;
+    realtime accepted;
+    fill_past_split(patch, round);
+    read_expect(ADDR_SPLITS, model.splits);
+
+    // Row and write
+    push_row(patch, round + 3, 1, 28'h1);
+    start = next_pclk_rise;
+    while (start < $realtime + 20.0 + clk_period_ns * (offset < 0 ? -offset : 0)) begin
+      start += pclk_period_ns;
+    end
+    start_items_after(start + offset * clk_period_ns - $realtime);
+    #(start - $realtime - 1.0);
+    apb_write(ADDR_CTRL, 32'h2, status);
+    setup = apb_setup_time;
+    finish = apb_end_time;
+    wait (!source_go);
+    accepted = last_row_time;
+    drain(20000, 20);
+    if (status != OKAY) begin
+      fail($sformatf("CLEAR ended with %s", status_name(status)));
+    end
+
+    // Outcome
+    read_register(ADDR_SPLITS, value);
+    if (value > 32'd1) begin
+      fail($sformatf("SPLITS reads %0d after a CLEAR that met a split, row taken %0.2f ns after the setup edge",
+                     value, accepted - setup));
+    end else if (value == 32'd0 && accepted > finish) begin
+      fail($sformatf("SPLITS reads 0 with the splitting row taken %0.2f ns after the CLEAR ended", accepted - finish));
+    end
+    model.splits = value;
+    late = accepted - finish;
+    if (model.verbose) begin
+      $display("split sweep: offset %0d, row taken %0.2f ns after the setup edge, write ended at %0.2f ns, SPLITS %0d",
+               offset, accepted - setup, finish - setup, value);
+    end
+
+    // The new window holds the splitting row alone.
+    send_flush();
+    drain(20000, 20);
+  endtask
+
+  // The splitting row moves one clk cycle at a time across a CLEAR write. SPLITS holds at least 1 before each
+  // CLEAR, so a lost clear, or an increment that overrides the clear, reads 2 or more and fails. A row taken after
+  // the write has ended must count. Both outcomes must appear, so some point puts the increment in the cycle in
+  // which the clear acts. Which outcome that cycle gave cannot be told from the ports, because the bench sees
+  // neither that cycle nor the counter's delay: a counter that clears and then counts in one cycle reads 1, as
+  // does a split one cycle later. The points take the patches in turn, so that every tile also matches full
+  // windows in which every slot commits alone.
+  task automatic clear_sweep();
+    logic [31:0] value;
+    realtime late;
+    int status;
+    int length;
+    int first;
+    int last;
+    int patch;
+    int round;
+    int ones;
+    send_win(16);
+
+    // The sweep starts SPLIT_LEAD cycles before the access phase, early enough for the first points to read 0.
+    apb_write(ADDR_CTRL, 32'h0, status);
+    length = int'((apb_end_time - apb_setup_time) / clk_period_ns) + 2;
+    first = int'((apb_access_time - apb_setup_time) / clk_period_ns) - SPLIT_LEAD;
+    last = length + int'(pclk_period_ns / clk_period_ns) + 2;
+
+    // Up to four counted splits in a row, then once after the write
+    patch = 0;
+    round = 50000;
+    ones = 0;
+    for (int offset = first; offset <= length && ones < 4; offset++) begin
+      clear_against_split(patch, round, offset, value, late);
+      patch = (patch + 1) % PATCHES;
+      round += 4;
+      ones = (value == 32'd1) ? ones + 1 : 0;
+      split_before_clear += (value == 32'd0) ? 1 : 0;
+      split_after_clear += (value == 32'd1) ? 1 : 0;
+      split_outcomes = $sformatf("%s%0d", split_outcomes, value);
+    end
+    clear_against_split(patch, round, last, value, late);
+    split_after_clear += (value == 32'd1) ? 1 : 0;
+    if (late <= 0.0) begin
+      fail($sformatf("the last row of the split sweep came %0.2f ns before the CLEAR ended", -late));
+    end
+    $display("split sweep: SPLITS after each CLEAR, row from %0d clk cycles after the setup edge: %s, then %0d at %0d cycles",
+             first, split_outcomes, value, last);
+    $display("FIGURE split_sweep_cleared %0d", split_before_clear);
+    $display("FIGURE split_sweep_counted %0d", split_after_clear);
+    if (split_before_clear == 0 || split_after_clear == 0) begin
+      fail("the split sweep did not reach both outcomes");
+    end
+  endtask
+
   // TEST: REGISTERS
   task automatic test_registers();
     logic [31:0] value;
@@ -1525,7 +1673,7 @@
     read_expect(ADDR_CTRL, 32'h0);
     read_expect(ADDR_WIN_ROUNDS, 32'd15);
     read_expect(ADDR_STATUS, 32'h1);
-    for (address = ADDR_ROWS; address <= ADDR_WINDOWS; address += 12'd4) begin
+    for (address = ADDR_ROWS; address <= ADDR_SPLITS; address += 12'd4) begin
       read_expect(address, 32'h0);
     end
     read_expect(ADDR_BIST_CTRL, 32'h0);
@@ -1539,15 +1687,16 @@
     // Unmapped and unaligned addresses
     for (int index = 0; index < 12; index++) begin
       case (index)
-        0: address = 12'h024;
-        1: address = 12'h028;
-        2: address = 12'h02C;
-        3: address = 12'h03C;
-        4: address = 12'h080;
-        5: address = 12'h0FC;
-        6: address = 12'h100;
+        0: address = 12'h028;
+        1: address = 12'h02C;
+        2: address = 12'h03C;
+        3: address = 12'h080;
+        4: address = 12'h0FC;
+        5: address = 12'h100;
+        6: address = 12'h200;
         7: address = 12'h400;
-        8: address = 12'hFFC;
+        8: address = 12'h800;
+        9: address = 12'hFFC;
         default: address = 12'((pick(1023 - 32) + 32) * 4);
       endcase
       read_error(address);
@@ -1555,6 +1704,7 @@
     end
     for (int offset = 1; offset < 4; offset++) begin
       read_error(ADDR_ID + 12'(offset));
+      read_error(ADDR_SPLITS + 12'(offset));
       read_error(ADDR_WIN_ROUNDS + 12'(offset));
       write_expect(ADDR_WIN_ROUNDS + 12'(offset), 32'd3, SLVERR);
       write_expect(ADDR_BIST_CTRL + 12'(offset), 32'h1, SLVERR);
@@ -1567,7 +1717,7 @@
     // Read-only registers keep their value
     for (address = 12'h000; address <= 12'h07C; address += 12'd4) begin
       if (address == ADDR_CTRL || address == ADDR_WIN_ROUNDS || address == ADDR_BIST_CTRL ||
-          (address > ADDR_WINDOWS && address < ADDR_BIST_CTRL) || address == 12'h03C) begin
+          (address > ADDR_SPLITS && address < ADDR_BIST_CTRL) || address == 12'h03C) begin
         continue;
       end
       read_register(address, original);
@@ -1636,6 +1786,17 @@
     read_expect(ADDR_TILES, 32'h0);
     check_empty("after FLUSH and CLEAR");
 
+    // CLEAR against a split, then a split counted from zero
+    clear_sweep();
+    write_expect(ADDR_CTRL, 32'h2, OKAY);
+    model.clear_counters();
+    wait_cycles(20);
+    check_counters("after the split sweep");
+    fill_past_split(0, 60000);
+    send_flush();
+    drain();
+    check_counters("split after CLEAR");
+
     // Counters restart from zero with a core reset
     core_reset_pulse();
     wait_clear();
@@ -1803,6 +1964,7 @@
     check_empty("windows");
     $display("FIGURE window_rows %0d", model.rows);
     $display("FIGURE window_windows %0d", model.windows);
+    $display("FIGURE window_splits %0d", model.splits);
     $display("FIGURE window_dropped %0d", model.dropped);
   endtask
 
--- a/tb/qdec_tb_model_pkg.sv
+++ b/tb/qdec_tb_model_pkg.sv
@@ -139,6 +139,7 @@
     int unsigned pairs;
     int unsigned dropped;
     int unsigned windows;
+    int unsigned splits;
 
     function new(int slot_count);
       slots = slot_count;
@@ -168,6 +169,7 @@
       pairs = 0;
       dropped = 0;
       windows = 0;
+      splits = 0;
       for (int patch = 0; patch < PATCHES; patch++) begin
         last_rounds[patch] = 0;
       end
@@ -179,6 +181,7 @@
       pairs = 0;
       dropped = 0;
       windows = 0;
+      splits = 0;
     endfunction
 
     function automatic void open_window(int patch, logic [15:0] base_round);
@@ -239,6 +242,7 @@
           size = open[patch].events.size();
           if (size == slots) begin
             close_window(patch);
+            splits++;
             open_window(patch, 16'(round));
           end
           open[patch].events.push_back(event_half(patch, round, row, bit_index));
