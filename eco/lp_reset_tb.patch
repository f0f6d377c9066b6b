--- a/tb/netlist/qdec_top_reset_tb.sv
+++ b/tb/netlist/qdec_top_reset_tb.sv
@@ -18,6 +18,9 @@
   logic apb_pready;
   logic apb_pslverr;
   int unknown_cycles;
+  bit checking;
+  int gate_count;
+  int gate_unknowns;
   bit [4:0] ever_unknown;
   string unknown_names;
 
@@ -70,6 +73,7 @@
   initial begin
     wait (rst_n && presetn);
     @(negedge clk);
+    checking = 1'b1;
     for (int cycle = 0; cycle < CHECK_CYCLES; cycle++) begin
       ever_unknown[0] |= $isunknown(syn_tready);
       ever_unknown[1] |= $isunknown(cor_tvalid);
@@ -91,8 +95,17 @@
     if (ever_unknown[2]) unknown_names = {unknown_names, " cor_tlast"};
     if (ever_unknown[3]) unknown_names = {unknown_names, " apb_pready"};
     if (ever_unknown[4]) unknown_names = {unknown_names, " apb_pslverr"};
+    checking = 1'b0;
     $display("reset: %0d clk and %0d pclk cycles of reset, %0d clk cycles checked, %0d with an unknown control output%s",
              CORE_RESET_CYCLES, APB_RESET_CYCLES, CHECK_CYCLES, unknown_cycles, unknown_names);
+    $display("reset: %0d clock gates checked, %0d unknown enables or gated clocks", gate_count, gate_unknowns);
+    if (gate_count == 0) begin
+      $display("reset: no clock gate found in the netlist");
+      unknown_cycles++;
+    end
+    if (gate_unknowns != 0) begin
+      unknown_cycles++;
+    end
     if (unknown_cycles == 0) begin
       $display("reset passed");
     end else begin
@@ -102,3 +115,70 @@
   end
 
 endmodule
