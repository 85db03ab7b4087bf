diff -ruN a/needlefish_na_tb.sv b/needlefish_na_tb.sv
--- a/needlefish_na_tb.sv
+++ b/needlefish_na_tb.sv
@@ -169,6 +169,7 @@
   int drain_burst_chance /*verilator public_flat_rw*/;
   bit random_status /*verilator public_flat_rw*/;
   bit random_saturated /*verilator public_flat_rw*/;
+  bit random_fifth /*verilator public_flat_rw*/;
   int status_chance /*verilator public_flat_rw*/;
 
   logic [35:0] bench_route [BANKS][ENTRIES] /*verilator public_flat_rw*/;
@@ -595,7 +596,7 @@
       while (response_events.size() > 0 && response_events[0].stamp <= stamp) begin
         response_event_t response;
         response = response_events.pop_front();
-        if (!dropped) model.status_response(response.stamp, response.data);
+        if (!dropped) model.status_response(response.stamp, response.rise, response.data);
       end
       model.end_edge(stamp);
     endfunction
@@ -638,6 +639,12 @@
         int index;
         if (random_saturated) begin
           read_status(5, random32() % 2);
+        end else if (random_fifth) begin
+          int port;
+          read_status(random_range(0, 7), random32() % 2);
+          port = random_range(1, PORTS - 1);
+          if (chance(20) && port_queue[port].size() == 0 && !presented[port])
+            send(port, status_word(random_range(6, 7), random32() % 2));
         end else begin
           index = random_range(0, 7);
           read_status(index, 0);
@@ -2489,7 +2496,7 @@
     endtask
 
     static function logic [31:0] state_at_rest();
