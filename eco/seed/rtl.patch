diff -ru a/rtl/lpm_ingress.sv b/rtl/lpm_ingress.sv
--- a/rtl/lpm_ingress.sv
+++ b/rtl/lpm_ingress.sv
@@ -47,6 +47,7 @@
 );
 
   localparam logic [4:0] TARGET_DEFAULT = 5'd18;
+  localparam logic [4:0] TARGET_SEED = 5'd22;
 
   // Side band: bucket 32, VRF 8, tag 16, hash 16, default fields 14
   localparam int SIDE = 86;
@@ -213,6 +214,23 @@
   assign bank_index = bank_index_q;
   assign bank_key = bank_key_q;
 
+  // Edge 1: member seed (revision 1.1). A seed write loads STAGE0 bits 15:0
+  // at edge 1 of its own slot, the edge at which slot_write_q rises. A core
+  // reset clears it and a ring reset leaves it. The register is not gated,
+  // so the core reset and the write reach it in any cycle.
+  logic        seed_write;
+  logic [15:0] member_seed_q;
+
+  assign seed_write = write_issue & (write_target == TARGET_SEED);
+
+  always_ff @(posedge core_clk) begin
+    if (!reset_n) begin
+      member_seed_q <= 16'd0;
+    end else if (seed_write) begin
+      member_seed_q <= write_word[15:0];
+    end
+  end
+
   // Edge 2: side band beside the fan-out
   logic        band_clk;
   logic [15:0] band_hash_q;
@@ -227,7 +245,10 @@
   );
 
   always_ff @(posedge band_clk) begin
-    band_hash_q <= slot_hash_q;
+    // The seed is folded into the hash here, at edge 2: a lookup in the slot
+    // ahead of a seed write's slot passes edge 2 at that write's edge 1 and
+    // takes the old seed; every later lookup takes the new one.
+    band_hash_q <= slot_hash_q ^ member_seed_q;
     band_tag_q <= slot_tag_q;
     band_vrf_q <= default_address_q;
   end
diff -ru a/rtl/lpm_ring_node.sv b/rtl/lpm_ring_node.sv
--- a/rtl/lpm_ring_node.sv
+++ b/rtl/lpm_ring_node.sv
@@ -33,6 +33,7 @@
   localparam logic [4:0] TARGET_ADJACENCY = 5'd19;
   localparam logic [4:0] TARGET_READ = 5'd20;
   localparam logic [4:0] TARGET_CLEAR = 5'd21;
+  localparam logic [4:0] TARGET_SEED = 5'd22;
 
   // Acknowledge synchronizer, not reset, so that a node leaving its own
   // reset stays busy while an older acknowledge is still high
@@ -79,9 +80,9 @@
     end else if (address == ADDRESS_COMMAND) begin
       if (busy) begin
         status = STATUS_RETRY;
-      end else if (write_target > TARGET_CLEAR) begin
+      end else if (write_target > TARGET_SEED) begin
         status = STATUS_ERROR;
-      end else if (write_target <= TARGET_ADJACENCY && !(&staged_q)) begin
+      end else if ((write_target <= TARGET_ADJACENCY || write_target == TARGET_SEED) && !(&staged_q)) begin
         status = STATUS_ERROR;
       end
     end else begin
