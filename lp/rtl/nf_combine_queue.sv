// Landing combining queue
module nf_combine_queue
  import nf_pkg::*;
#(
  parameter int QUEUE_ENTRIES = 32
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,
  input  logic                   enable,
  input  logic                   hold,
  input  logic [BANKS-1:0]       head_valid,
  input  operation_t [BANKS-1:0] head_op,
  output logic                   pop,
  output logic                   issue_valid,
  output logic [8:0]             issue_addr,
  output logic [17:0]            issue_even,
  output logic [17:0]            issue_odd,
  output logic [1:0]             pending,
  output logic                   busy
);

  localparam int LANES = BANKS;
  localparam int SLOT_BITS = $clog2(QUEUE_ENTRIES);
  localparam int USED_BITS = $clog2(QUEUE_ENTRIES + 1);
  localparam logic [2:0] FULL_COUNT = 3'd4;

  // lane heads
  logic [LANES-1:0][8:0]       lane_addr;
  logic [LANES-1:0][17:0]      lane_even;
  logic [LANES-1:0][17:0]      lane_odd;
  logic [LANES-1:0][LANES-1:0] same;
  logic [LANES-1:0]            leader;
  logic [LANES-1:0][17:0]      sum_even;
  logic [LANES-1:0][17:0]      sum_odd;
  logic [LANES-1:0][2:0]       sum_count;

  // combine stage
  logic [LANES-1:0]       group_valid;
  logic [LANES-1:0][8:0]  group_addr;
  logic [LANES-1:0][17:0] group_even;
  logic [LANES-1:0][17:0] group_odd;
  logic [LANES-1:0][2:0]  group_count;
  logic [LANES-1:0]       lane_gclk;
  logic                   stage_empty;
  logic                   room;
  logic                   move;

  // queue
  logic [QUEUE_ENTRIES-1:0] entry_valid;
  logic [8:0]               entry_addr  [QUEUE_ENTRIES];
  logic [17:0]              entry_even  [QUEUE_ENTRIES];
  logic [17:0]              entry_odd   [QUEUE_ENTRIES];
  logic [2:0]               entry_count [QUEUE_ENTRIES];
  logic [SLOT_BITS-1:0]     head;
  logic [SLOT_BITS-1:0]     tail;
  logic [USED_BITS-1:0]     used;
  logic [USED_BITS-1:0]     used_next;
  logic [QUEUE_ENTRIES-1:0] head_select;
  logic [QUEUE_ENTRIES-1:0] tail_select;
  logic [QUEUE_ENTRIES-1:0] issue_slot;

  // issue and allocation
  logic                                queue_issue;
  logic                                direct_issue;
  logic [LANES-1:0]                    direct_pick;
  logic [LANES-1:0][QUEUE_ENTRIES-1:0] hit;
  logic [LANES-1:0][QUEUE_ENTRIES-1:0] close;
  logic [LANES-1:0]                    hit_any;
  logic [LANES-1:0]                    alloc;
  logic [LANES-1:0][1:0]               rank;
  logic [2:0]                          alloc_total;
  logic [3:0][LANES-1:0]               slot_group;

  function automatic logic [SLOT_BITS-1:0] wrap(logic [SLOT_BITS:0] slot);
    if (slot >= (SLOT_BITS + 1)'(QUEUE_ENTRIES)) begin
      slot = slot - (SLOT_BITS + 1)'(QUEUE_ENTRIES);
    end
    return slot[SLOT_BITS-1:0];
  endfunction

  // Apply the masks and widen the increments
  for (genvar j = 0; j < LANES; j++) begin : g_lane
    assign lane_addr[j] = {head_op[j].half, head_op[j].word};
    assign lane_even[j] = head_op[j].mask[0] ? 18'd0 : {{2{head_op[j].increment[15]}}, head_op[j].increment};
    assign lane_odd[j]  = head_op[j].mask[1] ? 18'd0 : {{2{head_op[j].increment[15]}}, head_op[j].increment};
  end

  // Combine lane heads on one word into the group of the lowest lane
  always_comb begin
    for (int j = 0; j < LANES; j++) begin
      for (int k = 0; k < LANES; k++) begin
        same[j][k] = (k > j) & head_valid[j] & head_valid[k] & (lane_addr[j] == lane_addr[k]);
      end
    end

    for (int j = 0; j < LANES; j++) begin
      leader[j] = head_valid[j];
      for (int k = 0; k < j; k++) begin
        leader[j] = leader[j] & ~same[k][j];
      end
    end

    for (int j = 0; j < LANES; j++) begin
      sum_even[j]  = lane_even[j];
      sum_odd[j]   = lane_odd[j];
      sum_count[j] = 3'd1;
      for (int k = j + 1; k < LANES; k++) begin
        sum_even[j]  = sum_even[j] + (same[j][k] ? lane_even[k] : 18'd0);
        sum_odd[j]   = sum_odd[j] + (same[j][k] ? lane_odd[k] : 18'd0);
        sum_count[j] = sum_count[j] + 3'(same[j][k]);
      end
    end
  end

  // Issue the oldest entry, or the lowest stage group when the queue is empty
  assign stage_empty  = ~|group_valid;
  assign queue_issue  = ~hold & (used != '0);
  assign direct_issue = ~hold & (used == '0) & ~stage_empty;
  assign direct_pick  = group_valid & (~group_valid + 4'd1);

  // Move the stage into the queue only while four more entries fit, whatever
  // this cycle issues. The flag is registered to keep the occupancy count
  // off the paths into the entries.
  assign move = ~stage_empty & room;
  assign pop  = enable & (stage_empty | move);

  // Load each lane's group only when that lane has a head. A lane without
  // one makes no group, so its registers are never read while stale.
  for (genvar j = 0; j < LANES; j++) begin : g_group
    nf_clock_gate u_gate (
      .clk     (clk),
      .enable  (pop & head_valid[j]),
      .scan_en (scan_en),
      .gclk    (lane_gclk[j])
    );

    always_ff @(posedge lane_gclk[j]) begin
      group_addr[j]  <= lane_addr[j];
      group_even[j]  <= sum_even[j];
      group_odd[j]   <= sum_odd[j];
      group_count[j] <= sum_count[j];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      group_valid <= '0;
    end else if (pop) begin
      group_valid <= leader;
    end else if (move) begin
      group_valid <= '0;
    end
  end

  // Decode the ring pointers
  always_comb begin
    for (int i = 0; i < QUEUE_ENTRIES; i++) begin
      head_select[i] = (head == SLOT_BITS'(i));
      tail_select[i] = (tail == SLOT_BITS'(i));
    end
  end

  assign issue_slot = head_select & {QUEUE_ENTRIES{queue_issue}};

  // Match stage groups against waiting entries. The stage move gates only
  // the load of an entry, which keeps it off the path into the adders.
  for (genvar i = 0; i < QUEUE_ENTRIES; i++) begin : g_match
    for (genvar g = 0; g < LANES; g++) begin : g_group
      logic match;
      logic fits;

      assign match = group_valid[g] & entry_valid[i] & ~issue_slot[i] & (entry_addr[i] == group_addr[g]);
      assign fits  = (4'(entry_count[i]) + 4'(group_count[g])) <= 4'(FULL_COUNT);

      assign hit[g][i]   = match & fits;
      assign close[g][i] = match & ~fits;
    end
  end

  // Allocate entries in lane order behind the tail
  always_comb begin
    for (int g = 0; g < LANES; g++) begin
      hit_any[g] = |hit[g];
      alloc[g]   = move & group_valid[g] & ~(direct_issue & direct_pick[g]) & ~hit_any[g];
    end

    alloc_total = 3'd0;
    for (int g = 0; g < LANES; g++) begin
      rank[g]     = alloc_total[1:0];
      alloc_total = alloc_total + 3'(alloc[g]);
    end

    for (int k = 0; k < 4; k++) begin
      for (int g = 0; g < LANES; g++) begin
        slot_group[k][g] = alloc[g] & (rank[g] == 2'(k));
      end
    end
  end

  // Update each entry
  for (genvar i = 0; i < QUEUE_ENTRIES; i++) begin : g_entry
    logic [3:0]       offset;
    logic [LANES-1:0] take;
    logic             live;
    logic             fresh;
    logic             grow;
    logic             closing;
    logic [8:0]       add_addr;
    logic [17:0]      add_even;
    logic [17:0]      add_odd;
    logic [2:0]       add_count;
    logic             gclk;
    logic [8:0]       addr;
    logic [17:0]      even;
    logic [17:0]      odd;
    logic [2:0]       count;

    // Find how far this slot lies past the tail
    for (genvar k = 0; k < 4; k++) begin : g_offset
      assign offset[k] = tail_select[(i - k + QUEUE_ENTRIES) % QUEUE_ENTRIES];
    end

    // A slot that is free or issuing now starts from zero
    assign live = entry_valid[i] & ~issue_slot[i];

    always_comb begin
      fresh     = 1'b0;
      grow      = 1'b0;
      closing   = 1'b0;
      add_addr  = '0;
      add_even  = '0;
      add_odd   = '0;
      add_count = '0;
      for (int g = 0; g < LANES; g++) begin
        take[g] = |(offset & {slot_group[3][g], slot_group[2][g], slot_group[1][g], slot_group[0][g]});
        fresh   = fresh | take[g];
        grow    = grow | hit[g][i];
        closing = closing | close[g][i];
        if (take[g] | hit[g][i] | close[g][i]) begin
          add_addr = add_addr | group_addr[g];
        end
        if (take[g] | hit[g][i]) begin
          add_even  = add_even | group_even[g];
          add_odd   = add_odd | group_odd[g];
          add_count = add_count | group_count[g];
        end
      end
    end

    nf_clock_gate u_gate (
      .clk     (clk),
      .enable  (fresh | (move & (grow | closing))),
      .scan_en (scan_en),
      .gclk    (gclk)
    );

    // Close a full entry to further operations
    always_ff @(posedge gclk) begin
      addr  <= add_addr;
      even  <= (live ? even : 18'd0) + add_even;
      odd   <= (live ? odd : 18'd0) + add_odd;
      count <= closing ? FULL_COUNT : (live ? count : 3'd0) + add_count;
    end

    assign entry_addr[i]  = addr;
    assign entry_even[i]  = even;
    assign entry_odd[i]   = odd;
    assign entry_count[i] = count;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        entry_valid[i] <= 1'b0;
      end else begin
        entry_valid[i] <= fresh | (entry_valid[i] & ~issue_slot[i]);
      end
    end
  end

  // Advance the ring
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head <= '0;
      tail <= '0;
      used <= '0;
      room <= 1'b1;
    end else begin
      if (queue_issue) begin
        head <= wrap((SLOT_BITS + 1)'(head) + 1'b1);
      end
      tail <= wrap((SLOT_BITS + 1)'(tail) + (SLOT_BITS + 1)'(alloc_total));
      used <= used_next;
      room <= (USED_BITS + 1)'(used_next) + (USED_BITS + 1)'(LANES) <= (USED_BITS + 1)'(QUEUE_ENTRIES);
    end
  end

  assign used_next = used + USED_BITS'(alloc_total) - USED_BITS'(queue_issue);

  // Select the issued entry or group
  assign issue_valid = queue_issue | direct_issue;

  always_comb begin
    issue_addr = '0;
    issue_even = '0;
    issue_odd  = '0;
    if (used != '0) begin
      for (int i = 0; i < QUEUE_ENTRIES; i++) begin
        if (head_select[i]) begin
          issue_addr = issue_addr | entry_addr[i];
          issue_even = issue_even | entry_even[i];
          issue_odd  = issue_odd | entry_odd[i];
        end
      end
    end else begin
      for (int g = 0; g < LANES; g++) begin
        if (direct_pick[g]) begin
          issue_addr = issue_addr | group_addr[g];
          issue_even = issue_even | group_even[g];
          issue_odd  = issue_odd | group_odd[g];
        end
      end
    end
  end

  // Flag work held in the stage or the ring. A low room flag with an empty
  // ring cannot be reached, and is included so that the flag holds only in
  // states where it would not change.
  assign busy = ~stage_empty | (used != '0) | ~room;

  // Report the halves held
  always_comb begin
    pending = 2'b00;
    for (int g = 0; g < LANES; g++) begin
      if (group_valid[g]) begin
        pending[group_addr[g][8]] = 1'b1;
      end
    end
    for (int i = 0; i < QUEUE_ENTRIES; i++) begin
      if (entry_valid[i]) begin
        pending[entry_addr[i][8]] = 1'b1;
      end
    end
  end

endmodule
