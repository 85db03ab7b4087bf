// Needlefish-NA top-level testbench
`timescale 1ns/1ps

module needlefish_na_tb;
  import nf_ref_model_pkg::*;

  // must equal the default of needlefish_na, which the bench never overrides
  localparam int QUEUE_ENTRIES = 10;
  localparam int RING = 16;
  localparam int MISMATCH_LIMIT = 40;

  real period_ns;
  string test_name;
  int seed;
  int max_edges;

  // Variables that a waiting task writes are public to the simulator, whose
  // dead-store pass otherwise drops a store made just before a wait loop.
  logic         clk /*verilator public_flat_rw*/;
  logic         rst_n /*verilator public_flat_rw*/;
  logic [15:0]  evt_valid /*verilator public_flat_rw*/;
  logic [15:0]  evt_ready;
  logic [255:0] evt_data /*verilator public_flat_rw*/;
  logic [7:0]   drn_valid /*verilator public_flat_rw*/;
  logic [63:0]  drn_addr /*verilator public_flat_rw*/;
  logic         drn_half /*verilator public_flat_rw*/;
  logic         drn_ready;
  logic [7:0]   drn_rvalid;
  logic [255:0] drn_rdata;
  logic [1:0]   drn_pending;
  logic         rsp_valid;
  logic [31:0]  rsp_data;
  logic         rsp_ready /*verilator public_flat_rw*/;
  logic         scan_en /*verilator public_flat_rw*/;
  logic         scan_mode /*verilator public_flat_rw*/;
  logic [15:0]  scan_in /*verilator public_flat_rw*/;
  logic [15:0]  scan_out;

  needlefish_na dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .evt_valid   (evt_valid),
    .evt_ready   (evt_ready),
    .evt_data    (evt_data),
    .drn_valid   (drn_valid),
    .drn_addr    (drn_addr),
    .drn_half    (drn_half),
    .drn_ready   (drn_ready),
    .drn_rvalid  (drn_rvalid),
    .drn_rdata   (drn_rdata),
    .drn_pending (drn_pending),
    .rsp_valid   (rsp_valid),
    .rsp_data    (rsp_data),
    .rsp_ready   (rsp_ready),
    .scan_en     (scan_en),
    .scan_mode   (scan_mode),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // clock from +period_ns
  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 8.0;
    clk = 1'b0;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // bench state

  typedef struct packed {
    logic [15:0] word;
    logic        bubble;
    logic        wait_ready;
    logic        commit;
    logic        commit_every_bank;
    logic [1:0]  commit_bank;
  } port_item_t;

  typedef struct packed {
    logic [7:0]  units;
    logic [63:0] addr;
    logic        half;
    logic        until_ready;
  } drain_slot_t;

  typedef struct {
    int stamp;
    int port;
    logic [15:0] word;
  } accept_event_t;

  typedef struct {
    int stamp;
    int unit;
    int addr;
    int half;
    logic [31:0] data;
  } drain_event_t;

  typedef struct {
    int stamp;
    logic [31:0] data;
  } response_event_t;

  nf_ref_model model;
  int now /*verilator public_flat_rw*/;
  int mismatches /*verilator public_flat_rw*/;

  port_item_t port_queue [PORTS][$];
  bit presented [PORTS] /*verilator public_flat_rw*/;
  port_item_t presented_item [PORTS] /*verilator public_flat_rw*/;
  logic [15:0] evt_ready_seen /*verilator public_flat_rw*/;
  int port_last_accept [PORTS] /*verilator public_flat_rw*/;
  int port_accepts [PORTS] /*verilator public_flat_rw*/;
  int last_accept /*verilator public_flat_rw*/;
  int last_commit_accept /*verilator public_flat_rw*/;
  int spikes_sent /*verilator public_flat_rw*/;
  logic [1:0] spike_parity_at [RING] /*verilator public_flat_rw*/;

  drain_slot_t drain_plan [$];
  logic drn_ready_seen /*verilator public_flat_rw*/;
  logic [7:0] drain_units_at [RING] /*verilator public_flat_rw*/;
  logic [63:0] drain_addr_at [RING] /*verilator public_flat_rw*/;
  logic drain_half_at [RING] /*verilator public_flat_rw*/;
  int last_drain_accept /*verilator public_flat_rw*/;
  logic idle_half /*verilator public_flat_rw*/;
  drain_event_t drain_results [$];

  logic rsp_valid_seen /*verilator public_flat_rw*/;
  logic [31:0] rsp_data_seen /*verilator public_flat_rw*/;
  int rsp_mode /*verilator public_flat_rw*/;
  int outstanding_responses /*verilator public_flat_rw*/;
  int stall_length /*verilator public_flat_rw*/;
  int longest_stall /*verilator public_flat_rw*/;
  int held_words /*verilator public_flat_rw*/;
  int most_held_words /*verilator public_flat_rw*/;
  response_event_t responses_seen [$];

  logic [1:0] pending_at [RING] /*verilator public_flat_rw*/;
  bit pending_settled [2] /*verilator public_flat_rw*/;
  int parity_accept [2] /*verilator public_flat_rw*/;
  logic half_at [RING] /*verilator public_flat_rw*/;

  accept_event_t accept_events [$];
  drain_event_t drain_events [$];
  response_event_t response_events [$];
  int reset_events [$];

  int first_fall /*verilator public_flat_rw*/;
  int reset_fall /*verilator public_flat_rw*/;
  int rise_sample /*verilator public_flat_rw*/;
  int ready_edge /*verilator public_flat_rw*/;
  bit waiting_ready /*verilator public_flat_rw*/;
  bit hold_random_inputs /*verilator public_flat_rw*/;

  bit traffic_on [PORTS] /*verilator public_flat_rw*/;
  bit traffic_by_port /*verilator public_flat_rw*/;
  int traffic_gap /*verilator public_flat_rw*/;
  int traffic_axons [$];
  int side_axons [$];
  bit side_limited /*verilator public_flat_rw*/;
  logic [7:0] write_cores /*verilator public_flat_rw*/;
  bit traffic_spare /*verilator public_flat_rw*/;
  int traffic_parity /*verilator public_flat_rw*/;
  bit random_drains /*verilator public_flat_rw*/;
  int drain_chance /*verilator public_flat_rw*/;
  int drain_burst_chance /*verilator public_flat_rw*/;
  bit random_status /*verilator public_flat_rw*/;
  int status_chance /*verilator public_flat_rw*/;

  logic [35:0] bench_route [BANKS][ENTRIES] /*verilator public_flat_rw*/;
  int bench_scale [CORES] /*verilator public_flat_rw*/;
  int first_word [BANKS] /*verilator public_flat_rw*/;
  int unsigned prng /*verilator public_flat_rw*/;

  // Each edge is handled by the block below and the run waits on cycle_done.
  // The helpers are static methods of one class, because the simulator
  // copies a module task into every place that calls it.
  event cycle_done;
  bit running /*verilator public_flat_rw*/;

  class run;

    // random numbers

    static function int unsigned random32();
      prng ^= prng << 13;
      prng ^= prng >> 17;
      prng ^= prng << 5;
      return prng;
    endfunction

    static function int random_range(int low, int high);
      return low + int'(random32() % (high - low + 1));
    endfunction

    static function bit chance(int percent);
      return int'(random32() % 100) < percent;
    endfunction

    static function int random_weight(int magnitude);
      int value;
      value = random_range(1, magnitude);
      return chance(50) ? value : -value;
    endfunction

    // reporting

    static function void fail(string text);
      mismatches++;
      $display("ERROR: [edge %0d] %s", now, text);
      if (mismatches + model.mismatches > MISMATCH_LIMIT) begin
        $display("run %s stopped after %0d mismatches", test_name, mismatches + model.mismatches);
        $display("BENCH FAIL");
        $error("run %s failed", test_name);
        $finish;
      end
    endfunction

    static function void finish_verdict();
      int total;
      if (model.drains_checked == 0) fail("no drain was checked against the model");
      total = mismatches + model.mismatches;
      $display("FIGURE cycles %0d", now);
      $display("run %s seed %0d: %0d spikes sent, %0d counters drained and checked, %0d responses checked",
               test_name, seed, spikes_sent, model.drains_checked, model.responses_checked);
      if (total == 0) begin
        $display("BENCH PASS");
      end else begin
        $display("run %s: %0d mismatches", test_name, total);
        $display("BENCH FAIL");
        $error("run %s failed", test_name);
      end
      $finish;
    endfunction

    static function void timeout(int start, int limit, string what);
      if (now - start > limit) begin
        fail($sformatf("timeout after %0d edges waiting for %s", limit, what));
        finish_verdict();
      end
    endfunction

    // queues for the drivers

    static function port_item_t make_item(logic [15:0] word, bit wait_ready = 0);
      port_item_t item;
      item = '0;
      item.word = word;
      item.wait_ready = wait_ready;
      return item;
    endfunction

    static function void send(int port, logic [15:0] word, bit wait_ready = 0);
      port_queue[port].push_back(make_item(word, wait_ready));
    endfunction

    static function void send_bubbles(int port, int count);
      port_item_t item;
      item = '0;
      item.bubble = 1;
      repeat (count) port_queue[port].push_back(item);
    endfunction

    static function void send_spike(int port, int axon, bit parity, int spare = 0);
      send(port, spike_word(axon, parity, spare));
    endfunction

    static function void send_commit(logic [15:0] word, bit every_bank, int bank);
      port_item_t item;
      item = make_item(word);
      item.commit = 1;
      item.commit_every_bank = every_bank;
      item.commit_bank = bank[1:0];
      port_queue[0].push_back(item);
    endfunction

    static function void write_descriptor(int bank, int entry, logic [35:0] desc, bit spare = 0);
      send(0, desc_word(bank, entry, spare));
      send(0, data_word(desc[11:0]));
      send(0, data_word(desc[23:12]));
      send_commit(data_word(desc[35:24]), 0, bank);
      bench_route[bank][entry] = desc;
    endfunction

    static function void write_scale(int core, int value, bit spare = 0);
      send_commit(scale_word(core, value, spare), 1, 0);
      bench_scale[core] = value;
    endfunction

    static function void read_status(int index, bit clear);
      send(0, status_word(index, clear));
    endfunction

    static function drain_slot_t make_slot(int units, int address, int half, bit until_ready = 0);
      drain_slot_t slot;
      slot.units = units[7:0];
      slot.addr = {8{address[7:0]}};
      slot.half = half[0];
      slot.until_ready = until_ready;
      return slot;
    endfunction

    static function void traffic_all(bit enable, int first = 0);
      for (int i = 0; i < PORTS; i++) traffic_on[i] = enable && (i >= first);
    endfunction

    // chains as the bench wrote them
    static function logic [7:0] chain_cores(int axon);
      logic [7:0] cores;
      int entry;
      cores = '0;
      entry = axon / 4;
      for (int count = 0; count < WALK_LIMIT; count++) begin
        cores[bench_route[axon % 4][entry][2:0]] = 1'b1;
        if (bench_route[axon % 4][entry][35]) break;
        entry = bench_route[axon % 4][entry][34:26];
      end
      return cores;
    endfunction

    // descriptors of a chain that land on one counter word
    static function int chain_visits(int axon, int core, int address);
      int visits;
      int entry;
      visits = 0;
      entry = axon / 4;
      for (int count = 0; count < WALK_LIMIT; count++) begin
        if (bench_route[axon % 4][entry][2:0] == core && bench_route[axon % 4][entry][11:4] == address) visits++;
        if (bench_route[axon % 4][entry][35]) break;
        entry = bench_route[axon % 4][entry][34:26];
      end
      return visits;
    endfunction

    static function bit chain_reaches(int axon, int bank, int entry);
      int at;
      if (axon % 4 != bank) return 0;
      at = axon / 4;
      for (int count = 0; count < WALK_LIMIT; count++) begin
        if (at == entry) return 1;
        if (bench_route[bank][at][35]) return 0;
        at = bench_route[bank][at][34:26];
      end
      return 0;
    endfunction

    // Keep ports 1 to 15 on axons whose chains miss the given cores. A spike
    // on those ports may meet a write in either order, so the writes that
    // follow go only to these cores and to entries that no such chain reads.
    static function void limit_side_traffic(logic [7:0] cores);
      side_axons.delete();
      foreach (traffic_axons[k])
        if ((chain_cores(traffic_axons[k]) & cores) == 0) side_axons.push_back(traffic_axons[k]);
      side_limited = 1;
      $display("[edge %0d] ports 1 to 15 keep to %0d of %0d axons, away from cores %b", now,
               side_axons.size(), traffic_axons.size(), cores);
      if (side_axons.size() == 0) fail("no axon left for ports 1 to 15 while tables change");
    endfunction

    static function bit side_reaches(int bank, int entry);
      foreach (side_axons[k]) if (chain_reaches(side_axons[k], bank, entry)) return 1;
      return 0;
    endfunction

    static function bit free_entry(int banks, int first, int last, output int bank, output int entry);
      for (int tries = 0; tries < 200; tries++) begin
        bank = random_range(0, banks - 1);
        entry = random_range(first, last);
        if (!side_reaches(bank, entry)) return 1;
      end
      return 0;
    endfunction

    static function logic [7:0] two_cores();
      int first;
      int second;
      first = random_range(0, CORES - 1);
      second = (first + random_range(1, CORES - 1)) % CORES;
      return 8'((1 << first) | (1 << second));
    endfunction

    static function int pick_core(logic [7:0] cores);
      int core;
      if (cores == 0) begin
        fail("no core to pick from");
        return 0;
      end
      do core = random_range(0, CORES - 1);
      while (!cores[core]);
      return core;
    endfunction

    static function bit status_queued();
      if (presented[0] && presented_item[0].word[15:12] == {1'b1, KIND_STATUS}) return 1;
      foreach (port_queue[0][k])
        if (port_queue[0][k].word[15:12] == {1'b1, KIND_STATUS}) return 1;
      return 0;
    endfunction

    static function bit ports_idle();
      for (int i = 0; i < PORTS; i++)
        if (presented[i] || port_queue[i].size() != 0) return 0;
      return 1;
    endfunction

    static function bit reset_window(int edge_index);
      return reset_fall >= 0 && edge_index >= reset_fall && (waiting_ready || edge_index <= ready_edge);
    endfunction

    // monitors

    static function void note_accept(int port, port_item_t item);
      accept_event_t event_record;
      event_record.stamp = now;
      event_record.port = port;
      event_record.word = item.word;
      accept_events.push_back(event_record);
      port_last_accept[port] = now;
      port_accepts[port]++;
      last_accept = now;
      if (item.commit) last_commit_accept = now;
      if (!item.word[15]) begin
        spike_parity_at[now % RING][item.word[14]] = 1'b1;
        spikes_sent++;
      end else if (port == 0 && item.word[14:12] == KIND_STATUS) begin
        outstanding_responses++;
      end
    endfunction

    static function void sample_ports();
      bit response_waiting;
      bit checking;
      logic [7:0] accepted;
      logic [7:0] expected;
      logic [1:0] needed;

      checking = first_fall >= 0 && now > first_fall;
      response_waiting = (rsp_valid_seen === 1'b1) && (rsp_ready !== 1'b1);

      // event port handshakes at this edge
      if (!response_waiting) held_words = 0;
      for (int i = 0; i < PORTS; i++) begin
        if (presented[i] && evt_ready_seen[i] === 1'b1) begin
          // While a response waits, spikes ahead of the first configuration
          // word can still leave port 0 for the bank switch. That word and
          // every word behind it stay in the two-entry buffer.
          if (i == 0 && response_waiting && (held_words > 0 || presented_item[0].word[15])) begin
            held_words++;
            if (held_words > most_held_words) most_held_words = held_words;
            if (held_words > 2 && !reset_window(now))
              fail($sformatf("port 0 took word %0d behind a configuration word while a response word waited",
                             held_words));
          end
          note_accept(i, presented_item[i]);
          presented[i] = 0;
        end
      end

      // response channel
      if (rsp_valid_seen === 1'b1 && rsp_ready === 1'b1) begin
        response_event_t response;
        response.stamp = now;
        response.data = rsp_data_seen;
        response_events.push_back(response);
        responses_seen.push_back(response);
        stall_length = 0;
        if (outstanding_responses > 0) outstanding_responses--;
        else if (!reset_window(now)) fail($sformatf("response %08h with no STATUS word waiting", rsp_data_seen));
      end else if (rsp_valid_seen === 1'b1 && !reset_window(now)) begin
        if (rsp_valid !== 1'b1 || rsp_data !== rsp_data_seen)
          fail($sformatf("response word %08h changed to %b/%08h before it was taken",
                         rsp_data_seen, rsp_valid, rsp_data));
        stall_length++;
        if (stall_length > longest_stall) longest_stall = stall_length;
      end

      // drain requests and read data
      accepted = (drn_ready_seen === 1'b1) ? drn_valid : 8'h00;
      drain_units_at[now % RING] = accepted;
      drain_addr_at[now % RING] = drn_addr;
      drain_half_at[now % RING] = drn_half;
      if (accepted != 0) last_drain_accept = now;
      if (checking && now >= 3) begin
        expected = drain_units_at[(now - 3) % RING];
        if (reset_fall >= 0 && now >= reset_fall && now <= reset_fall + 4) begin
          if ((drn_rvalid & ~expected) !== 8'h00)
            fail($sformatf("drn_rvalid %b with no request three edges before", drn_rvalid));
        end else if (drn_rvalid !== expected) begin
          fail($sformatf("drn_rvalid %b after edge %0d, expected %b for the requests of edge %0d",
                         drn_rvalid, now, expected, now - 3));
        end
        for (int u = 0; u < CORES; u++) begin
          if (drn_rvalid[u] === 1'b1 && expected[u]) begin
            drain_event_t result;
            result.stamp = now - 3;
            result.unit = u;
            result.addr = drain_addr_at[(now - 3) % RING][8*u +: 8];
            result.half = drain_half_at[(now - 3) % RING];
            result.data = drn_rdata[32*u +: 32];
            drain_events.push_back(result);
            drain_results.push_back(result);
          end
        end
      end

      // drn_pending
      pending_at[now % RING] = drn_pending;
      half_at[now % RING] = drn_half;
      if (now >= 2) begin
        needed = spike_parity_at[(now - 2) % RING];
        spike_parity_at[(now - 2) % RING] = 2'b00;
        if (!(reset_fall >= 0 && now - 2 >= reset_fall - 2 && now - 2 <= reset_fall + 1) &&
            (needed & ~drn_pending) != 2'b00)
          fail($sformatf("drn_pending %b two edges after a spike of parity mask %b was accepted",
                         drn_pending, needed));
      end

      // Once drn_pending[p] has shown every spike of parity p done, it stays
      // low until the next spike of that parity is accepted.
      for (int p = 0; p < 2; p++) begin
        if (!checking || reset_window(now)) begin
          pending_settled[p] = 0;
          parity_accept[p] = now;
        end else begin
          if (pending_settled[p] && drn_pending[p] !== 1'b0) begin
            fail($sformatf("drn_pending[%0d] high with no spike of that parity accepted since edge %0d",
                           p, parity_accept[p]));
            pending_settled[p] = 0;
          end
          if (spike_parity_at[now % RING][p]) begin
            pending_settled[p] = 0;
            parity_accept[p] = now;
          end else if (!pending_settled[p] && drn_pending[p] === 1'b0 && now >= parity_accept[p] + 2) begin
            pending_settled[p] = 1;
          end
        end
      end

      // outputs known once reset has acted
      if (checking && now >= 2 &&
          $isunknown({evt_ready, drn_ready, drn_rvalid, drn_pending, rsp_valid}))
        fail("control output unknown after reset");

      // reset and counter clear
      if (checking && reset_fall >= 0 && waiting_ready && now >= reset_fall + 1) begin
        if (rise_sample < 0 || now < rise_sample) begin
          if (evt_ready !== 16'h0000 || drn_ready !== 1'b0 || rsp_valid !== 1'b0)
            fail($sformatf("ready or rsp_valid high during reset (evt_ready %04h drn_ready %b rsp_valid %b)",
                           evt_ready, drn_ready, rsp_valid));
        end else if (drn_ready === 1'b1 || evt_ready !== 16'h0000) begin
          if (drn_ready !== 1'b1 || evt_ready !== 16'hFFFF)
            fail($sformatf("drn_ready %b and evt_ready %04h did not rise together", drn_ready, evt_ready));
          if (rsp_valid !== 1'b0) fail("rsp_valid high as reset ended");
          ready_edge = now;
          waiting_ready = 0;
          $display("[edge %0d] ready %0d edges after rst_n was sampled high", now, now - rise_sample);
          if (now - rise_sample > 262)
            fail($sformatf("ready rose %0d edges after rst_n was sampled high, more than 262",
                           now - rise_sample));
        end else if (rsp_valid !== 1'b0) begin
          fail("rsp_valid high during the counter clear");
        end
      end
    endfunction

    // model, three edges behind

    static function void process_model(int stamp);
      bit dropped;
      if (stamp < 1) return;
      while (reset_events.size() > 0 && reset_events[0] <= stamp) begin
        model.reset(reset_events[0]);
        void'(reset_events.pop_front());
      end
      dropped = reset_window(stamp);
      model.observe(stamp, pending_at[stamp % RING], half_at[stamp % RING]);
      while (drain_events.size() > 0 && drain_events[0].stamp <= stamp) begin
        drain_event_t result;
        result = drain_events.pop_front();
        if (!dropped) model.drain(result.stamp, result.unit, result.addr, result.half, result.data);
      end
      while (accept_events.size() > 0 && accept_events[0].stamp <= stamp) begin
        accept_event_t accepted;
        accepted = accept_events.pop_front();
        if (!dropped) model.accept(accepted.stamp, accepted.port, accepted.word);
      end
      while (response_events.size() > 0 && response_events[0].stamp <= stamp) begin
        response_event_t response;
        response = response_events.pop_front();
        if (!dropped) model.status_response(response.stamp, response.data);
      end
      model.end_edge(stamp);
    endfunction

    // stimulus generators

    static function void generate_traffic();
      for (int i = 0; i < PORTS; i++) begin
        if (traffic_on[i] && port_queue[i].size() == 0 && !presented[i] && traffic_axons.size() > 0 &&
            !(side_limited && i > 0 && side_axons.size() == 0) && !chance(traffic_gap)) begin
          int axon;
          bit parity;
          // with traffic_by_port, port i keeps to bank i % 4 so that no bank starves
          if (side_limited && i > 0) axon = side_axons[random_range(0, side_axons.size() - 1)];
          else do axon = traffic_axons[random_range(0, traffic_axons.size() - 1)];
          while (traffic_by_port && axon % 4 != i % 4);
          parity = (traffic_parity < 0) ? random32() % 2 : traffic_parity;
          send_spike(i, axon, parity, traffic_spare ? random_range(0, 7) : 0);
        end
      end
      if (random_drains && drain_plan.size() < 2) begin
        if (chance(drain_burst_chance)) begin
          int unit;
          int half;
          int address;
          unit = random_range(0, CORES - 1);
          half = random_range(0, 1);
          address = random_range(0, 255);
          for (int n = 0; n < 24; n++) drain_plan.push_back(make_slot(1 << unit, address + n, half));
        end else if (chance(drain_chance)) begin
          drain_slot_t slot;
          slot.units = random32();
          slot.addr = {random32(), random32()};
          slot.half = random32();
          slot.until_ready = 0;
          drain_plan.push_back(slot);
        end
      end
      if (random_status && chance(status_chance) && port_queue[0].size() < 2) begin
        int index;
        index = random_range(0, 7);
        read_status(index, 0);
      end
    endfunction

    static function bit conflicts(logic [15:0] word, port_item_t commit);
      return !word[15] && (commit.commit_every_bank || word[1:0] == commit.commit_bank);
    endfunction

    static function void present(int port);
      presented[port] = 1;
      presented_item[port] = port_queue[port].pop_front();
    endfunction

    static function void drive_ports();
      bit committing;
      port_item_t commit;
      bit driving;

      if (hold_random_inputs) return;

      // port 0 first: a write's last word waits until no spike that it could affect is taken with it
      committing = 0;
      commit = '0;
      if (!presented[0] && port_queue[0].size() > 0) begin
        port_item_t item;
        bit go;
        item = port_queue[0][0];
        go = 1;
        if (item.bubble) begin
          void'(port_queue[0].pop_front());
          go = 0;
        end else if ((item.wait_ready || item.commit) && evt_ready[0] !== 1'b1) begin
          go = 0;
        end else if (item.commit) begin
          for (int i = 1; i < PORTS; i++)
            if (presented[i] && evt_ready[i] === 1'b1 && conflicts(presented_item[i].word, item)) go = 0;
        end
        if (go) begin
          present(0);
          committing = item.commit;
          commit = item;
        end
      end
      for (int i = 1; i < PORTS; i++) begin
        if (!presented[i] && port_queue[i].size() > 0) begin
          port_item_t item;
          item = port_queue[i][0];
          if (item.bubble) void'(port_queue[i].pop_front());
          else if (item.wait_ready && evt_ready[i] !== 1'b1) begin end
          else if (committing && conflicts(item.word, commit)) begin end
          else present(i);
        end
      end
      for (int i = 0; i < PORTS; i++) begin
        evt_valid[i] = presented[i];
        evt_data[16*i +: 16] = presented[i] ? presented_item[i].word : random32();
      end

      // drain requests
      driving = 0;
      drn_valid = 8'h00;
      if (drain_plan.size() > 0) begin
        drain_slot_t slot;
        slot = drain_plan[0];
        if (slot.until_ready || drn_ready === 1'b1) begin
          drn_valid = slot.units;
          drn_addr = slot.addr;
          drn_half = slot.half;
          driving = 1;
          if (drn_ready === 1'b1) void'(drain_plan.pop_front());
        end
      end
      if (!driving) begin
        drn_addr = {random32(), random32()};
        drn_half = idle_half;
      end

      case (rsp_mode)
        0: rsp_ready = 1'b1;
        1: rsp_ready = chance(50);
        default: rsp_ready = 1'b0;
      endcase
      scan_in = random32();

      evt_ready_seen = evt_ready;
      drn_ready_seen = drn_ready;
      rsp_valid_seen = rsp_valid;
      rsp_data_seen = rsp_data;
    endfunction

    // time


    static task tick();
      @(cycle_done);
    endtask

    static task step(int count);
      repeat (count) tick();
    endtask

    static task wait_ports_idle();
      int start;
      start = now;
      while (!ports_idle()) begin
        tick();
        timeout(start, 40000, "the event ports to empty");
      end
    endtask

    static task wait_quiet();
      int start;
      start = now;
      wait_ports_idle();
      while (!(now >= last_accept + 3 && drn_pending === 2'b00 && drain_plan.size() == 0 &&
               now >= last_drain_accept + 4 && outstanding_responses == 0)) begin
        tick();
        timeout(start, 60000, "the block to go quiet");
      end
      step(16);
      if (model.in_flight() != 0)
        fail($sformatf("%0d spikes not yet confirmed by drn_pending at quiet", model.in_flight()));
      model.settle();
    endtask

    static task wait_responses();
      int start;
      start = now;
      while (outstanding_responses != 0 || presented[0] || port_queue[0].size() != 0) begin
        tick();
        timeout(start, 20000, "response words");
      end
      step(4);
    endtask

    static task wait_drains();
      int start;
      start = now;
      while (drain_plan.size() != 0 || now < last_drain_accept + 4) begin
        tick();
        timeout(start, 20000, "drain data");
      end
    endtask

    static task drain_everything();
      for (int half = 0; half < 2; half++)
        for (int address = 0; address < 256; address++)
          drain_plan.push_back(make_slot(8'hFF, address, half));
      wait_drains();
      step(4);
    endtask

    // drains one word at quiet and compares both counters
    static task expect_word(int unit, int address, int half, int even, int odd, string what);
      int count_before;
      int start;
      drain_event_t result;
      count_before = drain_results.size();
      start = now;
      drain_plan.push_back(make_slot(1 << unit, address, half));
      while (drain_results.size() == count_before) begin
        tick();
        timeout(start, 2000, "drain data");
      end
      result = drain_results[count_before];
      if (int'(signed'(result.data[15:0])) != even || int'(signed'(result.data[31:16])) != odd)
        fail($sformatf("%s: unit %0d word %0d half %0d gave %0d/%0d (even/odd), expected %0d/%0d",
                       what, unit, address, half, int'(signed'(result.data[15:0])),
                       int'(signed'(result.data[31:16])), even, odd));
    endtask

    // A spike on ports 1 to 15 near a write may use either table, so the
    // model is muted for this drain and the bench takes either value.
    static task expect_word_either(int unit, int address, int half, int first, int second, string what);
      int count_before;
      int start;
      int even;
      int odd;
      drain_event_t result;
      count_before = drain_results.size();
      start = now;
      model.mute_drains = 1;
      drain_plan.push_back(make_slot(1 << unit, address, half));
      while (drain_results.size() == count_before) begin
        tick();
        timeout(start, 2000, "drain data");
      end
      model.mute_drains = 0;
      result = drain_results[count_before];
      even = int'(signed'(result.data[15:0]));
      odd = int'(signed'(result.data[31:16]));
      if (even != odd || (even != first && even != second))
        fail($sformatf("%s: unit %0d word %0d half %0d gave %0d/%0d (even/odd), expected %0d or %0d in both",
                       what, unit, address, half, even, odd, first, second));
    endtask

    static task read_every_status();
      $display("[edge %0d] reading every status register", now);
      for (int index = 0; index < 8; index++) read_status(index, index == 1);
      read_status(1, 0);
      wait_responses();
    endtask

    // OPERATIONS at a window end; the window is measured between response
    // edges, which follow the word leaving the port by a fixed delay
    static task measure_operations(output longint value, output int edge_index);
      int count_before;
      int start;
      while (outstanding_responses != 0 || status_queued()) tick();
      count_before = responses_seen.size();
      start = now;
      read_status(3, 0);
      while (responses_seen.size() == count_before) begin
        tick();
        timeout(start, 5000, "the OPERATIONS response");
      end
      value = responses_seen[count_before].data;
      edge_index = responses_seen[count_before].stamp;
    endtask

    static task apply_reset(int low_edges, bit drop_inputs);
      rst_n = 1'b0;
      reset_fall = now + 1;
      reset_events.push_back(now + 1);
      waiting_ready = 1;
      rise_sample = -1;
      $display("[edge %0d] rst_n low for %0d edges", now, low_edges);
      for (int k = 0; k < low_edges; k++) begin
        tick();
        if (now == reset_fall + 1) begin
          outstanding_responses = 0;
          if (drop_inputs) begin
            for (int i = 0; i < PORTS; i++) begin
              port_queue[i].delete();
              presented[i] = 0;
            end
            evt_valid = 16'h0000;
            drain_plan.delete();
            drn_valid = 8'h00;
          end
        end
      end
      rst_n = 1'b1;
      rise_sample = now + 1;
    endtask

    static task wait_ready();
      int start;
      start = now;
      while (waiting_ready) begin
        tick();
        timeout(start, 400, "ready after reset");
      end
    endtask

    static task finish_run();
      $display("[edge %0d] final checks", now);
      traffic_all(0);
      random_drains = 0;
      random_status = 0;
      rsp_mode = 0;
      wait_quiet();
      read_every_status();
      wait_quiet();
      drain_everything();
      wait_quiet();
      read_status(2, 0);
      read_status(3, 0);
      wait_responses();
      wait_quiet();
      finish_verdict();
    endtask

    // common set-up

    static task start_run();
      // Hold rst_n high for three edges first, under random inputs, so that
      // the synchronizer gives the block a falling reset edge. Registers behind
      // clock gates miss a reset held from time zero in a two-state simulator.
      rst_n = 1'b1;
      hold_random_inputs = 1;
      evt_valid = random32();
      evt_data = {8{random32()}};
      drn_valid = random32();
      drn_addr = {random32(), random32()};
      drn_half = random32();
      rsp_ready = random32();
      step(3);
      rst_n = 1'b0;
      first_fall = now + 1;
      reset_fall = now + 1;
      reset_events.push_back(now + 1);
      waiting_ready = 1;
      rise_sample = -1;
      step(2);
      hold_random_inputs = 0;
      step(2);
      rst_n = 1'b1;
      rise_sample = now + 1;
      wait_ready();
    endtask

    static function logic [35:0] random_descriptor(int next, bit last, int weight_magnitude,
                                                     int max_length = 63);
      return descriptor(random_range(0, 7), random_range(0, 511), random_range(0, max_length),
                        random_weight(weight_magnitude), next, last);
    endfunction

    // spikes on several ports, each after its own number of idle cycles
    static task spikes_together(int ports [], logic [15:0] words [], int delays []);
      int count_before [PORTS];
      int first;
      int start;
      bit done;
      wait_ports_idle();
      foreach (ports[k]) begin
        count_before[ports[k]] = port_accepts[ports[k]];
        send_bubbles(ports[k], delays[k]);
        send(ports[k], words[k]);
      end
      start = now;
      do begin
        tick();
        timeout(start, 2000, "spikes to be taken");
        done = 1;
        foreach (ports[k]) if (port_accepts[ports[k]] == count_before[ports[k]]) done = 0;
      end while (!done);
      first = port_last_accept[ports[0]] - delays[0];
      foreach (ports[k])
        if (port_last_accept[ports[k]] - delays[k] != first)
          fail($sformatf("spike on port %0d taken at edge %0d, planned %0d; an idle port was not ready",
                         ports[k], port_last_accept[ports[k]], first + delays[k]));
    endtask

    static task spike_at(int port, logic [15:0] word, output int edge_index);
      int count_before;
      int start;
      count_before = port_accepts[port];
      send(port, word, 1);
      start = now;
      while (port_accepts[port] == count_before) begin
        tick();
        timeout(start, 2000, "a spike to be taken");
      end
      edge_index = port_last_accept[port];
    endtask

    static task wait_idle_short();
      int start;
      start = now;
      wait_ports_idle();
      while (!(now >= last_accept + 16 && now >= last_drain_accept + 6 && drn_pending === 2'b00 &&
               drain_plan.size() == 0)) begin
        tick();
        timeout(start, 5000, "an idle block");
      end
    endtask

    // workload

    static task test_workload();
      int accepts_before [PORTS];
      longint ops_start;
      longint ops_end;
      int edge_start;
      int edge_end;
      real rate;

      $display("[edge %0d] workload: bank j lands on cores 2j and 2j+1", now);
      for (int bank = 0; bank < BANKS; bank++) begin
        for (int entry = 0; entry < 32; entry++) begin
          write_descriptor(bank, entry, descriptor(2 * bank + entry % 2, random_range(0, 448), 63,
                                                   random_weight(12), 32 + entry, 0));
          write_descriptor(bank, 32 + entry, descriptor(2 * bank + (entry + 1) % 2, random_range(0, 448), 63,
                                                        random_weight(12), 0, 1));
          traffic_axons.push_back(axon_of(bank, entry));
        end
      end
      for (int core = 0; core < CORES; core++) write_scale(core, random_range(1, 3));
      wait_quiet();

      $display("[edge %0d] workload: every port busy", now);
      traffic_gap = 0;
      traffic_parity = -1;
      traffic_spare = 1;
      traffic_by_port = 1;
      traffic_all(1);
      step(500);
      measure_operations(ops_start, edge_start);
      foreach (accepts_before[i]) accepts_before[i] = port_accepts[i];
      step(4000);
      measure_operations(ops_end, edge_end);
      rate = real'(ops_end - ops_start) / real'(edge_end - edge_start);

      // every port keeps a spike waiting, so each bank's four ports take turns
      for (int bank = 0; bank < BANKS; bank++) begin
        int fewest;
        int most;
        fewest = 1 << 30;
        most = 0;
        for (int i = bank; i < PORTS; i += BANKS) begin
          fewest = min2(fewest, port_accepts[i] - accepts_before[i]);
          most = max2(most, port_accepts[i] - accepts_before[i]);
        end
        $display("bank %0d: its ports took %0d to %0d spikes in the window", bank, fewest, most);
        if (most - fewest > 4)
          fail($sformatf("bank %0d served its busy ports unevenly, %0d to %0d spikes", bank, fewest, most));
      end
      $display("FIGURE landing_words_per_cycle %0.4f", rate);
      $display("FIGURE window_cycles %0d", edge_end - edge_start);
      $display("window: %0d operations in %0d cycles", ops_end - ops_start, edge_end - edge_start);
      if (rate < 3.9)
        fail($sformatf("sustained landing %0.3f words a cycle with the four banks on different cores", rate));
      finish_run();
    endtask

    // random

    static task test_random();
      longint ops_start;
      longint ops_end;
      int edge_start;
      int edge_end;
      real rate;

      $display("[edge %0d] random: chains over random cores", now);
      for (int bank = 0; bank < BANKS; bank++) begin
        for (int k = 0; k < 64; k++)
          write_descriptor(bank, 64 + k, random_descriptor(64 + k + 1, k % 4 == 3, 6));
        for (int entry = 0; entry < 48; entry++) begin
          write_descriptor(bank, entry, random_descriptor(64 + random_range(0, 63), chance(33), 6));
          traffic_axons.push_back(axon_of(bank, entry));
        end
      end
      for (int core = 0; core < CORES; core++) write_scale(core, random_range(1, 3));
      wait_quiet();

      $display("[edge %0d] random: traffic with drains, status reads and stalls", now);
      traffic_gap = 30;
      traffic_parity = -1;
      traffic_spare = 1;
      traffic_all(1);
      random_drains = 1;
      drain_chance = 15;
      drain_burst_chance = 1;
      random_status = 1;
      status_chance = 1;
      rsp_mode = 1;
      step(300);
      random_status = 0;
      rsp_mode = 0;
      measure_operations(ops_start, edge_start);
      random_status = 1;
      rsp_mode = 1;
      step(2500);
      random_status = 0;
      rsp_mode = 0;
      measure_operations(ops_end, edge_end);
      rate = real'(ops_end - ops_start) / real'(edge_end - edge_start);
      $display("FIGURE landing_words_per_cycle_random %0.4f", rate);
      $display("window: %0d operations in %0d cycles", ops_end - ops_start, edge_end - edge_start);

      $display("[edge %0d] random: descriptor and scale writes under traffic", now);

      // settle, then move ports 1 to 15 off the tables that will change
      traffic_all(0);
      random_drains = 0;
      wait_quiet();
      write_cores = two_cores();
      limit_side_traffic(write_cores);
      traffic_all(1);
      random_drains = 1;
      random_status = 1;
      rsp_mode = 1;

      // port 0 spikes still use every axon, so they check the order
      for (int n = 0; n < 8; n++) begin
        step(random_range(40, 120));
        if (chance(40)) begin
          write_scale(pick_core(write_cores), random_range(1, 3));
        end else begin
          int bank;
          int entry;
          if (free_entry(BANKS, 0, 47, bank, entry))
            write_descriptor(bank, entry, random_descriptor(64 + random_range(0, 63), chance(33), 6));
        end
      end
      step(300);
      finish_run();
    endtask

    // latency

    static task latency_trial(int bank, int entry, int delay);
      logic [35:0] desc;
      int core;
      int address;
      int increment;
      int port;
      int accepted;
      int count_before;
      int start;
      bit parity;
      bit included;
      bit empty;
      int even;
      int odd;
      int expect_even;
      int expect_odd;
      drain_event_t result;

      desc = bench_route[bank][entry];
      core = desc[2:0];
      address = desc[11:4];
      increment = int'(signed'(desc[25:18]));
      expect_even = desc[3] ? 0 : increment;
      expect_odd = (desc[3] || desc[17:12] != 0) ? increment : 0;
      port = 4 * bank + 1;
      parity = random32() % 2;
      wait_idle_short();

      count_before = drain_results.size();
      spike_at(port, spike_word(axon_of(bank, entry), parity), accepted);
      while (now < accepted + delay - 2) tick();
      drain_plan.push_back(make_slot(1 << core, address, parity));
      start = now;
      while (drain_results.size() == count_before) begin
        tick();
        timeout(start, 100, "latency drain data");
      end
      result = drain_results[count_before];
      if (result.stamp != accepted + delay)
        fail($sformatf("latency drain taken at edge %0d, planned %0d", result.stamp, accepted + delay));
      even = int'(signed'(result.data[15:0]));
      odd = int'(signed'(result.data[31:16]));
      included = (even == expect_even && odd == expect_odd);
      empty = (even == 0 && odd == 0);
      if (!included && !empty)
        fail($sformatf("latency drain of unit %0d word %0d gave %0d/%0d, expected %0d/%0d or nothing",
                       core, address, even, odd, expect_even, expect_odd));
      if (delay >= 9 && !included)
        fail($sformatf("spike of edge %0d to unit %0d not written by edge %0d, bound is 9 edges",
                       accepted, core, accepted + delay));
      if (included && delay < first_word[bank]) first_word[bank] = delay;
      if (delay >= 9 && pending_at[(accepted + 11) % RING][parity] !== 1'b0)
        fail($sformatf("drn_pending[%0d] still high at edge %0d for a one-word spike of edge %0d",
                       parity, accepted + 11, accepted));
      if (!included) begin
        wait_idle_short();
        expect_word(core, address, parity, expect_even, expect_odd, "late latency word");
      end
    endtask

    static task test_latency();
      int worst;
      $display("[edge %0d] latency: one descriptor in each bank", now);
      for (int bank = 0; bank < BANKS; bank++) begin
        write_descriptor(bank, 1, descriptor(2 * bank, 2 * (10 + bank), 1, 5 + bank, 0, 1));
        write_descriptor(bank, 2, descriptor(2 * bank + 1, 2 * (20 + bank) + 1, 0, -(3 + bank), 0, 1));
        first_word[bank] = 99;
      end
      wait_quiet();

      $display("[edge %0d] latency: a drain at each edge after a spike", now);
      for (int delay = 2; delay <= 12; delay++)
        for (int bank = 0; bank < BANKS; bank++) latency_trial(bank, 1, delay);
      for (int bank = 0; bank < BANKS; bank++) latency_trial(bank, 2, 9);
      worst = 0;
      for (int bank = 0; bank < BANKS; bank++) begin
        $display("bank %0d: first counter word written by edge %0d", bank, first_word[bank]);
        if (first_word[bank] > worst) worst = first_word[bank];
      end
      $display("FIGURE first_word_edge %0d", worst);
      $display("FIGURE drain_data_edge 3");
      finish_run();
    endtask

    // reset

    static task reset_during_write(int offset);
      logic [35:0] old_desc;
      logic [35:0] new_desc;
      int desc_edge;
      int start;
      int accepted;
      int count_before;
      bit new_allowed;
      bit old_seen;
      bit new_seen;
      drain_event_t first;
      drain_event_t second;
      string last_word;
      string held;

      old_desc = descriptor(2, 10, 1, 3, 0, 1);
      new_desc = descriptor(5, 100, 1, -7, 0, 1);
      write_descriptor(1, 5, old_desc);
      wait_quiet();

      // the packet, one word an edge, with rst_n falling at DESC + offset
      send(0, desc_word(1, 5), 1);
      send(0, data_word(new_desc[11:0]), 1);
      send(0, data_word(new_desc[23:12]), 1);
      send_commit(data_word(new_desc[35:24]), 0, 1);
      last_commit_accept = -1;
      desc_edge = -1;
      start = now;
      while (1) begin
        tick();
        timeout(start, 200, "the descriptor packet");
        if (desc_edge < 0 && presented[0] && presented_item[0].word == desc_word(1, 5)) desc_edge = now + 1;
        if (desc_edge >= 0 && now == desc_edge + offset - 1) break;
      end
      apply_reset(3, 1);
      wait_ready();
      new_allowed = last_commit_accept >= 0 && last_commit_accept < reset_fall;

      // which descriptor the spike finds
      spike_at(1, spike_word(axon_of(1, 5), 0), accepted);
      wait_quiet();
      model.mute_drains = 1;
      count_before = drain_results.size();
      drain_plan.push_back(make_slot(1 << 2, 5, 0));
      drain_plan.push_back(make_slot(1 << 5, 50, 0));
      wait_drains();
      step(6);
      model.mute_drains = 0;
      first = drain_results[count_before];
      second = drain_results[count_before + 1];
      old_seen = first.data == {16'd3, 16'd3} && second.data == 32'd0;
      new_seen = first.data == 32'd0 && second.data == {16'hFFF9, 16'hFFF9};
      last_word = new_allowed ? "taken before reset" : "lost";
      held = old_seen ? "old" : (new_seen ? "new" : "corrupt");
      $display("reset at DESC + %0d edges: last word %s, entry holds the %s descriptor", offset, last_word, held);
      if (!(old_seen || (new_allowed && new_seen)))
        fail($sformatf("reset at DESC + %0d left entry 5 of bank 1 neither old nor %s (%08h %08h)",
                       offset, new_allowed ? "new" : "lost", first.data, second.data));

      // the model saw the write whenever its last word was taken; set both to one value
      write_descriptor(1, 5, old_desc);
      send_spike(2, axon_of(1, 4), 0);
      send_spike(3, axon_of(1, 6), 1);
      wait_quiet();
    endtask

    // In scan mode the synchronizer is bypassed, so the block must be in
    // reset before the first edge that samples rst_n low. The block then
    // runs on in scan mode, with scan_en low, until every lane has carried
    // an operation.
    static task scan_mode_reset();
      int accepted;

      // set a scale that the reset must restore to 1, and one chain a bank over every unit
      write_scale(6, 4);
      for (int bank = 0; bank < BANKS; bank++)
        for (int k = 0; k < CORES; k++)
          write_descriptor(bank, 300 + k, descriptor(k, 2 * (40 + bank), 1, 1, 301 + k, k == CORES - 1));
      wait_quiet();
      scan_mode = 1'b1;
      step(2);

      rst_n = 1'b0;
      reset_fall = now + 1;
      reset_events.push_back(now + 1);
      waiting_ready = 1;
      rise_sample = -1;
      tick();
      if (evt_ready !== 16'h0000 || drn_ready !== 1'b0)
        fail($sformatf("scan mode: evt_ready %04h drn_ready %b one edge after rst_n fell", evt_ready, drn_ready));
      step(2);
      rst_n = 1'b1;
      rise_sample = now + 1;
      wait_ready();

      // the routing is kept and the scale is back to 1
      spike_at(4, spike_word(axon_of(2, 100), 1), accepted);
      for (int bank = 0; bank < BANKS; bank++) send_spike(8 + bank, axon_of(bank, 300), 0);
      wait_quiet();
      expect_word(6, 77, 1, 9, 9, "spike after a scan-mode reset, scale 1");
      for (int bank = 0; bank < BANKS; bank++)
        for (int unit = 0; unit < CORES; unit++)
          expect_word(unit, 40 + bank, 0, 1, 1, $sformatf("bank %0d chain in scan mode", bank));
      read_every_status();
      scan_mode = 1'b0;
      step(4);
    endtask

    static task test_reset();
      int port;
      int accepted;
      int count_before;
      int start;
      drain_event_t result;

      $display("[edge %0d] reset: heads in every bank, scales not 1", now);
      for (int bank = 0; bank < BANKS; bank++)
        for (int entry = 0; entry < 24; entry++) begin
          write_descriptor(bank, entry, random_descriptor(0, 1, 10, 31));
          traffic_axons.push_back(axon_of(bank, entry));
        end
      write_descriptor(2, 100, descriptor(6, 154, 1, 9, 0, 1));
      for (int core = 0; core < CORES; core++) write_scale(core, 3);
      wait_quiet();

      $display("[edge %0d] reset: traffic, drains and status reads", now);
      traffic_gap = 20;
      traffic_parity = -1;
      traffic_spare = 1;
      traffic_all(1);
      random_drains = 1;
      drain_chance = 20;
      drain_burst_chance = 2;
      random_status = 1;
      status_chance = 2;
      rsp_mode = 1;
      step(250);

      // random inputs, configuration words among them, then the minimum reset
      for (int i = 0; i < PORTS; i++) begin
        for (int n = 0; n < 2; n++) begin
          if (chance(50)) begin
            send_spike(i, traffic_axons[random_range(0, traffic_axons.size() - 1)], random32() % 2,
                       random_range(0, 7));
          end else if (i == 0) begin
            case (random_range(0, 3))
              0: read_status(random_range(0, 7), random32() % 2);
              1: write_scale(random_range(0, 7), random_range(0, 255));
              2: send(0, data_word(random32()));
              default: send(0, {1'b1, 3'b101, 12'(random32())});
            endcase
          end else begin
            send(i, {1'b1, 15'(random32())});
          end
        end
      end
      step(random_range(2, 6));
      traffic_all(0);
      random_drains = 0;
      random_status = 0;
      apply_reset(3, 1);

      // a spike and a drain waiting for the first edge after the clear
      port = random_range(0, 15);
      count_before = drain_results.size();
      send(port, spike_word(axon_of(2, 100), 0));
      drain_plan.push_back(make_slot(1 << 6, 77, 0, 1));
      wait_ready();
      start = now;
      while (port_accepts[port] == 0 || port_last_accept[port] < ready_edge) begin
        tick();
        timeout(start, 20, "the first spike after reset");
      end
      accepted = port_last_accept[port];
      if (accepted != ready_edge + 1)
        fail($sformatf("first spike after reset taken at edge %0d, ready rose after edge %0d",
                       accepted, ready_edge));
      while (drain_results.size() == count_before) begin
        tick();
        timeout(start, 20, "the first drain after reset");
      end
      result = drain_results[count_before];
      if (result.stamp != ready_edge + 1)
        fail($sformatf("first drain after reset taken at edge %0d, ready rose after edge %0d",
                       result.stamp, ready_edge));
      if (result.data !== 32'd0)
        fail($sformatf("first drain after reset gave %08h, counters must be zero", result.data));
      while (now < accepted + 7) tick();
      drain_plan.push_back(make_slot(1 << 6, 77, 0));
      while (drain_results.size() == count_before + 1) begin
        tick();
        timeout(start, 40, "the latency drain after reset");
      end
      result = drain_results[count_before + 1];
      if (result.stamp != accepted + 9 || result.data !== {16'd9, 16'd9})
        fail($sformatf("drain at edge %0d (spike at %0d) gave %08h, expected 9/9 with scale 1 after reset",
                       result.stamp, accepted, result.data));

      $display("[edge %0d] reset: status registers and counters after reset", now);
      wait_quiet();
      read_every_status();
      wait_quiet();
      drain_everything();

      $display("[edge %0d] reset: routing kept", now);
      foreach (traffic_axons[k]) send_spike(k % PORTS, traffic_axons[k], k % 2);
      wait_quiet();
      drain_everything();

      $display("[edge %0d] reset: rst_n falling in each cycle of a descriptor write", now);
      for (int offset = 0; offset < 8; offset++) reset_during_write(offset);

      $display("[edge %0d] reset: rst_n acting directly in scan mode", now);
      scan_mode_reset();
      finish_run();
    endtask

    // configuration

    static task write_descriptor_interleaved(int bank, int entry, logic [35:0] desc);
      send(0, desc_word(bank, entry));
      send_spike(0, traffic_axons[random_range(0, traffic_axons.size() - 1)], random32() % 2);
      send(0, data_word(desc[11:0]));
      send_spike(0, traffic_axons[random_range(0, traffic_axons.size() - 1)], random32() % 2);
      send(0, data_word(desc[23:12]));
      send_commit(data_word(desc[35:24]), 0, bank);
      send_spike(0, traffic_axons[random_range(0, traffic_axons.size() - 1)], random32() % 2);
      bench_route[bank][entry] = desc;
    endtask

    static task clear_words(int unit, int first, int last, int half);
      for (int address = first; address <= last; address++)
        drain_plan.push_back(make_slot(1 << unit, address, half));
      wait_drains();
    endtask

    // spikes a one-word descriptor at quiet and compares its word
    static task probe_entry(int bank, int entry, int address, int value, string what);
      send_spike(2, axon_of(bank, entry), 1);
      wait_quiet();
      expect_word(3, address, 1, value, value, what);
    endtask

    static task check_errors(string what);
      $display("[edge %0d] config: ERRORS after %s", now, what);
      wait_quiet();
      read_status(1, 1);
      read_status(1, 0);
      wait_responses();
    endtask

    static task test_config();
      $display("[edge %0d] config: banks 0 and 1 with chains, bank 2 at high axon use, bank 3 one 512 chain", now);
      for (int bank = 0; bank < 2; bank++)
        for (int entry = 0; entry < 32; entry++) begin
          write_descriptor(bank, entry, descriptor(random_range(0, 7), random_range(0, 480), random_range(0, 31),
                                                   random_weight(8), 32 + entry, 0));
          write_descriptor(bank, 32 + entry, random_descriptor(0, 1, 8, 31));
          traffic_axons.push_back(axon_of(bank, entry));
        end
      for (int entry = 0; entry < 448; entry++)
        write_descriptor(2, entry, descriptor(random_range(0, 7), 2 * random_range(0, 255), 1,
                                              random_weight(8), 448 + entry % 64, 0));
      for (int entry = 448; entry < 512; entry++)
        write_descriptor(2, entry, descriptor(random_range(0, 7), 2 * random_range(0, 255), 1,
                                              random_weight(8), 0, 1));
      for (int entry = 0; entry < 512; entry++)
        write_descriptor(3, entry, descriptor(entry % 8, 2 * ((entry * 5) % 256), 1, 1, (entry + 1) % 512,
                                              entry == 511));
      for (int core = 0; core < CORES; core++) write_scale(core, random_range(1, 3));
      wait_quiet();

      $display("[edge %0d] config: every head of bank 2, and walks of exactly 512 in bank 3", now);
      for (int entry = 0; entry < 448; entry++) send_spike(1 + entry % 15, axon_of(2, entry), entry % 2);
      send_spike(5, axon_of(3, 0), 0);
      send_spike(6, axon_of(3, 7), 1);
      check_errors("full-bank chains");

      $display("[edge %0d] config: looping chains, repair queued behind the spike on port 0", now);
      write_descriptor(0, 40, descriptor(1, 80, 1, 1, 41, 0));
      write_descriptor(0, 41, descriptor(1, 82, 1, 2, 40, 0));
      write_descriptor(1, 50, descriptor(2, 100, 1, 1, 51, 0));
      write_descriptor(1, 51, descriptor(2, 102, 1, 2, 52, 0));
      write_descriptor(1, 52, descriptor(2, 104, 1, 3, 50, 0));
      write_descriptor(0, 42, descriptor(0, 400, 1, 1, 0, 1));
      write_descriptor(1, 42, descriptor(0, 402, 1, 1, 0, 1));
      wait_quiet();
      clear_words(1, 40, 41, 0);
      clear_words(2, 50, 52, 0);
      send_spike(0, axon_of(0, 40), 0);
      write_descriptor(0, 41, descriptor(1, 82, 1, 2, 40, 1));
      send_spike(0, axon_of(0, 40), 0);
      send_spike(3, axon_of(1, 50), 0);
      for (int i = 4; i < PORTS; i++) send_spike(i, axon_of(i % 2, 42), i % 2);
      check_errors("looping chains");
      expect_word(1, 40, 0, 257 * bench_scale[1], 257 * bench_scale[1], "two-descriptor loop, word 40");
      expect_word(1, 41, 0, 514 * bench_scale[1], 514 * bench_scale[1], "two-descriptor loop, word 41");
      expect_word(2, 50, 0, 171 * bench_scale[2], 171 * bench_scale[2], "three-descriptor loop, word 50");
      expect_word(2, 51, 0, 342 * bench_scale[2], 342 * bench_scale[2], "three-descriptor loop, word 51");
      expect_word(2, 52, 0, 510 * bench_scale[2], 510 * bench_scale[2], "three-descriptor loop, word 52");
      write_descriptor(1, 52, descriptor(2, 104, 1, 3, 50, 1));

      $display("[edge %0d] config: runs past neuron 511", now);
      write_descriptor(0, 60, descriptor(4, 500, 63, 2, 0, 1));
      wait_quiet();
      clear_words(4, 250, 255, 1);
      send_spike(2, axon_of(0, 60), 1);
      check_errors("base 500 length 64 in bank 0");
      expect_word(4, 250, 1, 2 * bench_scale[4], 2 * bench_scale[4], "clipped run, word 250");
      expect_word(4, 255, 1, 2 * bench_scale[4], 2 * bench_scale[4], "clipped run, word 255");
      write_descriptor(1, 60, descriptor(4, 448, 63, 1, 0, 1));
      write_descriptor(1, 61, descriptor(4, 511, 0, 3, 0, 1));
      wait_quiet();
      send_spike(2, axon_of(1, 60), 0);
      send_spike(3, axon_of(1, 61), 1);
      check_errors("runs ending exactly at 511 in bank 1");
      write_descriptor(1, 62, descriptor(5, 449, 63, -2, 0, 1));
      write_descriptor(2, 100, descriptor(6, 511, 1, 4, 0, 1));
      wait_quiet();
      send_spike(2, axon_of(1, 62), 0);
      send_spike(4, axon_of(2, 100), 0);
      check_errors("clipped runs in banks 1 and 2");
      write_descriptor(3, 511, descriptor(7, 500, 63, 1, 0, 1));
      wait_quiet();
      send_spike(5, axon_of(3, 511), 0);
      check_errors("clipped run in bank 3");

      $display("[edge %0d] config: descriptor and scale writes behind a spike that waits for its bank", now);
      write_descriptor(3, 511, descriptor(7, 2 * ((511 * 5) % 256), 1, 1, 0, 1));
      write_scale(1, 1);
      wait_quiet();
      clear_words(1, (505 * 5) % 256, (505 * 5) % 256, 0);
      begin
        int long_walk;
        int visits;

        // Keep the walk, the spikes that wait behind it and the writes on port 0,
        // whose order is fixed. The spike on port 9 waits too but reads no core 1 entry.
        spike_at(0, spike_word(axon_of(3, 0), 0), long_walk);
        send_spike(0, axon_of(3, 505), 0);
        send_spike(0, axon_of(3, 249), 0);
        send_bubbles(9, 4);
        send_spike(9, axon_of(3, 506), 0);
        write_descriptor(0, 42, bench_route[0][42]);
        write_scale(1, 5);
        wait_ports_idle();
        $display("512-descriptor walk from edge %0d, spike on port 9 taken at edge %0d, SCALE taken at edge %0d",
                 long_walk, port_last_accept[9], last_commit_accept);
        wait_quiet();
        visits = chain_visits(axon_of(3, 0), 1, (505 * 5) % 256) + chain_visits(axon_of(3, 505), 1, (505 * 5) % 256) +
                 chain_visits(axon_of(3, 249), 1, (505 * 5) % 256);
        expect_word(1, (505 * 5) % 256, 0, visits, visits, "word of entry 505, every spike taken before SCALE 5");

        $display("[edge %0d] config: a scale write queued on port 0 behind a spike that waits", now);
        write_descriptor(2, 102, descriptor(1, 120, 1, 1, 0, 1));
        write_descriptor(2, 103, descriptor(1, 124, 1, 1, 0, 1));
        write_descriptor(2, 104, descriptor(1, 128, 1, 1, 0, 1));
        wait_quiet();
        clear_words(1, 60, 64, 0);
        clear_words(1, (505 * 5) % 256, (505 * 5) % 256, 0);
        spike_at(0, spike_word(axon_of(3, 0), 0), long_walk);
        send_spike(0, axon_of(3, 505), 0);
        send_spike(0, axon_of(3, 249), 0);
        send_bubbles(10, 5);
        send_spike(10, axon_of(2, 102), 0);
        write_scale(1, 6);
        send_spike(0, axon_of(2, 104), 0);
        send_bubbles(9, 16);
        send_spike(9, axon_of(2, 103), 0);
        wait_ports_idle();
        $display("spike on port 10 taken at edge %0d, SCALE 6 at edge %0d, spike on port 9 at edge %0d",
                 port_last_accept[10], last_commit_accept, port_last_accept[9]);
        wait_quiet();
        expect_word(1, (505 * 5) % 256, 0, 5 * visits, 5 * visits, "word of entry 505, every spike ahead of SCALE 6");
        expect_word(1, 64, 0, 6, 6, "spike behind SCALE 6 on port 0");
        expect_word_either(1, 60, 0, 5, 6, "spike on port 10 near SCALE 6");
        expect_word_either(1, 62, 0, 5, 6, "spike on port 9 near SCALE 6");
      end

      $display("[edge %0d] config: descriptor and scale writes under traffic", now);
      traffic_axons.delete();
      for (int bank = 0; bank < 2; bank++)
        for (int entry = 0; entry < 32; entry++) traffic_axons.push_back(axon_of(bank, entry));
      write_cores = two_cores();
      limit_side_traffic(write_cores);
      traffic_gap = 40;
      traffic_parity = -1;
      traffic_spare = 1;
      traffic_all(1, 1);
      rsp_mode = 1;
      for (int n = 0; n < 16; n++) begin
        int bank;
        int entry;
        case (random_range(0, 3))
          0: if (free_entry(2, 0, 31, bank, entry))
               write_descriptor_interleaved(bank, entry,
                 descriptor(random_range(0, 7), random_range(0, 480), random_range(0, 31), random_weight(8),
                            32 + entry, 0));
          1: write_scale(pick_core(write_cores), random_range(1, 4), random32() % 2);
          2: read_status(random_range(2, 7), 0);
          default: if (free_entry(2, 32, 63, bank, entry))
                     write_descriptor(bank, entry, random_descriptor(0, 1, 8, 31), random32() % 2);
        endcase
        step(random_range(5, 40));
      end
      step(200);

      $display("[edge %0d] config: status reads with rsp_ready held low", now);
      traffic_all(0);
      rsp_mode = 0;
      wait_quiet();
      side_limited = 0;
      rsp_mode = 2;
      read_status(0, 0);
      read_status(2, 0);
      send_spike(0, traffic_axons[3], 0);
      send_spike(0, traffic_axons[9], 1);
      read_status(4, 0);
      read_status(5, 0);
      read_status(3, 0);
      longest_stall = 0;
      step(4);
      traffic_all(1, 1);
      step(80);
      if (longest_stall < 60)
        fail($sformatf("a response waited only %0d cycles with rsp_ready low", longest_stall));
      for (int delay = 0; delay < 4; delay++) begin
        traffic_all(0);
        rsp_mode = 0;
        wait_quiet();
        rsp_mode = 2;
        read_status(0, 0);
        send_bubbles(0, delay);
        send_spike(0, axon_of(0, 42), 0);
        read_status(2, 0);
        send_spike(0, axon_of(1, 42), 1);
        send_spike(0, axon_of(0, 42), 1);
        step(40);
      end
      $display("port 0 held up to %0d words while a response waited", most_held_words);
      rsp_mode = 1;
      random_status = 1;
      status_chance = 5;
      traffic_all(1, 1);
      step(200);
      random_status = 0;
      rsp_mode = 0;
      traffic_all(0);
      wait_quiet();

      $display("[edge %0d] config: malformed words and packets", now);
      write_scale(3, 1);
      for (int entry = 10; entry < 16; entry++)
        write_descriptor(0, entry, descriptor(3, 2 * (100 + entry), 1, 1, 0, 1));
      write_descriptor(0, 20, descriptor(3, 2 * 141, 1, 1, 0, 1));
      write_descriptor(1, 5, descriptor(3, 2 * 105, 1, 1, 0, 1));
      write_descriptor(1, 6, descriptor(3, 2 * 106, 1, 1, 0, 1));
      wait_quiet();
      clear_words(3, 100, 142, 1);
      send(0, {1'b1, 3'b000, 12'h123});
      send(0, {1'b1, 3'b101, 12'h456});
      send(0, {1'b1, 3'b110, 12'h789});
      send(0, {1'b1, 3'b111, 12'hABC});
      check_errors("words of unlisted kinds");
      send(0, data_word(12'h055));
      check_errors("a DATA word outside a descriptor write");
      send(0, desc_word(0, 10));
      send(0, data_word(12'hFFF));
      write_descriptor(0, 11, descriptor(3, 2 * 130, 1, 2, 0, 1));
      check_errors("DESC interrupted by DESC");
      probe_entry(0, 10, 110, 1, "entry of a DESC interrupted by DESC");
      probe_entry(0, 11, 130, 2, "entry of the DESC that interrupted it");
      send(0, desc_word(0, 12));
      send(0, data_word(12'hFFF));
      write_scale(3, 2);
      check_errors("DESC interrupted by SCALE");
      probe_entry(0, 12, 112, 2, "entry of a DESC interrupted by SCALE, with the new scale 2");
      write_scale(3, 1);
      send(0, desc_word(0, 13));
      send(0, data_word(12'hFFF));
      send(0, data_word(12'hFFF));
      read_status(0, 0);
      check_errors("DESC interrupted by STATUS");
      probe_entry(0, 13, 113, 1, "entry of a DESC interrupted by STATUS");
      begin
        logic [35:0] desc;
        desc = descriptor(3, 2 * 134, 1, 2, 0, 1);
        send(0, desc_word(0, 14));
        send(0, data_word(desc[11:0]));
        send(0, {1'b1, 3'b101, 12'h321});
        send(0, data_word(desc[23:12]));
        send_commit(data_word(desc[35:24]), 0, 0);
      end
      check_errors("an unlisted word inside a descriptor write");
      probe_entry(0, 14, 134, 2, "entry written around a dropped word of an unlisted kind");
      write_descriptor(0, 15, descriptor(3, 2 * 135, 1, 3, 0, 1), 1);
      write_scale(3, 4, 1);
      check_errors("DESC and SCALE words with bit 11 set");
      probe_entry(0, 15, 135, 12, "entry and scale written by words with bit 11 set");
      write_scale(3, 1);

      $display("[edge %0d] config: configuration words on ports 1 to 15", now);
      begin
        logic [35:0] desc;
        desc = descriptor(3, 2 * 142, 1, 5, 0, 1);
        send(1, desc_word(0, 20));
        send(1, data_word(desc[11:0]));
        send(1, data_word(desc[23:12]));
        send(1, data_word(desc[35:24]));
        send(2, scale_word(3, 200));
        send(3, status_word(0, 0));
        for (int i = 4; i < PORTS; i++) send(i, {1'b1, 15'(random32())});
        desc = descriptor(3, 2 * 125, 1, 4, 0, 1);
        send(0, desc_word(1, 5), 1);
        send(0, data_word(desc[11:0]), 1);
        send(7, desc_word(1, 6));
        send(0, data_word(desc[23:12]), 1);
        send_commit(data_word(desc[35:24]), 0, 1);
      end
      check_errors("configuration words on ports 1 to 15");
      probe_entry(0, 20, 141, 1, "entry and scale after configuration words on port 1 and 2");
      probe_entry(1, 5, 125, 4, "entry written on port 0 while port 7 sent a DESC word");
      probe_entry(1, 6, 106, 1, "entry named by the DESC word on port 7");
      for (int entry = 0; entry < 8; entry++) send_spike(8, axon_of(0, entry), 0);
      finish_run();
    endtask

    // saturation

    static task test_saturation();
      int ports_list [];
      logic [15:0] words [];
      int delays [];

      $display("[edge %0d] saturation: scales 250 and 127", now);
      write_scale(3, 250);
      write_scale(4, 127);
      write_scale(5, 127);
      for (int bank = 0; bank < BANKS; bank++) begin
        write_descriptor(bank, 1, descriptor(3, 20, 1, (bank == 0) ? -120 : 80, 0, 1));
        write_descriptor(bank, 2, descriptor(3, 22, 1, (bank == 0) ? -120 : 80, 0, 1));
        write_descriptor(bank, 3, descriptor(4, 40, 1, 127, 0, 1));
        write_descriptor(bank, 4, descriptor(4, 40, 1, -127, 0, 1));
        write_descriptor(bank, 5, descriptor(4, 42, 1, -127, 0, 1));
        write_descriptor(bank, 6, descriptor(4, 42, 1, 127, 0, 1));
        write_descriptor(bank, 11, descriptor(5, 30, 1, -127, 0, 1));
        write_descriptor(bank, 12, descriptor(5, 30, 1, 127, 0, 1));
        write_descriptor(bank, 13, descriptor(5, 32, 1, 127, 0, 1));
        write_descriptor(bank, 14, descriptor(5, 32, 1, -127, 0, 1));
      end
      write_descriptor(0, 7, descriptor(6, 60, 0, 7, 0, 1));
      write_descriptor(1, 7, descriptor(6, 61, 0, -4, 0, 1));
      write_descriptor(0, 8, descriptor(6, 62, 0, 7, 9, 0));
      write_descriptor(0, 9, descriptor(6, 63, 0, -4, 0, 1));
      wait_quiet();

      $display("[edge %0d] saturation: -30000 then two of +20000", now);
      send_spike(0, axon_of(0, 1), 0);
      wait_quiet();
      spikes_together('{1, 2}, '{spike_word(axon_of(1, 1), 0), spike_word(axon_of(2, 1), 0)}, '{0, 0});
      wait_quiet();
      expect_word(3, 10, 0, 10000, 10000, "-30000 + 2 x 20000 in one cycle");
      for (int gap = 1; gap <= 3; gap++) begin
        send_spike(0, axon_of(0, 2), gap % 2);
        wait_quiet();
        spikes_together('{1, 2}, '{spike_word(axon_of(1, 2), gap % 2), spike_word(axon_of(2, 2), gap % 2)},
                        '{0, gap});
        wait_quiet();
        expect_word(3, 11, gap % 2, 10000, 10000, $sformatf("-30000 + 2 x 20000 %0d cycles apart", gap));
      end

      $display("[edge %0d] saturation: four operations of 16129 in one cycle at each limit", now);
      ports_list = '{0, 1, 2, 3};
      delays = '{0, 0, 0, 0};
      words = '{spike_word(axon_of(0, 3), 0), spike_word(axon_of(1, 3), 0),
                spike_word(axon_of(2, 3), 0), spike_word(axon_of(3, 3), 0)};
      spikes_together(ports_list, words, delays);
      wait_quiet();
      expect_word(4, 20, 0, 32767, 32767, "4 x 16129 from zero");
      spikes_together(ports_list, words, delays);
      wait_quiet();
      words = '{spike_word(axon_of(0, 4), 0), spike_word(axon_of(1, 4), 0),
                spike_word(axon_of(2, 4), 0), spike_word(axon_of(3, 4), 0)};
      spikes_together(ports_list, words, delays);
      wait_quiet();
      expect_word(4, 20, 0, -31749, -31749, "4 x -16129 from 32767");
      words = '{spike_word(axon_of(0, 5), 1), spike_word(axon_of(1, 5), 1),
                spike_word(axon_of(2, 5), 1), spike_word(axon_of(3, 5), 1)};
      spikes_together(ports_list, words, delays);
      wait_quiet();
      expect_word(4, 21, 1, -32768, -32768, "4 x -16129 from zero");
      spikes_together(ports_list, words, delays);
      wait_quiet();
      words = '{spike_word(axon_of(0, 6), 1), spike_word(axon_of(1, 6), 1),
                spike_word(axon_of(2, 6), 1), spike_word(axon_of(3, 6), 1)};
      spikes_together(ports_list, words, delays);
      wait_quiet();
      expect_word(4, 21, 1, 31748, 31748, "4 x 16129 from -32768");
      words = '{spike_word(axon_of(0, 3), 0), spike_word(axon_of(1, 3), 0),
                spike_word(axon_of(2, 3), 0), spike_word(axon_of(3, 3), 0)};
      spikes_together(ports_list, words, delays);
      wait_quiet();
      words = '{spike_word(axon_of(0, 3), 0), spike_word(axon_of(1, 4), 0),
                spike_word(axon_of(2, 3), 0), spike_word(axon_of(3, 4), 0)};
      spikes_together(ports_list, words, delays);
      wait_quiet();
      drain_plan.push_back(make_slot(1 << 4, 20, 0));
      wait_quiet();
      $display("two of each sign from 32767 in one cycle: %0d", int'(signed'(drain_results[$].data[15:0])));

      $display("[edge %0d] saturation: even-only and odd-only on one word", now);
      spikes_together('{1, 2}, '{spike_word(axon_of(0, 7), 0), spike_word(axon_of(1, 7), 0)}, '{0, 0});
      wait_quiet();
      expect_word(6, 30, 0, 7, -4, "even +7 and odd -4 in one cycle");
      for (int gap = 1; gap <= 3; gap++) begin
        spikes_together('{1, 2}, '{spike_word(axon_of(0, 7), gap % 2), spike_word(axon_of(1, 7), gap % 2)},
                        '{0, gap});
        wait_quiet();
        expect_word(6, 30, gap % 2, 7, -4, $sformatf("even +7 and odd -4 %0d cycles apart", gap));
      end
      send_spike(3, axon_of(0, 8), 1);
      wait_quiet();
      expect_word(6, 31, 1, 7, -4, "even and odd from consecutive descriptors");

      $display("[edge %0d] saturation: every start and end parity", now);
      begin
        int bases [16];
        int lengths [16];
        bases = '{0, 1, 0, 1, 2, 3, 2, 3, 10, 11, 510, 511, 100, 101, 101, 100};
        lengths = '{0, 0, 1, 1, 2, 2, 3, 3, 5, 4, 1, 0, 62, 63, 62, 63};
        for (int k = 0; k < 16; k++) write_descriptor(3, 20 + k, descriptor(7, bases[k], lengths[k], k + 1, 0, 1));
        wait_quiet();
        for (int k = 0; k < 16; k++) begin
          send_spike(k, axon_of(3, 20 + k), k % 2);
          wait_quiet();
          for (int address = bases[k] / 2; address <= (bases[k] + lengths[k]) / 2; address++) begin
            int even;
            int odd;
            even = (2 * address >= bases[k] && 2 * address <= bases[k] + lengths[k]) ? k + 1 : 0;
            odd = (2 * address + 1 >= bases[k] && 2 * address + 1 <= bases[k] + lengths[k]) ? k + 1 : 0;
            expect_word(7, address, k % 2, even, odd, $sformatf("run base %0d length %0d", bases[k], lengths[k]));
          end
        end
      end

      $display("[edge %0d] saturation: an entry held by drains while operations combine into it", now);
      words = '{spike_word(axon_of(0, 11), 0), spike_word(axon_of(1, 11), 0),
                spike_word(axon_of(2, 11), 0), spike_word(axon_of(3, 14), 0)};
      spikes_together(ports_list, words, delays);
      spikes_together('{0, 1, 2}, '{spike_word(axon_of(0, 14), 0), spike_word(axon_of(1, 14), 0),
                                    spike_word(axon_of(2, 14), 0)}, '{0, 0, 0});
      wait_quiet();
      for (int n = 0; n < 100; n++) drain_plan.push_back(make_slot(1 << 5, 100, 0));
      step(4);
      begin
        int first_spike;
        words = '{spike_word(axon_of(0, 12), 0), spike_word(axon_of(1, 12), 0),
                  spike_word(axon_of(2, 12), 0), spike_word(axon_of(3, 12), 0)};
        spikes_together(ports_list, words, delays);
        first_spike = port_last_accept[0];
        spikes_together('{0, 1}, '{spike_word(axon_of(0, 12), 0), spike_word(axon_of(1, 12), 0)}, '{0, 0});
        words = '{spike_word(axon_of(0, 13), 0), spike_word(axon_of(1, 13), 0),
                  spike_word(axon_of(2, 13), 0), spike_word(axon_of(3, 13), 0)};
        spikes_together(ports_list, words, delays);
        while (drain_plan.size() > 0) begin
          tick();
          if (now > first_spike + 3 && drn_pending[0] !== 1'b1)
            fail("drn_pending[0] fell while drains held the operations back");
        end
      end
      wait_quiet();
      expect_word(5, 15, 0, 32767, 32767, "six of +16129 from -32768 while held");
      expect_word(5, 16, 0, 31748, 31748, "four of +16129 from -32768 while held");
      finish_run();
    endtask

    // drains and the timestep protocol

    static task timestep_spikes(int timestep, int count);
      for (int n = 0; n < count; n++)
        send_spike(n % PORTS, traffic_axons[random_range(0, traffic_axons.size() - 1)], timestep % 2);
    endtask

    static task barrier_and_drain(int timestep, bit send_next, bit break_rule);
      int start;
      wait_ports_idle();
      start = last_accept;
      while (now < start + 2) tick();
      while (drn_pending[timestep % 2] !== 1'b0) begin
        tick();
        timeout(start, 20000, "drn_pending to fall at the barrier");
      end
      idle_half = timestep % 2;
      if (send_next) timestep_spikes(timestep + 1, 40);
      if (break_rule) timestep_spikes(timestep + 2, 40);
      for (int address = 0; address < 256; address++)
        drain_plan.push_back(make_slot(8'hFF, address, timestep % 2));
      wait_drains();
    endtask

    // Each bank walks a loop of eight one-word descriptors, one a unit, on
    // word 90. Drains of word 91 on every unit hold the queues in bursts, so
    // entries wait, combine, close and issue while more operations arrive.
    static task held_queues(int round);
      int start;
      bit parity;
      $display("[edge %0d] drains: queues held in bursts, round %0d", now, round);
      parity = round % 2;
      for (int bank = 0; bank < BANKS; bank++)
        for (int k = 0; k < 8; k++)
          write_descriptor(bank, 200 + k, descriptor(k, 180, 1, bank + 1, 200 + (k + 1) % 8, 0));
      wait_quiet();

      // Round 0 starts the four lanes on one unit together, later rounds apart.
      // The last round holds long enough to fill the queues and the lanes.
      for (int bank = 0; bank < BANKS; bank++)
        send_spike(1 + bank, axon_of(bank, 200 + ((round == 0) ? 0 : 2 * bank)), parity);
      start = now;
      step(4);
      while (drn_pending[parity] !== 1'b0) begin
        for (int n = (round == 3) ? random_range(20, 40) : random_range(4, 16); n > 0; n--)
          drain_plan.push_back(make_slot(8'hFF, 91, parity));
        for (int n = (round == 3) ? random_range(1, 4) : random_range(1, 8); n > 0; n--)
          drain_plan.push_back(make_slot(8'h00, 91, parity));
        while (drain_plan.size() > 0) tick();
        timeout(start, 8000, "the held walks to finish");
      end
      wait_quiet();
      for (int unit = 0; unit < CORES; unit++)
        expect_word(unit, 90, parity, 640 * bench_scale[unit], 640 * bench_scale[unit],
                    $sformatf("four held walks, round %0d", round));
    endtask

    // wait_drains can return before the data of a lone last request
    static task wait_results(int count);
      int start;
      start = now;
      while (drain_results.size() < count) begin
        tick();
        timeout(start, 2000, "drain data");
      end
    endtask

    // drain pair around one write on word 20
    static task drain_pair(int gap, int delay, output bit between);
      int accepted;
      int count_before;
      int first;
      int second;
      int left;
      drain_event_t result [3];

      // known start
      wait_idle_short();
      expect_word(1, 20, 0, 0, 0, "word 20 before a drain pair");
      send_spike(1, axon_of(1, 79), 0);
      send_spike(1, axon_of(1, 79), 0);
      wait_idle_short();

      // pair around the write
      count_before = drain_results.size();
      spike_at(5, spike_word(axon_of(1, 79), 0), accepted);
      while (now < accepted + delay - 2) tick();
      drain_plan.push_back(make_slot(1 << 1, 20, 0));
      for (int k = 1; k < gap; k++) drain_plan.push_back(make_slot(8'h00, 20, 0));
      drain_plan.push_back(make_slot(1 << 1, 20, 0));
      wait_results(count_before + 2);
      wait_idle_short();
      drain_plan.push_back(make_slot(1 << 1, 20, 0));
      wait_results(count_before + 3);

      for (int k = 0; k < 3; k++) result[k] = drain_results[count_before + k];
      if (result[0].stamp != accepted + delay || result[1].stamp != accepted + delay + gap)
        fail($sformatf("drain pair taken at edges %0d and %0d, planned %0d and %0d",
                       result[0].stamp, result[1].stamp, accepted + delay, accepted + delay + gap));
      for (int k = 0; k < 3; k++)
        if (result[k].data[15:0] !== result[k].data[31:16])
          fail($sformatf("drain of edge %0d gave %08h, both counters of word 20 take the same increments",
                         result[k].stamp, result[k].data));
      first = int'(signed'(result[0].data[15:0]));
      second = int'(signed'(result[1].data[15:0]));
      left = int'(signed'(result[2].data[15:0]));
      between = (first == 14 && second == 7);
      if (!(first == 14 || first == 21) || (delay >= 9 && first != 21))
        fail($sformatf("drain %0d edges after a spike gave %0d, expected 14 written before it%s",
                       delay, first, (delay >= 9) ? " and the spike's 7" : " and maybe the spike's 7"));
      if (!(second == 0 || second == 7) || first + second > 21)
        fail($sformatf("drain %0d %s after a drain of %0d gave %0d, expected only what was written between",
                       gap, (gap == 1) ? "edge" : "edges", first, second));
      if (first + second + left != 21)
        fail($sformatf("drains of edges %0d, %0d and %0d gave %0d, %0d and %0d, expected 21 in all",
                       result[0].stamp, result[1].stamp, result[2].stamp, first, second, left));
    endtask

    // one drain amid two same-word operations
    static task drain_amid(int ports [], logic [15:0] words [], int delays [], int address, int part,
                           int total, int delay, output bit middle);
      int accepted;
      int count_before;
      int first;
      int left;
      drain_event_t result [2];

      wait_idle_short();
      count_before = drain_results.size();
      spikes_together(ports, words, delays);
      accepted = port_last_accept[ports[0]] - delays[0];
      while (now < accepted + delay - 2) tick();
      drain_plan.push_back(make_slot(1 << 1, address, 0));
      wait_results(count_before + 1);
      wait_idle_short();
      drain_plan.push_back(make_slot(1 << 1, address, 0));
      wait_results(count_before + 2);

      for (int k = 0; k < 2; k++) result[k] = drain_results[count_before + k];
      if (result[0].stamp != accepted + delay)
        fail($sformatf("drain amid operations taken at edge %0d, planned %0d", result[0].stamp, accepted + delay));
      first = int'(signed'(result[0].data[15:0]));
      left = int'(signed'(result[1].data[15:0]));
      middle = (first == part);
      if (result[0].data[15:0] !== result[0].data[31:16] || result[1].data[15:0] !== result[1].data[31:16])
        fail($sformatf("word %0d gave %08h and %08h, both counters take the same increments",
                       address, result[0].data, result[1].data));
      if (!(first == 0 || first == part || first == total) || first + left != total)
        fail($sformatf("drain of word %0d %0d edges after a spike gave %0d, then %0d at quiet, expected 0, %0d or %0d of %0d",
                       address, delay, first, left, part, total, total));
    endtask

    static task test_drains();
      int accepted;
      int count_before;
      int uncertain_before;
      int hits;
      bit middle;
      int ports_list [];
      logic [15:0] words [];
      int delays [];

      $display("[edge %0d] drains: descriptors", now);
      write_descriptor(1, 70, descriptor(1, 20, 1, 3, 71, 0));
      write_descriptor(1, 71, descriptor(1, 20, 1, 5, 0, 1));
      write_descriptor(1, 72, descriptor(1, 22, 1, 3, 73, 0));
      write_descriptor(1, 73, descriptor(1, 24, 1, 1, 74, 0));
      write_descriptor(1, 74, descriptor(1, 22, 1, 5, 0, 1));
      write_descriptor(1, 75, descriptor(1, 26, 1, 3, 76, 0));
      write_descriptor(1, 76, descriptor(1, 28, 1, 1, 77, 0));
      write_descriptor(1, 77, descriptor(1, 30, 1, 1, 78, 0));
      write_descriptor(1, 78, descriptor(1, 26, 1, 5, 0, 1));
      write_descriptor(1, 79, descriptor(1, 40, 1, 7, 0, 1));
      write_descriptor(2, 79, descriptor(1, 40, 1, -2, 0, 1));
      for (int bank = 0; bank < BANKS; bank++) begin
        write_descriptor(bank, 40, descriptor(3, 2 * random_range(0, 200), 63, random_range(1, 9), 0, 1));
        write_descriptor(bank, 41, descriptor(6, 2 * random_range(0, 200), 31, random_weight(9), 0, 1));
        for (int entry = 0; entry < 16; entry++) begin
          write_descriptor(bank, entry, random_descriptor(16 + entry, chance(50), 20, 31));
          write_descriptor(bank, 16 + entry, random_descriptor(0, 1, 20, 31));
          traffic_axons.push_back(axon_of(bank, entry));
        end
      end
      for (int core = 0; core < CORES; core++) write_scale(core, random_range(1, 2));
      write_scale(1, 1);
      wait_quiet();

      $display("[edge %0d] drains: same-word operations 1, 2 and 3 cycles apart", now);
      send_spike(1, axon_of(1, 70), 0);
      wait_quiet();
      expect_word(1, 10, 0, 8, 8, "descriptors on one word back to back");
      send_spike(1, axon_of(1, 72), 0);
      wait_quiet();
      expect_word(1, 11, 0, 8, 8, "one word two operations apart");
      expect_word(1, 12, 0, 1, 1, "the word between");
      send_spike(1, axon_of(1, 75), 1);
      wait_quiet();
      expect_word(1, 13, 1, 8, 8, "one word three operations apart");
      for (int gap = 1; gap <= 3; gap++) begin
        spikes_together('{0, 5}, '{spike_word(axon_of(1, 79), 0), spike_word(axon_of(1, 79), 0)}, '{0, gap});
        wait_quiet();
        expect_word(1, 20, 0, 14, 14, $sformatf("two spikes %0d cycles apart", gap));
        spikes_together('{1, 2}, '{spike_word(axon_of(1, 79), 1), spike_word(axon_of(2, 79), 1)},
                        '{0, gap - 1});
        wait_quiet();
        expect_word(1, 20, 1, 5, 5, $sformatf("two banks %0d cycles apart", gap - 1));
      end

      $display("[edge %0d] drains: a drain amid same-word operations two cycles apart", now);
      uncertain_before = model.uncertain_drains;
      hits = 0;
      for (int delay = 5; delay <= 11; delay++) begin
        drain_amid('{1}, '{spike_word(axon_of(1, 72), 0)}, '{0}, 11, 3, 8, delay, middle);
        hits += middle;
      end
      expect_word(1, 12, 0, 7, 7, "the word between, after seven chains");
      $display("[edge %0d] drains: drain between two writes on word 11 of one chain in %0d of 7 trials", now, hits);
      if (hits == 0) fail("no drain fell between two operations on word 11 two cycles apart");
      hits = 0;
      for (int delay = 5; delay <= 11; delay++) begin
        drain_amid('{0, 5}, '{spike_word(axon_of(1, 79), 0), spike_word(axon_of(1, 79), 0)}, '{0, 2},
                   20, 7, 14, delay, middle);
        hits += middle;
      end
      $display("[edge %0d] drains: drain between two spikes two cycles apart on word 20 in %0d of 7 trials", now, hits);
      if (hits == 0) fail("no drain fell between two spikes on word 20 two cycles apart");
      if (model.uncertain_drains == uncertain_before)
        fail("no drain amid same-word operations met operations in flight");

      $display("[edge %0d] drains: drain right after an increment", now);
      for (int delay = 9; delay <= 12; delay++) begin
        wait_idle_short();
        count_before = drain_results.size();
        spike_at(5, spike_word(axon_of(1, 79), 0), accepted);
        while (now < accepted + delay - 2) tick();
        drain_plan.push_back(make_slot(1 << 1, 20, 0));
        drain_plan.push_back(make_slot(1 << 1, 20, 0));
        wait_drains();
        if (drain_results[count_before].data !== {16'd7, 16'd7} || drain_results[count_before + 1].data !== 32'd0)
          fail($sformatf("drains at edges %0d and %0d after a spike of edge %0d gave %08h and %08h",
                         drain_results[count_before].stamp, drain_results[count_before + 1].stamp, accepted,
                         drain_results[count_before].data, drain_results[count_before + 1].data));
      end
      spikes_together('{5, 6}, '{spike_word(axon_of(1, 79), 0), spike_word(axon_of(1, 79), 0)}, '{0, 1});
      accepted = port_last_accept[5];
      while (now < accepted + 7) tick();
      drain_plan.push_back(make_slot(1 << 1, 20, 0));
      wait_quiet();
      drain_plan.push_back(make_slot(1 << 1, 20, 0));
      wait_quiet();

      $display("[edge %0d] drains: two drains of one word 1 and 2 cycles apart", now);
      uncertain_before = model.uncertain_drains;
      for (int gap = 1; gap <= 2; gap++) begin
        hits = 0;
        for (int delay = 4; delay <= 10; delay++) begin
          drain_pair(gap, delay, middle);
          hits += middle;
        end
        $display("[edge %0d] drains: increment between drains %0d apart in %0d of 7 trials", now, gap, hits);
        if (gap == 2 && hits == 0) fail("no increment fell between two drains two cycles apart");
      end
      if (model.uncertain_drains == uncertain_before)
        fail("no drain of a pair met operations in flight");

      $display("[edge %0d] drains: a drain every cycle on unit 3 against four expanders", now);
      begin
        int first_spike;
        int checked_from;
        checked_from = drain_results.size();
        for (int n = 0; n < 300; n++) drain_plan.push_back(make_slot(1 << 3, n % 256, 0));
        step(5);
        ports_list = '{1, 2, 3, 4};
        delays = '{0, 0, 0, 0};
        words = '{spike_word(axon_of(0, 40), 0), spike_word(axon_of(1, 40), 0),
                  spike_word(axon_of(2, 40), 0), spike_word(axon_of(3, 40), 0)};
        spikes_together(ports_list, words, delays);
        first_spike = port_last_accept[1];
        for (int n = 0; n < 3; n++)
          for (int bank = 0; bank < BANKS; bank++) begin
            send_spike(1 + bank, axon_of(bank, 40), 0);
            send_spike(5 + bank, axon_of(bank, 41), 0);
          end
        while (drain_plan.size() > 0) begin
          tick();
          if (now > first_spike + 3 && drn_pending[0] !== 1'b1)
            fail("drn_pending[0] low while drains on unit 3 held operations back");
        end
        wait_drains();
        for (int k = checked_from; k < drain_results.size(); k++)
          if (drain_results[k].unit == 3 && drain_results[k].data !== 32'd0)
            fail($sformatf("drain of unit 3 word %0d at edge %0d gave %08h while drains held landing back",
                           drain_results[k].addr, drain_results[k].stamp, drain_results[k].data));
        wait_quiet();
        drain_everything();
      end

      $display("[edge %0d] drains: timestep protocol", now);
      uncertain_before = model.uncertain_drains;
      timestep_spikes(0, 40);
      for (int timestep = 0; timestep < 5; timestep++) barrier_and_drain(timestep, timestep < 4, 0);
      step(6);
      if (model.uncertain_drains != uncertain_before)
        fail($sformatf("%0d counters drained under the timestep protocol still had operations in flight",
                       model.uncertain_drains - uncertain_before));

      $display("[edge %0d] drains: rule 4 broken on purpose, conservation only", now);
      uncertain_before = model.uncertain_drains;
      wait_quiet();
      timestep_spikes(5, 40);
      barrier_and_drain(5, 0, 1);
      wait_quiet();
      drain_everything();
      $display("rule 4 broken: %0d counters drained with operations in flight",
               model.uncertain_drains - uncertain_before);

      for (int round = 0; round < 4; round++) held_queues(round);

      $display("[edge %0d] drains: drn_half switching between requests", now);
      send_spike(1, axon_of(1, 79), 0);
      send_spike(1, axon_of(1, 79), 0);
      send_spike(1, axon_of(1, 79), 1);
      wait_quiet();
      count_before = drain_results.size();
      drain_plan.push_back(make_slot(1 << 1, 20, 0));
      drain_plan.push_back(make_slot(1 << 1, 20, 1));
      drain_plan.push_back(make_slot(1 << 1, 20, 0));
      drain_plan.push_back(make_slot(1 << 1, 20, 1));
      wait_drains();
      if (drain_results[count_before].data !== {16'd14, 16'd14} || drain_results[count_before + 1].data !== {16'd7, 16'd7} ||
          drain_results[count_before + 2].data !== 32'd0 || drain_results[count_before + 3].data !== 32'd0)
        fail("drains with drn_half switching at every edge read the wrong half");
      finish_run();
    endtask

    // one-word chains

    static task test_oneword();
      longint ops_start;
      longint ops_end;
      int edge_start;
      int edge_end;
      real single;
      real four;
      real short_chains;

      $display("[edge %0d] oneword: a 64-descriptor chain of one-word runs in each bank", now);
      for (int bank = 0; bank < BANKS; bank++) begin
        for (int k = 0; k < 64; k++)
          write_descriptor(bank, 8 + k, descriptor((k + 2 * bank) % 8, 2 * ((k * 37 + bank * 61) % 256), 1,
                                                   random_weight(4), 9 + k, k == 63));
        for (int entry = 0; entry < 8; entry++)
          write_descriptor(bank, entry, descriptor((2 * bank + 7) % 8, 2 * random_range(0, 255), 1,
                                                   random_weight(4), 8, 0));
      end
      wait_quiet();

      $display("[edge %0d] oneword: bank 0 alone", now);
      for (int entry = 0; entry < 8; entry++) traffic_axons.push_back(axon_of(0, entry));
      traffic_gap = 0;
      traffic_parity = -1;
      traffic_spare = 0;
      for (int i = 0; i < PORTS; i++) traffic_on[i] = i < 4;
      step(200);
      measure_operations(ops_start, edge_start);
      step(1000);
      measure_operations(ops_end, edge_end);
      single = real'(ops_end - ops_start) / real'(edge_end - edge_start);
      traffic_all(0);
      wait_quiet();

      $display("[edge %0d] oneword: four banks", now);
      traffic_by_port = 1;
      traffic_axons.delete();
      for (int bank = 0; bank < BANKS; bank++)
        for (int entry = 0; entry < 8; entry++) traffic_axons.push_back(axon_of(bank, entry));
      traffic_all(1);
      step(200);
      measure_operations(ops_start, edge_start);
      step(1500);
      measure_operations(ops_end, edge_end);
      four = real'(ops_end - ops_start) / real'(edge_end - edge_start);
      traffic_all(0);
      wait_quiet();

      // one spike after another in each bank, bank j on cores 2j and 2j+1
      $display("[edge %0d] oneword: two-descriptor chains, four banks on different cores", now);
      traffic_axons.delete();
      for (int bank = 0; bank < BANKS; bank++)
        for (int entry = 0; entry < 8; entry++) begin
          write_descriptor(bank, 100 + entry, descriptor(2 * bank, 2 * random_range(0, 255), 1,
                                                         random_weight(4), 120 + entry, 0));
          write_descriptor(bank, 120 + entry, descriptor(2 * bank + 1, 2 * random_range(0, 255), 1,
                                                         random_weight(4), 0, 1));
          traffic_axons.push_back(axon_of(bank, 100 + entry));
        end
      wait_quiet();
      traffic_all(1);
      step(200);
      measure_operations(ops_start, edge_start);
      step(1000);
      measure_operations(ops_end, edge_end);
      short_chains = real'(ops_end - ops_start) / real'(edge_end - edge_start);
      $display("FIGURE oneword_short_words_per_cycle %0.4f", short_chains);
      if (short_chains < 3.6)
        fail($sformatf("two-descriptor chains in four banks on different cores land %0.3f words a cycle",
                       short_chains));
      $display("FIGURE oneword_words_per_cycle_bank %0.4f", single);
      $display("FIGURE oneword_words_per_cycle %0.4f", four);
      $display("one-word chains: %0.3f words a cycle from one expander, %0.3f each with four", single, four / 4.0);
      if (single < 0.9)
        fail($sformatf("a chain of one-word runs lands %0.3f words a cycle from one expander", single));
      if (four < 3.6)
        fail($sformatf("chains of one-word runs in four banks land %0.3f words a cycle", four));
      finish_run();
    endtask

    // contention

    // Bank j sends four-word runs on port 4 + j, in words of its own, so that
    // no two lanes meet on a word and nothing combines.
    static task share_one_unit(int unit);
      int accepts_before [BANKS];
      int words [BANKS];
      int total;
      real share;

      wait_idle_short();
      for (int bank = 0; bank < BANKS; bank++)
        for (int n = 0; n < 80; n++) send_spike(4 + bank, axon_of(bank, 64 + 4 * unit + n % 4), n % 2);
      step(100);
      foreach (accepts_before[bank]) accepts_before[bank] = port_accepts[4 + bank];
      step(800);

      // count four words a spike
      total = 0;
      for (int bank = 0; bank < BANKS; bank++) begin
        words[bank] = 4 * (port_accepts[4 + bank] - accepts_before[bank]);
        total += words[bank];
      end
      $display("[edge %0d] contention: unit %0d landed %0d, %0d, %0d and %0d words of banks 0 to 3 in 800 cycles",
               now, unit, words[0], words[1], words[2], words[3]);
      for (int bank = 0; bank < BANKS; bank++) begin
        share = real'(words[bank]) / 800.0;
        if (share < 0.24 || share > 0.26)
          fail($sformatf("bank %0d landed %0.3f words a cycle on unit %0d shared by four banks, expected 0.25",
                         bank, share, unit));
      end
      if (real'(total) / 800.0 < 0.98)
        fail($sformatf("unit %0d shared by four banks landed %0.3f words a cycle", unit, real'(total) / 800.0));

      // drop the spikes not yet taken
      for (int bank = 0; bank < BANKS; bank++) port_queue[4 + bank].delete();
      wait_quiet();
    endtask

    // Two banks send the same one-word runs, each on a word of its own, from
    // the same edge. Their operations combine in the queue, so the unit
    // catches up after each burst of drains on word 200 and its lanes restart
    // with a pop every cycle.
    static task pair_on_held_unit(int unit, int first, int second);
      int ports [2];
      int accepts_before [2];
      int taken [2];
      int start;

      wait_idle_short();
      ports = '{4 + first, 4 + second};
      for (int n = 0; n < 600; n++) begin
        send_spike(ports[0], axon_of(first, 100 + unit), 0);
        send_spike(ports[1], axon_of(second, 100 + unit), 0);
      end
      step(20);
      foreach (ports[k]) accepts_before[k] = port_accepts[ports[k]];
      start = now;

      // hold the unit for 30 cycles in every 60
      for (int burst = 0; burst < 10; burst++) begin
        for (int n = 0; n < 30; n++) drain_plan.push_back(make_slot(1 << unit, 200, 0));
        for (int n = 0; n < 30; n++) drain_plan.push_back(make_slot(8'h00, 200, 0));
        while (drain_plan.size() > 0) tick();
      end
      foreach (ports[k]) taken[k] = port_accepts[ports[k]] - accepts_before[k];
      $display("[edge %0d] contention: unit %0d held by drains landed %0d words of bank %0d and %0d of bank %0d",
               now, unit, taken[0], first, taken[1], second);
      if (taken[0] < 100 || taken[1] < 100)
        fail($sformatf("unit %0d held by drains landed only %0d and %0d words of banks %0d and %0d",
                       unit, taken[0], taken[1], first, second));
      else if (100 * (taken[0] - taken[1]) >= max2(taken[0], taken[1]) ||
               100 * (taken[1] - taken[0]) >= max2(taken[0], taken[1]))
        fail($sformatf("unit %0d held by drains served banks %0d and %0d unevenly, %0d and %0d words",
                       unit, first, second, taken[0], taken[1]));

      for (int k = 0; k < 2; k++) port_queue[ports[k]].delete();
      wait_quiet();
    endtask

    // Spike A walks a chain of eight full runs and B waits behind it in the
    // lookup. After a gap the port offers C to F back to back.
    static task queue_behind_walk(int bank, int gap);
      int port;
      int accepted;
      int accepts_before;
      int start;

      port = 4 * ((bank + gap) % 4) + bank;
      wait_idle_short();
      spike_at(port, spike_word(axon_of(bank, 200), gap % 2), accepted);
      spike_at(port, spike_word(axon_of(bank, 220), gap % 2), accepted);
      step(gap);

      // offer C, D, E and F
      accepts_before = port_accepts[port];
      start = now;
      for (int n = 0; n < 4; n++) send_spike(port, axon_of(bank, 220), gap % 2);
      while (port_accepts[port] < accepts_before + 3) begin
        tick();
        if (now - start > 4) begin
          fail($sformatf("bank %0d walking a chain: port %0d took %0d of three spikes offered %0d cycles after B",
                         bank, port, port_accepts[port] - accepts_before, gap));
          break;
        end
      end
      step(40);
      if (port_accepts[port] > accepts_before + 3)
        fail($sformatf("bank %0d walking a chain: port %0d took a fifth spike behind it", bank, port));
      wait_quiet();
    endtask

    static task test_contention();
      $display("[edge %0d] contention: runs for every unit in every bank, and a long chain", now);
      for (int bank = 0; bank < BANKS; bank++) begin
        for (int unit = 0; unit < CORES; unit++) begin
          for (int k = 0; k < 4; k++)
            write_descriptor(bank, 64 + 4 * unit + k,
                             descriptor(unit, 128 * bank + 32 * k, 7, random_weight(3), 0, 1));
          write_descriptor(bank, 100 + unit, descriptor(unit, 2 * (10 + 20 * bank), 1, random_weight(1), 0, 1));
        end
        for (int k = 0; k < 8; k++)
          write_descriptor(bank, 200 + k, descriptor(2 * bank, 0, 63, random_weight(3), 201 + k, k == 7));
        write_descriptor(bank, 220, descriptor(2 * bank + 1, 2 * bank, 1, random_weight(3), 0, 1));
      end
      wait_quiet();

      $display("[edge %0d] contention: four banks on one unit", now);
      for (int unit = 0; unit < CORES; unit++) share_one_unit(unit);

      $display("[edge %0d] contention: two banks on one unit held by drains", now);
      for (int unit = 0; unit < CORES; unit++) begin
        pair_on_held_unit(unit, 0, 2);
        pair_on_held_unit(unit, 1, 3);
      end

      $display("[edge %0d] contention: spikes behind a walk", now);
      for (int gap = 0; gap <= 12; gap += 4)
        for (int bank = 0; bank < BANKS; bank++) queue_behind_walk(bank, gap);
      finish_run();
    endtask

  endclass

  always @(negedge clk) begin
    if (running) begin
      now++;
      run::sample_ports();
      run::process_model(now - 3);
      if (now > max_edges) begin
        run::fail($sformatf("watchdog: run passed its budget of %0d edges", max_edges));
        run::finish_verdict();
      end
      run::generate_traffic();
      run::drive_ports();
      -> cycle_done;
    end
  end

  // run selection

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 8.0;
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    prng = 32'h9E3779B9 ^ (seed * 32'h85EBCA6B);
    if (prng == 0) prng = 1;
    model = new(QUEUE_ENTRIES);
    running = 0;
    now = 0;
    mismatches = 0;
    last_accept = -100;
    last_commit_accept = -1;
    last_drain_accept = -100;
    spikes_sent = 0;
    outstanding_responses = 0;
    stall_length = 0;
    longest_stall = 0;
    held_words = 0;
    most_held_words = 0;
    first_fall = -1;
    reset_fall = -1;
    rise_sample = -1;
    ready_edge = -1;
    waiting_ready = 0;
    hold_random_inputs = 0;
    rsp_mode = 0;
    idle_half = 1'b0;
    traffic_gap = 0;
    traffic_spare = 0;
    traffic_by_port = 0;
    side_limited = 0;
    traffic_parity = 0;
    random_drains = 0;
    drain_chance = 0;
    drain_burst_chance = 0;
    random_status = 0;
    status_chance = 0;
    evt_ready_seen = '0;
    drn_ready_seen = 1'b0;
    rsp_valid_seen = 1'b0;
    rsp_data_seen = '0;
    for (int i = 0; i < PORTS; i++) begin
      presented[i] = 0;
      port_last_accept[i] = -100;
      port_accepts[i] = 0;
      traffic_on[i] = 0;
    end
    for (int p = 0; p < 2; p++) begin
      pending_settled[p] = 0;
      parity_accept[p] = 0;
    end
    for (int k = 0; k < RING; k++) begin
      spike_parity_at[k] = 2'b00;
      drain_units_at[k] = 8'h00;
      pending_at[k] = 2'b00;
    end
    scan_en = 1'b0;
    scan_mode = 1'b0;
    scan_in = '0;
    rst_n = 1'b0;
    evt_valid = '0;
    evt_data = '0;
    drn_valid = '0;
    drn_addr = '0;
    drn_half = 1'b0;
    rsp_ready = 1'b0;

    case (test_name)
      "workload": max_edges = 12000;
      "random": max_edges = 16000;
      "latency": max_edges = 6000;
      "reset": max_edges = 12000;
      "config": max_edges = 24000;
      "saturation": max_edges = 8000;
      "drains": max_edges = 20000;
      "oneword": max_edges = 16000;
      "contention": max_edges = 40000;
      default: max_edges = 1000;
    endcase
    $display("run %s seed %0d, clock period %0.3f ns", test_name, seed, period_ns);

    running = 1;
    run::start_run();
    case (test_name)
      "workload": run::test_workload();
      "random": run::test_random();
      "latency": run::test_latency();
      "reset": run::test_reset();
      "config": run::test_config();
      "saturation": run::test_saturation();
      "drains": run::test_drains();
      "oneword": run::test_oneword();
      "contention": run::test_contention();
      default: begin
        run::fail($sformatf("unknown run %s", test_name));
        run::finish_verdict();
      end
    endcase
  end

endmodule
