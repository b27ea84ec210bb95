--- a/design.json
+++ b/design.json
@@ -3,6 +3,7 @@
   "files": [
     "rtl/pcu_rst_sync.sv",
     "rtl/pcu_icg.sv",
+    "rtl/pcu_sram_clock_gate.sv",
     "rtl/pcu_sram_256x128.sv",
     "rtl/pcu_sram_256x32.sv",
     "rtl/pcu_bank.sv",
--- a/rtl/pcu_bank.sv
+++ b/rtl/pcu_bank.sv
@@ -3,6 +3,8 @@
 // when no write goes to that macro. The macro pins are driven from the fill's write
 // flops or the requester's flops through one 2:1 mux, and read data is registered
 // here once and held until the next grant, because the macro output is not held.
+// Each macro's clock is gated with its chip enable, so an idle macro draws no
+// clock power.
 
 module pcu_bank (
     input  logic         clk,
@@ -45,13 +47,40 @@
     assign gauss_ce   = gauss_we | grd_req;
     assign gauss_addr = gauss_we ? gauss_waddr : grd_addr;
 
+    // Macro clock gates
+    // The Gaussian pair's macros sit far apart, so each has its own gate.
+    logic node_clk;
+    logic gauss_lo_clk;
+    logic gauss_hi_clk;
+
+    pcu_sram_clock_gate u_node_clock_gate (
+        .clk     (clk),
+        .en      (node_ce),
+        .test_en (scan_en),
+        .gclk    (node_clk)
+    );
+
+    pcu_sram_clock_gate u_gauss_lo_clock_gate (
+        .clk     (clk),
+        .en      (gauss_ce),
+        .test_en (scan_en),
+        .gclk    (gauss_lo_clk)
+    );
+
+    pcu_sram_clock_gate u_gauss_hi_clock_gate (
+        .clk     (clk),
+        .en      (gauss_ce),
+        .test_en (scan_en),
+        .gclk    (gauss_hi_clk)
+    );
+
     // Macros
     logic [127:0] node_out;
     logic [127:0] gauss_lo_out;
     logic [31:0]  gauss_hi_out;
 
     pcu_sram_256x128 u_node (
-        .clk   (clk),
+        .clk   (node_clk),
         .ce    (node_ce),
         .we    (node_we),
         .addr  (node_addr),
@@ -60,7 +89,7 @@
     );
 
     pcu_sram_256x128 u_gauss_lo (
-        .clk   (clk),
+        .clk   (gauss_lo_clk),
         .ce    (gauss_ce),
         .we    (gauss_we),
         .addr  (gauss_addr),
@@ -69,7 +98,7 @@
     );
 
     pcu_sram_256x32 u_gauss_hi (
-        .clk   (clk),
+        .clk   (gauss_hi_clk),
         .ce    (gauss_ce),
         .we    (gauss_we),
         .addr  (gauss_addr),
--- a/rtl/pcu_sram_clock_gate.sv
+++ b/rtl/pcu_sram_clock_gate.sv
@@ -0,0 +1,19 @@
+// Clock gate of one SRAM macro
+
+module pcu_sram_clock_gate (
+    input  logic clk,
+    input  logic en,
+    input  logic test_en,
+    output logic gclk
+);
+
+    // The gate stands where the macro's clock buffer would, so it must drive
+    // the macro's clock pin as fast as that buffer does.
+    ICGx8DC_ASAP7_75t_L u_cell (
+        .CLK  (clk),
+        .ENA  (en),
+        .SE   (test_en),
+        .GCLK (gclk)
+    );
+
+endmodule
