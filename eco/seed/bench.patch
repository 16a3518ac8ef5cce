diff -ru a/tb/lpm_bench_pkg.sv b/tb/lpm_bench_pkg.sv
--- a/tb/lpm_bench_pkg.sv
+++ b/tb/lpm_bench_pkg.sv
@@ -926,7 +926,7 @@
       target = command_target(command);
       for (int attempt = 0; attempt < 8; attempt++) begin
         wait_idle();
-        if (target <= TARGET_EXCEPTION) stage_word(data);
+        if (target <= TARGET_EXCEPTION || target == TARGET_SEED) stage_word(data);
         wait_idle();
         ring_access(1, ADDR_COMMAND, command, status, value);
         if (status == STATUS_OK) begin
@@ -2152,9 +2152,9 @@
       counter_read(parts[0], parts[1]);
       counter_clear();
 
-      // Targets 22 to 31 and bad addresses
+      // Targets 23 to 31 and bad addresses
       stage_word(make_result_word());
-      for (int target = 22; target < 32; target++) begin
+      for (int target = 23; target < 32; target++) begin
         ring_access(1, ADDR_COMMAND, command_word(target, random_below(1024), random32()), status, value);
         expect_status(status, STATUS_ERROR, "refused target");
       end
@@ -2336,7 +2336,7 @@
     // Send a command and return once it is on the ring, before the node has answered
     task send_command_now(logic [31:0] command, logic [119:0] data, output int ticket);
       wait_idle();
-      if (command_target(command) <= TARGET_EXCEPTION) stage_word(data);
+      if (command_target(command) <= TARGET_EXCEPTION || command_target(command) == TARGET_SEED) stage_word(data);
       wait_idle();
       ring_send(request_word(1, ADDR_COMMAND, command), ticket);
       while (ring_tx_q.size() > 0) @(posedge vif.core_clk);
@@ -3074,6 +3074,168 @@
       end
     endtask
 
