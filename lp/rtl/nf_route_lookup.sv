// Routing bank lookup
module nf_route_lookup
  import nf_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        spike_valid,
  input  logic [8:0]  spike_entry,
  input  logic        spike_parity,
  output logic        spike_ready,
  output logic        desc_valid,
  output descriptor_t desc,
  output logic        desc_parity,
  input  logic        desc_ready,
  input  logic        cfg_write,
  input  logic [8:0]  cfg_entry,
  input  descriptor_t cfg_desc,
  output logic        walk_error,
  output logic        idle,
  output logic [1:0]  pending
);

  logic        waiting_valid;
  logic [8:0]  waiting_entry;
  logic        waiting_parity;
  logic        write_pending;
  logic        dout_valid;
  logic        walk_parity;
  logic [8:0]  walk_count;
  logic        walk_full;
  logic [63:0] din;
  logic [DESCRIPTOR_BITS-1:0] dout;
  logic [63-DESCRIPTOR_BITS:0] dout_unused;
  descriptor_t dout_desc;

  logic        take;
  logic        room;
  logic        move;
  logic        dout_free;
  logic        walk_open;
  logic        chain;
  logic        head_ok;
  logic        read_chain;
  logic        read_head;
  logic        park;
  logic [8:0]  head_entry;
  logic        head_parity;
  logic [8:0]  sram_addr;
  logic        sram_men;
  logic        sram_ren;
  logic        sram_wen;

  assign dout_desc = descriptor_t'(dout);

  // Take a spike while nothing is parked and no write waits
  assign spike_ready = !waiting_valid && !write_pending;
  assign take        = spike_valid && spike_ready;

  // Move the descriptor at the SRAM outputs when the output register has room
  assign room      = !desc_valid || desc_ready;
  assign move      = dout_valid && room;
  assign dout_free = !dout_valid || room;

  // Follow the chain straight from the SRAM outputs
  assign walk_full  = (walk_count == 9'd511);
  assign walk_open  = dout_valid && !walk_full;
  assign chain      = walk_open && !dout_desc.last;
  assign read_chain = chain && room;

  // Read a new head once the walk has ended and its last descriptor moves
  assign head_ok   = dout_free && !write_pending && (waiting_valid || take);
  assign read_head = head_ok && !chain;
  assign park      = take && !read_head;

  // A configuration write also takes its address from the parked entry
  assign head_entry  = (waiting_valid || write_pending) ? waiting_entry : spike_entry;
  assign head_parity = waiting_valid ? waiting_parity : spike_parity;

  // Drive the routing SRAM. The read enable never waits for last, because
  // the SRAM outputs leave too little time before the enable setup. A walk
  // that ends with no head waiting therefore reads its next entry once, and
  // that result is ignored. Only the address select sees last.
  assign sram_addr = chain ? dout_desc.next : head_entry;
  assign sram_ren  = (walk_open && room) || (head_ok && !walk_open);
  assign sram_wen  = write_pending;
  assign sram_men  = sram_ren || sram_wen;

  nf_sram_route u_sram (
    .clk  (clk),
    .men  (sram_men),
    .wen  (sram_wen),
    .ren  (sram_ren),
    .addr (sram_addr),
    .din  (din),
    .dout ({dout_unused, dout})
  );

  // Park a spike, or the entry of a configuration write
  logic waiting_gclk;

  nf_clock_gate u_waiting_gate (
    .clk     (clk),
    .enable  (park || cfg_write),
    .scan_en (scan_en),
    .gclk    (waiting_gclk)
  );

  // Hold address and data without reset, so that a reset never cuts a write short
  always_ff @(posedge waiting_gclk) begin
    waiting_entry  <= cfg_write ? cfg_entry : spike_entry;
    waiting_parity <= spike_parity;
  end

  logic din_gclk;

  nf_clock_gate u_din_gate (
    .clk     (clk),
    .enable  (cfg_write),
    .scan_en (scan_en),
    .gclk    (din_gclk)
  );

  always_ff @(posedge din_gclk) begin
    din <= {{(64 - DESCRIPTOR_BITS){1'b0}}, cfg_desc};
  end

  // Track the walk of the descriptor at the SRAM outputs
  logic walk_gclk;

  nf_clock_gate u_walk_gate (
    .clk     (clk),
    .enable  (sram_ren),
    .scan_en (scan_en),
    .gclk    (walk_gclk)
  );

  always_ff @(posedge walk_gclk or negedge rst_n) begin
    if (!rst_n) begin
      walk_count  <= '0;
      walk_parity <= 1'b0;
    end else if (read_head) begin
      walk_count  <= '0;
      walk_parity <= head_parity;
    end else begin
      walk_count  <= walk_count + 1'b1;
    end
  end

  // Register the descriptor from the SRAM outputs
  logic desc_gclk;

  nf_clock_gate u_desc_gate (
    .clk     (clk),
    .enable  (move),
    .scan_en (scan_en),
    .gclk    (desc_gclk)
  );

  always_ff @(posedge desc_gclk) begin
    desc        <= dout_desc;
    desc_parity <= walk_parity;
  end

  // Update control state
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      waiting_valid <= 1'b0;
      write_pending <= 1'b0;
      dout_valid    <= 1'b0;
      desc_valid    <= 1'b0;
      walk_error    <= 1'b0;
    end else begin
      waiting_valid <= park || (waiting_valid && !read_head);
      write_pending <= cfg_write;
      dout_valid    <= read_head || read_chain || (dout_valid && !move);
      desc_valid    <= move || (desc_valid && !desc_ready);
      walk_error    <= move && walk_full && !dout_desc.last;
    end
  end

  // Report held spikes and descriptors
  assign idle = !waiting_valid && !write_pending && !dout_valid && !desc_valid;

  logic [1:0] waiting_pending;
  logic [1:0] walk_pending;
  logic [1:0] desc_pending;

  assign waiting_pending = {waiting_valid && waiting_parity, waiting_valid && !waiting_parity};
  assign walk_pending    = {dout_valid && walk_parity, dout_valid && !walk_parity};
  assign desc_pending    = {desc_valid && desc_parity, desc_valid && !desc_parity};
  assign pending         = waiting_pending | walk_pending | desc_pending;

endmodule
