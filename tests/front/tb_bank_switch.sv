// Bank switch testbench
module tb_bank_switch;
  import nf_pkg::*;

  `include "tb_common.svh"

  logic clk = 1'b0;
  logic rst_n = 1'b1;

  always #5 clk = ~clk;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  logic                   hold = 1'b0;
  logic [PORTS-1:0]       req_valid = '0;
  logic [PORTS-1:0][10:0] req_axon = '0;
  logic [PORTS-1:0]       req_parity = '0;
  logic [PORTS-1:0]       grant;
  logic [BANKS-1:0]       out_valid;
  logic [BANKS-1:0][8:0]  out_entry;
  logic [BANKS-1:0]       out_parity;
  logic [BANKS-1:0]       out_ready = '1;
  logic                   idle;
  logic [1:0]             pending;

  nf_bank_switch dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (1'b0),
    .hold       (hold),
    .req_valid  (req_valid),
    .req_axon   (req_axon),
    .req_parity (req_parity),
    .grant      (grant),
    .out_valid  (out_valid),
    .out_entry  (out_entry),
    .out_parity (out_parity),
    .out_ready  (out_ready),
    .idle       (idle),
    .pending    (pending)
  );

  typedef struct {
    logic [8:0] entry;
    logic       parity;
  } item_t;

  logic [11:0] port_queue [PORTS][$];
  item_t       bank_expected [BANKS][$];
  int          grant_order [BANKS][$];
  int          ready_percent = 100;
  int          hold_percent = 0;
  int          request_percent = 100;
  int          grants_total = 0;
  logic [PORTS-1:0] granted_now = '0;

  // Check and model at every edge, then drive the inputs just after it
  always @(posedge clk) begin
    if (rst_n) begin
      int in_flight[2];
      int held;
      in_flight = '{0, 0};
      held = 0;
      for (int j = 0; j < BANKS; j++) begin
        if (bank_expected[j].size() > 0) begin
          in_flight[bank_expected[j][0].parity]++;
          held++;
        end
        `CHECK(out_valid[j] == (bank_expected[j].size() > 0), $sformatf("bank %0d out_valid %0d", j, out_valid[j]))
      end
      `CHECK(pending[0] == (in_flight[0] > 0) && pending[1] == (in_flight[1] > 0), "pending does not match the output registers")
      `CHECK(idle == (held == 0), "idle does not match the output registers")

      // Take from the output registers
      for (int j = 0; j < BANKS; j++) begin
        if (out_valid[j] && out_ready[j] && bank_expected[j].size() > 0) begin
          item_t want;
          want = bank_expected[j].pop_front();
          `CHECK(out_entry[j] == want.entry && out_parity[j] == want.parity,
                 $sformatf("bank %0d entry %0d parity %0d, expected %0d %0d", j, out_entry[j], out_parity[j], want.entry, want.parity))
        end
      end

      // Grant rules
      `CHECK((grant & ~req_valid) == '0, "grant without a request")
      if (hold) begin
        `CHECK(grant == '0, "grant while hold is high")
      end
      for (int j = 0; j < BANKS; j++) begin
        int count;
        count = 0;
        for (int i = 0; i < PORTS; i++) begin
          if (grant[i] && req_axon[i][1:0] == 2'(j)) begin
            item_t item;
            count++;
            item.entry  = req_axon[i][10:2];
            item.parity = req_parity[i];
            bank_expected[j].push_back(item);
            grant_order[j].push_back(i);
            grants_total++;
          end
        end
        `CHECK(count <= 1, $sformatf("bank %0d granted %0d ports", j, count))
        if (out_valid[j] && !out_ready[j]) begin
          `CHECK(count == 0, $sformatf("bank %0d granted into a full register", j))
        end
        `CHECK(bank_expected[j].size() <= 1, $sformatf("bank %0d holds more than one spike", j))
      end
    end
    granted_now = grant;

    #1;
    for (int i = 0; i < PORTS; i++) begin
      if (granted_now[i]) void'(port_queue[i].pop_front());
      if (port_queue[i].size() > 0 && (req_valid[i] && !granted_now[i] || $urandom_range(99) < request_percent)) begin
        req_valid[i]  = 1'b1;
        req_axon[i]   = port_queue[i][0][10:0];
        req_parity[i] = port_queue[i][0][11];
      end else begin
        req_valid[i] = 1'b0;
      end
    end
    for (int j = 0; j < BANKS; j++) out_ready[j] = ($urandom_range(99) < ready_percent);
    hold = ($urandom_range(99) < hold_percent);
  end

  task automatic wait_done(input int limit);
    int waited;
    int left;
    waited = 0;
    forever begin
      left = 0;
      for (int i = 0; i < PORTS; i++) left += port_queue[i].size();
      for (int j = 0; j < BANKS; j++) left += bank_expected[j].size();
      if (left == 0 || waited >= limit) break;
      @(posedge clk);
      waited++;
    end
    repeat (3) @(posedge clk);
    `CHECK(left == 0, $sformatf("%0d spikes left", left))
    `CHECK(idle, "bank switch not idle at the end")
  endtask

  task automatic clear_order();
    for (int j = 0; j < BANKS; j++) grant_order[j].delete();
  endtask

  initial begin
    $display("tb_bank_switch");
    #2;
    rst_n = 1'b0;
    repeat (3) @(posedge clk);
    #1;
    rst_n = 1'b1;

    begin_case("every port on bank 0 rotates through all sixteen");
    clear_order();
    for (int i = 0; i < PORTS; i++) begin
      for (int k = 0; k < 4; k++) port_queue[i].push_back({1'($urandom), 9'($urandom), 2'd0});
    end
    wait_done(200);
    `CHECK(grant_order[0].size() == 64, $sformatf("%0d grants", grant_order[0].size()))
    for (int k = 1; k < grant_order[0].size(); k++) begin
      `CHECK(grant_order[0][k] == (grant_order[0][k - 1] + 1) % PORTS, $sformatf("grant %0d went to port %0d after port %0d", k, grant_order[0][k], grant_order[0][k - 1]))
    end
    end_case();

    begin_case("three ports share bank 2 in turn");
    clear_order();
    for (int k = 0; k < 6; k++) begin
      port_queue[3].push_back({1'b0, 9'(k), 2'd2});
      port_queue[7].push_back({1'b1, 9'(k), 2'd2});
      port_queue[12].push_back({1'b0, 9'(k), 2'd2});
    end
    wait_done(200);
    for (int k = 3; k < grant_order[2].size(); k++) begin
      `CHECK(grant_order[2][k] == grant_order[2][k - 3], "three requesters not served in rotation")
    end
    end_case();

    begin_case("four banks grant in the same cycle");
    clear_order();
    for (int i = 0; i < PORTS; i++) begin
      for (int k = 0; k < 8; k++) port_queue[i].push_back({1'($urandom), 9'($urandom), 2'(i)});
    end
    begin
      int start;
      start = cycle;
      wait_done(200);
      `CHECK(grant_order[0].size() == 32 && grant_order[3].size() == 32, "grants missing")
      `CHECK(cycle - start <= 40, $sformatf("128 spikes over four banks took %0d cycles", cycle - start))
    end
    end_case();

    begin_case("hold stops every grant");
    hold_percent = 100;
    for (int i = 0; i < PORTS; i++) port_queue[i].push_back({1'($urandom), 11'($urandom)});
    repeat (20) @(posedge clk);
    `CHECK(grants_total > 0, "no grants before the case")
    begin
      int left;
      left = 0;
      for (int i = 0; i < PORTS; i++) left += port_queue[i].size();
      `CHECK(left == PORTS, "spikes granted under hold")
    end
    hold_percent = 0;
    wait_done(200);
    end_case();

    begin_case("random requests, back pressure and hold");
    ready_percent = 50;
    hold_percent = 10;
    request_percent = 60;
    for (int i = 0; i < PORTS; i++) begin
      for (int k = 0; k < 200; k++) port_queue[i].push_back({1'($urandom), 11'($urandom)});
    end
    wait_done(50000);
    end_case();

    finish_bench("tb_bank_switch");
  end

endmodule
