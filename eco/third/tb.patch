diff -ruN a/needlefish_na_tb.sv b/needlefish_na_tb.sv
--- a/needlefish_na_tb.sv
+++ b/needlefish_na_tb.sv
@@ -99,6 +99,7 @@
 
   typedef struct {
     int stamp;
+    int rise;
     logic [31:0] data;
   } response_event_t;
 
@@ -134,6 +135,7 @@
   int longest_stall /*verilator public_flat_rw*/;
   int held_words /*verilator public_flat_rw*/;
   int most_held_words /*verilator public_flat_rw*/;
+  int shown_since /*verilator public_flat_rw*/;
   response_event_t responses_seen [$];
 
   logic [1:0] pending_at [RING] /*verilator public_flat_rw*/;
@@ -166,6 +168,7 @@
   int drain_chance /*verilator public_flat_rw*/;
   int drain_burst_chance /*verilator public_flat_rw*/;
   bit random_status /*verilator public_flat_rw*/;
+  bit random_saturated /*verilator public_flat_rw*/;
   int status_chance /*verilator public_flat_rw*/;
 
   logic [35:0] bench_route [BANKS][ENTRIES] /*verilator public_flat_rw*/;
@@ -461,6 +464,7 @@
       if (rsp_valid_seen === 1'b1 && rsp_ready === 1'b1) begin
         response_event_t response;
         response.stamp = now;
+        response.rise = shown_since;
         response.data = rsp_data_seen;
         response_events.push_back(response);
         responses_seen.push_back(response);
@@ -475,6 +479,9 @@
         if (stall_length > longest_stall) longest_stall = stall_length;
       end
 
