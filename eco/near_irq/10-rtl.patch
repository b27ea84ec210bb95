--- a/rtl/pcu_regs.sv
+++ b/rtl/pcu_regs.sv
@@ -82,7 +82,7 @@
   localparam int STICKY_FIRST = 3;
 
   localparam int COUNTERS = 5;
-  localparam int EVENTS = 2;
+  localparam int EVENTS = 3;
 
   function automatic logic [9:0] shadow_address(int index);
     if (index < MATRIX_FIRST) begin
@@ -146,10 +146,10 @@
   logic                     ack_at_axi;
 
   logic [EVENTS-1:0]        events_at_axi;
-  logic [2:0]               irq_enable;
-  logic [2:0]               irq_status;
-  logic [2:0]               irq_set;
-  logic [2:0]               irq_clear;
+  logic [3:0]               irq_enable;
+  logic [3:0]               irq_status;
+  logic [3:0]               irq_set;
+  logic [3:0]               irq_clear;
   logic                     irq_q;
 
   logic [STICKY_COUNT-1:0]  sticky_clear_pulse;
@@ -296,10 +296,10 @@
         read_local[STICKY_FIRST +: STICKY_COUNT] = sticky & ~sticky_clear_pulse & {STICKY_COUNT{!core_rst_at_axi}};
       end
       WORD_IRQ_ENABLE: begin
-        read_local[2:0] = irq_enable;
+        read_local[3:0] = irq_enable;
       end
       WORD_IRQ_STATUS: begin
-        read_local[2:0] = irq_status;
+        read_local[3:0] = irq_status;
       end
       default: begin
         for (int i = 0; i < COUNTERS; i++) begin
@@ -415,13 +415,13 @@
     end
   end
 
-  assign irq_set = {commit_taken, events_at_axi};
-  assign irq_clear = irq_status_write ? write_data[2:0] : 3'd0;
+  assign irq_set = {events_at_axi[2], commit_taken, events_at_axi[1:0]};
+  assign irq_clear = irq_status_write ? write_data[3:0] : 4'd0;
 
   // An event in the cycle of a clear stays set.
   always_ff @(posedge axi_clk) begin
     if (axi_rst) begin
-      irq_status <= 3'd0;
+      irq_status <= 4'd0;
     end else begin
       irq_status <= irq_set | (irq_status & ~irq_clear);
     end
@@ -429,9 +429,9 @@
 
   always_ff @(posedge axi_clk) begin
     if (axi_rst) begin
-      irq_enable <= 3'd0;
+      irq_enable <= 4'd0;
     end else if (irq_enable_write) begin
-      irq_enable <= write_data[2:0];
+      irq_enable <= write_data[3:0];
     end
   end
 
@@ -582,7 +582,7 @@
   // events to the AXI side
 
   // A one-cycle event is held for two core cycles, which always contain one axi_clk edge.
-  assign event_pulse = {ev_error, ev_done};
+  assign event_pulse = {near_drop, ev_error, ev_done};
 
   always_ff @(posedge core_clk) begin
     if (core_rst) begin
