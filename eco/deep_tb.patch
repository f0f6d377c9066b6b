--- a/tb/qdec_tb.sv
+++ b/tb/qdec_tb.sv
@@ -17,6 +17,7 @@
   localparam logic [11:0] ADDR_BIST_CTRL = 12'h030;
   localparam logic [11:0] ADDR_BIST_STATUS = 12'h034;
   localparam logic [11:0] ADDR_TILES = 12'h038;
+  localparam logic [11:0] ADDR_BIST_FAIL = 12'h03C;
   localparam logic [11:0] ADDR_TILE_STAT = 12'h040;
   localparam logic [11:0] ADDR_TILE_MAX = 12'h060;
 
@@ -812,8 +813,8 @@
     wait (!apb_reset_go);
     wait_clear();
     read_register(ADDR_ID, id);
-    if (id[31:8] !== 24'h51DC02) begin
-      fail($sformatf("ID reads %h, expected 51dc02 above SLOTS", id));
+    if (id[31:8] !== 24'h51DC03) begin
+      fail($sformatf("ID reads %h, expected 51dc03 above SLOTS", id));
     end
     if (id[7:0] < 8'd32 || id[7:0] > 8'd64) begin
       fail($sformatf("ID reads %h", id));
@@ -1367,8 +1368,24 @@
   endtask
 
   // TEST: BIST
-  string bank_instance = "g_bank[";
-  string memory_instance = "u_previous_round";
+  localparam int MACROS = 18;  // previous-round memory, sixteen banks, close queue memory
+  localparam int BANKS = 16;
+
+  string       bank_instance = "g_bank[";
+  string       memory_instance = "u_previous_round";
+  string       queue_instance = "u_queue_memory";
+  logic [31:0] bist_failing = '0;  // BIST_FAIL at the end of the last test
+
+  // BIST_STATUS [25:16]: the previous-round memory, a bank of each tile, the close queue memory
+  function automatic logic [9:0] status_fails(logic [17:0] macros);
+    logic [9:0] bits;
+    bits[0] = macros[0];
+    for (int tile = 0; tile < PATCHES; tile++) begin
+      bits[1 + tile] = macros[1 + 2 * tile] || macros[2 + 2 * tile];
+    end
+    bits[9] = macros[17];
+    return bits;
+  endfunction
 
   task automatic bist_start_refused(string why);
     logic [31:0] value;
@@ -1397,9 +1414,10 @@
     ready_in_bist = -1.0;
     bist_watch = 1'b1;
     read_register(ADDR_BIST_STATUS, value);
-    if (value[2:0] != 3'b001 || value[24:16] != 9'd0) begin
+    if (value[2:0] != 3'b001 || value[25:16] != 10'd0) begin
       fail($sformatf("BIST_STATUS %h just after the start", value));
     end
+    read_expect(ADDR_BIST_FAIL, 32'h0);
     $display("BIST started over APB at cycle %0d, BIST_STATUS %h", bist_begun, value);
     write_expect(ADDR_BIST_CTRL, 32'h1, SLVERR);
   endtask
@@ -1426,9 +1444,16 @@
     if (!value[1]) begin
       fail("BIST did not finish");
     end
-    if (value[0] || value[15:3] != 13'd0 || value[31:25] != 7'd0 || value[2] != (value[24:16] != 9'd0)) begin
+    if (value[0] || value[15:3] != 13'd0 || value[31:26] != 6'd0 || value[2] != (value[25:16] != 10'd0)) begin
       fail($sformatf("BIST_STATUS %h at the end", value));
     end
+
+    // Both registers show the same fail bits.
+    read_register(ADDR_BIST_FAIL, bist_failing);
+    if (bist_failing[31:18] != 14'd0 || value[25:16] != status_fails(bist_failing[17:0]) ||
+        value[2] != (bist_failing != 32'h0)) begin
+      fail($sformatf("BIST_FAIL %h does not match BIST_STATUS %h", bist_failing, value));
+    end
     $display("FIGURE bist_cycles %0d", cycle - bist_begun);
     $display("BIST_STATUS %h read over APB, %0d cycles after the start", value, cycle - bist_begun);
     result = value;
@@ -1456,50 +1481,64 @@
     bist_finish(result);
   endtask
 
-  task automatic stuck_bit_test(string macro_path, logic [8:0] failing, int width);
+  task automatic stuck_bit_test(string macro_path, logic [17:0] failing, int width, int words);
     logic [31:0] result;
     qdec_sram_fault_pkg::stuck_enable = 1'b1;
     qdec_sram_fault_pkg::stuck_instance = macro_path;
-    qdec_sram_fault_pkg::stuck_address = pick(3) == 0 ? -1 : pick(width == 28 ? 63 : 255);
+    qdec_sram_fault_pkg::stuck_address = pick(3) == 0 ? -1 : pick(words - 1);
     qdec_sram_fault_pkg::stuck_bit = pick(width - 1);
     qdec_sram_fault_pkg::stuck_value = pick(1);
     run_bist(result);
     qdec_sram_fault_pkg::stuck_enable = 1'b0;
-    if (!result[2] || result[24:16] != failing) begin
-      fail($sformatf("BIST_STATUS %h with bit %0d of %s stuck at %0d, address %0d", result,
+    if (!result[2] || bist_failing != 32'(failing) || result[25:16] != status_fails(failing)) begin
+      fail($sformatf("BIST_STATUS %h BIST_FAIL %h with bit %0d of %s stuck at %0d, address %0d", result, bist_failing,
                      qdec_sram_fault_pkg::stuck_bit, macro_path, qdec_sram_fault_pkg::stuck_value, qdec_sram_fault_pkg::stuck_address));
     end else begin
       $display("BIST found bit %0d of %s stuck at %0d, address %0d (-1 for every word): failing macros %b",
                qdec_sram_fault_pkg::stuck_bit, macro_path, qdec_sram_fault_pkg::stuck_value,
-               qdec_sram_fault_pkg::stuck_address, result[24:16]);
+               qdec_sram_fault_pkg::stuck_address, bist_failing[17:0]);
     end
   endtask
 
   // A stuck bit in each macro in turn, which must set that macro's failing bit alone (bit 0 for the previous-round
-  // memory, 1 to 8 for the banks). A clean run at the end must report none.
+  // memory, 1 to 16 for the banks, 17 for the close queue memory). A clean run at the end must report none.
   task automatic stuck_bit_sweep();
     logic [31:0] result;
     string       macro_path;
-    for (int macro = 0; macro < 9; macro++) begin
-      macro_path = (macro == 0) ? memory_instance : $sformatf("%s%0d]", bank_instance, macro - 1);
+    int          width;
+    int          words;
+    for (int macro = 0; macro < MACROS; macro++) begin
+      if (macro == 0) begin
+        macro_path = memory_instance;
+        width = 28;
+        words = 64;
+      end else if (macro <= BANKS) begin
+        macro_path = $sformatf("%s%0d]", bank_instance, macro - 1);
+        width = 32;
+        words = 256;
+      end else begin
+        macro_path = queue_instance;
+        width = 21;
+        words = 64;
+      end
       qdec_sram_fault_pkg::stuck_enable = 1'b1;
       qdec_sram_fault_pkg::stuck_instance = macro_path;
-      qdec_sram_fault_pkg::stuck_address = pick(1) == 0 ? -1 : pick(macro == 0 ? 63 : 255);
-      qdec_sram_fault_pkg::stuck_bit = pick(macro == 0 ? 27 : 31);
+      qdec_sram_fault_pkg::stuck_address = pick(1) == 0 ? -1 : pick(words - 1);
+      qdec_sram_fault_pkg::stuck_bit = pick(width - 1);
       qdec_sram_fault_pkg::stuck_value = pick(1);
       run_bist(result);
       qdec_sram_fault_pkg::stuck_enable = 1'b0;
-      if (!result[2] || result[24:16] != 9'(1 << macro)) begin
-        fail($sformatf("BIST_STATUS %h with bit %0d of %s stuck at %0d, address %0d, expected failing macros %b", result,
-                       qdec_sram_fault_pkg::stuck_bit, macro_path, qdec_sram_fault_pkg::stuck_value,
-                       qdec_sram_fault_pkg::stuck_address, 9'(1 << macro)));
+      if (!result[2] || bist_failing != 32'(1 << macro) || result[25:16] != status_fails(18'(1 << macro))) begin
+        fail($sformatf("BIST_STATUS %h BIST_FAIL %h with bit %0d of %s stuck at %0d, address %0d, expected failing macros %b",
+                       result, bist_failing, qdec_sram_fault_pkg::stuck_bit, macro_path, qdec_sram_fault_pkg::stuck_value,
+                       qdec_sram_fault_pkg::stuck_address, 18'(1 << macro)));
       end
     end
     run_bist(result);
-    if (result[2] || result[24:16] != 9'd0) begin
-      fail($sformatf("BIST_STATUS %h after a clean run that follows the stuck-bit sweep", result));
+    if (result[2] || result[25:16] != 10'd0 || bist_failing != 32'h0) begin
+      fail($sformatf("BIST_STATUS %h BIST_FAIL %h after a clean run that follows the stuck-bit sweep", result, bist_failing));
     end
-    $display("FIGURE bist_macros_swept 9");
+    $display("FIGURE bist_macros_swept %0d", MACROS);
   endtask
 
   task automatic test_bist();
@@ -1507,6 +1546,7 @@
     int bank;
     void'($value$plusargs("bank_instance=%s", bank_instance));
     void'($value$plusargs("memory_instance=%s", memory_instance));
+    void'($value$plusargs("queue_instance=%s", queue_instance));
 
     // Pairs held back on the correction port
     ready_mode = READY_LOW;
@@ -1539,26 +1579,26 @@
     bist_finish(result);
     wait (!source_go);
     drain();
-    if (result[2]) begin
-      fail($sformatf("BIST failed with no fault: %h", result));
+    if (result[2] || bist_failing != 32'h0) begin
+      fail($sformatf("BIST failed with no fault: %h, BIST_FAIL %h", result, bist_failing));
     end else begin
-      $display("BIST passed on all nine macros with rows waiting at the port");
+      $display("BIST passed on all eighteen macros with rows waiting at the port");
     end
     read_expect(ADDR_WIN_ROUNDS, 32'd6);
     check_counters("after BIST");
 
     // Stuck bits in one bank and in the previous-round memory
-    bank = pick(7);
-    stuck_bit_test($sformatf("%s%0d]", bank_instance, bank), 9'(1 << (1 + bank)), 32);
-    stuck_bit_test(memory_instance, 9'h001, 28);
+    bank = pick(BANKS - 1);
+    stuck_bit_test($sformatf("%s%0d]", bank_instance, bank), 18'(1 << (1 + bank)), 32, 256);
+    stuck_bit_test(memory_instance, 18'h1, 28, 64);
 
-    // One bit stuck in all eight banks, so that each bank's own compare must report it
-    stuck_bit_test(bank_instance, 9'h1FE, 32);
+    // One bit stuck in all sixteen banks, so that each bank's own compare must report it
+    stuck_bit_test(bank_instance, 18'h1FFFE, 32, 256);
 
     // A new start clears the failing bits
     run_bist(result);
-    if (result[2] || result[24:16] != 9'd0) begin
-      fail($sformatf("BIST_STATUS %h after a clean run", result));
+    if (result[2] || result[25:16] != 10'd0 || bist_failing != 32'h0) begin
+      fail($sformatf("BIST_STATUS %h BIST_FAIL %h after a clean run", result, bist_failing));
     end
 
     // Every macro's own compare
@@ -1708,6 +1748,7 @@
     end
     read_expect(ADDR_BIST_CTRL, 32'h0);
     read_expect(ADDR_BIST_STATUS, 32'h0);
+    read_expect(ADDR_BIST_FAIL, 32'h0);
     read_expect(ADDR_TILES, 32'h0);
     for (int tile = 0; tile < PATCHES; tile++) begin
       read_expect(ADDR_TILE_STAT + 12'(4 * tile), 32'h0);
@@ -1719,7 +1760,7 @@
       case (index)
         0: address = 12'h028;
         1: address = 12'h02C;
-        2: address = 12'h03C;
+        2: address = 12'h0C0;
         3: address = 12'h080;
         4: address = 12'h0FC;
         5: address = 12'h100;
@@ -1735,6 +1776,7 @@
     for (int offset = 1; offset < 4; offset++) begin
       read_error(ADDR_ID + 12'(offset));
       read_error(ADDR_SPLITS + 12'(offset));
+      read_error(ADDR_BIST_FAIL + 12'(offset));
       read_error(ADDR_WIN_ROUNDS + 12'(offset));
       write_expect(ADDR_WIN_ROUNDS + 12'(offset), 32'd3, SLVERR);
       write_expect(ADDR_BIST_CTRL + 12'(offset), 32'h1, SLVERR);
@@ -1742,12 +1784,13 @@
     end
     read_expect(ADDR_WIN_ROUNDS, 32'd15);
     read_expect(ADDR_BIST_STATUS, 32'h0);
+    read_expect(ADDR_BIST_FAIL, 32'h0);
     read_expect(ADDR_STATUS, 32'h1);
 
     // Read-only registers keep their value
     for (address = 12'h000; address <= 12'h07C; address += 12'd4) begin
       if (address == ADDR_CTRL || address == ADDR_WIN_ROUNDS || address == ADDR_BIST_CTRL ||
-          (address > ADDR_SPLITS && address < ADDR_BIST_CTRL) || address == 12'h03C) begin
+          (address > ADDR_SPLITS && address < ADDR_BIST_CTRL)) begin
         continue;
       end
       read_register(address, original);
@@ -2018,6 +2061,173 @@
     $display("FIGURE window_dropped %0d", model.dropped);
   endtask
 
+  // TEST: STALLED CORRECTION STREAM
+  localparam int REGIONS = 8;                              // window regions per tile
+  localparam int STALL_WINDOWS = PATCHES * (REGIONS + 1);  // eight matched windows and a ninth loaded in every tile
+  localparam int STALL_EVENTS = 9;                         // fewest events in a window, one more than a patch FIFO holds
+  localparam int STALL_ROWS = 700;                         // rows taken with one event a window, from the model
+  localparam int STALL_LOW_CYCLES = 200;                   // low this long with no tile matching, syn_tready stays low
+  localparam int STALL_HOLD_CYCLES = 1000;
+
+  int ready_low_run = 0;  // cycles in a row with a row offered and syn_tready low
+  bit stall_watch = 1'b0;
+
+  always @(posedge clk) begin
+    if (syn_tvalid && syn_tready === 1'b0) begin
+      ready_low_run <= ready_low_run + 1;
+    end else begin
+      ready_low_run <= 0;
+    end
+    if (stall_watch && syn_tready !== 1'b0 && cor_tready !== 1'b1) begin
+      fail("syn_tready rose again with cor_tready still low");
+      stall_watch = 1'b0;
+    end
+  end
+
+  // Rows of all patches in patch order, each with at most one event, in windows of fewest to most events that close
+  // at their last round
+  function automatic void traffic_stall(int first_round, int windows, int rounds, int fewest, int most);
+    int rows_per_window;
+    int count;
+    int index;
+    bit marked[];
+    rows_per_window = rounds * ROWS_PER_PATCH;
+    most = (rows_per_window < most) ? rows_per_window : most;
+    marked = new[PATCHES * rows_per_window];
+    for (int window = 0; window < windows; window++) begin
+      foreach (marked[i]) begin
+        marked[i] = 1'b0;
+      end
+      for (int patch = 0; patch < PATCHES; patch++) begin
+        count = fewest + pick(most - fewest);
+        for (int taken = 0; taken < count; ) begin
+          index = patch * rows_per_window + pick(rows_per_window - 1);
+          if (!marked[index]) begin
+            marked[index] = 1'b1;
+            taken++;
+          end
+        end
+      end
+      for (int round = 0; round < rounds; round++) begin
+        for (int row = 0; row < ROWS_PER_PATCH; row++) begin
+          for (int patch = 0; patch < PATCHES; patch++) begin
+            index = patch * rows_per_window + round * ROWS_PER_PATCH + row;
+            push_row(patch, first_round + window * rounds + round, row, mask_of_count(marked[index] ? 1 : 0));
+          end
+        end
+      end
+    end
+  endfunction
+
+  // Streams windows with cor_tready low from a core reset on. The stream has stopped for good once it has been low
+  // long enough with no tile matching, and closed gives the windows closed by the rows taken until then.
+  task automatic stall_stream(int windows, int rounds, int fewest, int most, output bit stopped, output int closed,
+                              output int rows, output logic [31:0] tiles);
+    int unsigned taken;
+    longint      stop_cycle;
+    ready_mode = READY_LOW;
+    gap_percent = 0;
+    core_reset_pulse();
+    wait_clear();
+    send_win(rounds);
+    traffic_stall(0, windows, rounds, fewest, most);
+    push_flush();
+    start_items();
+    stopped = 1'b0;
+    closed = 0;
+    rows = 0;
+    tiles = '0;
+    while (!stopped && source_go) begin
+      @(posedge clk);
+      if (ready_low_run >= STALL_LOW_CYCLES) begin
+        taken = rows_sent;
+        closed = int'(model.windows);
+        rows = int'(model.rows);
+        read_register(ADDR_TILES, tiles);
+        stopped = tiles[7:0] == 8'd0 && rows_sent == taken;
+      end
+    end
+    if (!stopped) begin
+      fail($sformatf("the syndrome stream never stopped: %0d rows and %0d windows taken with cor_tready low",
+                     rows_sent, model.windows));
+    end else begin
+      stop_cycle = cycle - longint'(ready_low_run);
+      stall_watch = 1'b1;
+      $display("stall: syn_tready low from cycle %0d with %0d rows and %0d windows taken, TILES %h",
+               stop_cycle, rows, closed, tiles);
+    end
+  endtask
+
+  // Raises cor_tready after the hold, and checks the whole stream pair by pair and an empty decoder.
+  task automatic stall_release(string where);
+    if (stall_watch) begin
+      wait_cycles(STALL_HOLD_CYCLES);
+    end
+    ready_mode = READY_ALWAYS;
+    wait (cor_tready === 1'b1);
+    stall_watch = 1'b0;
+    wait (!source_go);
+    drain();
+    if (model.splits != 0) begin
+      fail($sformatf("%s: %0d windows were split", where, model.splits));
+    end
+    check_counters(where);
+    check_tiles(where);
+    check_empty(where);
+    read_expect(ADDR_TILES, 32'h0);
+    $display("%s: %0d rows, %0d windows, %0d pairs", where, model.rows, model.windows, model.pairs);
+  endtask
+
+  task automatic test_stall();
+    int          rounds;
+    int          closed;
+    int          rows;
+    bit          stopped;
+    logic [31:0] tiles;
+    logic [31:0] value;
+    rounds = 4;
+    void'($value$plusargs("rounds=%d", rounds));
+
+    // Long windows: every tile holds eight matched windows and loads a ninth, and the patch FIFOs stop the stream.
+    stall_stream(REGIONS + 4, rounds, STALL_EVENTS, slots, stopped, closed, rows, tiles);
+    if (stopped) begin
+      $display("FIGURE stall_windows %0d", closed);
+      if (closed != STALL_WINDOWS) begin
+        fail($sformatf("%0d windows closed before the syndrome stream stopped, expected %0d", closed, STALL_WINDOWS));
+      end
+      read_expect(ADDR_WINDOWS, 32'(closed));
+      read_expect(ADDR_TILES, 32'hFF00);
+
+      // Descriptors wait in the close queue memory.
+      bist_start_refused("the correction stream stalled");
+    end
+    stall_release("long windows");
+
+    // Short windows: more close in the FIFOs, and the close queue's room stops the stream.
+    stall_stream(2 * REGIONS, 1, 1, 5, stopped, closed, rows, tiles);
+    if (stopped) begin
+      read_register(ADDR_WINDOWS, value);
+      $display("FIGURE stall_windows_short %0d", closed);
+      $display("stall: WINDOWS reads %0d with short windows", value);
+      if (closed <= STALL_WINDOWS) begin
+        fail($sformatf("%0d short windows closed before the syndrome stream stopped, expected more than %0d",
+                       closed, STALL_WINDOWS));
+      end
+    end
+    stall_release("short windows");
+
+    // One event a window: five windows leave through the word buffer, seven descriptors are out of the queue, and the
+    // room stops the stream at the row that the model gives. A room that counts a push one cycle late takes a row more.
+    stall_stream(2 * REGIONS, 1, 1, 1, stopped, closed, rows, tiles);
+    if (stopped) begin
+      $display("FIGURE stall_rows %0d", rows);
+      if (rows != STALL_ROWS) begin
+        fail($sformatf("%0d rows taken before the syndrome stream stopped, expected %0d", rows, STALL_ROWS));
+      end
+    end
+    stall_release("single events");
+  endtask
+
   // MAIN
   initial begin
     void'($value$plusargs("test=%s", test_name));
@@ -2039,6 +2249,7 @@
       "registers": test_registers();
       "resets": test_resets();
       "windows": test_windows();
+      "stall": test_stall();
       default: fail($sformatf("no test named '%s'", test_name));
     endcase
     finish_run();
