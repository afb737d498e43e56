// Atomic cache top
module atomic_cache
  import atc_pkg::*;
(
  input  logic                   core_clk,
  input  logic                   core_rst_n,
  input  logic                   fabric_clk,
  input  logic                   fabric_rst_n,

  input  logic                   lsu0_req_valid,
  output logic                   lsu0_req_ready,
  input  logic [ADDR_W-1:0]      lsu0_req_addr,
  input  logic [DATA_W-1:0]      lsu0_req_operand,
  input  logic [OPCODE_W-1:0]    lsu0_req_opcode,
  input  logic [MASK_W-1:0]      lsu0_req_mask,
  input  logic [SCOPE_W-1:0]     lsu0_req_scope,
  input  logic [REQ_TAG_W-1:0]   lsu0_req_tag,

  output logic                   lsu0_rsp_valid,
  input  logic                   lsu0_rsp_ready,
  output logic [DATA_W-1:0]      lsu0_rsp_data,
  output logic [REQ_TAG_W-1:0]   lsu0_rsp_tag,
  output logic [STATUS_W-1:0]    lsu0_rsp_status,

  input  logic                   lsu1_req_valid,
  output logic                   lsu1_req_ready,
  input  logic [ADDR_W-1:0]      lsu1_req_addr,
  input  logic [DATA_W-1:0]      lsu1_req_operand,
  input  logic [OPCODE_W-1:0]    lsu1_req_opcode,
  input  logic [MASK_W-1:0]      lsu1_req_mask,
  input  logic [SCOPE_W-1:0]     lsu1_req_scope,
  input  logic [REQ_TAG_W-1:0]   lsu1_req_tag,

  output logic                   lsu1_rsp_valid,
  input  logic                   lsu1_rsp_ready,
  output logic [DATA_W-1:0]      lsu1_rsp_data,
  output logic [REQ_TAG_W-1:0]   lsu1_rsp_tag,
  output logic [STATUS_W-1:0]    lsu1_rsp_status,

  output logic                   l2_req_valid,
  input  logic                   l2_req_ready,
  output logic [ADDR_W-1:0]      l2_req_addr,
  output logic [DATA_W-1:0]      l2_req_data,
  output logic [L2_OPCODE_W-1:0] l2_req_opcode,
  output logic [MASK_W-1:0]      l2_req_mask,
  output logic [SCOPE_W-1:0]     l2_req_scope,
  output logic [L2_ID_W-1:0]     l2_req_id,

  input  logic                   l2_fill_valid,
  output logic                   l2_fill_ready,
  input  logic [DATA_W-1:0]      l2_fill_data,
  input  logic [L2_ID_W-1:0]     l2_fill_id,
  input  logic [FILL_KIND_W-1:0] l2_fill_kind,
  input  logic                   l2_fill_last,

  input  logic                   ahb_hsel,
  input  logic [11:0]            ahb_haddr,
  input  logic [1:0]             ahb_htrans,
  input  logic                   ahb_hwrite,
  input  logic [2:0]             ahb_hsize,
  input  logic [31:0]            ahb_hwdata,
  input  logic                   ahb_hready,
  output logic [31:0]            ahb_hrdata,
  output logic                   ahb_hreadyout,
  output logic                   ahb_hresp,

  input  logic                   jtag_tck,
  input  logic                   jtag_tms,
  input  logic                   jtag_tdi,
  output logic                   jtag_tdo,
  input  logic                   jtag_trst_n,

  input  logic                   scan_en,
  input  logic                   test_mode,
  input  logic [SCAN_CHAINS-1:0] scan_in,
  output logic [SCAN_CHAINS-1:0] scan_out
);

  localparam int FIELDS_W = DATA_W + OPCODE_W + MASK_W + SCOPE_W + REQ_TAG_W;
  localparam int REQ_IN_W = LINE_ADDR_W + BANK_W + WORD_W + DATA_W + OPCODE_W + MASK_W + SCOPE_W + REQ_TAG_W;
  localparam int QUEUE_W = 1 + LINE_ADDR_W + WORD_W + DATA_W + OPCODE_W + MASK_W + SCOPE_W + REQ_TAG_W;
  localparam int L2_QUEUE_DEPTH = 2;
  localparam int RSP_ENTRY_W = 1 + DATA_W + REQ_TAG_W + STATUS_W;
  localparam int L2_ENTRY_W = LINE_ADDR_W + WORD_W + L2_SLOT_W + DATA_W + L2_OPCODE_W + MASK_W + SCOPE_W;
  localparam int BANK_SCAN_W = BANKS * BANK_SCAN_CHAINS;
  localparam int COLUMNS = BANKS / 2;

  // End each merge chain in the column under the pins of its bus
  localparam int RSP0_END_COLUMN = 1;
  localparam int RSP1_END_COLUMN = 2;
  localparam int L2_END_COLUMN = 3;

  // Control and configuration
  logic                   core_rst_root_n;
  logic                   core_rst_sync_n;
  logic                   full_reset;
  logic                   cfg_valid;
  logic [LEASE_LEN_W-1:0] cfg_lease_len;
  logic [1:0]             cfg_scope_policy;
  logic [1:0]             cfg_gate_allow;
  logic [7:0]             cfg_idle_delay;
  logic [EXPIRY_W-1:0]    lease_now;
  logic                   lease_tick;
  logic                   bist_hold;
  logic                   bist_drained;
  logic                   bist_run;
  logic [BANKS-1:0]       bank_bist_done;
  logic [BIST_FLAGS-1:0]  bank_bist_fail;

  // Reset tree
  logic [COLUMNS-1:0]     column_rst_n;
  logic [BANKS-1:0]       bank_column_rst_n;
  logic [BANKS-1:0]       bank_rst_n;
  logic                   port0_rst_n;
  logic                   port1_rst_n;
  logic                   response0_rst_n;
  logic                   response1_rst_n;
  logic                   l2_rst_n;

  // Clocks
  logic                   block_clk;
  logic                   block_on;
  logic                   block_quiet;
  logic [BANKS-1:0]       bank_clk;
  logic [BANKS-1:0]       bank_on;
  logic [BANKS-1:0]       bank_clocked;
  logic [BANKS-1:0]       bank_need;

  // Activity tree
  logic [COLUMNS-1:0]     column_term;
  logic [COLUMNS-1:0]     column_busy;
  logic [COLUMNS-1:0]     column_live;
  logic                   west_busy;
  logic                   east_busy;
  logic                   west_live;
  logic                   east_live;

  // Port inputs
  logic [1:0]               port_open;
  logic [1:0]               port_head_valid;
  logic [REQ_IN_W-1:0]      port_head [2];
  logic [1:0][BANK_W-1:0]   port_head_bank;
  logic [QUEUE_W-1:0]       port_entry [2];
  logic [1:0]               port_take;
  logic [1:0][BANKS-1:0]    port_accept;
  logic [1:0]               port0_count_next;
  // Only the bank field of the newest port 0 entry is read
  /* verilator lint_off UNUSEDSIGNAL */
  logic [REQ_IN_W-1:0]      port0_newest;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [BANK_W-1:0]        port0_newest_bank;
  logic [1:0]               port1_order_in;
  logic [1:0]               port1_head_order;
  logic [BANK_W-1:0]        port1_partner_bank;
  logic [1:0]               unused_port0_order;
  logic [1:0]               unused_port1_count;
  logic [REQ_IN_W-1:0]      unused_port1_newest;

  // Bank queues
  logic [BANKS-1:0]         queue_room_one;
  logic [BANKS-1:0]         queue_room_two;
  logic [BANKS-1:0]         queue_valid;
  logic [BANKS-1:0]         queue_valid_next;
  logic [QUEUE_W-1:0]       queue_data [BANKS];

  // Bank pins
  logic [BANKS-1:0]         bank_req_ready;
  logic [BANKS-1:0]         bank_req_port;
  logic [LINE_ADDR_W-1:0]   bank_req_line [BANKS];
  logic [WORD_W-1:0]        bank_req_word [BANKS];
  logic [DATA_W-1:0]        bank_req_operand [BANKS];
  logic [OPCODE_W-1:0]      bank_req_opcode [BANKS];
  logic [MASK_W-1:0]        bank_req_mask [BANKS];
  logic [SCOPE_W-1:0]       bank_req_scope [BANKS];
  logic [REQ_TAG_W-1:0]     bank_req_tag [BANKS];
  logic [BANKS-1:0]         bank_rsp_valid;
  logic [BANKS-1:0]         bank_rsp_ready;
  logic [BANKS-1:0]         bank_rsp_port;
  logic [DATA_W-1:0]        bank_rsp_data [BANKS];
  logic [REQ_TAG_W-1:0]     bank_rsp_tag [BANKS];
  logic [STATUS_W-1:0]      bank_rsp_status [BANKS];
  logic [BANKS-1:0]         bank_l2_req_valid;
  logic [BANKS-1:0]         bank_l2_req_ready;
  logic [LINE_ADDR_W-1:0]   bank_l2_req_line [BANKS];
  logic [WORD_W-1:0]        bank_l2_req_word [BANKS];
  logic [DATA_W-1:0]        bank_l2_req_data [BANKS];
  logic [L2_OPCODE_W-1:0]   bank_l2_req_opcode [BANKS];
  logic [MASK_W-1:0]        bank_l2_req_mask [BANKS];
  logic [SCOPE_W-1:0]       bank_l2_req_scope [BANKS];
  logic [L2_SLOT_W-1:0]     bank_l2_req_slot [BANKS];
  logic [BANKS-1:0]         bank_fill_valid;
  logic [BANKS-1:0]         bank_fill_valid_next;
  logic [BANKS-1:0]         bank_fill_ready;
  logic [DATA_W-1:0]        bank_fill_data [COLUMNS];
  logic [L2_SLOT_W-1:0]     bank_fill_slot [COLUMNS];
  logic [FILL_KIND_W-1:0]   bank_fill_kind [COLUMNS];
  logic [COLUMNS-1:0]       bank_fill_last;
  logic [BANKS-1:0]         bank_busy;
  logic [BANKS-1:0]         bank_lease_live;
  logic [BANKS-1:0]         bank_bist_done_pin;
  logic [BIST_FLAGS-1:0]    bank_bist_fail_pin;

  // Column registers on the bank outputs
  logic [BANKS-1:0]         busy_seen;
  logic [BANKS-1:0]         live_seen;
  logic [BANKS-1:0]         rsp_offered;
  logic [BANKS-1:0]         l2_offered;
  logic [BANKS-1:0]         req_ready_seen;
  logic [BANKS-1:0]         req_offered;
  logic [BANKS-1:0]         req_taken;
  logic [BANKS-1:0]         fill_ready_seen;
  logic [BANKS-1:0]         fill_offered;
  logic [BANKS-1:0]         fill_taken;
  logic [BANKS-1:0]         bank_active;

  // Column buffers
  logic [BANKS-1:0]         rsp_head_valid;
  logic [RSP_ENTRY_W-1:0]   rsp_head [BANKS];
  logic [BANKS-1:0]         rsp_head_port;
  logic [DATA_W-1:0]        rsp_head_data [BANKS];
  logic [REQ_TAG_W-1:0]     rsp_head_tag [BANKS];
  logic [STATUS_W-1:0]      rsp_head_status [BANKS];
  logic [BANKS-1:0]         l2_head_valid;
  logic [L2_ENTRY_W-1:0]    l2_head [BANKS];
  logic [LINE_ADDR_W-1:0]   l2_head_line [BANKS];
  logic [WORD_W-1:0]        l2_head_word [BANKS];
  logic [L2_SLOT_W-1:0]     l2_head_slot [BANKS];
  logic [DATA_W-1:0]        l2_head_data [BANKS];
  logic [L2_OPCODE_W-1:0]   l2_head_opcode [BANKS];
  logic [MASK_W-1:0]        l2_head_mask [BANKS];
  logic [SCOPE_W-1:0]       l2_head_scope [BANKS];
  logic [BANKS-1:0]         l2_grant;

  // Response and L2 paths
  logic [BANKS-1:0]         rsp0_grant;
  logic [BANKS-1:0]         rsp1_grant;
  logic                     epoch;
  logic                     draining;
  logic                     outstanding_zero;
  logic                     release_sent;
  logic                     response_sent;
  logic                     fill_last_taken;
  logic                     fill_pending;
  logic                     fill_forward;
  logic [BANKS-1:0]         fill_target;
  logic [DATA_W-1:0]        fill_beat_data;
  logic [L2_SLOT_W-1:0]     fill_beat_slot;
  logic [FILL_KIND_W-1:0]   fill_beat_kind;
  logic                     fill_beat_last;
  logic                     l2_busy;
  logic                     unused;

  // Control, configuration, TAP and BIST sequencer
  atc_control u_control (
    .core_clk(core_clk),
    .fabric_clk(fabric_clk),
    .jtag_tck(jtag_tck),
    .core_rst_n(core_rst_n),
    .fabric_rst_n(fabric_rst_n),
    .jtag_trst_n(jtag_trst_n),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .ahb_hsel(ahb_hsel),
    .ahb_haddr(ahb_haddr),
    .ahb_htrans(ahb_htrans),
    .ahb_hwrite(ahb_hwrite),
    .ahb_hsize(ahb_hsize),
    .ahb_hwdata(ahb_hwdata),
    .ahb_hready(ahb_hready),
    .ahb_hrdata(ahb_hrdata),
    .ahb_hreadyout(ahb_hreadyout),
    .ahb_hresp(ahb_hresp),
    .jtag_tms(jtag_tms),
    .jtag_tdi(jtag_tdi),
    .jtag_tdo(jtag_tdo),
    .core_rst_root_n(core_rst_root_n),
    .core_rst_sync_n(core_rst_sync_n),
    .full_reset(full_reset),
    .cfg_valid(cfg_valid),
    .cfg_lease_len(cfg_lease_len),
    .cfg_scope_policy(cfg_scope_policy),
    .cfg_gate_allow(cfg_gate_allow),
    .cfg_idle_delay(cfg_idle_delay),
    .lease_now(lease_now),
    .lease_tick(lease_tick),
    .bist_hold(bist_hold),
    .bist_drained(bist_drained),
    .bist_run(bist_run),
    .bank_bist_done(bank_bist_done),
    .bank_bist_fail(bank_bist_fail)
  );

  // Repeat the last reset stage under each column, then once more at each bank's pin
  for (genvar c = 0; c < COLUMNS; c++) begin : g_column_reset
    atc_reset_stage u_stage (
      .clk(core_clk),
      .rst_in_n(core_rst_root_n),
      .test_mode(test_mode),
      .rst_n(column_rst_n[c])
    );
  end

  for (genvar b = 0; b < BANKS; b++) begin : g_bank_reset
    assign bank_column_rst_n[b] = column_rst_n[b % COLUMNS];

    atc_reset_stage u_stage (
      .clk(core_clk),
      .rst_in_n(bank_column_rst_n[b]),
      .test_mode(test_mode),
      .rst_n(bank_rst_n[b])
    );
  end

  // Reset each port unit from the column under its pins
  assign port0_rst_n = core_rst_sync_n;
  assign response0_rst_n = column_rst_n[RSP0_END_COLUMN];
  assign port1_rst_n = column_rst_n[1];
  assign response1_rst_n = column_rst_n[RSP1_END_COLUMN];
  assign l2_rst_n = column_rst_n[L2_END_COLUMN];

  // Gather the strip's activity through a register at each column and one for each half of the strip
  assign column_term[0] = bank_need[0] | bank_need[4] | port_head_valid[0];
  assign column_term[1] = bank_need[1] | bank_need[5] | port_head_valid[1] | lsu0_rsp_valid;
  assign column_term[2] = bank_need[2] | bank_need[6] | lsu1_rsp_valid;
  assign column_term[3] = bank_need[3] | bank_need[7] | l2_req_valid | l2_busy | fill_pending | draining;

  for (genvar c = 0; c < COLUMNS; c++) begin : g_column_activity
    always_ff @(posedge core_clk) begin
      if (!column_rst_n[c]) begin
        column_busy[c] <= 1'b1;
        column_live[c] <= 1'b1;
      end else begin
        column_busy[c] <= column_term[c];
        column_live[c] <= live_seen[c] | live_seen[c+COLUMNS];
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (!column_rst_n[0]) begin
      west_busy <= 1'b1;
      west_live <= 1'b1;
    end else begin
      west_busy <= column_busy[0] | column_busy[1];
      west_live <= column_live[0] | column_live[1];
    end
  end

  always_ff @(posedge core_clk) begin
    if (!column_rst_n[2]) begin
      east_busy <= 1'b1;
      east_live <= 1'b1;
    end else begin
      east_busy <= column_busy[2] | column_busy[3];
      east_live <= column_live[2] | column_live[3];
    end
  end

  // Clock gates
  assign bank_active = busy_seen | rsp_offered | l2_offered | rsp_head_valid | l2_head_valid;

  // Grant a bank only at an edge that reaches it, or it would miss the handshake
  assign bank_clocked = bank_on & {BANKS{block_on}};

  atc_clock_ctrl u_clock_ctrl (
    .clk(core_clk),
    .rst_n(core_rst_sync_n),
    .bank_rst_n(bank_column_rst_n),
    .scan_en(scan_en),
    .gate_allow(cfg_gate_allow),
    .idle_delay(cfg_idle_delay),
    .lease_tick(lease_tick),
    .lease_live(live_seen),
    .bank_active(bank_active),
    .bank_offered(queue_valid | bank_fill_valid),
    .bank_offered_next(queue_valid_next | bank_fill_valid_next),
    .bist_active(bist_hold | bist_run),
    .request_waiting(|port_head_valid),
    .block_busy(west_busy | east_busy),
    .block_live(west_live | east_live),
    .block_clk(block_clk),
    .block_on(block_on),
    .block_quiet(block_quiet),
    .bank_clk(bank_clk),
    .bank_on(bank_on),
    .bank_need(bank_need)
  );

  // Report the drain to the BIST sequencer
  always_ff @(posedge core_clk) begin
    if (!core_rst_sync_n) begin
      bist_drained <= 1'b0;
    end else begin
      bist_drained <= bist_hold & block_quiet;
    end
  end

  // Register the LSU request pins
  assign port_open = {2{cfg_valid & !bist_hold}};

  // Note for port 1 how many port 0 entries, up to one taken in the same cycle, go first
  assign port1_order_in = (lsu0_req_valid & lsu0_req_ready) ? port0_count_next : 2'd0;

  atc_input_skid #(
    .WIDTH(REQ_IN_W)
  ) u_port0 (
    .clk(core_clk),
    .rst_n(port0_rst_n),
    .open(port_open[0]),
    .in_valid(lsu0_req_valid),
    .in_ready(lsu0_req_ready),
    .in_data({lsu0_req_addr[ADDR_W-1:4], lsu0_req_operand, lsu0_req_opcode, lsu0_req_mask, lsu0_req_scope, lsu0_req_tag}),
    .in_order(2'd0),
    .order_step(1'b0),
    .count_next(port0_count_next),
    .head_valid(port_head_valid[0]),
    .head_data(port_head[0]),
    .head_order(unused_port0_order),
    .newest_data(port0_newest),
    .head_take(port_take[0])
  );

  atc_input_skid #(
    .WIDTH(REQ_IN_W)
  ) u_port1 (
    .clk(core_clk),
    .rst_n(port1_rst_n),
    .open(port_open[1]),
    .in_valid(lsu1_req_valid),
    .in_ready(lsu1_req_ready),
    .in_data({lsu1_req_addr[ADDR_W-1:4], lsu1_req_operand, lsu1_req_opcode, lsu1_req_mask, lsu1_req_scope, lsu1_req_tag}),
    .in_order(port1_order_in),
    .order_step(port_take[0]),
    .count_next(unused_port1_count),
    .head_valid(port_head_valid[1]),
    .head_data(port_head[1]),
    .head_order(port1_head_order),
    .newest_data(unused_port1_newest),
    .head_take(port_take[1])
  );

  // Split the bank number off each port head
  for (genvar port = 0; port < 2; port++) begin : g_port
    assign port_head_bank[port] = port_head[port][FIELDS_W + WORD_W +: BANK_W];
    assign port_entry[port] = {1'(port), port_head[port][REQ_IN_W-1 -: LINE_ADDR_W], port_head[port][FIELDS_W +: WORD_W], port_head[port][FIELDS_W-1:0]};
  end

  // Find the port 0 entry that port 1 must follow
  assign port0_newest_bank = port0_newest[FIELDS_W + WORD_W +: BANK_W];
  assign port1_partner_bank = port1_head_order[1] ? port0_newest_bank : port_head_bank[0];

  // Admit port heads to the bank queues
  atc_request_arbiter u_request_arbiter (
    .clk(block_clk),
    .rst_n(core_rst_sync_n),
    .block_on(block_on),
    .head_valid(port_head_valid),
    .head_bank(port_head_bank),
    .head1_order(port1_head_order),
    .partner_bank(port1_partner_bank),
    .room_one(queue_room_one),
    .room_two(queue_room_two),
    .accept(port_accept),
    .take(port_take)
  );

  // Response paths
  atc_response_path #(
    .PORT(1'b0),
    .END_COLUMN(RSP0_END_COLUMN)
  ) u_response0 (
    .clk(block_clk),
    .rst_n(response0_rst_n),
    .head_valid(rsp_head_valid),
    .head_port(rsp_head_port),
    .head_data(rsp_head_data),
    .head_tag(rsp_head_tag),
    .head_status(rsp_head_status),
    .grant(rsp0_grant),
    .rsp_valid(lsu0_rsp_valid),
    .rsp_ready(lsu0_rsp_ready),
    .rsp_data(lsu0_rsp_data),
    .rsp_tag(lsu0_rsp_tag),
    .rsp_status(lsu0_rsp_status)
  );

  atc_response_path #(
    .PORT(1'b1),
    .END_COLUMN(RSP1_END_COLUMN)
  ) u_response1 (
    .clk(block_clk),
    .rst_n(response1_rst_n),
    .head_valid(rsp_head_valid),
    .head_port(rsp_head_port),
    .head_data(rsp_head_data),
    .head_tag(rsp_head_tag),
    .head_status(rsp_head_status),
    .grant(rsp1_grant),
    .rsp_valid(lsu1_rsp_valid),
    .rsp_ready(lsu1_rsp_ready),
    .rsp_data(lsu1_rsp_data),
    .rsp_tag(lsu1_rsp_tag),
    .rsp_status(lsu1_rsp_status)
  );

  // L2 request port
  atc_l2_port #(
    .DEPTH(L2_QUEUE_DEPTH),
    .END_COLUMN(L2_END_COLUMN)
  ) u_l2_port (
    .clk(block_clk),
    .rst_n(l2_rst_n),
    .block_on(block_on),
    .epoch(epoch),
    .draining(draining),
    .outstanding_zero(outstanding_zero),
    .release_sent(release_sent),
    .response_sent(response_sent),
    .head_valid(l2_head_valid),
    .head_line(l2_head_line),
    .head_word(l2_head_word),
    .head_data(l2_head_data),
    .head_opcode(l2_head_opcode),
    .head_mask(l2_head_mask),
    .head_scope(l2_head_scope),
    .head_slot(l2_head_slot),
    .grant(l2_grant),
    .busy(l2_busy),
    .l2_req_valid(l2_req_valid),
    .l2_req_ready(l2_req_ready),
    .l2_req_addr(l2_req_addr),
    .l2_req_data(l2_req_data),
    .l2_req_opcode(l2_req_opcode),
    .l2_req_mask(l2_req_mask),
    .l2_req_scope(l2_req_scope),
    .l2_req_id(l2_req_id)
  );

  // Epoch and outstanding responses, kept through a core reset
  atc_l2_epoch u_l2_epoch (
    .clk(core_clk),
    .rst_n(l2_rst_n),
    .full_reset(full_reset),
    .response_sent(response_sent),
    .fill_last_taken(fill_last_taken),
    .release_sent(release_sent),
    .epoch(epoch),
    .draining(draining),
    .outstanding_zero(outstanding_zero)
  );

  // L2 fill port
  atc_fill_port u_fill_port (
    .clk(core_clk),
    .rst_n(l2_rst_n),
    .block_on(block_on),
    .epoch(epoch),
    .draining(draining),
    .l2_fill_valid(l2_fill_valid),
    .l2_fill_ready(l2_fill_ready),
    .l2_fill_data(l2_fill_data),
    .l2_fill_id(l2_fill_id),
    .l2_fill_kind(l2_fill_kind),
    .l2_fill_last(l2_fill_last),
    .fill_last_taken(fill_last_taken),
    .pending(fill_pending),
    .bank_taken(fill_taken),
    .forward(fill_forward),
    .target(fill_target),
    .beat_data(fill_beat_data),
    .beat_slot(fill_beat_slot),
    .beat_kind(fill_beat_kind),
    .beat_last(fill_beat_last)
  );

  // Hold each fill beat in a register under its bank's column
  for (genvar c = 0; c < COLUMNS; c++) begin : g_fill_column
    atc_fill_stage u_fill_stage (
      .clk(core_clk),
      .rst_n(column_rst_n[c]),
      .forward(fill_forward),
      .target({fill_target[c+COLUMNS], fill_target[c]}),
      .taken({fill_taken[c+COLUMNS], fill_taken[c]}),
      .beat_data(fill_beat_data),
      .beat_slot(fill_beat_slot),
      .beat_kind(fill_beat_kind),
      .beat_last(fill_beat_last),
      .valid({bank_fill_valid[c+COLUMNS], bank_fill_valid[c]}),
      .valid_next({bank_fill_valid_next[c+COLUMNS], bank_fill_valid_next[c]}),
      .data(bank_fill_data[c]),
      .slot(bank_fill_slot[c]),
      .kind(bank_fill_kind[c]),
      .last(bank_fill_last[c])
    );
  end

  // Register the bank outputs under each column before any logic.
  // The request queue and the fill port learn of a transfer one cycle late, which is safe because a
  // bank holds its ready low in the cycle after it takes a request or a fill beat.
  for (genvar b = 0; b < BANKS; b++) begin : g_column_register
    always_ff @(posedge core_clk) begin
      if (!bank_column_rst_n[b]) begin
        busy_seen[b] <= 1'b0;
        live_seen[b] <= 1'b0;
        rsp_offered[b] <= 1'b0;
        l2_offered[b] <= 1'b0;
        req_ready_seen[b] <= 1'b0;
        req_offered[b] <= 1'b0;
        fill_ready_seen[b] <= 1'b0;
        fill_offered[b] <= 1'b0;
        bank_bist_done[b] <= 1'b0;
      end else begin
        busy_seen[b] <= bank_busy[b];
        live_seen[b] <= bank_lease_live[b];
        rsp_offered[b] <= bank_rsp_valid[b];
        l2_offered[b] <= bank_l2_req_valid[b];
        req_ready_seen[b] <= bank_req_ready[b];
        req_offered[b] <= queue_valid[b] & bank_clocked[b];
        fill_ready_seen[b] <= bank_fill_ready[b];
        fill_offered[b] <= bank_fill_valid[b] & bank_clocked[b];
        bank_bist_done[b] <= bank_bist_done_pin[b];
      end
    end
  end

  // Capture the fail flags with done, which qualifies them
  always_ff @(posedge core_clk) begin
    bank_bist_fail <= bank_bist_fail_pin;
  end

  assign req_taken = req_ready_seen & req_offered;
  assign fill_taken = fill_ready_seen & fill_offered;

  a_req_ready_low: assert property (@(posedge core_clk) disable iff ((&column_rst_n) !== 1'b1) !(|(req_taken & bank_req_ready)));
  a_fill_ready_low: assert property (@(posedge core_clk) disable iff ((&column_rst_n) !== 1'b1) !(|(fill_taken & bank_fill_ready)));

  // Banks, each with its queues and buffers under its column
  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    atc_bank_queue #(
      .WIDTH(QUEUE_W),
      .DEPTH(BANK_QUEUE_DEPTH)
    ) u_queue (
      .clk(block_clk),
      .rst_n(bank_column_rst_n[b]),
      .accept({port_accept[1][b], port_accept[0][b]}),
      .port0_data(port_entry[0]),
      .port1_data(port_entry[1]),
      .room_one(queue_room_one[b]),
      .room_two(queue_room_two[b]),
      .out_valid(queue_valid[b]),
      .out_data(queue_data[b]),
      .out_ready(req_taken[b]),
      .out_valid_next(queue_valid_next[b])
    );

    assign {bank_req_port[b], bank_req_line[b], bank_req_word[b], bank_req_operand[b], bank_req_opcode[b], bank_req_mask[b], bank_req_scope[b], bank_req_tag[b]} = queue_data[b];

    // Response and L2 buffers under the column
    atc_column_buffer #(
      .WIDTH(RSP_ENTRY_W)
    ) u_rsp_buffer (
      .clk(block_clk),
      .rst_n(bank_column_rst_n[b]),
      .in_valid(bank_rsp_valid[b]),
      .in_ready(bank_rsp_ready[b]),
      .in_clocked(bank_clocked[b]),
      .in_data({bank_rsp_port[b], bank_rsp_data[b], bank_rsp_tag[b], bank_rsp_status[b]}),
      .out_valid(rsp_head_valid[b]),
      .out_data(rsp_head[b]),
      .out_take(rsp0_grant[b] | rsp1_grant[b])
    );

    assign {rsp_head_port[b], rsp_head_data[b], rsp_head_tag[b], rsp_head_status[b]} = rsp_head[b];

    atc_column_buffer #(
      .WIDTH(L2_ENTRY_W)
    ) u_l2_buffer (
      .clk(block_clk),
      .rst_n(bank_column_rst_n[b]),
      .in_valid(bank_l2_req_valid[b]),
      .in_ready(bank_l2_req_ready[b]),
      .in_clocked(bank_clocked[b]),
      .in_data({bank_l2_req_line[b], bank_l2_req_word[b], bank_l2_req_slot[b], bank_l2_req_data[b], bank_l2_req_opcode[b], bank_l2_req_mask[b], bank_l2_req_scope[b]}),
      .out_valid(l2_head_valid[b]),
      .out_data(l2_head[b]),
      .out_take(l2_grant[b])
    );

    assign {l2_head_line[b], l2_head_word[b], l2_head_slot[b], l2_head_data[b], l2_head_opcode[b], l2_head_mask[b], l2_head_scope[b]} = l2_head[b];

    cache_bank u_bank (
      .core_clk(bank_clk[b]),
      .core_rst_n(bank_rst_n[b]),
      .req_valid(queue_valid[b]),
      .req_ready(bank_req_ready[b]),
      .req_line(bank_req_line[b]),
      .req_word(bank_req_word[b]),
      .req_operand(bank_req_operand[b]),
      .req_opcode(bank_req_opcode[b]),
      .req_mask(bank_req_mask[b]),
      .req_scope(bank_req_scope[b]),
      .req_tag(bank_req_tag[b]),
      .req_port(bank_req_port[b]),
      .rsp_valid(bank_rsp_valid[b]),
      .rsp_ready(bank_rsp_ready[b]),
      .rsp_data(bank_rsp_data[b]),
      .rsp_tag(bank_rsp_tag[b]),
      .rsp_status(bank_rsp_status[b]),
      .rsp_port(bank_rsp_port[b]),
      .l2_req_valid(bank_l2_req_valid[b]),
      .l2_req_ready(bank_l2_req_ready[b]),
      .l2_req_line(bank_l2_req_line[b]),
      .l2_req_word(bank_l2_req_word[b]),
      .l2_req_data(bank_l2_req_data[b]),
      .l2_req_opcode(bank_l2_req_opcode[b]),
      .l2_req_mask(bank_l2_req_mask[b]),
      .l2_req_scope(bank_l2_req_scope[b]),
      .l2_req_slot(bank_l2_req_slot[b]),
      .l2_fill_valid(bank_fill_valid[b]),
      .l2_fill_ready(bank_fill_ready[b]),
      .l2_fill_data(bank_fill_data[b % COLUMNS]),
      .l2_fill_slot(bank_fill_slot[b % COLUMNS]),
      .l2_fill_kind(bank_fill_kind[b % COLUMNS]),
      .l2_fill_last(bank_fill_last[b % COLUMNS]),
      .cfg_lease_len(cfg_lease_len),
      .cfg_scope_policy(cfg_scope_policy),
      .cfg_lease_now(lease_now),
      .bist_run(bist_run),
      .bist_done(bank_bist_done_pin[b]),
      .bist_fail(bank_bist_fail_pin[b*BANK_MACROS +: BANK_MACROS]),
      .busy(bank_busy[b]),
      .lease_live(bank_lease_live[b]),
      .scan_en(scan_en),
      .test_mode(test_mode),
      .scan_in(scan_in[b*BANK_SCAN_CHAINS +: BANK_SCAN_CHAINS]),
      .scan_out(scan_out[b*BANK_SCAN_CHAINS +: BANK_SCAN_CHAINS])
    );
  end

  // Leave the top chains to the layout flow
  assign scan_out[SCAN_CHAINS-1:BANK_SCAN_W] = '0;
  assign unused = ^{lsu0_req_addr[3:0], lsu1_req_addr[3:0], scan_in[SCAN_CHAINS-1:BANK_SCAN_W]};

endmodule