-      return {12'd0, 4'd1, 8'(QUEUE_ENTRIES), 5'd0, idle_half, 2'b00};
+      return {12'd0, 4'(REVISION), 8'(QUEUE_ENTRIES), 5'd0, idle_half, 2'b00};
     endfunction
 
     // SATURATED first, then every other register
@@ -2944,6 +2951,438 @@
       finish_run();
     endtask
 
+    // register-set revision 2
+
+    static function logic [31:0] state_shown(bit shown);
+      return state_at_rest() | (shown ? 32'h0010_0000 : 32'h0);
+    endfunction
+
+    static function string near(string name, int offset);
+      if (offset == 0) return name;
+      return $sformatf("%s%s%0d", name, (offset < 0) ? "-" : "+", (offset < 0) ? -offset : offset);
+    endfunction
+
+    static function int edge_axon(int unit);
+      return axon_of(unit % BANKS, 120 + unit);
+    endfunction
+
+    // Send every word back to back on port 0 and compare the responses in order
+    static task expect_sequence(int indexes [], bit clears [], logic [31:0] expected [], string what);
+      int count_before;
+      int start;
+      while (outstanding_responses != 0 || status_queued()) tick();
+      count_before = responses_seen.size();
+      foreach (indexes[k]) read_status(indexes[k], clears[k]);
+      start = now;
+      while (responses_seen.size() < count_before + indexes.size()) begin
+        tick();
+        timeout(start, 2000, "a sequence of status responses");
+      end
+      foreach (indexes[k])
+        if (responses_seen[count_before + k].data !== expected[k])
+          fail($sformatf("%s: word %0d (register %0d, bit 11 %0d) gave %08h, expected %08h", what, k,
+                         indexes[k], clears[k], responses_seen[count_before + k].data, expected[k]));
+    endtask
+
+    // A one-word spike into a counter at 32767 clamps at W = X + 9. The STATUS
+    // word goes out so that W falls at R + offset, and actual is the W - R seen.
+    static task clamp_near_read(int unit, int index, bit clear, int offset, int latency,
+                                output logic [31:0] data, output int actual);
+      int count_before;
+      int gap;
+      int start;
+      wait_quiet();
+      count_before = responses_seen.size();
+      gap = 9 - latency - offset;
+      spikes_together('{1 + unit, 0}, '{spike_word(edge_axon(unit), 0), status_word(index, clear)},
+                      '{max2(0, -gap), max2(0, gap)});
+      start = now;
+      while (responses_seen.size() == count_before) begin
+        tick();
+        timeout(start, 200, "the timed status response");
+      end
+      data = responses_seen[count_before].data;
+      actual = port_last_accept[1 + unit] + 9 - responses_seen[count_before].rise;
+    endtask
+
+    // SATURATED reads with a clamp of each unit at W = R - 2 and W = R - 1
+    static task saturated_edges(int latency);
+      logic [31:0] data;
+      logic [1:0] covered;
+      logic [7:0] unit_bit;
+      logic [7:0] returned;
+      logic [7:0] kept;
+      int actual;
+      bit preset;
+      bit clear;
+
+      for (int unit = 0; unit < CORES; unit++) begin
+        $display("[edge %0d] fifth: SATURATED reads against clamps of unit %0d", now, unit);
+        unit_bit = 8'(1 << unit);
+        covered = '0;
+        for (int trial = 0; trial < 3; trial++) begin
+          preset = trial == 2;
+          clear = trial != 0;
+          for (int offset = -2; offset <= -1; offset++) begin
+            if (preset) begin
+              send_spike(1 + unit, edge_axon(unit), 0);
+              wait_quiet();
+            end
+            clamp_near_read(unit, 5, clear, offset, latency, data, actual);
+            if (actual == -2 || actual == -1) covered[actual + 2] = 1'b1;
+
+            // returned if W <= R - 2, kept by a clearing read if W >= R - 1
+            returned = (preset || actual <= -2) ? unit_bit : 8'h00;
+            kept = (clear && actual <= -2) ? 8'h00 : unit_bit;
+            if (data !== {24'd0, returned})
+              fail($sformatf("unit %0d clamp at %s (earlier clamp %0d, bit 11 %0d): SATURATED gave %08h, expected %08h",
+                             unit, near("R", actual), preset, clear, data, {24'd0, returned}));
+            wait_quiet();
+            expect_saturated(1, kept, $sformatf("unit %0d after a clamp at %s (earlier clamp %0d, bit 11 %0d)",
+                                                unit, near("R", actual), preset, clear));
+          end
+        end
+        if (covered != 2'b11)
+          fail($sformatf("unit %0d: clamps hit only %b of R-2 and R-1", unit, covered));
+      end
+    endtask
+
+    // STATE reads with a clamp of each unit at W = R - 4 and W = R - 3, some
+    // with bit 11 set, which must leave SATURATED as it is
+    static task summary_edges(int latency);
+      logic [31:0] data;
+      logic [1:0] covered;
+      int actual;
+      bit clear;
+
+      for (int unit = 0; unit < CORES; unit++) begin
+        $display("[edge %0d] fifth: STATE reads against clamps of unit %0d", now, unit);
+        covered = '0;
+        for (int offset = -4; offset <= -3; offset++) begin
+          for (int trial = 0; trial < 2; trial++) begin
+            clear = trial;
+            clamp_near_read(unit, 4, clear, offset, latency, data, actual);
+            if (actual == -4 || actual == -3) covered[actual + 4] = 1'b1;
+
+            // drn_pending may show the spike, so bits 1:0 are left to the model
+            if ((data & ~32'h3) !== (state_shown(actual <= -4) & ~32'h3))
+              fail($sformatf("unit %0d clamp at %s, bit 11 %0d: STATE gave %08h, expected %08h",
+                             unit, near("R", actual), clear, data, state_shown(actual <= -4)));
+            wait_quiet();
+            expect_register(4, clear, state_shown(1), $sformatf("STATE at quiet after a unit %0d clamp", unit));
+            expect_saturated(1, 8'(1 << unit), $sformatf("unit %0d after STATE reads with bit 11 %0d", unit, clear));
+            expect_register(4, 0, state_shown(0), $sformatf("STATE after clearing unit %0d", unit));
+          end
+        end
+        if (covered != 2'b11)
+          fail($sformatf("unit %0d: clamps hit only %b of R-4 and R-3 of a STATE read", unit, covered));
+      end
+    endtask
+
+    // A clearing SATURATED read and a STATE read back to back, with a clamp
+    // that falls before, between or after the edges at which they sample
+    static task clear_then_summary(int unit, bit preset, int offset, int latency, inout logic [2:0] covered);
+      logic [7:0] unit_bit;
+      int count_before;
+      int gap;
+      int start;
+      int clamp_edge;
+      int first_rise;
+      int second_rise;
+      bit returned;
+      bit kept;
+      bit shown;
+      string place;
+
+      unit_bit = 8'(1 << unit);
+      wait_quiet();
+      if (preset) begin
+        send_spike(1 + unit, edge_axon(unit), 0);
+        wait_quiet();
+      end
+
+      // send the spike and both STATUS words, W at R1 + offset
+      count_before = responses_seen.size();
+      gap = 9 - latency - offset;
+      send_bubbles(1 + unit, max2(0, -gap));
+      send_spike(1 + unit, edge_axon(unit), 0);
+      send_bubbles(0, max2(0, gap));
+      read_status(5, 1);
+      read_status(4, 0);
+      start = now;
+      while (responses_seen.size() < count_before + 2) begin
+        tick();
+        timeout(start, 200, "a SATURATED and a STATE response");
+      end
+      clamp_edge = port_last_accept[1 + unit] + 9;
+      first_rise = responses_seen[count_before].rise;
+      second_rise = responses_seen[count_before + 1].rise;
+
+      returned = preset || clamp_edge <= first_rise - 2;
+      kept = clamp_edge >= first_rise - 1;
+      shown = kept && clamp_edge <= second_rise - 4;
+      if (!kept) covered[0] = 1'b1;
+      else if (shown) covered[1] = 1'b1;
+      else covered[2] = 1'b1;
+      place = {near("R1", clamp_edge - first_rise), " and ", near("R2", clamp_edge - second_rise)};
+      $display("[edge %0d] fifth: unit %0d clamp at %s, earlier clamp %0d: %08h then %08h", now, unit, place,
+               preset, responses_seen[count_before].data, responses_seen[count_before + 1].data);
+      if (responses_seen[count_before].data !== {24'd0, returned ? unit_bit : 8'h00})
+        fail($sformatf("unit %0d clamp at %s, earlier clamp %0d: clearing SATURATED read gave %08h",
+                       unit, place, preset, responses_seen[count_before].data));
+      if ((responses_seen[count_before + 1].data & ~32'h3) !== (state_shown(shown) & ~32'h3))
+        fail($sformatf("unit %0d clamp at %s, earlier clamp %0d: STATE after the clearing read gave %08h, expected %08h",
+                       unit, place, preset, responses_seen[count_before + 1].data, state_shown(shown)));
+      wait_quiet();
+      expect_register(4, 0, state_shown(kept), $sformatf("STATE at quiet, unit %0d clamp at %s", unit, place));
+      expect_saturated(1, kept ? unit_bit : 8'h00, $sformatf("unit %0d clamp at %s, after the clearing read",
+                                                             unit, place));
+    endtask
+
+    static task summaries_after_clear(int latency);
+      logic [2:0] covered;
+      for (int unit = 0; unit < CORES; unit++) begin
+        covered = '0;
+        for (int preset = 0; preset < 2; preset++)
+          for (int offset = -2; offset <= 1; offset++) clear_then_summary(unit, preset, offset, latency, covered);
+        if (covered != 3'b111)
+          fail($sformatf("unit %0d: a clamp fell only in %b of (returned, shown by STATE, after STATE)",
+                         unit, covered));
+      end
+    endtask
+
+    // Reserved indexes set ERRORS bit 10 and return 0
+    static task reserved_words();
+      $display("[edge %0d] fifth: reserved indexes 6 and 7", now);
+      for (int index = 6; index <= 7; index++) begin
+        expect_register(index, 0, 32'd0, $sformatf("index %0d response", index));
+        expect_register(1, 0, 32'h400, $sformatf("ERRORS after index %0d", index));
+        expect_register(1, 0, 32'h400, $sformatf("second plain ERRORS read after index %0d", index));
+        expect_register(1, 1, 32'h400, $sformatf("clearing ERRORS read after index %0d", index));
+        expect_register(1, 0, 32'd0, $sformatf("ERRORS after clearing bit 10 of index %0d", index));
+      end
+
+      // check that bit 11 of a reserved word clears neither ERRORS nor SATURATED
+      send(0, data_word(12'h0A5));
+      send(3, status_word(5, 1));
+      send_spike(4, edge_axon(3), 0);
+      wait_quiet();
+      expect_register(7, 1, 32'd0, "index 7 with bit 11");
+      expect_register(6, 1, 32'd0, "index 6 with bit 11");
+      expect_register(1, 0, 32'h700, "ERRORS after reserved words with bit 11");
+      expect_saturated(0, 8'h08, "SATURATED after reserved words with bit 11");
+      expect_register(4, 0, state_shown(1), "STATE after reserved words with bit 11");
+      expect_sequence('{1, 1, 5, 4}, '{1, 0, 1, 0}, '{32'h700, 32'h0, 32'h08, state_shown(0)},
+                      "clearing reads of ERRORS and SATURATED");
+
+      // place reserved words ahead of and behind clearing reads
+      expect_sequence('{7, 1, 6, 1, 1}, '{0, 1, 0, 1, 0}, '{32'h0, 32'h400, 32'h0, 32'h400, 32'h0},
+                      "reserved words ahead of clearing reads");
+      expect_sequence('{1, 6, 1}, '{1, 0, 1}, '{32'h0, 32'h0, 32'h400}, "reserved word behind a clearing read");
+      expect_register(1, 0, 32'd0, "ERRORS after the reserved word behind a clearing read");
+
+      // cut a descriptor packet short with a reserved word
+      send(0, desc_word(0, 300));
+      send(0, data_word(12'h123));
+      read_status(7, 0);
+      wait_quiet();
+      expect_register(1, 1, 32'h500, "reserved word inside a descriptor packet");
+      expect_register(1, 0, 32'd0, "ERRORS after the cut packet");
+
+      // send reserved words on ports 1 to 15, which set only bit 9
+      for (int port = 1; port < PORTS; port++) send(port, status_word(6 + port % 2, port / 8));
+      wait_quiet();
+      expect_register(1, 1, 32'h200, "reserved words on ports 1 to 15");
+      expect_register(1, 0, 32'd0, "ERRORS after clearing bit 9");
+    endtask
+
+    // A clearing ERRORS read and a reserved word that port 0 accepts gap + 1
+    // edges after it, so that it meets the read's R at gap 2
+    static task reserved_against_clear(int index, bit preset, int gap, inout logic [4:0] covered);
+      int count_before;
+      int start;
+      int position;
+      logic [31:0] returned;
+
+      wait_quiet();
+      if (preset) expect_register(index ^ 1, 0, 32'd0, "reserved word before a clearing read");
+      returned = preset ? 32'h400 : 32'h0;
+      count_before = responses_seen.size();
+      read_status(1, 1);
+      send_bubbles(0, gap);
+      read_status(index, 0);
+      start = now;
+      while (responses_seen.size() < count_before + 2) begin
+        tick();
+        timeout(start, 200, "a clearing read and a reserved word");
+      end
+      position = port_last_accept[0] - responses_seen[count_before].rise;
+      if (position >= -2 && position <= 2) covered[position + 2] = 1'b1;
+      $display("[edge %0d] fifth: index %0d accepted at %s of a clearing ERRORS read, earlier bit 10 %0d",
+               now, index, near("R", position), preset);
+      if (responses_seen[count_before].data !== returned || responses_seen[count_before + 1].data !== 32'd0)
+        fail($sformatf("index %0d at %s of a clearing ERRORS read: responses %08h and %08h, expected %08h and 0",
+                       index, near("R", position), responses_seen[count_before].data,
+                       responses_seen[count_before + 1].data, returned));
+      expect_register(1, 0, 32'h400, $sformatf("ERRORS after index %0d at %s of a clearing read", index,
+                                               near("R", position)));
+      expect_register(1, 1, 32'h400, $sformatf("clearing ERRORS read after index %0d at %s", index,
+                                               near("R", position)));
+      expect_register(1, 0, 32'd0, "ERRORS after the second clearing read");
+    endtask
+
+    static task reserved_timing();
+      logic [4:0] covered [2];
+      $display("[edge %0d] fifth: reserved words at the edge of a clearing ERRORS read", now);
+      for (int preset = 0; preset < 2; preset++) begin
+        covered[preset] = '0;
+        for (int gap = 0; gap <= 4; gap++) reserved_against_clear(6 + gap % 2, preset, gap, covered[preset]);
+        if (covered[preset][3:1] != 3'b111)
+          fail($sformatf("reserved words with earlier bit 10 %0d met R-1, R and R+1 only as %b",
+                         preset, covered[preset][3:1]));
+      end
+    endtask
+
+    static task fifth_traffic(int cycles);
+      traffic_gap = 80;
+      traffic_parity = 0;
+      traffic_spare = 1;
+      traffic_all(1, 1);
+      random_status = 1;
+      random_fifth = 1;
+      status_chance = 8;
+      rsp_mode = 1;
+      step(cycles);
+    endtask
+
+    static task fifth_traffic_off();
+      traffic_all(0);
+      random_status = 0;
+      random_fifth = 0;
+      rsp_mode = 0;
+    endtask
+
+    // Spikes and random reads, then ERRORS bit 10 and SATURATED read back as
+    // set while spikes still arrive, and rst_n falls offset edges after a
+    // round of clamps. Traffic resumes after the checks.
+    static task reset_amid_fifth(int offset);
+      logic [31:0] data;
+      int accepted;
+      int rise;
+
+      $display("[edge %0d] fifth: reset in mid-traffic, %0d edges after a round of clamps", now, offset);
+      fifth_traffic(100);
+      random_status = 0;
+      read_status(6, 0);
+      all_units_spikes(80, 0);
+      all_units_spikes(80, 0);
+      read_register(1, 0, data, accepted, rise);
+      if (data[10] !== 1'b1) fail($sformatf("ERRORS gave %08h before reset, bit 10 expected", data));
+      read_register(5, 0, data, accepted, rise);
+      if (data[7:0] == 0) fail("SATURATED gave 0 before reset with every unit past 32767");
+      read_register(4, 1, data, accepted, rise);
+      if ((data & ~32'h3) !== (state_shown(1) & ~32'h3))
+        fail($sformatf("STATE with bit 11 gave %08h before reset, bit 20 expected", data));
+      all_units_spikes(80, 0);
+      step(offset);
+      fifth_traffic_off();
+      apply_reset(3, 1);
+      wait_ready();
+      registers_after_reset($sformatf("after a reset in mid-traffic (offset %0d)", offset));
+      expect_register(1, 1, 32'h400, "ERRORS after reads of indexes 6 and 7 after reset");
+
+      // restore the scales and send traffic again, the tables being kept
+      for (int unit = 0; unit < CORES; unit++) write_scale(unit, 255);
+      wait_quiet();
+      fifth_traffic(150);
+      fifth_traffic_off();
+      wait_quiet();
+      read_register(5, 1, data, accepted, rise);
+      $display("[edge %0d] fifth: traffic after reset left SATURATED %02h", now, data[7:0]);
+      expect_register(4, 0, state_shown(0), "STATE after the clearing read, traffic after reset");
+      read_register(1, 1, data, accepted, rise);
+      $display("[edge %0d] fifth: traffic after reset left ERRORS %03h", now, data[10:0]);
+
+      // drain words 50 to 53 of every unit
+      for (int half = 0; half < 2; half++)
+        for (int address = 50; address <= 53; address++) drain_plan.push_back(make_slot(8'hFF, address, half));
+      wait_drains();
+      wait_quiet();
+      all_units_spikes(80, 0);
+      wait_quiet();
+      expect_register(4, 0, state_shown(0), "STATE after one +32385 on every unit");
+      all_units_spikes(80, 0);
+      wait_quiet();
+      expect_register(4, 0, state_shown(1), "STATE after every unit passed 32767");
+      expect_saturated(1, 8'hFF, "every unit past 32767 after reset");
+      read_status(6, 0);
+      wait_quiet();
+      expect_register(1, 1, 32'h400, "reserved word after reset");
+    endtask
+
+    static task test_fifth();
+      logic [31:0] data;
+      int accepted;
+      int rise;
+      int latency [2];
+
+      $display("[edge %0d] fifth: descriptors, scale 255 on every unit", now);
+      registers_after_reset("after the first reset");
+      expect_register(1, 1, 32'h400, "ERRORS after reads of indexes 6 and 7");
+      for (int unit = 0; unit < CORES; unit++) begin
+        write_descriptor(unit % BANKS, 120 + unit, descriptor(unit, 2 * (60 + unit), 1, 127, 0, 1));
+        write_scale(unit, 255);
+      end
+      for (int bank = 0; bank < BANKS; bank++) begin
+        write_descriptor(bank, 80, descriptor(bank, 100, 1, 127, 81, 0));
+        write_descriptor(bank, 81, descriptor(bank + 4, 100, 1, 127, 0, 1));
+        write_descriptor(bank, 84, descriptor(bank, 104, 1, 40, 85, 0));
+        write_descriptor(bank, 85, descriptor(bank + 4, 104, 1, 40, 0, 1));
+        write_descriptor(bank, 86, descriptor(bank, 106, 1, -40, 87, 0));
+        write_descriptor(bank, 87, descriptor(bank + 4, 106, 1, -40, 0, 1));
+        traffic_axons.push_back(axon_of(bank, 84));
+        traffic_axons.push_back(axon_of(bank, 86));
+      end
+      for (int unit = 0; unit < CORES; unit++) traffic_axons.push_back(edge_axon(unit));
+      wait_quiet();
+      expect_register(4, 0, state_shown(0), "STATE at rest");
+
+      // bring word 60 + u of every unit to 32767, so that each further spike clamps
+      for (int round = 0; round < 2; round++)
+        for (int unit = 0; unit < CORES; unit++) send_spike(1 + unit, edge_axon(unit), 0);
+      wait_quiet();
+      expect_register(4, 1, state_shown(1), "STATE with every unit at 32767");
+      expect_saturated(1, 8'hFF, "every unit at 32767");
+      expect_register(4, 0, state_shown(0), "STATE after the clearing read");
+
+      // measure R - A at rest
+      read_register(5, 0, data, accepted, rise);
+      latency[0] = rise - accepted;
+      read_register(4, 0, data, accepted, rise);
+      latency[1] = rise - accepted;
+      $display("[edge %0d] fifth: responses rise %0d edges after SATURATED and %0d after STATE words",
+               now, latency[0], latency[1]);
+
+      saturated_edges(latency[0]);
+      summary_edges(latency[1]);
+      summaries_after_clear(latency[0]);
+      reserved_words();
+      reserved_timing();
+
+      $display("[edge %0d] fifth: random traffic and status reads", now);
+      fifth_traffic(400);
+      fifth_traffic_off();
+      wait_quiet();
+      read_register(5, 1, data, accepted, rise);
+      $display("[edge %0d] fifth: random traffic left SATURATED %02h", now, data[7:0]);
+      expect_register(4, 0, state_shown(0), "STATE after random traffic and a clearing read");
+      read_register(1, 1, data, accepted, rise);
+      $display("[edge %0d] fifth: random traffic left ERRORS %03h", now, data[10:0]);
+
+      for (int offset = 0; offset < 3; offset++) reset_amid_fifth(offset);
+      finish_run();
+    endtask
+
   endclass
 
   always @(negedge clk) begin
@@ -3001,6 +3440,7 @@
     drain_burst_chance = 0;
     random_status = 0;
     random_saturated = 0;
+    random_fifth = 0;
     status_chance = 0;
     evt_ready_seen = '0;
     drn_ready_seen = 1'b0;
@@ -3043,6 +3483,7 @@
       "oneword": max_edges = 16000;
       "contention": max_edges = 40000;
       "saturated": max_edges = 20000;
+      "fifth": max_edges = 24000;
       default: max_edges = 1000;
     endcase
     $display("run %s seed %0d, clock period %0.3f ns", test_name, seed, period_ns);
@@ -3060,6 +3501,7 @@
       "oneword": run::test_oneword();
       "contention": run::test_contention();
       "saturated": run::test_saturated();
+      "fifth": run::test_fifth();
       default: begin
         run::fail($sformatf("unknown run %s", test_name));
         run::finish_verdict();
diff -ruN a/nf_ref_model.sv b/nf_ref_model.sv
--- a/nf_ref_model.sv
+++ b/nf_ref_model.sv
@@ -20,6 +20,7 @@
 
   localparam int ERROR_MALFORMED = 8;
   localparam int ERROR_STRAY = 9;
+  localparam int ERROR_RESERVED = 10;
 
   // word and descriptor builders
   function automatic logic [35:0] descriptor(int core, int base, int length, int weight,
@@ -109,10 +110,12 @@
     int neg_total;
   } counter_state_t;
 
+  // reserved: reserved STATUS words that port 0 took ahead of this one
   typedef struct {
     int index;
     bit clear;
     int accepted;
+    int reserved;
   } status_request_t;
 
   // Clamp interval of one counter: the value range at its start and the
@@ -126,7 +129,13 @@
     bit loose;
   } clamp_state_t;
 
-  localparam int REVISION = 1;
+  localparam int REVISION = 2;
+
+  // No counter word is written before edge X + 9 of its spike's acceptance X,
+  // so a response that rises at R sees clamps of spikes up to these edges.
+  localparam int SATURATED_REACH = 11;
+  localparam int SUMMARY_REACH = 13;
+  localparam int NEVER = 32'h7FFF_FFFF;
 
   class nf_ref_model;
 
@@ -171,6 +180,14 @@
     logic [7:0] saturated_may;
     logic [7:0] saturated_unsettled;
     logic [7:0] saturated_certain;
+    int may_first [CORES];
+    int unsettled_first [CORES];
+    int certain_spike [CORES];
+    int certain_from [CORES];
+    logic [7:0] saturated_known;
+    bit summary_shown;
+    int reserved_words;
+    int reserved_returned;
     status_request_t status_requests [$];
 
     function new(int queue_entries);
@@ -209,6 +226,11 @@
       saturated_may = '0;
       saturated_unsettled = '0;
       saturated_certain = '0;
+      forget_certain('1);
+      saturated_known = '0;
+      summary_shown = 0;
+      reserved_words = 0;
+      reserved_returned = 0;
       status_requests.delete();
       reset_stamp = stamp;
     endfunction
@@ -239,23 +261,49 @@
       saturated_must |= saturated_certain;
       saturated_certain = '0;
       saturated_unsettled = '0;
+      forget_certain('1);
+    endfunction
+
+    function void forget_certain(logic [7:0] units);
+      for (int unit = 0; unit < CORES; unit++)
+        if (units[unit]) begin
+          certain_spike[unit] = -1;
+          certain_from[unit] = NEVER;
+        end
+    endfunction
+
+    // Units with a certain clamp whose spike drn_pending confirmed at edge P
+    // or before, so that its write came at P - 2 at the latest
+    function logic [7:0] certain_by(int edge_index);
+      logic [7:0] units;
+      for (int unit = 0; unit < CORES; unit++) units[unit] = certain_from[unit] <= edge_index;
+      return units;
     endfunction
 
     // An increment may clamp once some order passes a bound, and must clamp
     // when the interval has one sign and its sum passes that sign's bound.
-    function void note_clamp(int x, int increment);
+    function void note_clamp(int x, int increment, int spike);
       int unit;
       unit = x / (2 * NEURONS);
       if (increment > 0) clamp[x].positive += increment;
       else clamp[x].negative += increment;
       if (clamp[x].high + clamp[x].positive > COUNTER_MAX || clamp[x].low + clamp[x].negative < COUNTER_MIN) begin
+        if (!saturated_may[unit]) may_first[unit] = spikes[spike].accepted;
+        if (!saturated_unsettled[unit]) unsettled_first[unit] = spikes[spike].accepted;
         saturated_may[unit] = 1'b1;
         saturated_unsettled[unit] = 1'b1;
       end
+
+      // An increment of the other sign can join the group before drn_pending
+      // confirms the clamp, so the unit's early bound waits for quiet then.
+      if (clamp[x].positive != 0 && clamp[x].negative != 0 && certain_from[unit] == NEVER)
+        certain_spike[unit] = -1;
       if (!clamp[x].loose &&
           ((clamp[x].negative == 0 && clamp[x].low + clamp[x].positive > COUNTER_MAX) ||
-           (clamp[x].positive == 0 && clamp[x].high + clamp[x].negative < COUNTER_MIN)))
+           (clamp[x].positive == 0 && clamp[x].high + clamp[x].negative < COUNTER_MIN))) begin
         saturated_certain[unit] = 1'b1;
+        if (certain_spike[unit] < 0) certain_spike[unit] = spike;
+      end
     endfunction
 
     // new intervals for every counter of a unit after a clearing read
@@ -297,6 +345,11 @@
           end
         end
       end
+
+      // a receiver samples this value at the next edge, P
+      for (int unit = 0; unit < CORES; unit++)
+        if (certain_spike[unit] >= 0 && certain_from[unit] == NEVER && spikes[certain_spike[unit]].certified)
+          certain_from[unit] = stamp + 1;
     endfunction
 
     function void end_edge(int stamp);
@@ -332,7 +385,7 @@
     function void add_op(int x, int spike, int increment);
       pending_op_t op;
       if (increment == 0) return;
-      note_clamp(x, increment);
+      note_clamp(x, increment, spike);
       fold(x);
       if (!counter[x].linear && uncertain[x].size() == 0) close_segment(x);
       op.spike = spike;
@@ -521,7 +574,9 @@
           request.index = word[2:0];
           request.clear = word[11];
           request.accepted = stamp;
+          request.reserved = reserved_words;
           status_requests.push_back(request);
+          if (request.index >= 6) reserved_words++;
         end
         KIND_DATA: begin
           if (data_left == 0) begin
@@ -558,11 +613,23 @@
       endcase
     endfunction
 
-    function void status_response(int stamp, logic [31:0] data);
+    // units with a possible clamp from a spike accepted at or before the given edge
+    function logic [7:0] possible_by(int last_spike);
+      logic [7:0] units;
+      units = '0;
+      for (int unit = 0; unit < CORES; unit++)
+        units[unit] = saturated_may[unit] && may_first[unit] <= last_spike;
+      return units;
+    endfunction
+
+    function void status_response(int stamp, int rise, logic [31:0] data);
       status_request_t request;
       longint lower;
       longint upper;
       bit found;
+      bit reserved_set;
+      logic [7:0] allowed;
+      logic [7:0] required;
       if (status_requests.size() == 0) begin
         report($sformatf("response %08h at edge %0d with no STATUS word waiting", data, stamp));
         return;
@@ -574,17 +641,31 @@
                          stamp, request.accepted));
         return;
       end
+      if (rise < request.accepted + 3)
+        report($sformatf("response to the STATUS word of edge %0d rose after edge %0d, before edge A + 3",
+                         request.accepted, rise));
       case (request.index)
         0: if (data !== ID_VALUE)
              report($sformatf("ID read at edge %0d gave %08h", request.accepted, data));
         1: begin
-          if (data[31:10] !== '0 || (data[9:0] & ~errors_may) != 0 ||
+          if (data[31:11] !== '0 || (data[9:0] & ~errors_may) != 0 ||
               (data[9:0] & errors_must) != errors_must)
-            report($sformatf("ERRORS read at edge %0d gave %03h, expected all of %03h and at most %03h",
+            report($sformatf("ERRORS read at edge %0d gave %03h, expected all of %03h and at most %03h in bits 9:0",
                              request.accepted, data, errors_must, errors_may));
+
+          // Bit 10 follows port 0's order exactly.
+          reserved_set = request.reserved > reserved_returned;
+          if (data[ERROR_RESERVED] !== reserved_set)
+            report($sformatf("ERRORS read at edge %0d gave bit 10 %b, expected %b (reserved words %0d ahead, %0d returned)",
+                             request.accepted, data[ERROR_RESERVED], reserved_set, request.reserved,
+                             reserved_returned));
           if (request.clear) begin
             errors_must &= ~data[9:0];
             errors_may = (errors_may & ~data[9:0]) | errors_unsettled;
+            if (data[ERROR_RESERVED] === 1'b1) reserved_returned = request.reserved;
+
+            // A returned cause may have landed before the read, so it is no longer due at quiet.
+            errors_unsettled &= ~data[9:0];
           end
         end
         2: begin
@@ -602,10 +683,21 @@
                              request.accepted, data, lower, upper));
         end
         4: begin
-          if (data[31:20] !== '0 || data[19:16] !== REVISION[3:0] || data[7:3] !== '0 ||
+          if (data[31:21] !== '0 || data[19:16] !== REVISION[3:0] || data[7:3] !== '0 ||
               data[15:8] !== queue_entries[7:0])
             report($sformatf("STATE read at edge %0d gave %08h, expected revision %0d and QUEUE_ENTRIES %0d",
                              request.accepted, data, REVISION, queue_entries));
+
+          // bit 20 against clamps settled at quiet or by P - 1, bits already read, and the reach of R
+          required = saturated_must | saturated_known | certain_by(request.accepted + 1);
+          allowed = possible_by(rise - SUMMARY_REACH) | required;
+          if (data[20] === 1'b1 && allowed == 0)
+            report($sformatf("STATE read at edge %0d (response from edge %0d) gave bit 20 with no clamp possible by edge R - 4",
+                             request.accepted, rise));
+          if (data[20] !== 1'b1 && required != 0)
+            report($sformatf("STATE read at edge %0d gave bit 20 clear with SATURATED holding %02h",
+                             request.accepted, required));
+          if (data[20] === 1'b1) summary_shown = 1;
           found = 0;
           for (int t = max2(request.accepted - 2, reset_stamp); t <= stamp; t++)
             if (history_pending[t % HISTORY] === data[1:0]) found = 1;
@@ -620,14 +712,23 @@
                              request.accepted, data[2]));
         end
         5: begin
-          if (data[31:8] !== '0 || (data[7:0] & ~saturated_may) != 0 ||
-              (data[7:0] & saturated_must) != saturated_must)
-            report($sformatf("SATURATED read at edge %0d gave %08h, expected all of %02h and at most %02h",
-                             request.accepted, data, saturated_must, saturated_may));
+          required = saturated_must | saturated_known | certain_by(request.accepted + 3);
+          allowed = possible_by(rise - SATURATED_REACH) | required;
+          if (data[31:8] !== '0 || (data[7:0] & ~allowed) != 0 || (data[7:0] & required) != required)
+            report($sformatf("SATURATED read at edge %0d (response from edge %0d) gave %08h, expected all of %02h and at most %02h",
+                             request.accepted, rise, data, required, allowed));
+          if (summary_shown && data[7:0] == 0)
+            report($sformatf("SATURATED read at edge %0d gave 0 after a STATE read showed bit 20",
+                             request.accepted));
+          summary_shown = 0;
+          saturated_known = request.clear ? 8'h00 : data[7:0];
           if (request.clear) begin
             saturated_must &= ~data[7:0];
             saturated_may = (saturated_may & ~data[7:0]) | saturated_unsettled;
             saturated_certain &= ~data[7:0];
+            forget_certain(data[7:0]);
+            for (int unit = 0; unit < CORES; unit++)
+              if (data[unit] === 1'b1 && saturated_unsettled[unit]) may_first[unit] = unsettled_first[unit];
             for (int unit = 0; unit < CORES; unit++)
               if (data[unit] === 1'b1) restart_unit(unit);
           end
diff -ruN a/run_bench.sh b/run_bench.sh
--- a/run_bench.sh
+++ b/run_bench.sh
@@ -20,6 +20,7 @@
   "+test=oneword +seed=1"
   "+test=contention +seed=1"
   "+test=saturated +seed=1"
+  "+test=fifth +seed=1"
 )
 
 # build once
