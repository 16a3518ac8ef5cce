diff -ru a/model/lpm_model_pkg.sv b/model/lpm_model_pkg.sv
--- a/model/lpm_model_pkg.sv
+++ b/model/lpm_model_pkg.sv
@@ -25,6 +25,7 @@
   localparam int TARGET_EXCEPTION = 19;
   localparam int TARGET_COUNTER_READ = 20;
   localparam int TARGET_COUNTER_CLEAR = 21;
+  localparam int TARGET_SEED = 22;
 
   // Error table codes
   localparam int TABLE_DEFAULT = 4;
@@ -217,6 +218,7 @@
     logic [33:0]  default_table [int];
     logic [119:0] exception_adjacency;
     bit           exception_known;
+    logic [15:0]  member_seed;
     int           result_errors;
     int           member_errors;
 
@@ -238,6 +240,7 @@
     endfunction
 
     function void core_reset();
+      member_seed = '0;
       corrected_low = 0;
       corrected_high = 0;
       uncorrectable = 0;
@@ -252,7 +255,7 @@
       return bank * 1024 + index * 4 + word;
     endfunction
 
-    // Table write, exception adjacency or counter command at its slot
+    // Table write, exception adjacency, member seed or counter command at its slot
     function void apply(logic [31:0] command, logic [119:0] staged);
       int target;
       int index;
@@ -279,6 +282,8 @@
         uncorrectable = 0;
         no_default = 0;
         last_known = 0;
+      end else if (target == TARGET_SEED) begin
+        member_seed = staged[15:0];
       end
     endfunction
 
@@ -494,7 +499,7 @@
 
       // Member word of a group
       if (r.group) begin
-        r.member_index = (int'(record[8:0]) + ((int'(request.hash) * int'(record[18:9])) >>> 16)) % 512;
+        r.member_index = (int'(record[8:0]) + ((int'(request.hash ^ member_seed) * int'(record[18:9])) >>> 16)) % 512;
         if (!member_table.exists(r.member_index)) begin
           r.unknown = 1;
           r.unknown_word = $sformatf("member %0d", r.member_index);
@@ -628,8 +633,8 @@
       int target;
       target = int'(data[14:10]);
       if (assume_busy) return STATUS_RETRY;
-      if (target >= 22) return STATUS_ERROR;
-      if (target <= 19 && staged != 4'hf) return STATUS_ERROR;
+      if (target > TARGET_SEED) return STATUS_ERROR;
+      if ((target <= TARGET_EXCEPTION || target == TARGET_SEED) && staged != 4'hf) return STATUS_ERROR;
       return STATUS_OK;
     endfunction
 
