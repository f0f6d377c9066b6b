--- a/tb/qdec_tb.sv
+++ b/tb/qdec_tb.sv
@@ -96,6 +96,78 @@
     .scan_out    (scan_out)
   );
 
+  // RELEASE 1.2 REFERENCE
+  // Release 1.2's RTL under renamed modules, beside the design. It takes the design's clocks and inputs in the lockstep
+  // run alone and holds still in the others, which keeps it away from the stuck bits that the bist run sets in macros
+  // of both designs.
+  bit                     reference_on = 1'b0;
+  logic                   reference_clk;
+  logic                   reference_pclk;
+  logic                   reference_rst_n;
+  logic                   reference_presetn;
+  logic                   reference_syn_tvalid;
+  logic [63:0]            reference_syn_tdata;
+  logic                   reference_cor_tready;
+  logic                   reference_apb_psel;
+  logic                   reference_apb_penable;
+  logic                   reference_apb_pwrite;
+  logic [11:0]            reference_apb_paddr;
+  logic [31:0]            reference_apb_pwdata;
+  logic                   reference_syn_tready;
+  logic                   reference_cor_tvalid;
+  logic [63:0]            reference_cor_tdata;
+  logic                   reference_cor_tlast;
+  logic [31:0]            reference_apb_prdata;
+  logic                   reference_apb_pready;
+  logic                   reference_apb_pslverr;
+  logic [SCAN_CHAINS-1:0] reference_scan_out;
+
+  initial begin
+    string name;
+    if ($value$plusargs("test=%s", name)) begin
+      reference_on = name == "lockstep";
+    end
+  end
+
+  assign reference_clk = clk && reference_on;
+  assign reference_pclk = pclk && reference_on;
+  assign reference_rst_n = rst_n || !reference_on;
+  assign reference_presetn = presetn || !reference_on;
+  assign reference_syn_tvalid = syn_tvalid && reference_on;
+  assign reference_syn_tdata = reference_on ? syn_tdata : '0;
+  assign reference_cor_tready = cor_tready && reference_on;
+  assign reference_apb_psel = apb_psel && reference_on;
+  assign reference_apb_penable = apb_penable && reference_on;
+  assign reference_apb_pwrite = apb_pwrite && reference_on;
+  assign reference_apb_paddr = reference_on ? apb_paddr : '0;
+  assign reference_apb_pwdata = reference_on ? apb_pwdata : '0;
+
+  qdec_ref_top reference (
+    .clk         (reference_clk),
+    .rst_n       (reference_rst_n),
+    .syn_tvalid  (reference_syn_tvalid),
+    .syn_tdata   (reference_syn_tdata),
+    .syn_tready  (reference_syn_tready),
+    .cor_tvalid  (reference_cor_tvalid),
+    .cor_tdata   (reference_cor_tdata),
+    .cor_tlast   (reference_cor_tlast),
+    .cor_tready  (reference_cor_tready),
+    .pclk        (reference_pclk),
+    .presetn     (reference_presetn),
+    .apb_psel    (reference_apb_psel),
+    .apb_penable (reference_apb_penable),
+    .apb_pwrite  (reference_apb_pwrite),
+    .apb_paddr   (reference_apb_paddr),
+    .apb_pwdata  (reference_apb_pwdata),
+    .apb_prdata  (reference_apb_prdata),
+    .apb_pready  (reference_apb_pready),
+    .apb_pslverr (reference_apb_pslverr),
+    .scan_en     (scan_en),
+    .test_mode   (test_mode),
+    .scan_in     (scan_in),
+    .scan_out    (reference_scan_out)
+  );
+
   // RUN STATE
   typedef struct {
     int          kind;
@@ -367,6 +439,48 @@
     end
   end
 
+  // LOCKSTEP COMPARE
+  // Every output of the design must equal release 1.2's at every edge of either clock. While cor_tvalid is low,
+  // cor_tdata is judged only once every entry of the readout's word buffer has been written: until then it shows
+  // registers without reset, which two designs started from random values hold differently. scan_out[39:32] is left
+  // out, because the top's own chains are stitched after placement and a netlist drives those bits from registers.
+  localparam int WORD_ENTRIES = 4;
+
+  bit     compare_on = 1'b0;
+  longint compared_cycles = 0;
+
+  function automatic void compare_output(string name, logic [63:0] design_value, logic [63:0] reference_value);
+    if (compare_on && design_value !== reference_value) begin
+      fail($sformatf("lockstep: %s is %h in the design and %h in release 1.2", name, design_value, reference_value));
+      $error("lockstep: first difference at %0.3f ns, on %s", $realtime, name);
+      compare_on = 1'b0;
+    end
+  endfunction
+
+  function automatic void compare_outputs();
+    compare_output("syn_tready", 64'(syn_tready), 64'(reference_syn_tready));
+    compare_output("cor_tvalid", 64'(cor_tvalid), 64'(reference_cor_tvalid));
+    compare_output("cor_tlast", 64'(cor_tlast), 64'(reference_cor_tlast));
+    if (cor_tvalid === 1'b1 || pairs_received > WORD_ENTRIES) begin
+      compare_output("cor_tdata", cor_tdata, reference_cor_tdata);
+    end
+    compare_output("apb_prdata", 64'(apb_prdata), 64'(reference_apb_prdata));
+    compare_output("apb_pready", 64'(apb_pready), 64'(reference_apb_pready));
+    compare_output("apb_pslverr", 64'(apb_pslverr), 64'(reference_apb_pslverr));
+    compare_output("scan_out[31:0]", 64'(scan_out[31:0]), 64'(reference_scan_out[31:0]));
+  endfunction
+
+  always @(posedge clk) begin
+    if (compare_on) begin
+      compared_cycles++;
+      compare_outputs();
+    end
+  end
+
+  always @(posedge pclk) begin
+    compare_outputs();
+  end
+
   // APB MASTER
   int      apb_tickets = 0;
   int      apb_serving = 0;
@@ -2018,6 +2132,213 @@
     $display("FIGURE window_dropped %0d", model.dropped);
   endtask
 
+  // TEST: LOCKSTEP WITH RELEASE 1.2
+  // The design and release 1.2 take the same stimulus and cor_tready, and the compare judges every output in every
+  // cycle. The clock gate check (tb/qdec_tb_gates.sv) must look inside the design, so it is compiled into a bench of
+  // its own and left out of this one. There it counts the design's gated clock edges from the start of the compare,
+  // judges them at each checkpoint, and reports once lockstep_done rises.
+  localparam int LOCKSTEP_TAIL = 40;  // clk cycles for the gate check to stop counting and report
+
+  string lockstep_phase = "";
+  int    lockstep_checkpoints = 0;
+  bit    lockstep_done = 1'b0;
+
+  task automatic lockstep_checkpoint(string where);
+    $display("lockstep: %s done at cycle %0d", where, cycle);
+    lockstep_phase = where;
+    lockstep_checkpoints++;
+  endtask
+
+  // One read of a register picked at random, an unmapped address among them
+  task automatic poll_register();
+    logic [11:0] address;
+    logic [31:0] data;
+    int status;
+    case (pick(9))
+      0: address = ADDR_ID;
+      1: address = ADDR_CTRL;
+      2: address = ADDR_WIN_ROUNDS;
+      3: address = ADDR_STATUS;
+      4: address = ADDR_ROWS + 12'(4 * pick(5));
+      5: address = ADDR_BIST_STATUS;
+      6: address = ADDR_TILES;
+      7: address = ADDR_TILE_STAT + 12'(4 * pick(PATCHES - 1));
+      8: address = ADDR_TILE_MAX + 12'(4 * pick(PATCHES - 1));
+      default: address = 12'h028;
+    endcase
+    apb_read(address, data, status);
+  endtask
+
+  // Rows start half a cycle away from the rising clk edge. A row driven on the edge itself can reach the registers
+  // behind a clock gate and the ungated ones, or the two designs, on different edges in an event-driven simulator.
+  task automatic start_rows();
+    @(negedge clk);
+    start_items();
+  endtask
+
+  task automatic drive_rows();
+    @(negedge clk);
+    drive_items();
+  endtask
+
+  // A row without events, which opens its window and leaves it empty
+  function automatic void push_quiet_row(int patch, int round, int row);
+    generator_previous[patch][row] = model.previous[patch][row];
+    push_row(patch, round, row, 28'h0);
+  endfunction
+
+  // Resets at their minimum length in mid-traffic, with register reads across them and one as a core reset ends. The
+  // resets fall offset cycles after a row is taken, while the row is still in the extractor's stages: with an offset
+  // of one, the core reset reaches the extractor in the cycle in which the row updates its window.
+  task automatic reset_in_lockstep(bit core, bit apb, int offset);
+    logic [31:0] data;
+    int          status;
+    start_generator(pick(50000));
+    traffic_random(80, 100, 6, 1'b0);
+    gap_percent = 5;
+    ready_mode = READY_RANDOM;
+    ready_percent = 60;
+    start_rows();
+    wait_cycles(100 + pick(300));
+    do begin
+      @(posedge clk);
+    end while (!(syn_tvalid && syn_tready === 1'b1) && source_go);
+    wait_cycles(offset);
+    if (core) begin
+      core_reset_after(0.0);
+    end
+    if (apb) begin
+      apb_reset_after(pick(30));
+    end
+    if (core && !apb) begin
+      #(RESET_CYCLES * clk_period_ns - pclk_period_ns);
+      read_after_core_reset(32'd15);
+    end
+    for (int poll = 0; poll < 6; poll++) begin
+      apb_read(ADDR_ROWS, data, status);
+      if (status == LOST) begin
+        wait (presetn === 1'b1);
+      end
+    end
+    wait (!core_reset_go && !apb_reset_go);
+    read_expect(ADDR_WIN_ROUNDS, 32'(model.win_rounds));
+    wait (!source_go);
+    push_flush();
+    start_rows();
+    wait (!source_go);
+    drain();
+    check_counters("reset in lockstep");
+  endtask
+
+  task automatic test_lockstep();
+    logic [31:0] result;
+    int          patch;
+    int          bank;
+    compare_on = 1'b1;
+
+    // Traffic with flushes and WIN_ROUNDS writes, register reads and random back-pressure
+    start_generator(pick(60000));
+    traffic_random(250, 120, 12, 1'b1);
+    push_flush();
+    gap_percent = 10;
+    ready_mode = READY_RANDOM;
+    ready_percent = 40;
+    start_rows();
+    while (source_go) begin
+      poll_register();
+    end
+    drain();
+    check_counters("lockstep traffic");
+    lockstep_checkpoint("traffic");
+
+    // Full windows that split, with the correction stream stalled and then taken in bursts
+    send_win(2);
+    traffic_lockstep(pick(60000), 3, 6);
+    push_flush();
+    gap_percent = 0;
+    ready_mode = READY_LOW;
+    start_rows();
+    wait_cycles(2000);
+    ready_mode = READY_BURSTS;
+    burst_on = 6;
+    burst_off = 10;
+    wait (!source_go);
+    drain();
+    check_counters("stalled stream");
+    lockstep_checkpoint("stalled stream");
+
+    // CLEAR writes while rows stream in, and one together with the FLUSH that closes an open window
+    send_win(16);
+    start_generator(pick(60000));
+    traffic_random(120, 150, 4, 1'b0);
+    push_flush();
+    gap_percent = 5;
+    ready_mode = READY_RANDOM;
+    ready_percent = 70;
+    start_rows();
+    while (source_go) begin
+      wait_cycles(50 + pick(300));
+      write_expect(ADDR_CTRL, 32'h2, OKAY);
+      poll_register();
+    end
+    drain();
+    patch = pick(PATCHES - 1);
+    traffic_events(patch, 30000, 7);
+    drive_rows();
+    wait_cycles(200);
+    bist_start_refused("an open window");
+    model.flush();
+    write_expect(ADDR_CTRL, 32'h3, OKAY);
+    drain();
+    write_expect(ADDR_CTRL, 32'h2, OKAY);
+    model.clear_counters();
+    wait_cycles(20);
+    check_counters("CLEAR writes");
+    lockstep_checkpoint("CLEAR writes");
+
+    // Resets of each domain alone and of both, in mid-traffic
+    reset_in_lockstep(1'b1, 1'b0, 1);
+    lockstep_checkpoint("core reset");
+    reset_in_lockstep(1'b0, 1'b1, pick(3));
+    lockstep_checkpoint("APB reset");
+    reset_in_lockstep(1'b1, 1'b1, pick(3));
+    lockstep_checkpoint("both resets");
+
+    // Empty windows left open through BIST, with rows waiting at the port, then decoding from the cleared state. The
+    // rows after the test are older than the empty windows, so a window state that survived the test drops them.
+    send_win(4);
+    for (patch = 0; patch < PATCHES; patch += 2) begin
+      push_quiet_row(patch, 9000 + patch, pick(6));
+    end
+    drive_rows();
+    wait_cycles(100);
+    bist_start();
+    for (patch = 0; patch < PATCHES; patch++) begin
+      traffic_events(patch, 8000 + 8 * patch, 3 + pick(10));
+    end
+    push_flush();
+    ready_mode = READY_RANDOM;
+    ready_percent = 60;
+    start_rows();
+    bist_finish(result);
+    if (result[2]) begin
+      fail($sformatf("BIST failed with no fault: %h", result));
+    end
+    wait (!source_go);
+    drain();
+    check_counters("after BIST");
+    lockstep_checkpoint("BIST");
+
+    // A stuck bit, which both designs must report alike
+    bank = pick(PATCHES - 1);
+    stuck_bit_test($sformatf("%s%0d]", bank_instance, bank), 9'(1 << (1 + bank)), 32);
+    check_empty("lockstep");
+    lockstep_done = 1'b1;
+    wait_cycles(LOCKSTEP_TAIL);
+    compare_on = 1'b0;
+    $display("FIGURE lockstep_cycles %0d", compared_cycles);
+  endtask
+
   // MAIN
   initial begin
     void'($value$plusargs("test=%s", test_name));
@@ -2039,6 +2360,7 @@
       "registers": test_registers();
       "resets": test_resets();
       "windows": test_windows();
+      "lockstep": test_lockstep();
       default: fail($sformatf("no test named '%s'", test_name));
     endcase
     finish_run();
--- /dev/null
+++ b/tb/qdec_tb_gates.sv
@@ -0,0 +1,787 @@
+// Clock gate check of the lockstep run: gated clock edges in the design against release 1.2's loads.
+package qdec_tb_gate_pkg;
+
+  localparam int CORE = 0;                   // clk
+  localparam int APB = 1;                    // pclk
+  localparam string DESIGN = "qdec_tb.dut.";
+  localparam string REFERENCE = "qdec_tb.reference";
+  localparam string TABLE = ".u_gate_table";
+
+  // Clock gates of the design, the tiles' among them, as their probes find them
+  string       gate_path[$];
+  int unsigned gate_edges[$];                // rising edges of the gated clock since time 0
+  int          gate_group[$];
+
+  // Register groups of the reference, one for each gate that the design should have
+  string       group_gate[$];                // instance path of the gate from the design's top
+  int          group_clock[$];
+  int          group_target[$];              // gate of the design, or -1
+  longint      group_cycles[$];
+  longint      group_loads[$];               // cycles in which a register of the group does not hold
+  longint      group_edges[$];
+  longint      group_unknown[$];             // cycles with an unknown load condition
+  real         group_first_miss[$];          // first clock edge at which the gate and the condition disagree
+  real         group_first_change[$];        // first register change without an edge of its gate
+
+  bit          counting[2] = '{1'b0, 1'b0};
+
+  // The probe sits in the library cell of a gate, u_gate_<group>.g_x<drive>.u_icg, whose name is escaped where the
+  // design has been flattened, as in the mutation runs. The gate's path is the part before ".g_x".
+  function automatic int add_gate(string probe);
+    string plain;
+    int    last;
+    plain = "";
+    for (int i = 0; i < probe.len(); i++) begin
+      if (probe.getc(i) != "\\" && probe.getc(i) != " ") begin
+        plain = {plain, probe.substr(i, i)};
+      end
+    end
+    last = plain.len() - 4;
+    while (last > 0 && plain.substr(last, last + 3) != ".g_x") begin
+      last--;
+    end
+    gate_path.push_back(plain.substr(0, last - 1));
+    gate_edges.push_back(0);
+    gate_group.push_back(-1);
+    return gate_path.size() - 1;
+  endfunction
+
+  // The gate path of a group: the reference module that holds the bound table, then the gate's name with each '#'
+  // replaced by the next index.
+  function automatic int add_group(string group, string gate, int first, int second, int clock);
+    string scope;
+    string name;
+    int    numbers[2];
+    int    used;
+    scope = "";
+    for (int i = 0; i + TABLE.len() <= group.len(); i++) begin
+      if (group.substr(i, i + TABLE.len() - 1) == TABLE) begin
+        scope = group.substr(0, i - 1);
+        break;
+      end
+    end
+    if (scope.len() > REFERENCE.len()) begin
+      scope = {scope.substr(REFERENCE.len() + 1, scope.len() - 1), "."};
+    end else begin
+      scope = "";
+    end
+    numbers[0] = first;
+    numbers[1] = second;
+    used = 0;
+    name = "";
+    for (int i = 0; i < gate.len(); i++) begin
+      if (gate.getc(i) == "#" && used < 2) begin
+        name = {name, $sformatf("%0d", numbers[used])};
+        used++;
+      end else begin
+        name = {name, gate.substr(i, i)};
+      end
+    end
+    group_gate.push_back({scope, name});
+    group_clock.push_back(clock);
+    group_target.push_back(-1);
+    group_cycles.push_back(0);
+    group_loads.push_back(0);
+    group_edges.push_back(0);
+    group_unknown.push_back(0);
+    group_first_miss.push_back(-1.0);
+    group_first_change.push_back(-1.0);
+    return group_gate.size() - 1;
+  endfunction
+
+  function automatic bit in_design(string path);
+    return path.len() > DESIGN.len() && path.substr(0, DESIGN.len() - 1) == DESIGN;
+  endfunction
+
+  // The tiles are the released macro and keep their own gates.
+  function automatic bit in_tile(string path);
+    for (int i = 0; i + 8 <= path.len(); i++) begin
+      if (path.substr(i, i + 7) == ".u_tile.") begin
+        return 1'b1;
+      end
+    end
+    return 1'b0;
+  endfunction
+
+  // Pairs every group with its gate. Returns the number of the design's own gates outside the tiles, and lists what
+  // does not pair.
+  function automatic int connect(ref string problems[$]);
+    int design_gates;
+    int found;
+    design_gates = 0;
+    foreach (gate_path[g]) begin
+      gate_group[g] = -1;
+      if (in_design(gate_path[g]) && !in_tile(gate_path[g])) begin
+        design_gates++;
+      end
+    end
+    foreach (group_gate[i]) begin
+      found = -1;
+      foreach (gate_path[g]) begin
+        if (gate_path[g] == {DESIGN, group_gate[i]}) begin
+          found = g;
+        end
+      end
+      group_target[i] = found;
+      if (found < 0) begin
+        problems.push_back($sformatf("the design has no gate %s", group_gate[i]));
+      end else if (gate_group[found] >= 0) begin
+        problems.push_back($sformatf("gate %s belongs to two groups", group_gate[i]));
+      end else begin
+        gate_group[found] = i;
+      end
+    end
+    foreach (gate_path[g]) begin
+      if (in_design(gate_path[g]) && !in_tile(gate_path[g]) && gate_group[g] < 0) begin
+        problems.push_back($sformatf("gate %s has no group in the bench", gate_path[g].substr(DESIGN.len(), gate_path[g].len() - 1)));
+      end
+    end
+    return design_gates;
+  endfunction
+
+  function automatic void clear_counts();
+    foreach (group_gate[i]) begin
+      group_cycles[i] = 0;
+      group_loads[i] = 0;
+      group_edges[i] = 0;
+      group_unknown[i] = 0;
+      group_first_miss[i] = -1.0;
+      group_first_change[i] = -1.0;
+    end
+  endfunction
+
+  // What is wrong with a group's gate, or nothing
+  function automatic string judge(int i);
+    if (group_target[i] < 0) begin
+      return "";
+    end
+    if (group_unknown[i] != 0) begin
+      return $sformatf("the load condition of gate %s was unknown in %0d cycles", group_gate[i], group_unknown[i]);
+    end
+    if (group_edges[i] > group_loads[i]) begin
+      return $sformatf("gate %s is held open: %0d edges for %0d cycles in which release 1.2 loads, first difference at %0.3f ns",
+                       group_gate[i], group_edges[i], group_loads[i], group_first_miss[i]);
+    end
+    if (group_edges[i] < group_loads[i]) begin
+      return $sformatf("gate %s is closed when it must open: %0d edges for %0d cycles in which release 1.2 loads, first difference at %0.3f ns",
+                       group_gate[i], group_edges[i], group_loads[i], group_first_miss[i]);
+    end
+    if (group_first_miss[i] >= 0.0) begin
+      return $sformatf("gate %s gives its edges in other cycles than release 1.2 loads, first at %0.3f ns",
+                       group_gate[i], group_first_miss[i]);
+    end
+    if (group_first_change[i] >= 0.0) begin
+      return $sformatf("a register of gate %s changed at %0.3f ns without an edge of the gate", group_gate[i],
+                       group_first_change[i]);
+    end
+    return "";
+  endfunction
+
+endpackage
+
+// GATE PROBE
+
+module qdec_tb_gate_probe (
+  input logic gated_clk
+);
+
+  int id;
+
+  initial begin
+    id = qdec_tb_gate_pkg::add_gate($sformatf("%m"));
+  end
+
+  always @(posedge gated_clk) begin
+    qdec_tb_gate_pkg::gate_edges[id] += 1;
+  end
+
+endmodule
+
+bind ICGx2_ASAP7_75t_R qdec_tb_gate_probe u_gate_probe (.gated_clk(GCLK));
+bind ICGx3_ASAP7_75t_R qdec_tb_gate_probe u_gate_probe (.gated_clk(GCLK));
+bind ICGx4_ASAP7_75t_R qdec_tb_gate_probe u_gate_probe (.gated_clk(GCLK));
+bind ICGx5_ASAP7_75t_R qdec_tb_gate_probe u_gate_probe (.gated_clk(GCLK));
+
+// REGISTER GROUP
+
+// The load condition is sampled at the rising edge of the group's clock and judged at the falling edge, together
+// with the gate's edges and the registers' new value, so that no process depends on the order within one edge.
+// Times in the messages are those of the rising edge.
+module qdec_tb_gate_group #(
+  parameter string GATE = "",
+  parameter int    FIRST = 0,
+  parameter int    SECOND = 0,
+  parameter int    CLOCK = qdec_tb_gate_pkg::CORE,
+  parameter int    WIDTH = 1
+) (
+  input logic             clock,
+  input logic             load,
+  input logic [WIDTH-1:0] value
+);
+
+  import qdec_tb_gate_pkg::*;
+
+  int               id;
+  logic             loaded;
+  realtime          edge_time;
+  logic [WIDTH-1:0] held;
+  int unsigned      seen;
+
+  initial begin
+    id = add_group($sformatf("%m"), GATE, FIRST, SECOND, CLOCK);
+    seen = 0;
+  end
+
+  always @(posedge clock) begin
+    loaded <= load;
+    edge_time <= $realtime;
+  end
+
+  always @(negedge clock) begin
+    int          gate;
+    int unsigned edges;
+    gate = group_target[id];
+    edges = 0;
+    if (gate >= 0) begin
+      edges = gate_edges[gate] - seen;
+      seen = gate_edges[gate];
+    end
+    if (counting[CLOCK] && gate >= 0) begin
+      group_cycles[id]++;
+      group_edges[id] += edges;
+      if (loaded === 1'b1) begin
+        group_loads[id]++;
+      end else if (loaded !== 1'b0) begin
+        group_unknown[id]++;
+      end
+      if ((edges != 0) != (loaded === 1'b1) && group_first_miss[id] < 0.0) begin
+        group_first_miss[id] = edge_time;
+        $display("%0.3f ns: gate %s gave %0d edges where release 1.2's load condition is %b", edge_time,
+                 group_gate[id], edges, loaded);
+      end
+      if (value !== held && edges == 0 && group_first_change[id] < 0.0) begin
+        group_first_change[id] = edge_time;
+      end
+    end
+    held = value;
+  end
+
+endmodule
+
+// CHECK OF THE LOCKSTEP RUN
+
+// Bound into the testbench. Counting starts with the lockstep compare, the counts are judged at each checkpoint of
+// the run, and the groups are reported once the run raises lockstep_done.
+module qdec_tb_gate_check;
+
+  import qdec_tb_gate_pkg::*;
+
+  bit reported[$];
+
+  // Counting starts and stops between the edges of each clock, so that every group sees whole cycles.
+  task automatic count(bit on);
+    @(negedge qdec_tb.clk);
+    #(qdec_tb.DRIVE_DELAY);
+    counting[CORE] = on;
+    @(negedge qdec_tb.pclk);
+    #(qdec_tb.DRIVE_DELAY);
+    counting[APB] = on;
+  endtask
+
+  function automatic void judge_all(string where);
+    string problem;
+    foreach (group_gate[i]) begin
+      problem = judge(i);
+      if (problem.len() > 0 && !reported[i]) begin
+        reported[i] = 1'b1;
+        qdec_tb.fail($sformatf("%s: %s", where, problem));
+      end
+    end
+  endfunction
+
+  function automatic void report();
+    int     checked;
+    longint edges;
+    checked = 0;
+    edges = 0;
+    foreach (group_gate[i]) begin
+      if (group_target[i] >= 0) begin
+        checked++;
+        edges += group_edges[i];
+        $display("gate %s: %0d edges in %0d cycles, release 1.2 loads in %0d", group_gate[i], group_edges[i],
+                 group_cycles[i], group_loads[i]);
+        if (group_loads[i] == 0 || group_loads[i] == group_cycles[i]) begin
+          qdec_tb.fail($sformatf("release 1.2 loads the registers of gate %s in %0d of %0d cycles, so the run cannot tell an open gate from a closed one",
+                                 group_gate[i], group_loads[i], group_cycles[i]));
+        end
+      end
+    end
+    $display("FIGURE lockstep_gated_groups %0d", checked);
+    $display("FIGURE lockstep_gate_edges %0d", edges);
+  endfunction
+
+  initial begin
+    string problems[$];
+    int    design_gates;
+    wait (qdec_tb.compare_on);
+    design_gates = connect(problems);
+    $display("lockstep: %0d clock gates of the design's own, %0d register groups of release 1.2", design_gates,
+             group_gate.size());
+    foreach (problems[i]) begin
+      qdec_tb.fail({"gate check: ", problems[i]});
+    end
+    foreach (group_gate[i]) begin
+      reported.push_back(1'b0);
+    end
+    clear_counts();
+    count(1'b1);
+    forever begin
+      @(qdec_tb.lockstep_checkpoints or posedge qdec_tb.lockstep_done);
+      if (qdec_tb.lockstep_done) begin
+        break;
+      end
+      judge_all(qdec_tb.lockstep_phase);
+    end
+    count(1'b0);
+    judge_all("lockstep");
+    report();
+  end
+
+endmodule
+
+bind qdec_tb qdec_tb_gate_check u_gate_check ();
+
+// RELEASE 1.2 LOAD CONDITIONS
+
+// Each table is bound into the reference's module that holds the registers, and names the gate that the design
+// places beside them. A condition is every branch of the release 1.2 RTL that does not keep the register's value:
+// loads, synchronous clears and the reset that acts on it.
+
+module qdec_tb_fifo_gates #(
+  parameter int WIDTH = 16,
+  parameter int DEPTH = 8
+) (
+  input logic                            clk,
+  input logic                            push,
+  input logic [$clog2(DEPTH):0]          write_pointer,
+  input logic [DEPTH-1:0][WIDTH-1:0]     entry
+);
+
+  localparam int POINTER = $clog2(DEPTH);
+
+  for (genvar index = 0; index < DEPTH; index++) begin : g_entry
+    qdec_tb_gate_group #(.GATE("g_entry[#].u_gate_entry"), .FIRST(index), .WIDTH(WIDTH)) u_group (
+      .clock (clk),
+      .load  (push && write_pointer[POINTER-1:0] == POINTER'(index)),
+      .value (entry[index])
+    );
+  end
+
+endmodule
+
+module qdec_tb_distributor_gates (
+  input logic            clk,
+  input logic [7:0]      send_event,
+  input logic [8*12-1:0] evt_data
+);
+
+  for (genvar patch = 0; patch < 8; patch++) begin : g_patch
+    qdec_tb_gate_group #(.GATE("g_patch[#].u_gate_event"), .FIRST(patch), .WIDTH(12)) u_event (
+      .clock (clk),
+      .load  (send_event[patch]),
+      .value (evt_data[12*patch +: 12])
+    );
+  end
+
+endmodule
+
+module qdec_tb_extractor_gates (
+  input logic             clk,
+  input logic             rst,
+  input logic             accept,
+  input logic             issue,
+  input logic             keep_row,
+  input logic             row_fresh,
+  input logic [2:0]       row_patch,
+  input logic [27:0]      port_stab,
+  input logic [2:0]       port_row,
+  input logic [2:0]       port_patch,
+  input logic [15:0]      port_round,
+  input logic [4:0]       port_limit,
+  input logic [27:0]      write_stab,
+  input logic [2:0]       write_row,
+  input logic [2:0]       write_patch,
+  input logic [15:0]      write_round,
+  input logic [4:0]       write_limit,
+  input logic [27:0]      row_mask,
+  input logic [2:0]       row_row,
+  input logic [15:0]      row_round,
+  input logic [15:0]      row_base,
+  input logic             row_reopen,
+  input logic             row_close,
+  input logic [6:0]       row_count,
+  input logic [6:0]       row_room,
+  input logic [3:0]       row_offset,
+  input logic [4:0]       row_limit,
+  input logic [7:0][15:0] window_base,
+  input logic [7:0][6:0]  window_count,
+  input logic [2:0]       row_push_patch,
+  input logic [15:0]      first_base,
+  input logic [15:0]      second_base
+);
+
+  qdec_tb_gate_group #(.GATE("u_gate_port"), .WIDTH(55)) u_port (
+    .clock (clk),
+    .load  (accept),
+    .value ({port_stab, port_row, port_patch, port_round, port_limit})
+  );
+
+  qdec_tb_gate_group #(.GATE("u_gate_write"), .WIDTH(55)) u_write (
+    .clock (clk),
+    .load  (issue),
+    .value ({write_stab, write_row, write_patch, write_round, write_limit})
+  );
+
+  qdec_tb_gate_group #(.GATE("u_gate_row"), .WIDTH(91)) u_row (
+    .clock (clk),
+    .load  (keep_row),
+    .value ({row_mask, row_row, row_patch, row_round, row_base, row_reopen, row_close, row_count, row_room,
+             row_offset, row_limit})
+  );
+
+  // The reset and the flush walk clear only window_known, which stays outside the group.
+  for (genvar patch = 0; patch < 8; patch++) begin : g_window
+    qdec_tb_gate_group #(.GATE("g_window[#].u_gate_window"), .FIRST(patch), .WIDTH(23)) u_window (
+      .clock (clk),
+      .load  (!rst && row_fresh && row_patch == 3'(patch)),
+      .value ({window_base[patch], window_count[patch]})
+    );
+  end
+
+  qdec_tb_gate_group #(.GATE("u_gate_close"), .WIDTH(35)) u_close (
+    .clock (clk),
+    .load  (row_fresh),
+    .value ({row_push_patch, first_base, second_base})
+  );
+
+endmodule
+
+module qdec_tb_encoder_gates (
+  input logic        clk,
+  input logic        load,
+  input logic        load_ready,
+  input logic        emit,
+  input logic [27:0] mask,
+  input logic [2:0]  patch,
+  input logic [2:0]  row,
+  input logic [3:0]  offset,
+  input logic        close_first,
+  input logic [6:0]  split_index,
+  input logic        last_plain,
+  input logic        last_split,
+  input logic        marker,
+  input logic [4:0]  index,
+  input logic        overflowed,
+  input logic [2:0]  item_patch,
+  input logic [14:0] item_data
+);
+
+  qdec_tb_gate_group #(.GATE("u_gate_row"), .WIDTH(20)) u_row (
+    .clock (clk),
+    .load  (load && load_ready),
+    .value ({patch, row, offset, split_index, last_plain, last_split, marker})
+  );
+
+  qdec_tb_gate_group #(.GATE("u_gate_mask"), .WIDTH(35)) u_mask (
+    .clock (clk),
+    .load  ((load && load_ready) || emit),
+    .value ({mask, close_first, index, overflowed})
+  );
+
+  qdec_tb_gate_group #(.GATE("u_gate_item"), .WIDTH(18)) u_item (
+    .clock (clk),
+    .load  (emit),
+    .value ({item_patch, item_data})
+  );
+
+endmodule
+
+module qdec_tb_collector_gates (
+  input logic                 clk,
+  input logic                 rst,
+  input logic [7:0]           write_valid,
+  input logic [7:0]           window_done,
+  input logic [7:0]           release_here,
+  input logic [7:0][3:0][6:0] count,
+  input logic [7:0][6:0]      fill_count,
+  input logic [7:0][1:0]      fill_region,
+  input logic [7:0][1:0]      head_region,
+  input logic [7:0][3:0]      done
+);
+
+  for (genvar bank = 0; bank < 8; bank++) begin : g_bank
+    // One region's count loads at each window end.
+    qdec_tb_gate_group #(.GATE("g_bank[#].u_gate_count"), .FIRST(bank), .WIDTH(28)) u_count (
+      .clock (clk),
+      .load  (window_done[bank]),
+      .value (count[bank])
+    );
+
+    qdec_tb_gate_group #(.GATE("g_bank[#].u_gate_region"), .FIRST(bank), .WIDTH(15)) u_region (
+      .clock (clk),
+      .load  (rst || write_valid[bank] || window_done[bank] || release_here[bank]),
+      .value ({fill_count[bank], fill_region[bank], head_region[bank], done[bank]})
+    );
+  end
+
+endmodule
+
+module qdec_tb_readout_gates (
+  input logic        clk,
+  input logic        queue_pop,
+  input logic        read_grant,
+  input logic [2:0]  window_patch,
+  input logic [15:0] window_base,
+  input logic        fetch_last,
+  input logic [2:0]  fetch_patch,
+  input logic [15:0] fetch_base
+);
+
+  qdec_tb_gate_group #(.GATE("u_gate_window"), .WIDTH(19)) u_window (
+    .clock (clk),
+    .load  (queue_pop),
+    .value ({window_patch, window_base})
+  );
+
+  qdec_tb_gate_group #(.GATE("u_gate_fetch"), .WIDTH(20)) u_fetch (
+    .clock (clk),
+    .load  (read_grant),
+    .value ({fetch_last, fetch_patch, fetch_base})
+  );
+
+endmodule
+
+module qdec_tb_regs_gates (
+  input logic             clk,
+  input logic             rst,
+  input logic             clear,
+  input logic [5:0]       count_step,
+  input logic [5:0][31:0] count,
+  input logic [7:0]       tile_matching,
+  input logic [7:0][7:0]  tile_cycles,
+  input logic [7:0][7:0]  tile_max
+);
+
+  for (genvar counter = 0; counter < 6; counter++) begin : g_counter
+    qdec_tb_gate_group #(.GATE("g_counter[#].u_gate_counter"), .FIRST(counter), .WIDTH(32)) u_counter (
+      .clock (clk),
+      .load  (rst || clear || count_step[counter]),
+      .value (count[counter])
+    );
+  end
+
+  for (genvar tile = 0; tile < 8; tile++) begin : g_tile
+    qdec_tb_gate_group #(.GATE("g_tile[#].u_gate_tile_max"), .FIRST(tile), .WIDTH(8)) u_tile_max (
+      .clock (clk),
+      .load  (rst || clear || (tile_matching[tile] && tile_cycles[tile] > tile_max[tile])),
+      .value (tile_max[tile])
+    );
+  end
+
+endmodule
+
+module qdec_tb_bist_gates (
+  input logic       clk,
+  input logic       rst,
+  input logic       start,
+  input logic       active,
+  input logic [2:0] element,
+  input logic [7:0] step,
+  input logic       second
+);
+
+  // The sequencer takes its next state in every cycle, which keeps the present one while the test is idle.
+  qdec_tb_gate_group #(.GATE("u_gate_sequencer"), .WIDTH(13)) u_sequencer (
+    .clock (clk),
+    .load  (rst || start || active),
+    .value ({active, element, step, second})
+  );
+
+endmodule
+
+module qdec_tb_bridge_gates (
+  input logic        pclk,
+  input logic        clk,
+  input logic        setup_phase,
+  input logic        take_response,
+  input logic        open_request,
+  input logic        respond,
+  input logic        apb_write,
+  input logic [11:0] apb_addr,
+  input logic [31:0] apb_wdata,
+  input logic [31:0] apb_prdata,
+  input logic        apb_error,
+  input logic        req_write,
+  input logic [11:0] req_addr,
+  input logic [31:0] req_wdata,
+  input logic [31:0] hold_rdata,
+  input logic        hold_error
+);
+
+  qdec_tb_gate_group #(.GATE("u_gate_transfer"), .CLOCK(qdec_tb_gate_pkg::APB), .WIDTH(45)) u_transfer (
+    .clock (pclk),
+    .load  (setup_phase),
+    .value ({apb_write, apb_addr, apb_wdata})
+  );
+
+  qdec_tb_gate_group #(.GATE("u_gate_response"), .CLOCK(qdec_tb_gate_pkg::APB), .WIDTH(33)) u_response (
+    .clock (pclk),
+    .load  (take_response),
+    .value ({apb_prdata, apb_error})
+  );
+
+  qdec_tb_gate_group #(.GATE("u_gate_request"), .WIDTH(45)) u_request (
+    .clock (clk),
+    .load  (open_request),
+    .value ({req_write, req_addr, req_wdata})
+  );
+
+  qdec_tb_gate_group #(.GATE("u_gate_hold"), .WIDTH(33)) u_hold (
+    .clock (clk),
+    .load  (respond),
+    .value ({hold_rdata, hold_error})
+  );
+
+endmodule
+
+bind qdec_ref_fifo qdec_tb_fifo_gates #(.WIDTH(WIDTH), .DEPTH(DEPTH)) u_gate_table (
+  .clk           (clk),
+  .push          (push),
+  .write_pointer (write_pointer),
+  .entry         (entry)
+);
+
+bind qdec_ref_distributor qdec_tb_distributor_gates u_gate_table (
+  .clk        (clk),
+  .send_event (send_event),
+  .evt_data   (evt_data)
+);
+
+bind qdec_ref_extractor qdec_tb_extractor_gates u_gate_table (
+  .clk            (clk),
+  .rst            (rst),
+  .accept         (accept),
+  .issue          (issue),
+  .keep_row       (keep_row),
+  .row_fresh      (row_fresh),
+  .row_patch      (row_patch),
+  .port_stab      (port_stab),
+  .port_row       (port_row),
+  .port_patch     (port_patch),
+  .port_round     (port_round),
+  .port_limit     (port_limit),
+  .write_stab     (write_stab),
+  .write_row      (write_row),
+  .write_patch    (write_patch),
+  .write_round    (write_round),
+  .write_limit    (write_limit),
+  .row_mask       (row_mask),
+  .row_row        (row_row),
+  .row_round      (row_round),
+  .row_base       (row_base),
+  .row_reopen     (row_reopen),
+  .row_close      (row_close),
+  .row_count      (row_count),
+  .row_room       (row_room),
+  .row_offset     (row_offset),
+  .row_limit      (row_limit),
+  .window_base    (window_base),
+  .window_count   (window_count),
+  .row_push_patch (row_push_patch),
+  .first_base     (first_base),
+  .second_base    (second_base)
+);
+
+bind qdec_ref_event_encoder qdec_tb_encoder_gates u_gate_table (
+  .clk         (clk),
+  .load        (load),
+  .load_ready  (load_ready),
+  .emit        (emit),
+  .mask        (mask),
+  .patch       (patch),
+  .row         (row),
+  .offset      (offset),
+  .close_first (close_first),
+  .split_index (split_index),
+  .last_plain  (last_plain),
+  .last_split  (last_split),
+  .marker      (marker),
+  .index       (index),
+  .overflowed  (overflowed),
+  .item_patch  (item_patch),
+  .item_data   (item_data)
+);
+
+bind qdec_ref_collector qdec_tb_collector_gates u_gate_table (
+  .clk          (clk),
+  .rst          (rst),
+  .write_valid  (write_valid),
+  .window_done  (window_done),
+  .release_here (release_here),
+  .count        (count),
+  .fill_count   (fill_count),
+  .fill_region  (fill_region),
+  .head_region  (head_region),
+  .done         (done)
+);
+
+bind qdec_ref_readout qdec_tb_readout_gates u_gate_table (
+  .clk          (clk),
+  .queue_pop    (queue_pop),
+  .read_grant   (read_grant),
+  .window_patch (window_patch),
+  .window_base  (window_base),
+  .fetch_last   (fetch_last),
+  .fetch_patch  (fetch_patch),
+  .fetch_base   (fetch_base)
+);
+
+bind qdec_ref_regs qdec_tb_regs_gates u_gate_table (
+  .clk           (clk),
+  .rst           (rst),
+  .clear         (clear),
+  .count_step    (count_step),
+  .count         (count),
+  .tile_matching (tile_matching),
+  .tile_cycles   (tile_cycles),
+  .tile_max      (tile_max)
+);
+
+bind qdec_ref_bist qdec_tb_bist_gates u_gate_table (
+  .clk     (clk),
+  .rst     (rst),
+  .start   (start),
+  .active  (active),
+  .element (element),
+  .step    (step),
+  .second  (second)
+);
+
+bind qdec_ref_apb_bridge qdec_tb_bridge_gates u_gate_table (
+  .pclk          (pclk),
+  .clk           (clk),
+  .setup_phase   (setup_phase),
+  .take_response (take_response),
+  .open_request  (open_request),
+  .respond       (respond),
+  .apb_write     (apb_write),
+  .apb_addr      (apb_addr),
+  .apb_wdata     (apb_wdata),
+  .apb_prdata    (apb_prdata),
+  .apb_error     (apb_error),
+  .req_write     (req_write),
+  .req_addr      (req_addr),
+  .req_wdata     (req_wdata),
+  .hold_rdata    (hold_rdata),
+  .hold_error    (hold_error)
+);
