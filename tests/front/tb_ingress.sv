// Ingress buffer testbench
module tb_ingress;

  `include "tb_common.svh"

  logic clk = 1'b0;
  logic rst_n = 1'b1;

  always #5 clk = ~clk;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // Port 0 carries configuration, port 1 drops it
  logic             enable = 1'b0;
  logic [1:0]       evt_valid = '0;
  logic [1:0]       evt_ready;
  logic [1:0][15:0] evt_data = '0;
  logic [1:0]       spike_valid;
  logic [1:0][10:0] spike_axon;
  logic [1:0]       spike_parity;
  logic [1:0]       spike_grant;
  logic [1:0]       spike_accepted;
  logic [1:0]       cfg_valid;
  logic [1:0][15:0] cfg_word;
  logic [1:0]       cfg_ready;
  logic [1:0]       stray_config;
  logic [1:0][1:0]  pending;

  for (genvar p = 0; p < 2; p++) begin : g_port
    nf_ingress #(
      .CONFIG_PORT (p == 0)
    ) dut (
      .clk            (clk),
      .rst_n          (rst_n),
      .scan_en        (1'b0),
      .enable         (enable),
      .evt_valid      (evt_valid[p]),
      .evt_ready      (evt_ready[p]),
      .evt_data       (evt_data[p]),
      .spike_valid    (spike_valid[p]),
      .spike_axon     (spike_axon[p]),
      .spike_parity   (spike_parity[p]),
      .spike_grant    (spike_grant[p]),
      .spike_accepted (spike_accepted[p]),
      .cfg_valid      (cfg_valid[p]),
      .cfg_word       (cfg_word[p]),
      .cfg_ready      (cfg_ready[p]),
      .stray_config   (stray_config[p]),
      .pending        (pending[p])
    );
  end

  logic [15:0] sent [2][$];
  logic [15:0] held [2][$];
  int          accepted_spikes [2] = '{0, 0};
  int          pulses_seen [2] = '{0, 0};
  int          strays_expected [2] = '{0, 0};
  int          strays_seen [2] = '{0, 0};
  int          accept_cycles [2][$];
  int          valid_percent = 100;
  int          grant_percent = 100;
  int          ready_percent = 100;
  logic [1:0]  grant_random = '1;
  logic [1:0]  word_taken = '0;

  // Grant like the bank switch, from the offered head
  assign spike_grant = spike_valid & grant_random;

  // Check and model at every edge, then drive the inputs just after it
  always @(posedge clk) begin
    for (int p = 0; p < 2; p++) begin
      if (!enable) begin
        `CHECK(!evt_ready[p], "evt_ready high while not enabled")
      end
      if (rst_n) begin
        int want_pending[2];
        want_pending = '{0, 0};
        foreach (held[p][k]) begin
          if (!held[p][k][15]) want_pending[held[p][k][14]]++;
        end
        `CHECK(pending[p][0] == (want_pending[0] > 0), $sformatf("port %0d pending[0]", p))
        `CHECK(pending[p][1] == (want_pending[1] > 0), $sformatf("port %0d pending[1]", p))
        if (spike_accepted[p]) pulses_seen[p]++;
        if (stray_config[p]) strays_seen[p]++;

        // Leave in order
        if (spike_valid[p] && spike_grant[p]) begin
          logic [15:0] want;
          want = held[p].pop_front();
          `CHECK(!want[15] && spike_axon[p] == want[10:0] && spike_parity[p] == want[14],
                 $sformatf("port %0d spike %04h, expected %04h", p, {1'b0, spike_parity[p], 3'b000, spike_axon[p]}, want))
        end
        else if (cfg_valid[p] && cfg_ready[p]) begin
          logic [15:0] want;
          want = held[p].pop_front();
          `CHECK(p == 0, "configuration offered on port 1")
          `CHECK(cfg_word[p] == want, $sformatf("port %0d configuration %04h, expected %04h", p, cfg_word[p], want))
        end
        else if (p == 1 && held[p].size() > 0 && held[p][0][15]) begin
          void'(held[p].pop_front());
          strays_expected[p]++;
        end
        `CHECK(!(spike_valid[p] && cfg_valid[p]), "spike and configuration offered together")

        // Enter
        word_taken[p] = evt_valid[p] && evt_ready[p];
        if (word_taken[p]) begin
          held[p].push_back(evt_data[p]);
          accept_cycles[p].push_back(cycle);
          if (!evt_data[p][15]) accepted_spikes[p]++;
          void'(sent[p].pop_front());
        end
        `CHECK(held[p].size() <= 2, "more than two words held")
      end
    end

    #1;
    for (int p = 0; p < 2; p++) begin
      // Keep a word offered until it is taken
      evt_valid[p] = (sent[p].size() > 0) && ((evt_valid[p] && !word_taken[p]) || ($urandom_range(99) < valid_percent));
      if (sent[p].size() > 0) evt_data[p] = sent[p][0];
      grant_random[p] = ($urandom_range(99) < grant_percent);
      cfg_ready[p]    = ($urandom_range(99) < ready_percent);
    end
  end

  task automatic wait_done(input int limit);
    int waited;
    waited = 0;
    while ((sent[0].size() + sent[1].size() + held[0].size() + held[1].size() > 0) && waited < limit) begin
      @(posedge clk);
      waited++;
    end
    repeat (3) @(posedge clk);
    for (int p = 0; p < 2; p++) begin
      `CHECK(sent[p].size() == 0 && held[p].size() == 0, $sformatf("port %0d kept words", p))
      `CHECK(pulses_seen[p] == accepted_spikes[p], $sformatf("port %0d %0d spike pulses for %0d spikes", p, pulses_seen[p], accepted_spikes[p]))
      `CHECK(strays_seen[p] == strays_expected[p], $sformatf("port %0d %0d stray pulses, expected %0d", p, strays_seen[p], strays_expected[p]))
    end
  endtask

  function automatic logic [15:0] random_word(input int config_percent);
    if ($urandom_range(99) < config_percent) return {1'b1, 15'($urandom)};
    return {1'b0, 1'($urandom), 3'b000, 11'($urandom)};
  endfunction

  function automatic bit consecutive(input int p, input int count);
    if (accept_cycles[p].size() < count) return 0;
    for (int k = 1; k < count; k++) begin
      if (accept_cycles[p][k] != accept_cycles[p][k - 1] + 1) return 0;
    end
    return 1;
  endfunction

  initial begin
    $display("tb_ingress");
    #2;
    rst_n = 1'b0;
    repeat (3) @(posedge clk);
    #1;
    rst_n = 1'b1;

    begin_case("no word taken while not enabled");
    for (int p = 0; p < 2; p++) sent[p].push_back(random_word(0));
    repeat (10) @(posedge clk);
    `CHECK(sent[0].size() == 1 && sent[1].size() == 1, "word taken while not enabled")
    #1;
    enable = 1'b1;
    wait_done(100);
    end_case();

    begin_case("one spike a cycle when always granted");
    for (int p = 0; p < 2; p++) begin
      accept_cycles[p].delete();
      for (int k = 0; k < 50; k++) sent[p].push_back(random_word(0));
    end
    wait_done(200);
    `CHECK(consecutive(0, 50) && consecutive(1, 50), "port did not take a word every cycle")
    end_case();

    begin_case("configuration words on port 0 and dropped on port 1");
    for (int p = 0; p < 2; p++) begin
      for (int k = 0; k < 200; k++) sent[p].push_back(random_word(50));
    end
    wait_done(2000);
    end_case();

    begin_case("random valid, grant and cfg_ready keep order");
    valid_percent = 50;
    grant_percent = 40;
    ready_percent = 30;
    for (int p = 0; p < 2; p++) begin
      for (int k = 0; k < 1000; k++) sent[p].push_back(random_word(30));
    end
    wait_done(20000);
    end_case();

    begin_case("full buffer holds evt_ready low");
    valid_percent = 100;
    grant_percent = 0;
    ready_percent = 0;
    for (int p = 0; p < 2; p++) begin
      for (int k = 0; k < 5; k++) sent[p].push_back(random_word(0));
    end
    repeat (10) @(posedge clk);
    `CHECK(evt_ready == 2'b00, "evt_ready high with two words held")
    `CHECK(sent[0].size() == 3 && sent[1].size() == 3, "buffer took more than two words")
    grant_percent = 100;
    wait_done(100);
    end_case();

    finish_bench("tb_ingress");
  end

endmodule