+
+// CLOCK GATES
+
+// Every clock gate's enable must be known from the first cycle after reset,
+// and so must its gated clock once the clock has risen.
+module qdec_gate_reset_check (
+  input logic CLK,
+  input logic ENA,
+  input logic SE,
+  input logic GCLK
+);
+
+  initial begin
+    #0 qdec_top_reset_tb.gate_count++;
+  end
+
+  always @(negedge qdec_top_reset_tb.clk) begin
+    if (qdec_top_reset_tb.checking && $isunknown({ENA, SE})) begin
+      qdec_top_reset_tb.gate_unknowns++;
+      if (qdec_top_reset_tb.gate_unknowns <= 10) begin
+        $display("reset: clock gate %m enable %b test enable %b", ENA, SE);
+      end
+    end
+  end
+
+  always @(posedge qdec_top_reset_tb.clk) begin
+    #(qdec_top_reset_tb.CORE_PERIOD / 4);
+    if (qdec_top_reset_tb.checking && $isunknown(GCLK)) begin
+      qdec_top_reset_tb.gate_unknowns++;
+      if (qdec_top_reset_tb.gate_unknowns <= 10) begin
+        $display("reset: clock gate %m gated clock %b", GCLK);
+      end
+    end
+  end
+
+endmodule
+
+bind ICGx1_ASAP7_75t_L qdec_gate_reset_check u_reset_check (.CLK(CLK), .ENA(ENA), .SE(SE), .GCLK(GCLK));
+bind ICGx1_ASAP7_75t_R qdec_gate_reset_check u_reset_check (.CLK(CLK), .ENA(ENA), .SE(SE), .GCLK(GCLK));
+bind ICGx1_ASAP7_75t_SL qdec_gate_reset_check u_reset_check (.CLK(CLK), .ENA(ENA), .SE(SE), .GCLK(GCLK));
+bind ICGx2_ASAP7_75t_L qdec_gate_reset_check u_reset_check (.CLK(CLK), .ENA(ENA), .SE(SE), .GCLK(GCLK));
+bind ICGx2_ASAP7_75t_R qdec_gate_reset_check u_reset_check (.CLK(CLK), .ENA(ENA), .SE(SE), .GCLK(GCLK));
+bind ICGx2_ASAP7_75t_SL qdec_gate_reset_check u_reset_check (.CLK(CLK), .ENA(ENA), .SE(SE), .GCLK(GCLK));
+bind ICGx2p67DC_ASAP7_75t_L qdec_gate_reset_check u_reset_check (.CLK(CLK), .ENA(ENA), .SE(SE), .GCLK(GCLK));
+bind ICGx2p67DC_ASAP7_75t_R qdec_gate_reset_check u_reset_check (.CLK(CLK), .ENA(ENA), .SE(SE), .GCLK(GCLK));
+bind ICGx2p67DC_ASAP7_75t_SL qdec_gate_reset_check u_reset_check (.CLK(CLK), .ENA(ENA), .SE(SE), .GCLK(GCLK));
+bind ICGx3_ASAP7_75t_L qdec_gate_reset_check u_reset_check (.CLK(CLK), .ENA(ENA), .SE(SE), .GCLK(GCLK));
+bind ICGx3_ASAP7_75t_R qdec_gate_reset_check u_reset_check (.CLK(CLK), .ENA(ENA), .SE(SE), .GCLK(GCLK));
+bind ICGx3_ASAP7_75t_SL qdec_gate_reset_check u_reset_check (.CLK(CLK), .ENA(ENA), .SE(SE), .GCLK(GCLK));
+bind ICGx4DC_ASAP7_75t_L qdec_gate_reset_check u_reset_check (.CLK(CLK), .ENA(ENA), .SE(SE), .GCLK(GCLK));
+bind ICGx4DC_ASAP7_75t_R qdec_gate_reset_check u_reset_check (.CLK(CLK), .ENA(ENA), .SE(SE), .GCLK(GCLK));
+bind ICGx4DC_ASAP7_75t_SL qdec_gate_reset_check u_reset_check (.CLK(CLK), .ENA(ENA), .SE(SE), .GCLK(GCLK));
+bind ICGx4_ASAP7_75t_L qdec_gate_reset_check u_reset_check (.CLK(CLK), .ENA(ENA), .SE(SE), .GCLK(GCLK));
+bind ICGx4_ASAP7_75t_R qdec_gate_reset_check u_reset_check (.CLK(CLK), .ENA(ENA), .SE(SE), .GCLK(GCLK));
+bind ICGx4_ASAP7_75t_SL qdec_gate_reset_check u_reset_check (.CLK(CLK), .ENA(ENA), .SE(SE), .GCLK(GCLK));
+bind ICGx5_ASAP7_75t_L qdec_gate_reset_check u_reset_check (.CLK(CLK), .ENA(ENA), .SE(SE), .GCLK(GCLK));
+bind ICGx5_ASAP7_75t_R qdec_gate_reset_check u_reset_check (.CLK(CLK), .ENA(ENA), .SE(SE), .GCLK(GCLK));
+bind ICGx5_ASAP7_75t_SL qdec_gate_reset_check u_reset_check (.CLK(CLK), .ENA(ENA), .SE(SE), .GCLK(GCLK));
+bind ICGx5p33DC_ASAP7_75t_L qdec_gate_reset_check u_reset_check (.CLK(CLK), .ENA(ENA), .SE(SE), .GCLK(GCLK));
+bind ICGx5p33DC_ASAP7_75t_R qdec_gate_reset_check u_reset_check (.CLK(CLK), .ENA(ENA), .SE(SE), .GCLK(GCLK));
+bind ICGx5p33DC_ASAP7_75t_SL qdec_gate_reset_check u_reset_check (.CLK(CLK), .ENA(ENA), .SE(SE), .GCLK(GCLK));
+bind ICGx6p67DC_ASAP7_75t_L qdec_gate_reset_check u_reset_check (.CLK(CLK), .ENA(ENA), .SE(SE), .GCLK(GCLK));
+bind ICGx6p67DC_ASAP7_75t_R qdec_gate_reset_check u_reset_check (.CLK(CLK), .ENA(ENA), .SE(SE), .GCLK(GCLK));
+bind ICGx6p67DC_ASAP7_75t_SL qdec_gate_reset_check u_reset_check (.CLK(CLK), .ENA(ENA), .SE(SE), .GCLK(GCLK));
+bind ICGx8DC_ASAP7_75t_L qdec_gate_reset_check u_reset_check (.CLK(CLK), .ENA(ENA), .SE(SE), .GCLK(GCLK));
+bind ICGx8DC_ASAP7_75t_R qdec_gate_reset_check u_reset_check (.CLK(CLK), .ENA(ENA), .SE(SE), .GCLK(GCLK));
+bind ICGx8DC_ASAP7_75t_SL qdec_gate_reset_check u_reset_check (.CLK(CLK), .ENA(ENA), .SE(SE), .GCLK(GCLK));
