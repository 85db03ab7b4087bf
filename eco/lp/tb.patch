diff -ruN a/needlefish_na_tb.sv b/needlefish_na_tb.sv
--- a/needlefish_na_tb.sv
+++ b/needlefish_na_tb.sv
@@ -3383,6 +3383,75 @@
       finish_run();
     endtask
 
+    // one half of a word at a time
+
+    // Word 100 + 2 * negative + odd of each unit, loaded by two descriptors: one neuron alone, then
+    // both neurons of the word.
+    static function int halves_address(bit negative, bit odd);
+      return 100 + 2 * negative + odd;
+    endfunction
+
+    static function int halves_entry(int unit, bit negative, bit odd);
+      return 200 + 16 * (unit / BANKS) + 4 * (2 * negative + odd);
+    endfunction
+
+    // One half to 32385 (or -32640) alone, then a spike into both halves that takes only that half past
+    // its bound. The other half is written too and stays inside.
+    static task one_half_past(int unit, bit negative, bit odd);
+      int bank;
+      int entry;
+      int bound;
+      int one_spike;
+      string half;
+      string name;
+      bank = unit % BANKS;
+      entry = halves_entry(unit, negative, odd);
+      bound = negative ? -32768 : 32767;
+      one_spike = negative ? -32640 : 32385;
+      if (odd) half = "odd";
+      else half = "even";
+      name = $sformatf("unit %0d %s half past %0d", unit, half, bound);
+      $display("[edge %0d] halves: %s", now, name);
+
+      // load the one half
+      send_spike(1 + unit, axon_of(bank, entry), negative);
+      wait_quiet();
+      expect_saturated(0, 8'h00, $sformatf("%s, one half at %0d", name, one_spike));
+
+      // both halves, one past the bound
+      send_spike(1 + unit, axon_of(bank, entry + 1), negative);
+      wait_quiet();
+      expect_saturated(1, 8'(1 << unit), $sformatf("%s, clearing read", name));
+      expect_saturated(0, 8'h00, $sformatf("%s, after the clearing read", name));
+      expect_word(unit, halves_address(negative, odd), negative, odd ? one_spike : bound, odd ? bound : one_spike,
+                  name);
+    endtask
+
+    static task test_halves();
+      int entry;
+      int address;
+      int weight;
+      $display("[edge %0d] halves: descriptors, scale 255 on every unit", now);
+      for (int unit = 0; unit < CORES; unit++) begin
+        for (int negative = 0; negative < 2; negative++)
+          for (int odd = 0; odd < 2; odd++) begin
+            entry = halves_entry(unit, negative, odd);
+            address = halves_address(negative, odd);
+            weight = negative ? -128 : 127;
+            write_descriptor(unit % BANKS, entry, descriptor(unit, 2 * address + odd, 0, weight, 0, 1));
+            write_descriptor(unit % BANKS, entry + 1, descriptor(unit, 2 * address, 1, weight, 0, 1));
+          end
+        write_scale(unit, 255);
+      end
+      wait_quiet();
+      expect_saturated(0, 8'h00, "after descriptor and scale writes");
+
+      for (int negative = 0; negative < 2; negative++)
+        for (int odd = 0; odd < 2; odd++)
+          for (int unit = 0; unit < CORES; unit++) one_half_past(unit, negative, odd);
+      finish_run();
+    endtask
+
   endclass
 
   always @(negedge clk) begin
@@ -3484,6 +3553,7 @@
       "contention": max_edges = 40000;
       "saturated": max_edges = 20000;
       "fifth": max_edges = 24000;
+      "halves": max_edges = 8000;
       default: max_edges = 1000;
     endcase
     $display("run %s seed %0d, clock period %0.3f ns", test_name, seed, period_ns);
@@ -3502,6 +3572,7 @@
       "contention": run::test_contention();
       "saturated": run::test_saturated();
       "fifth": run::test_fifth();
+      "halves": run::test_halves();
       default: begin
         run::fail($sformatf("unknown run %s", test_name));
         run::finish_verdict();
diff -ruN a/run_bench.sh b/run_bench.sh
--- a/run_bench.sh
+++ b/run_bench.sh
@@ -21,6 +21,7 @@
   "+test=contention +seed=1"
   "+test=saturated +seed=1"
   "+test=fifth +seed=1"
+  "+test=halves +seed=1"
 )
 
 # build once