+      // first edge of each response word
+      if (rsp_valid === 1'b1 && (rsp_valid_seen !== 1'b1 || rsp_ready === 1'b1)) shown_since = now;
+
       // drain requests and read data
       accepted = (drn_ready_seen === 1'b1) ? drn_valid : 8'h00;
       drain_units_at[now % RING] = accepted;
@@ -629,8 +636,12 @@
       end
       if (random_status && chance(status_chance) && port_queue[0].size() < 2) begin
         int index;
-        index = random_range(0, 7);
-        read_status(index, 0);
+        if (random_saturated) begin
+          read_status(5, random32() % 2);
+        end else begin
+          index = random_range(0, 7);
+          read_status(index, 0);
+        end
       end
     endfunction
 
@@ -828,8 +839,9 @@
 
     static task read_every_status();
       $display("[edge %0d] reading every status register", now);
-      for (int index = 0; index < 8; index++) read_status(index, index == 1);
+      for (int index = 0; index < 8; index++) read_status(index, index == 1 || index == 5);
       read_status(1, 0);
+      read_status(5, 0);
       wait_responses();
     endtask
 
@@ -2444,6 +2456,494 @@
       finish_run();
     endtask
 
+    // saturation status
+
+    static task read_register(int index, bit clear, output logic [31:0] data, output int accepted,
+                              output int rise);
+      int count_before;
+      int start;
+      while (outstanding_responses != 0 || status_queued()) tick();
+      count_before = responses_seen.size();
+      start = now;
+      read_status(index, clear);
+      while (responses_seen.size() == count_before) begin
+        tick();
+        timeout(start, 2000, "a status response");
+      end
+      data = responses_seen[count_before].data;
+      rise = responses_seen[count_before].rise;
+      accepted = port_last_accept[0];
+    endtask
+
+    static task expect_register(int index, bit clear, logic [31:0] expected, string what);
+      logic [31:0] data;
+      int accepted;
+      int rise;
+      read_register(index, clear, data, accepted, rise);
+      if (data !== expected)
+        fail($sformatf("%s: register %0d gave %08h, expected %08h", what, index, data, expected));
+    endtask
+
+    static task expect_saturated(bit clear, logic [7:0] bits, string what);
+      expect_register(5, clear, {24'd0, bits}, what);
+    endtask
+
+    static function logic [31:0] state_at_rest();
+      return {12'd0, 4'd1, 8'(QUEUE_ENTRIES), 5'd0, idle_half, 2'b00};
+    endfunction
+
+    // SATURATED first, then every other register
+    static task registers_after_reset(string what);
+      $display("[edge %0d] saturated: registers %s", now, what);
+      expect_saturated(0, 8'h00, $sformatf("first read %s", what));
+      expect_register(4, 0, state_at_rest(), $sformatf("STATE %s", what));
+      expect_register(0, 0, ID_VALUE, $sformatf("ID %s", what));
+      expect_register(1, 0, 32'd0, $sformatf("ERRORS %s", what));
+      expect_register(2, 0, 32'd0, $sformatf("SPIKES %s", what));
+      expect_register(3, 0, 32'd0, $sformatf("OPERATIONS %s", what));
+      expect_register(6, 0, 32'd0, $sformatf("index 6 %s", what));
+      expect_register(7, 0, 32'd0, $sformatf("index 7 %s", what));
+    endtask
+
+    static task all_units_spikes(int entry, bit parity);
+      for (int bank = 0; bank < BANKS; bank++) send_spike(1 + bank, axon_of(bank, entry), parity);
+    endtask
+
+    // One unit to each bound and back at the bound, with plain and clearing reads
+    static task one_unit_bounds(int unit);
+      int bank;
+      bank = unit % BANKS;
+      $display("[edge %0d] saturated: unit %0d to 32767 and -32768", now, unit);
+
+      // one increment below the bound
+      send_spike(1 + unit, axon_of(bank, 10 + unit), 0);
+      wait_quiet();
+      expect_saturated(0, 8'h00, $sformatf("unit %0d at 32385", unit));
+
+      // past the upper bound
+      send_spike(1 + unit, axon_of(bank, 10 + unit), 0);
+      wait_quiet();
+      expect_saturated(0, 8'(1 << unit), $sformatf("unit %0d past 32767, plain read", unit));
+      expect_saturated(0, 8'(1 << unit), $sformatf("unit %0d past 32767, second plain read", unit));
+      expect_saturated(1, 8'(1 << unit), $sformatf("unit %0d past 32767, clearing read", unit));
+      expect_saturated(0, 8'h00, $sformatf("unit %0d after the clearing read", unit));
+
+      // again into the bound
+      send_spike(1 + unit, axon_of(bank, 10 + unit), 0);
+      wait_quiet();
+      expect_saturated(1, 8'(1 << unit), $sformatf("unit %0d at 32767 and one more", unit));
+
+      // zero weight into the bound
+      send_spike(1 + unit, axon_of(bank, 30 + unit), 0);
+      wait_quiet();
+      expect_saturated(0, 8'h00, $sformatf("unit %0d at 32767 and a weight of zero", unit));
+
+      // past the lower bound, two spikes close together
+      spikes_together('{1 + unit, 8 + unit}, '{spike_word(axon_of(bank, 20 + unit), 1),
+                                               spike_word(axon_of(bank, 20 + unit), 1)}, '{0, 1});
+      wait_quiet();
+      expect_saturated(1, 8'(1 << unit), $sformatf("unit %0d past -32768", unit));
+      expect_saturated(0, 8'h00, $sformatf("unit %0d after clearing the lower bound", unit));
+    endtask
+
+    // Zero increments and masked halves into counters at a bound, on unit 2
+    static task zero_and_masked();
+      $display("[edge %0d] saturated: zero increments and masked halves at the bounds", now);
+
+      // scale zero, set before spikes on ports 1 to 15
+      write_scale(2, 0);
+      wait_quiet();
+      send_spike(3, axon_of(2, 12), 0);
+      send_spike(3, axon_of(2, 22), 1);
+      wait_quiet();
+      expect_saturated(0, 8'h00, "scale 0 into both bounds");
+      write_scale(2, 255);
+      wait_quiet();
+
+      // odd neuron at 32767, then the even one alone
+      send_spike(3, axon_of(2, 50), 0);
+      send_spike(3, axon_of(2, 50), 0);
+      wait_quiet();
+      expect_saturated(1, 8'h04, "odd neuron of word 12 past 32767");
+      send_spike(3, axon_of(2, 51), 0);
+      send_spike(3, axon_of(2, 51), 0);
+      wait_quiet();
+      expect_saturated(0, 8'h00, "even neuron beside an odd one at 32767");
+
+      // even neuron at -32768, then the odd one alone
+      send_spike(3, axon_of(2, 52), 1);
+      send_spike(3, axon_of(2, 52), 1);
+      wait_quiet();
+      expect_saturated(1, 8'h04, "even neuron of word 13 past -32768");
+      send_spike(3, axon_of(2, 53), 1);
+      send_spike(3, axon_of(2, 53), 1);
+      wait_quiet();
+      expect_saturated(0, 8'h00, "odd neuron beside an even one at -32768");
+      expect_word(2, 12, 0, 510, 32767, "masked halves, word 12");
+      expect_word(2, 13, 1, -32768, -510, "masked halves, word 13");
+      expect_saturated(0, 8'h00, "drains of words 12 and 13");
+    endtask
+
+    // Sums that reach a bound exactly, in one and in mixed signs, on units 6 and 7
+    static task exact_bounds();
+      int orders [3][4];
+      $display("[edge %0d] saturated: sums exactly at the bounds", now);
+      write_scale(6, 151);
+      write_scale(7, 128);
+      wait_quiet();
+
+      // 19177 + 13590 = 32767, then 151 more
+      spikes_together('{1, 2}, '{spike_word(axon_of(0, 60), 0), spike_word(axon_of(1, 61), 0)}, '{0, 0});
+      wait_quiet();
+      expect_saturated(0, 8'h00, "unit 6 at exactly 32767");
+      send_spike(3, axon_of(2, 64), 0);
+      wait_quiet();
+      expect_saturated(1, 8'h40, "unit 6 at 32767 and 151 more");
+      expect_word(6, 30, 0, 32767, 32767, "unit 6 word 30 past 32767");
+
+      // -16384 twice, then -128 more
+      spikes_together('{1, 2}, '{spike_word(axon_of(0, 65), 1), spike_word(axon_of(1, 65), 1)}, '{0, 0});
+      wait_quiet();
+      expect_saturated(0, 8'h00, "unit 7 at exactly -32768");
+      send_spike(4, axon_of(3, 66), 1);
+      wait_quiet();
+      expect_saturated(1, 8'h80, "unit 7 at -32768 and 128 more");
+      expect_word(7, 31, 1, -32768, -32768, "unit 7 word 31 past -32768");
+
+      // positives 32767 and negatives -32616 in three orders, each from zero
+      orders = '{'{0, 0, 0, 0}, '{0, 0, 6, 6}, '{6, 6, 0, 0}};
+      for (int order = 0; order < 3; order++) begin
+        spikes_together('{1, 2, 3, 4}, '{spike_word(axon_of(0, 60), 0), spike_word(axon_of(1, 61), 0),
+                                         spike_word(axon_of(2, 62), 0), spike_word(axon_of(3, 63), 0)},
+                        orders[order]);
+        wait_quiet();
+        expect_saturated(0, 8'h00, $sformatf("unit 6, both signs within the bounds, order %0d", order));
+        expect_word(6, 30, 0, 151, 151, $sformatf("unit 6 word 30, both signs, order %0d", order));
+      end
+      write_scale(6, 255);
+      write_scale(7, 255);
+      wait_quiet();
+    endtask
+
+    // Opposite bounds in one word, then all eight units at once
+    static task halves_and_units();
+      $display("[edge %0d] saturated: both halves of one word at opposite bounds", now);
+      send_spike(2, axon_of(1, 70), 0);
+      send_spike(2, axon_of(1, 70), 0);
+      wait_quiet();
+      expect_saturated(1, 8'h02, "unit 1 word 40, even past 32767 and odd past -32768");
+      expect_word(1, 40, 0, 32767, -32768, "unit 1 word 40 at both bounds");
+
+      $display("[edge %0d] saturated: every unit at once", now);
+      all_units_spikes(80, 0);
+      wait_quiet();
+      expect_saturated(0, 8'h00, "every unit at 32385");
+      all_units_spikes(80, 0);
+      wait_quiet();
+      expect_saturated(1, 8'hFF, "every unit past 32767");
+      spikes_together('{1, 2, 3, 4}, '{spike_word(axon_of(0, 80), 0), spike_word(axon_of(1, 80), 0),
+                                       spike_word(axon_of(2, 80), 0), spike_word(axon_of(3, 80), 0)},
+                      '{0, 0, 0, 0});
+      wait_quiet();
+      expect_saturated(1, 8'hFF, "every unit at 32767 and one more, banks together");
+      for (int round = 0; round < 2; round++) all_units_spikes(82, 1);
+      wait_quiet();
+      expect_saturated(1, 8'hFF, "every unit past -32768");
+      expect_saturated(0, 8'h00, "every unit after the clearing read");
+    endtask
+
+    // Drains of words at the bounds write zero and set nothing
+    static task drains_at_bounds();
+      $display("[edge %0d] saturated: drains of words at the bounds", now);
+      for (int unit = 0; unit < CORES; unit++) begin
+        expect_word(unit, 10, 0, 32767, 32767, $sformatf("unit %0d word 10", unit));
+        expect_word(unit, 11, 1, -32768, -32768, $sformatf("unit %0d word 11", unit));
+      end
+      for (int unit = 0; unit < CORES; unit++) begin
+        expect_word(unit, 50, 0, 32767, 32767, $sformatf("unit %0d word 50", unit));
+        expect_word(unit, 51, 1, -32768, -32768, $sformatf("unit %0d word 51", unit));
+      end
+      expect_saturated(0, 8'h00, "drains of words at the bounds");
+    endtask
+
+    // A one-word spike into unit 5 word 70 at 32767 is written at X + 9, and
+    // the STATUS word goes out so that the write falls at R + offset.
+    static task clamp_against_read(int offset, bit preset, bit clear, int latency, inout logic [3:0] covered);
+      int count_before;
+      int spike_edge;
+      int status_edge;
+      int rise;
+      int actual;
+      int start;
+      logic [31:0] data;
+      logic [7:0] returned;
+      logic [7:0] kept;
+
+      wait_quiet();
+      if (preset) begin
+        send_spike(5, axon_of(1, 90), 0);
+        wait_quiet();
+      end
+      count_before = responses_seen.size();
+      spikes_together('{5, 0}, '{spike_word(axon_of(1, 90), 0), status_word(5, clear)},
+                      '{0, 9 - latency - offset});
+      spike_edge = port_last_accept[5];
+      status_edge = port_last_accept[0];
+      start = now;
+      while (responses_seen.size() == count_before) begin
+        tick();
+        timeout(start, 200, "the timed SATURATED response");
+      end
+      data = responses_seen[count_before].data;
+      rise = responses_seen[count_before].rise;
+      actual = spike_edge + 9 - rise;
+      if (actual >= -3 && actual <= 0) covered[actual + 3] = 1'b1;
+
+      // returned if W <= R - 2; a clearing read keeps a later clamp
+      returned = (preset || actual <= -2) ? 8'h20 : 8'h00;
+      kept = (clear && actual <= -2) ? 8'h00 : 8'h20;
+      $display("[edge %0d] saturated: write at R%0d (STATUS at %0d, R %0d), earlier clamp %0d, clear %0d: %08h",
+               now, actual, status_edge, rise, preset, clear, data);
+      if (data !== {24'd0, returned})
+        fail($sformatf("read with the clamp written at R%0d (earlier clamp %0d, clear %0d) gave %08h, expected %08h",
+                       actual, preset, clear, data, {24'd0, returned}));
+      wait_quiet();
+      expect_saturated(1, kept, $sformatf("read after a clamp at R%0d (earlier clamp %0d, clear %0d)",
+                                          actual, preset, clear));
+    endtask
+
+    static task clamp_timing();
+      logic [31:0] data;
+      logic [3:0] covered;
+      int accepted;
+      int rise;
+      int latency;
+
+      $display("[edge %0d] saturated: clamps near the edge at which a read samples", now);
+      send_spike(5, axon_of(1, 90), 0);
+      send_spike(5, axon_of(1, 90), 0);
+      wait_quiet();
+      read_register(5, 1, data, accepted, rise);
+      if (data !== 32'h20) fail($sformatf("unit 5 word 70 past 32767 gave SATURATED %08h", data));
+      read_register(5, 1, data, accepted, rise);
+      latency = rise - accepted;
+      $display("STATUS word taken at edge %0d, response from edge %0d", accepted, rise);
+      if (latency < 3) fail($sformatf("response %0d edges after its STATUS word, at least 3 expected", latency));
+      covered = '0;
+      for (int preset = 0; preset < 2; preset++)
+        for (int clear = 0; clear < 2; clear++)
+          for (int offset = -3; offset <= 0; offset++) clamp_against_read(offset, preset, clear, latency, covered);
+      if (covered != 4'b1111)
+        fail($sformatf("clamp writes covered only %b of R-3 to R", covered));
+    endtask
+
+    // A long chain into unit 3 whose last descriptor clamps, against a read at P - 3
+    static task clamp_before_barrier();
+      logic [31:0] data;
+      int accepted;
+      int rise;
+      int spike_edge;
+      int low_edge;
+      int settle;
+      int status_edge;
+      int count_before;
+      int start;
+
+      $display("[edge %0d] saturated: a long chain and a read at P - 3", now);
+      send_spike(4, axon_of(3, 100), 0);
+      send_spike(4, axon_of(3, 100), 0);
+      wait_quiet();
+      expect_saturated(1, 8'h08, "unit 3 word 95 past 32767");
+
+      // learn P from a first spike
+      spike_at(4, spike_word(axon_of(3, 100), 0), spike_edge);
+      start = now;
+      while (!(now >= spike_edge + 2 && drn_pending[0] === 1'b0)) begin
+        tick();
+        timeout(start, 400, "drn_pending after the long chain");
+      end
+      settle = now + 1 - spike_edge;
+      $display("long chain: P at %0d edges after the spike", settle);
+      wait_quiet();
+      expect_saturated(1, 8'h08, "unit 3 word 95 at 32767 and one more");
+
+      // the same spike with a clearing read at P - 3
+      count_before = responses_seen.size();
+      spikes_together('{4, 0}, '{spike_word(axon_of(3, 100), 0), status_word(5, 1)}, '{0, settle - 3});
+      spike_edge = port_last_accept[4];
+      status_edge = port_last_accept[0];
+      low_edge = -1;
+      for (int t = spike_edge + 2; t <= now; t++)
+        if (low_edge < 0 && pending_at[t % RING][0] === 1'b0) low_edge = t;
+      start = now;
+      while (low_edge < 0) begin
+        tick();
+        if (drn_pending[0] === 1'b0) low_edge = now;
+        timeout(start, 400, "drn_pending after the long chain");
+      end
+      if (status_edge < low_edge + 1 - 3)
+        fail($sformatf("STATUS word at edge %0d, before P - 3 with P at %0d", status_edge, low_edge + 1));
+      while (responses_seen.size() == count_before) begin
+        tick();
+        timeout(start, 400, "the SATURATED response");
+      end
+      data = responses_seen[count_before].data;
+      if (data !== 32'h08)
+        fail($sformatf("read at P - 3 gave %08h, expected the long chain's clamp 00000008", data));
+      wait_quiet();
+      expect_saturated(1, 8'h00, "after the read at P - 3");
+    endtask
+
+    // Random spikes of 10200 a neuron, one sign a word, against random plain
+    // and clearing reads taken at random, then a clearing read at quiet that
+    // must return every unit whose counters passed a bound since.
+    static task random_clamps(int round);
+      logic [31:0] data;
+      int accepted;
+      int rise;
+      $display("[edge %0d] saturated: random one-sign traffic and reads, round %0d", now, round);
+      for (int bank = 0; bank < BANKS; bank++) begin
+        traffic_axons.push_back(axon_of(bank, 84));
+        traffic_axons.push_back(axon_of(bank, 86));
+      end
+      traffic_gap = 97;
+      traffic_parity = -1;
+      traffic_spare = 1;
+      traffic_all(1, 1);
+      random_status = 1;
+      random_saturated = 1;
+      status_chance = 6;
+      rsp_mode = 1;
+      step(150);
+      traffic_all(0);
+      random_status = 0;
+      random_saturated = 0;
+      rsp_mode = 0;
+      wait_quiet();
+      read_register(5, 1, data, accepted, rise);
+      $display("[edge %0d] saturated: round %0d left SATURATED %02h at quiet", now, round, data[7:0]);
+      expect_saturated(0, 8'h00, $sformatf("round %0d after the clearing read at quiet", round));
+
+      // drain words 52 and 53 in both halves
+      for (int half = 0; half < 2; half++) begin
+        drain_plan.push_back(make_slot(8'hFF, 52, half));
+        drain_plan.push_back(make_slot(8'hFF, 53, half));
+      end
+      wait_drains();
+      wait_quiet();
+      traffic_axons.delete();
+    endtask
+
+    // Saturating traffic on every unit and a clearing read, with rst_n falling
+    // offset edges after the STATUS word, or while its response waits untaken.
+    static task reset_amid_clamps(int offset, bit held);
+      int start;
+      int accepted;
+      int count_before;
+      $display("[edge %0d] saturated: reset %s", now,
+               held ? "while a response waits" : $sformatf("%0d edges after a STATUS word", offset));
+      for (int unit = 0; unit < CORES; unit++) write_scale(unit, 255);
+      wait_quiet();
+      for (int round = 0; round < 6; round++) begin
+        all_units_spikes(80, round % 2);
+        for (int bank = 0; bank < BANKS; bank++) send_spike(5 + bank, axon_of(bank, 82), round % 2);
+      end
+      step(14);
+      count_before = port_accepts[0];
+      rsp_mode = held ? 2 : 0;
+      read_status(5, 1);
+      start = now;
+      while (port_accepts[0] == count_before) begin
+        tick();
+        timeout(start, 200, "the STATUS word before reset");
+      end
+      accepted = port_last_accept[0];
+      if (held) begin
+        while (rsp_valid !== 1'b1) begin
+          tick();
+          timeout(start, 200, "the response before reset");
+        end
+        step(offset);
+      end else begin
+        while (now < accepted + offset - 1) tick();
+      end
+      apply_reset(3, 1);
+      rsp_mode = 0;
+      wait_ready();
+      registers_after_reset("after a reset amid clamps");
+
+      // counters cleared, then clamps made after the reset
+      for (int unit = 0; unit < CORES; unit++) write_scale(unit, 255);
+      wait_quiet();
+      all_units_spikes(80, 0);
+      wait_quiet();
+      expect_saturated(1, 8'h00, "one +32385 on every unit after reset");
+      all_units_spikes(80, 0);
+      wait_quiet();
+      expect_saturated(1, 8'hFF, "every unit past 32767 after reset");
+    endtask
+
+    static task test_saturated();
+      $display("[edge %0d] saturated: descriptors, scale 255 on every unit", now);
+      registers_after_reset("after the first reset");
+      for (int unit = 0; unit < CORES; unit++) begin
+        write_descriptor(unit % BANKS, 10 + unit, descriptor(unit, 20, 1, 127, 0, 1));
+        write_descriptor(unit % BANKS, 20 + unit, descriptor(unit, 22, 1, -128, 0, 1));
+        write_descriptor(unit % BANKS, 30 + unit, descriptor(unit, 20, 1, 0, 0, 1));
+        write_scale(unit, 255);
+      end
+      write_descriptor(2, 50, descriptor(2, 25, 0, 127, 0, 1));
+      write_descriptor(2, 51, descriptor(2, 24, 0, 1, 0, 1));
+      write_descriptor(2, 52, descriptor(2, 26, 0, -128, 0, 1));
+      write_descriptor(2, 53, descriptor(2, 27, 0, -1, 0, 1));
+      write_descriptor(0, 60, descriptor(6, 60, 1, 127, 0, 1));
+      write_descriptor(1, 61, descriptor(6, 60, 1, 90, 0, 1));
+      write_descriptor(2, 62, descriptor(6, 60, 1, -128, 0, 1));
+      write_descriptor(3, 63, descriptor(6, 60, 1, -88, 0, 1));
+      write_descriptor(2, 64, descriptor(6, 60, 1, 1, 0, 1));
+      write_descriptor(0, 65, descriptor(7, 62, 1, -128, 0, 1));
+      write_descriptor(1, 65, descriptor(7, 62, 1, -128, 0, 1));
+      write_descriptor(3, 66, descriptor(7, 62, 1, -1, 0, 1));
+      write_descriptor(1, 70, descriptor(1, 80, 0, 127, 71, 0));
+      write_descriptor(1, 71, descriptor(1, 81, 0, -128, 0, 1));
+      for (int bank = 0; bank < BANKS; bank++) begin
+        write_descriptor(bank, 80, descriptor(bank, 100, 1, 127, 81, 0));
+        write_descriptor(bank, 81, descriptor(bank + 4, 100, 1, 127, 0, 1));
+        write_descriptor(bank, 82, descriptor(bank, 102, 1, -128, 83, 0));
+        write_descriptor(bank, 83, descriptor(bank + 4, 102, 1, -128, 0, 1));
+      end
+      for (int bank = 0; bank < BANKS; bank++) begin
+        write_descriptor(bank, 84, descriptor(bank, 104, 1, 40, 85, 0));
+        write_descriptor(bank, 85, descriptor(bank + 4, 104, 1, 40, 0, 1));
+        write_descriptor(bank, 86, descriptor(bank, 106, 1, -40, 87, 0));
+        write_descriptor(bank, 87, descriptor(bank + 4, 106, 1, -40, 0, 1));
+      end
+      write_descriptor(1, 90, descriptor(5, 140, 1, 127, 0, 1));
+      for (int k = 0; k < 15; k++) write_descriptor(3, 100 + k, descriptor(3, 2 * (80 + k), 1, 1, 101 + k, 0));
+      write_descriptor(3, 115, descriptor(3, 190, 1, 127, 0, 1));
+      wait_quiet();
+      expect_register(4, 0, state_at_rest(), "STATE at rest");
+      expect_saturated(0, 8'h00, "after descriptor and scale writes");
+
+      for (int unit = 0; unit < CORES; unit++) one_unit_bounds(unit);
+      zero_and_masked();
+      exact_bounds();
+      halves_and_units();
+      drains_at_bounds();
+      clamp_timing();
+      clamp_before_barrier();
+      for (int round = 0; round < 5; round++) random_clamps(round);
+
+      $display("[edge %0d] saturated: every counter drained", now);
+      drain_everything();
+      wait_quiet();
+      expect_saturated(0, 8'h00, "after every word was drained");
+
+      for (int offset = 1; offset <= 4; offset++) reset_amid_clamps(offset, 0);
+      reset_amid_clamps(2, 1);
+      finish_run();
+    endtask
+
   endclass
 
   always @(negedge clk) begin
@@ -2482,6 +2982,7 @@
     longest_stall = 0;
     held_words = 0;
     most_held_words = 0;
+    shown_since = -1;
     first_fall = -1;
     reset_fall = -1;
     rise_sample = -1;
@@ -2499,6 +3000,7 @@
     drain_chance = 0;
     drain_burst_chance = 0;
     random_status = 0;
+    random_saturated = 0;
     status_chance = 0;
     evt_ready_seen = '0;
     drn_ready_seen = 1'b0;
@@ -2540,6 +3042,7 @@
       "drains": max_edges = 20000;
       "oneword": max_edges = 16000;
       "contention": max_edges = 40000;
+      "saturated": max_edges = 20000;
       default: max_edges = 1000;
     endcase
     $display("run %s seed %0d, clock period %0.3f ns", test_name, seed, period_ns);
@@ -2556,6 +3059,7 @@
       "drains": run::test_drains();
       "oneword": run::test_oneword();
       "contention": run::test_contention();
+      "saturated": run::test_saturated();
       default: begin
         run::fail($sformatf("unknown run %s", test_name));
         run::finish_verdict();
diff -ruN a/nf_ref_model.sv b/nf_ref_model.sv
--- a/nf_ref_model.sv
+++ b/nf_ref_model.sv
@@ -115,6 +115,19 @@
     int accepted;
   } status_request_t;
 
+  // Clamp interval of one counter: the value range at its start and the
+  // increments since. A loose interval met operations in flight at its
+  // start, so its sums may count them twice and it never forces a clamp.
+  typedef struct {
+    int low;
+    int high;
+    int positive;
+    int negative;
+    bit loose;
+  } clamp_state_t;
+
+  localparam int REVISION = 1;
+
   class nf_ref_model;
 
     int queue_entries;
@@ -140,6 +153,7 @@
 
     counter_state_t counter [COUNTERS];
     pending_op_t uncertain [COUNTERS][$];
+    clamp_state_t clamp [COUNTERS];
 
     longint spikes_total;
     longint ops_accepted;
@@ -153,6 +167,10 @@
     logic [9:0] errors_must;
     logic [9:0] errors_may;
     logic [9:0] errors_unsettled;
+    logic [7:0] saturated_must;
+    logic [7:0] saturated_may;
+    logic [7:0] saturated_unsettled;
+    logic [7:0] saturated_certain;
     status_request_t status_requests [$];
 
     function new(int queue_entries);
@@ -187,6 +205,10 @@
       errors_must = '0;
       errors_may = '0;
       errors_unsettled = '0;
+      saturated_must = '0;
+      saturated_may = '0;
+      saturated_unsettled = '0;
+      saturated_certain = '0;
       status_requests.delete();
       reset_stamp = stamp;
     endfunction
@@ -194,6 +216,7 @@
     function void clear_counter(int x);
       counter[x] = '{default: 0};
       uncertain[x].delete();
+      clamp[x] = '{default: 0};
     endfunction
 
     function int counter_index(int core, int half, int neuron);
@@ -213,6 +236,49 @@
     function void settle();
       errors_must |= errors_unsettled;
       errors_unsettled = '0;
+      saturated_must |= saturated_certain;
+      saturated_certain = '0;
+      saturated_unsettled = '0;
+    endfunction
+
+    // An increment may clamp once some order passes a bound, and must clamp
+    // when the interval has one sign and its sum passes that sign's bound.
+    function void note_clamp(int x, int increment);
+      int unit;
+      unit = x / (2 * NEURONS);
+      if (increment > 0) clamp[x].positive += increment;
+      else clamp[x].negative += increment;
+      if (clamp[x].high + clamp[x].positive > COUNTER_MAX || clamp[x].low + clamp[x].negative < COUNTER_MIN) begin
+        saturated_may[unit] = 1'b1;
+        saturated_unsettled[unit] = 1'b1;
+      end
+      if (!clamp[x].loose &&
+          ((clamp[x].negative == 0 && clamp[x].low + clamp[x].positive > COUNTER_MAX) ||
+           (clamp[x].positive == 0 && clamp[x].high + clamp[x].negative < COUNTER_MIN)))
+        saturated_certain[unit] = 1'b1;
+    endfunction
+
+    // new intervals for every counter of a unit after a clearing read
+    function void restart_unit(int unit);
+      for (int x = unit * 2 * NEURONS; x < (unit + 1) * 2 * NEURONS; x++) begin
+        fold(x);
+        if (clamp[x].loose || uncertain[x].size() != 0) begin
+          clamp[x].low = max2(COUNTER_MIN, clamp[x].low + clamp[x].negative);
+          clamp[x].high = min2(COUNTER_MAX, clamp[x].high + clamp[x].positive);
+          clamp[x].positive = 0;
+          clamp[x].negative = 0;
+          foreach (uncertain[x][k]) begin
+            if (uncertain[x][k].increment > 0) clamp[x].positive += uncertain[x][k].increment;
+            else clamp[x].negative += uncertain[x][k].increment;
+          end
+          clamp[x].loose = 1;
+        end else begin
+          clamp[x].low = lower_bound(clamp[x].low, clamp[x].positive, clamp[x].negative);
+          clamp[x].high = upper_bound(clamp[x].high, clamp[x].positive, clamp[x].negative);
+          clamp[x].positive = 0;
+          clamp[x].negative = 0;
+        end
+      end
     endfunction
 
     // per-edge observation of drn_pending and drn_half
@@ -266,6 +332,7 @@
     function void add_op(int x, int spike, int increment);
       pending_op_t op;
       if (increment == 0) return;
+      note_clamp(x, increment);
       fold(x);
       if (!counter[x].linear && uncertain[x].size() == 0) close_segment(x);
       op.spike = spike;
@@ -294,10 +361,6 @@
       int upper;
       fold(x);
       drains_checked++;
-      if (mute_drains) begin
-        clear_counter(x);
-        return;
-      end
       pos_flight = 0;
       neg_flight = 0;
       foreach (uncertain[x][k]) begin
@@ -305,6 +368,19 @@
         else neg_flight += uncertain[x][k].increment;
       end
 
+      // the drain starts a clamp interval, which operations in flight may join
+      clamp[x] = '{default: 0};
+      if (uncertain[x].size() != 0) begin
+        clamp[x].positive = pos_flight;
+        clamp[x].negative = neg_flight;
+        clamp[x].loose = 1;
+      end
+      if (mute_drains) begin
+        counter[x] = '{default: 0};
+        uncertain[x].delete();
+        return;
+      end
+
       if (!counter[x].linear) begin
         if (uncertain[x].size() == 0) begin
           close_segment(x);
@@ -526,9 +602,10 @@
                              request.accepted, data, lower, upper));
         end
         4: begin
-          if (data[31:16] !== '0 || data[7:3] !== '0 || data[15:8] !== queue_entries[7:0])
-            report($sformatf("STATE read at edge %0d gave %08h, expected QUEUE_ENTRIES %0d",
-                             request.accepted, data, queue_entries));
+          if (data[31:20] !== '0 || data[19:16] !== REVISION[3:0] || data[7:3] !== '0 ||
+              data[15:8] !== queue_entries[7:0])
+            report($sformatf("STATE read at edge %0d gave %08h, expected revision %0d and QUEUE_ENTRIES %0d",
+                             request.accepted, data, REVISION, queue_entries));
           found = 0;
           for (int t = max2(request.accepted - 2, reset_stamp); t <= stamp; t++)
             if (history_pending[t % HISTORY] === data[1:0]) found = 1;
@@ -542,6 +619,19 @@
             report($sformatf("STATE read at edge %0d gave drn_half %b, not driven then",
                              request.accepted, data[2]));
         end
+        5: begin
+          if (data[31:8] !== '0 || (data[7:0] & ~saturated_may) != 0 ||
+              (data[7:0] & saturated_must) != saturated_must)
+            report($sformatf("SATURATED read at edge %0d gave %08h, expected all of %02h and at most %02h",
+                             request.accepted, data, saturated_must, saturated_may));
+          if (request.clear) begin
+            saturated_must &= ~data[7:0];
+            saturated_may = (saturated_may & ~data[7:0]) | saturated_unsettled;
+            saturated_certain &= ~data[7:0];
+            for (int unit = 0; unit < CORES; unit++)
+              if (data[unit] === 1'b1) restart_unit(unit);
+          end
+        end
         default: if (data !== '0)
           report($sformatf("reserved register %0d read at edge %0d gave %08h",
                            request.index, request.accepted, data));
diff -ruN a/run_bench.sh b/run_bench.sh
--- a/run_bench.sh
+++ b/run_bench.sh
@@ -19,6 +19,7 @@
   "+test=drains +seed=1"
   "+test=oneword +seed=1"
   "+test=contention +seed=1"
+  "+test=saturated +seed=1"
 )
 
 # build once
