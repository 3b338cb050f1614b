diff -ru a/rtl/kvc_apb_slave.sv b/rtl/kvc_apb_slave.sv
--- a/rtl/kvc_apb_slave.sv
+++ b/rtl/kvc_apb_slave.sv
@@ -34,7 +34,7 @@
 
   localparam logic [11:0] ID_ADDRESS = 12'h400;
   localparam logic [15:0] ID_MARKER  = 16'h4B56;
-  localparam logic [7:0]  ID_VERSION = 8'h01;
+  localparam logic [7:0]  ID_VERSION = 8'h02;
 
   logic        port_rst_n;
   logic        logic_rst_n;
@@ -82,7 +82,7 @@
   // Address decode
   assign aligned          = (apb_paddr[1:0] == 2'd0);
   assign is_table         = aligned && (apb_paddr[11:10] == 2'd0);
-  assign is_core_register = aligned && (apb_paddr[11:5] == 7'h20) && (apb_paddr[4:2] >= 3'd1) && (apb_paddr[4:2] <= 3'd5);
+  assign is_core_register = aligned && (apb_paddr[11:5] == 7'h20) && (apb_paddr[4:2] >= 3'd1) && (apb_paddr[4:2] <= 3'd6);
   assign is_id_read       = (apb_paddr == ID_ADDRESS) && !apb_pwrite;
   assign needs_core       = is_table || is_core_register;
   assign core_access      = needs_core && !core_reset_sync;
diff -ru a/rtl/kvc_read_pipeline.sv b/rtl/kvc_read_pipeline.sv
--- a/rtl/kvc_read_pipeline.sv
+++ b/rtl/kvc_read_pipeline.sv
@@ -28,6 +28,7 @@
   input  logic                     credit_ok,
   input  logic                     block_read,
   output logic                     r1_advance,
+  output logic                     r1_held,
 
   // Block table
   output logic                     r1_lookup_allowed,
@@ -130,6 +131,7 @@
 
   assign r1_lookup_allowed = r1_valid & ~hazard_held & credit_ok & ~block_read;
   assign r1_advance        = r1_valid & ~hazard & credit_ok & ~block_read & (r1_translated | ~hazard_held);
+  assign r1_held           = r1_valid & ~r1_advance;
 
   // ==========================================================================
   // R2
diff -ru a/rtl/kvc_register_file.sv b/rtl/kvc_register_file.sv
--- a/rtl/kvc_register_file.sv
+++ b/rtl/kvc_register_file.sv
@@ -32,7 +32,8 @@
   input  logic        dropped_write_event,
   input  logic        read_error_event,
   input  logic        dma_error_event,
-  input  logic        write_hold_event
+  input  logic        write_hold_event,
+  input  logic        read_hold_event
 );
 
   typedef enum logic [1:0] {
@@ -46,6 +47,7 @@
   localparam logic [9:0] READ_WORD      = 10'h103;
   localparam logic [9:0] DMA_WORD       = 10'h104;
   localparam logic [9:0] HOLDS_WORD     = 10'h105;
+  localparam logic [9:0] READ_HOLDS_WORD = 10'h106;
 
   state_t      state;
   logic        start;
@@ -57,11 +59,11 @@
   logic        register_hit;
   logic [31:0] register_value;
   logic        register_write;
-  logic [3:0]  events;
+  logic [4:0]  events;
   logic [3:0]  flags;
   logic [3:0]  flags_clear;
-  logic [31:0] counter [4];
-  logic [3:0]  counter_clear;
+  logic [31:0] counter [5];
+  logic [4:0]  counter_clear;
 
   // ==========================================================================
   // Decode
@@ -90,6 +92,7 @@
       READ_WORD:    register_value = counter[1];
       DMA_WORD:     register_value = counter[2];
       HOLDS_WORD:   register_value = counter[3];
+      READ_HOLDS_WORD: register_value = counter[4];
       default:      register_hit   = 1'b0;
     endcase
   end
@@ -160,15 +163,16 @@
   // Events are registered once so the counters sit off the pipeline paths
   always_ff @(posedge clk) begin
     if (!rst_n) begin
-      events <= 4'd0;
+      events <= 5'd0;
     end else begin
-      events <= {write_hold_event, dma_error_event, read_error_event, dropped_write_event};
+      events <= {read_hold_event, write_hold_event, dma_error_event, read_error_event, dropped_write_event};
     end
   end
 
   assign register_write = start & access_write & ~is_table;
   assign flags_clear    = (register_write && (word_address == FLAGS_WORD)) ? access_wdata[3:0] : 4'd0;
-  assign counter_clear  = {register_write && (word_address == HOLDS_WORD),
+  assign counter_clear  = {register_write && (word_address == READ_HOLDS_WORD),
+                           register_write && (word_address == HOLDS_WORD),
                            register_write && (word_address == DMA_WORD),
                            register_write && (word_address == READ_WORD),
                            register_write && (word_address == DROPPED_WORD)};
@@ -185,7 +189,7 @@
 
   // Saturating counters. The increment is a prefix AND per bit and the
   // saturation test is registered, so the counters stay off the long paths.
-  for (genvar index = 0; index < 4; index++) begin : g_counter
+  for (genvar index = 0; index < 5; index++) begin : g_counter
     logic [31:0] incremented;
     logic        saturated;
 
diff -ru a/rtl/pongola_kvc.sv b/rtl/pongola_kvc.sv
--- a/rtl/pongola_kvc.sv
+++ b/rtl/pongola_kvc.sv
@@ -154,6 +154,7 @@
   // Read pipeline
   logic                     credit_ok;
   logic                     r1_advance;
+  logic                     r1_held;
   logic                     r3_valid;
   logic                     r3_mapped;
   logic [2:0]               r3_bank;
@@ -290,7 +291,8 @@
     .dropped_write_event (dropped_write),
     .read_error_event    (r6_valid & r6_error),
     .dma_error_event     (dma_error),
-    .write_hold_event    (hold | w1_stuck | (drain & (w1_valid | w2_valid | w3_valid)))
+    .write_hold_event    (hold | w1_stuck | (drain & (skid_head_valid | w1_valid | w2_valid | w3_valid))),
+    .read_hold_event     (r1_held)
   );
 
   // ==========================================================================
@@ -524,6 +526,7 @@
     .credit_ok         (credit_ok),
     .block_read        (block_read),
     .r1_advance        (r1_advance),
+    .r1_held           (r1_held),
     .r1_lookup_allowed (r1_lookup_allowed),
     .r1_seq            (r1_seq),
     .r1_lpage          (r1_lpage),