+    // Member seed
+
+    int          group_vrf [5];
+    int          group_count [5];
+
+    // Empty buckets, every member word, and one group of each size behind a VRF default
+    task seed_tables();
+      int          result;
+      int          vrf;
+      logic [26:0] word;
+      result_base = random_below(1024);
+      result_size = 5;
+      member_base = 0;
+      member_size = 512;
+      table_write(TARGET_EXCEPTION, random_below(1024), random120(), random32());
+      for (int k = 0; k < 4; k++) begin
+        universe_bucket[k].delete();
+        empty_bucket[k] = random_below(256);
+        universe_bucket[k].push_back(empty_bucket[k]);
+        write_bucket(k, empty_bucket[k], '0);
+      end
+      for (int i = 0; i < 512; i++) table_write(TARGET_MEMBER, i, random120());
+      universe_vrf.delete();
+      invalid_vrf.delete();
+      group_count = '{1, 2, 3, 7, 512};
+      for (int g = 0; g < 5; g++) begin
+        do vrf = random_below(256); while (in_list(vrf, universe_vrf));
+        universe_vrf.push_back(vrf);
+        group_vrf[g] = vrf;
+        result = (result_base + g) % 1024;
+        table_write(TARGET_RESULT, result, group_word(random_below(512), group_count[g]));
+        word = make_default(1);
+        word[1] = 1'b1;
+        word[11:2] = 10'(result);
+        table_write(TARGET_DEFAULT, vrf, 120'(word));
+      end
+    endtask
+
+    function int member_offset(int value, int count);
+      return (value * count) >>> 16;
+    endfunction
+
+    // A value of hash XOR seed, with bit b at the given level, whose member
+    // moves in a group of count members when bit b is inverted; -1 if none.
+    // Such values sit at the steps of the offset, just above or below them.
+    function int step_value(int count, int b, bit level);
+      int step;
+      int value;
+      for (int j = 1; j < count; j++) begin
+        step = (65536 * j + count - 1) / count;
+        for (int below = 0; below < 2; below++) begin
+          value = step - below;
+          if (value[b] == level && member_offset(value, count) != member_offset(value ^ (1 << b), count)) return value;
+        end
+      end
+      return -1;
+    endfunction
+
+    // Random hashes into every group, then for groups of 3 members and more
+    // the hashes at which each seed bit, high and low, moves the member
+    task group_lookups(int random_count, logic [15:0] seed);
+      int value;
+      for (int g = 0; g < 5; g++) begin
+        for (int n = 0; n < random_count; n++) push_lookup(empty_lookup(group_vrf[g], random32() & 32'hffff));
+        if (group_count[g] < 3) continue;
+        for (int b = 0; b < 16; b++) begin
+          for (int level = 0; level < 2; level++) begin
+            value = step_value(group_count[g], b, level);
+            if (value >= 0) push_lookup(empty_lookup(group_vrf[g], value ^ int'(seed)));
+          end
+        end
+      end
+      wait_lookups();
+    endtask
+
+    // A seed that moves every lookup of the 512-member group away from the old one
+    function logic [15:0] new_seed(logic [15:0] old);
+      logic [15:0] seed;
+      do seed = 16'(random32()); while (((seed ^ old) & 16'hff80) == 16'd0);
+      return seed;
+    endfunction
+
+    // Flip fields and index are random, since the seed write ignores both
+    task write_seed(logic [15:0] seed);
+      table_write(TARGET_SEED, random_below(1024), {random120()[119:16], seed}, random32());
+    endtask
+
+    task test_seed();
+      logic [15:0] seed;
+      logic [1:0]  status;
+      logic [31:0] value;
+      int          missing;
+
+      seed_tables();
+      group_lookups(3, 16'd0);
+
+      // Lookups after a seed write, over every group size
+      seed = new_seed(16'd0);
+      write_seed(seed);
+      group_lookups(6, seed);
+      write_seed(~seed);
+      group_lookups(6, ~seed);
+
+      // Writes in mid-traffic: the 512-member group in every cycle, then with gaps
+      universe_vrf.delete();
+      universe_vrf.push_back(group_vrf[4]);
+      lookup_mode = MODE_STREAM;
+      wait_core(20);
+      for (int n = 0; n < 4; n++) begin
+        if (n == 2) begin
+          lookup_mode = MODE_GAPS;
+          lookup_gap_percent = 50;
+        end
+        write_seed(new_seed(model.member_seed));
+        wait_core(10 + random_below(20));
+      end
+
+      // Core reset in mid-traffic returns the seed to 0. The queued lookups
+      // wait for the reset to end, so the first one is taken in the first
+      // cycle with in_ready high.
+      lookup_mode = MODE_STREAM;
+      write_seed(new_seed(16'd0));
+      wait_core(random_below(20));
+      core_reset_pulse(32, 0);
+      push_lookup(empty_lookup(group_vrf[4], random32() & 32'hffff));
+      group_lookups(2, 16'd0);
+      wait_core(30);
+
+      // Ring reset in mid-traffic keeps the seed
+      write_seed(new_seed(16'd0));
+      wait_core(random_below(20));
+      ring_reset_pulse(8, 0);
+
+      // The first command after it has no staged part, then three of four
+      ring_access(1, ADDR_COMMAND, command_word(TARGET_SEED, random_below(1024), random32()), status, value);
+      expect_status(status, STATUS_ERROR, "seed write with no staged part");
+      missing = random_below(4);
+      for (int i = 0; i < 4; i++) begin
+        if (i != missing) ring_access(1, 8'(i), random32(), status, value);
+      end
+      ring_access(1, ADDR_COMMAND, command_word(TARGET_SEED, random_below(1024), random32()), status, value);
+      expect_status(status, STATUS_ERROR, "seed write with three staged parts");
+      wait_core(40);
+      ring_access(1, 8'(missing), random32(), status, value);
+      ring_access(1, ADDR_COMMAND, command_word(TARGET_SEED, random_below(1024), random32()), status, value);
+      expect_status(status, STATUS_OK, "seed write after restaging");
+      wait_idle();
+      wait_core(30);
+
+      // Target 23 and a random later one stay refused with all four parts staged
+      stage_word(random120());
+      ring_access(1, ADDR_COMMAND, command_word(23, random_below(1024), random32()), status, value);
+      expect_status(status, STATUS_ERROR, "target 23");
+      ring_access(1, ADDR_COMMAND, command_word(24 + random_below(8), random_below(1024), random32()), status, value);
+      expect_status(status, STATUS_ERROR, "target past 23");
+      wait_core(40);
+      lookup_mode = MODE_IDLE;
+      universe_vrf.delete();
+      foreach (group_vrf[g]) universe_vrf.push_back(group_vrf[g]);
+      group_lookups(2, model.member_seed);
+    endtask
+
     // A run names one test, or several separated by commas, run one after another
     string test_list [$];
 
@@ -3105,6 +3267,7 @@
         "output_hold": test_output_hold();
         "counter_reset": test_counter_reset();
         "command_reset": test_command_reset();
+        "seed": test_seed();
         default: fail($sformatf("unknown test %s", name));
       endcase
     endtask
diff -ru a/tb/runs.txt b/tb/runs.txt
--- a/tb/runs.txt
+++ b/tb/runs.txt
@@ -9,3 +9,4 @@
 +test=ring_reset +seed=9
 +test=resets,command_reset +seed=10
 +test=reset_sweep,counter_reset +seed=11
++test=seed +seed=12
diff -ru a/tests/coverage/run.sh b/tests/coverage/run.sh
--- a/tests/coverage/run.sh
+++ b/tests/coverage/run.sh
@@ -1,7 +1,25 @@
 #!/bin/bash
-# Line and branch coverage of the RTL over every run of the top-level bench
+# Line and branch coverage of the seed revision's RTL over every run of the patched bench
 set -uo pipefail
-cd "$(dirname "$0")/../.."
+
+# Started from the repository's root, whose seed design file names the
+# patched copy. The lists are taken there, and the run then works inside the copy.
+design=designs/lpm_top_seed.json
+src=build/seed/src
+if [ ! -f "$design" ] || [ ! -d "$src" ]; then
+    echo "COVERAGE FAIL: run from the repository's root, after make seed-sources"
+    exit 2
+fi
+design_list() {
+    python3 -c 'import json, sys
+design = json.load(open(sys.argv[1]))
+files = design["bench"]["files"] if sys.argv[2] == "bench" else design["files"]
+print("\n".join(name.removeprefix(sys.argv[3] + "/") for name in files))' "$design" "$1" "$src"
+}
+mapfile -t rtl < <(design_list rtl)
+mapfile -t bench < <(design_list bench)
+period=$(python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["clocks"][0]["period_ns"])' "$design")
+cd "$src"
 
 out=build/coverage
 report=$out/report.txt
@@ -28,15 +46,12 @@
 for tool in verilator verilator_coverage python3 timeout; do
     command -v "$tool" >/dev/null || cannot_run "missing tool $tool"
 done
-for file in design.json tb/runs.txt tests/coverage/exclusions.txt tests/coverage/report.py; do
+for file in tb/runs.txt tests/coverage/exclusions.txt tests/coverage/report.py; do
     [ -f "$file" ] || cannot_run "missing file $file"
 done
 
-mapfile -t rtl < <(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["files"]))')
-mapfile -t bench < <(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["bench"]["files"]))')
-period=$(python3 -c 'import json; print(json.load(open("design.json"))["clocks"][0]["period_ns"])')
 models=(tb/macros/*.v tb/cells/*.v)
-[ ${#rtl[@]} -gt 0 ] && [ ${#bench[@]} -gt 0 ] || cannot_run "design.json lists no RTL or bench files"
+[ ${#rtl[@]} -gt 0 ] && [ ${#bench[@]} -gt 0 ] && [ -n "$period" ] || cannot_run "$design lists no RTL, bench files or clock"
 for file in "${rtl[@]}" "${bench[@]}" "${models[@]}"; do
     [ -f "$file" ] || cannot_run "missing file $file"
 done
@@ -55,7 +70,7 @@
 mkdir -p "$out"
 echo "building the bench with line and toggle coverage"
 verilator --binary --timing --coverage-line --coverage-toggle -Wno-fatal \
-    --timescale 1ns/1ps -j 4 --top-module lpm_tb -Mdir "$out/obj" -o lpm_tb \
+    --timescale 1ns/1ps -j 2 --top-module lpm_tb -Mdir "$out/obj" -o lpm_tb \
     "${rtl[@]}" "${bench[@]}" "${models[@]}" >"$out/build.log" 2>&1 \
     || { tail -n 20 "$out/build.log"; cannot_run "the build failed, see $out/build.log"; }
 
diff -ru a/tests/fourstate/lpm_fourstate_tb.sv b/tests/fourstate/lpm_fourstate_tb.sv
--- a/tests/fourstate/lpm_fourstate_tb.sv
+++ b/tests/fourstate/lpm_fourstate_tb.sv
@@ -1,5 +1,6 @@
 // Four-state run: after both resets, no control output may be unknown, while
-// tables are written over the ring and lookups run through every bank.
+// tables are written over the ring and lookups run through every bank and
+// through a group before and after a member seed write.
 `timescale 1ns / 1ps
 
 module lpm_fourstate_tb;
@@ -150,6 +151,16 @@
       end
     end
 
+    // VRF 1: a group of two members at 0 and 1, described by record 21
+    stage({93'd0, 10'd21, 1'b1, 1'b1});
+    command(5'd18, 10'd1);
+    stage({101'd0, 10'd2, 9'd0});
+    command(5'd16, 10'd21);
+    stage({8'h11, 112'h0});
+    command(5'd17, 10'd0);
+    stage({8'h22, 112'h0});
+    command(5'd17, 10'd1);
+
     // Lookups: one that matches every bank, one that matches none
     @(negedge core_clk);
     in_valid = 1'b1;
@@ -157,10 +168,26 @@
     repeat (20) @(negedge core_clk);
     in_dest = {80'd0, 16'hffff, 32'h0b010203};
     repeat (20) @(negedge core_clk);
+
+    // The group, under the reset seed and then under a written one
+    in_vrf = 8'd1;
+    for (int n = 0; n < 20; n++) begin
+      in_hash = 16'(n * 3449);
+      @(negedge core_clk);
+    end
+    in_valid = 1'b0;
+    stage({104'd0, 16'h8001});
+    command(5'd22, 10'd0);
+    @(negedge core_clk);
+    in_valid = 1'b1;
+    for (int n = 0; n < 20; n++) begin
+      in_hash = 16'(n * 3449);
+      @(negedge core_clk);
+    end
     in_valid = 1'b0;
     repeat (40) @(negedge core_clk);
 
-    if (results < 30) begin
+    if (results < 70) begin
       $display("FAIL: only %0d results", results);
       failures++;
     end
