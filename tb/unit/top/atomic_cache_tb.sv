// Top datapath unit bench
module atomic_cache_tb;
  import atc_pkg::*;

  // The bench runs against stand-ins for cache_bank and atc_control. The stand-in control
  // takes cfg_valid from ahb_hsel, bist_hold from ahb_hwrite, and the gate settings from
  // ahb_hwdata (bits 1:0 allow, bits 15:8 idle delay).

  typedef struct {
    logic [ADDR_W-1:0]    addr;
    logic [DATA_W-1:0]    operand;
    logic [OPCODE_W-1:0]  opcode;
    logic [SCOPE_W-1:0]   scope;
    logic [REQ_TAG_W-1:0] tag;
  } request_t;

  typedef struct {
    int                   port;
    int                   bank;
    int                   pin_edge;
    logic [DATA_W-1:0]    data;
    logic [STATUS_W-1:0]  status;
  } expected_t;

  typedef struct {
    logic [L2_ID_W-1:0]   id;
    int                   beats;
    logic [FILL_KIND_W-1:0] kind;
    logic [DATA_W-1:0]    data;
    int                   sent_edge;
  } l2_pending_t;

  logic                   core_clk = 1'b0;
  logic                   fabric_clk = 1'b0;
  logic                   core_rst_n = 1'b0;
  logic                   fabric_rst_n = 1'b0;
  logic [1:0]             lsu_req_valid;
  logic [1:0]             lsu_req_ready;
  logic [ADDR_W-1:0]      lsu_req_addr [2];
  logic [DATA_W-1:0]      lsu_req_operand [2];
  logic [OPCODE_W-1:0]    lsu_req_opcode [2];
  logic [MASK_W-1:0]      lsu_req_mask [2];
  logic [SCOPE_W-1:0]     lsu_req_scope [2];
  logic [REQ_TAG_W-1:0]   lsu_req_tag [2];
  logic [1:0]             lsu_rsp_valid;
  logic [1:0]             lsu_rsp_ready;
  logic [DATA_W-1:0]      lsu_rsp_data [2];
  logic [REQ_TAG_W-1:0]   lsu_rsp_tag [2];
  logic [STATUS_W-1:0]    lsu_rsp_status [2];
  logic                   l2_req_valid;
  logic                   l2_req_ready;
  logic [ADDR_W-1:0]      l2_req_addr;
  logic [DATA_W-1:0]      l2_req_data;
  logic [L2_OPCODE_W-1:0] l2_req_opcode;
  logic [MASK_W-1:0]      l2_req_mask;
  logic [SCOPE_W-1:0]     l2_req_scope;
  logic [L2_ID_W-1:0]     l2_req_id;
  logic                   l2_fill_valid;
  logic                   l2_fill_ready;
  logic [DATA_W-1:0]      l2_fill_data;
  logic [L2_ID_W-1:0]     l2_fill_id;
  logic [FILL_KIND_W-1:0] l2_fill_kind;
  logic                   l2_fill_last;
  logic                   ahb_hsel;
  logic                   ahb_hwrite;
  logic [31:0]            ahb_hwdata;
  logic [31:0]            ahb_hrdata;
  logic                   ahb_hreadyout;
  logic                   ahb_hresp;
  logic                   jtag_tdo;
  logic [SCAN_CHAINS-1:0] scan_out;

  always #5 core_clk = !core_clk;
  always #12 fabric_clk = !fabric_clk;

  atomic_cache dut (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .fabric_clk(fabric_clk),
    .fabric_rst_n(fabric_rst_n),
    .lsu0_req_valid(lsu_req_valid[0]),
    .lsu0_req_ready(lsu_req_ready[0]),
    .lsu0_req_addr(lsu_req_addr[0]),
    .lsu0_req_operand(lsu_req_operand[0]),
    .lsu0_req_opcode(lsu_req_opcode[0]),
    .lsu0_req_mask(lsu_req_mask[0]),
    .lsu0_req_scope(lsu_req_scope[0]),
    .lsu0_req_tag(lsu_req_tag[0]),
    .lsu0_rsp_valid(lsu_rsp_valid[0]),
    .lsu0_rsp_ready(lsu_rsp_ready[0]),
    .lsu0_rsp_data(lsu_rsp_data[0]),
    .lsu0_rsp_tag(lsu_rsp_tag[0]),
    .lsu0_rsp_status(lsu_rsp_status[0]),
    .lsu1_req_valid(lsu_req_valid[1]),
    .lsu1_req_ready(lsu_req_ready[1]),
    .lsu1_req_addr(lsu_req_addr[1]),
    .lsu1_req_operand(lsu_req_operand[1]),
    .lsu1_req_opcode(lsu_req_opcode[1]),
    .lsu1_req_mask(lsu_req_mask[1]),
    .lsu1_req_scope(lsu_req_scope[1]),
    .lsu1_req_tag(lsu_req_tag[1]),
    .lsu1_rsp_valid(lsu_rsp_valid[1]),
    .lsu1_rsp_ready(lsu_rsp_ready[1]),
    .lsu1_rsp_data(lsu_rsp_data[1]),
    .lsu1_rsp_tag(lsu_rsp_tag[1]),
    .lsu1_rsp_status(lsu_rsp_status[1]),
    .l2_req_valid(l2_req_valid),
    .l2_req_ready(l2_req_ready),
    .l2_req_addr(l2_req_addr),
    .l2_req_data(l2_req_data),
    .l2_req_opcode(l2_req_opcode),
    .l2_req_mask(l2_req_mask),
    .l2_req_scope(l2_req_scope),
    .l2_req_id(l2_req_id),
    .l2_fill_valid(l2_fill_valid),
    .l2_fill_ready(l2_fill_ready),
    .l2_fill_data(l2_fill_data),
    .l2_fill_id(l2_fill_id),
    .l2_fill_kind(l2_fill_kind),
    .l2_fill_last(l2_fill_last),
    .ahb_hsel(ahb_hsel),
    .ahb_haddr(12'd0),
    .ahb_htrans(2'd0),
    .ahb_hwrite(ahb_hwrite),
    .ahb_hsize(3'd2),
    .ahb_hwdata(ahb_hwdata),
    .ahb_hready(1'b1),
    .ahb_hrdata(ahb_hrdata),
    .ahb_hreadyout(ahb_hreadyout),
    .ahb_hresp(ahb_hresp),
    .jtag_tck(1'b0),
    .jtag_tms(1'b0),
    .jtag_tdi(1'b0),
    .jtag_tdo(jtag_tdo),
    .jtag_trst_n(1'b0),
    .scan_en(1'b0),
    .test_mode(1'b0),
    .scan_in('0),
    .scan_out(scan_out)
  );

  // Stand-in bank controls
  bit [BANKS-1:0] bank_stall;
  int             bank_ready_pct = 100;
  int             bank_fill_ready_pct = 100;
  logic [BANKS-1:0] bank_arrival;
  logic [15:0]      bank_arrival_tag [BANKS];
  logic [BANKS-1:0] bank_fill_offer;
  logic [BANKS-1:0] bank_fill_arrival;

  for (genvar b = 0; b < BANKS; b++) begin : g_bank_control
    assign dut.g_bank[b].u_bank.stall = bank_stall[b];
    assign dut.g_bank[b].u_bank.ready_pct = bank_ready_pct;
    assign dut.g_bank[b].u_bank.fill_ready_pct = bank_fill_ready_pct;
    assign bank_arrival[b] = dut.g_bank[b].u_bank.in_valid;
    assign bank_arrival_tag[b] = dut.g_bank[b].u_bank.in_tag;
    assign bank_fill_offer[b] = dut.g_bank[b].u_bank.l2_fill_valid & dut.g_bank[b].u_bank.l2_fill_ready;
    assign bank_fill_arrival[b] = dut.g_bank[b].u_bank.fill_seen;
  end

  // Bench state
  int               edges = 0;
  int               errors = 0;
  int               checks = 0;
  request_t         send_queue [2][$];
  int               gap_pct = 0;
  int               rsp_ready_pct = 100;
  int               l2_ready_pct = 100;
  bit               l2_hold = 1'b0;
  bit               l2_flush = 1'b0;
  expected_t        expected [logic [REQ_TAG_W-1:0]];
  int               last_pin_edge [2];
  logic [REQ_TAG_W-1:0] last_pin_tag [2];
  int               arrival_edge [logic [REQ_TAG_W-1:0]];
  logic [ADDR_W-1:0] operand_addr [logic [DATA_W-1:0]];
  l2_pending_t      l2_pending [$];
  int               l2_active = -1;
  int               l2_messages = 0;
  int               release_all_count = 0;
  int               release_all_edge = -1;
  int               first_message_edge = -1;
  int               last_old_fill_edge = -1;
  int               last_fill_edge = -1;
  int               fill_arrival_edge [BANKS];
  int               port_release_edge = -1;
  int               bank_release_edge [BANKS];
  bit               port_rst_seen;
  bit [BANKS-1:0]   bank_rst_seen;
  int               old_fills_taken = 0;
  bit               old_mark = 1'b0;
  bit               old_id_set [64];
  logic             epoch_seen;
  logic             expect_epoch_known = 1'b0;
  int               contest_last_winner [BANKS];
  int               contest_count = 0;
  bit               contest_seen [BANKS];
  int               responses = 0;
  int               old_boundary_edge = 0;
  int               messages_at_reset;
  int               bank_fills_seen = 0;
  int               bank_fills_at_reset;
  logic [14:0]      tag_counter [2] = '{15'd0, 15'd0};

  function automatic void fail(string message);
    errors++;
    $display("ERROR at edge %0d: %s", edges, message);
  endfunction

  function automatic logic [REQ_TAG_W-1:0] next_tag(int port);
    tag_counter[port] = tag_counter[port] + 15'd1;
    return {1'(port), tag_counter[port]};
  endfunction

  function automatic request_t make_request(int port, int bank, logic [SCOPE_W-1:0] scope, bit writeback);
    request_t r;
    r.addr = {$urandom(), $urandom()};
    r.addr[8:6] = 3'(bank);
    r.operand = {$urandom(), $urandom(), $urandom(), $urandom()};
    r.opcode = writeback ? 5'h1F : 5'($urandom_range(10));
    r.scope = scope;
    r.tag = next_tag(port);
    return r;
  endfunction

  // Drive the request pins between edges
  always @(negedge core_clk) begin
    for (int p = 0; p < 2; p++) begin
      if (!lsu_req_valid[p] && send_queue[p].size() > 0 && $urandom_range(99) >= gap_pct) begin
        lsu_req_valid[p] <= 1'b1;
        lsu_req_addr[p] <= send_queue[p][0].addr;
        lsu_req_operand[p] <= send_queue[p][0].operand;
        lsu_req_opcode[p] <= send_queue[p][0].opcode;
        lsu_req_mask[p] <= 4'hF;
        lsu_req_scope[p] <= send_queue[p][0].scope;
        lsu_req_tag[p] <= send_queue[p][0].tag;
      end
      lsu_rsp_ready[p] <= $urandom_range(99) < rsp_ready_pct;
    end
    l2_req_ready <= $urandom_range(99) < l2_ready_pct;
  end

  // Take each response exactly once, on the port that sent the request
  task automatic check_response(int p);
    logic [REQ_TAG_W-1:0] tag;
    tag = lsu_rsp_tag[p];
    responses++;
    if (!expected.exists(tag)) begin
      fail($sformatf("port %0d response for unknown or repeated tag %h", p, tag));
      return;
    end
    checks++;
    if (expected[tag].port != p) fail($sformatf("tag %h answered on port %0d", tag, p));
    if (expected[tag].status != lsu_rsp_status[p]) fail($sformatf("tag %h status %0d, expected %0d", tag, lsu_rsp_status[p], expected[tag].status));
    if (expected[tag].data != lsu_rsp_data[p]) fail($sformatf("tag %h data mismatch", tag));
    expected.delete(tag);
  endtask

  // Check the order in which requests reach a bank
  task automatic check_arrival(int b, logic [REQ_TAG_W-1:0] tag);
    if (!expected.exists(tag)) begin
      fail($sformatf("bank %0d received unknown tag %h", b, tag));
      return;
    end
    if (expected[tag].bank != b) fail($sformatf("tag %h reached bank %0d, expected %0d", tag, b, expected[tag].bank));
    if (arrival_edge.exists(tag)) fail($sformatf("tag %h reached its bank twice", tag));
    arrival_edge[tag] = edges;
    checks++;
    foreach (expected[other]) begin
      if (other != tag && !arrival_edge.exists(other) && expected[other].bank == b && expected[other].pin_edge >= 0) begin
        if (expected[other].port == expected[tag].port && expected[other].pin_edge < expected[tag].pin_edge)
          fail($sformatf("tag %h passed the older tag %h of its own port at bank %0d", tag, other, b));
        if (expected[tag].port == 1 && expected[other].port == 0 && expected[other].pin_edge == expected[tag].pin_edge)
          fail($sformatf("port 1 tag %h reached bank %0d before port 0 tag %h taken in the same cycle", tag, b, other));
      end
    end
  endtask

  // Expected result of one request
  function automatic expected_t expect_for(int p, request_t r);
    expected_t e;
    e.port = p;
    e.bank = int'(r.addr[8:6]);
    e.pin_edge = -1;
    e.data = r.scope == 2'd0 ? r.operand + 1 : ~r.operand;
    e.status = r.scope == 2'd0 ? STATUS_LOCAL : STATUS_FORWARDED;
    return e;
  endfunction

  // Sample the handshakes at each edge
  always @(posedge core_clk) begin
    edges++;
    for (int p = 0; p < 2; p++) begin
      if (lsu_req_valid[p] && lsu_req_ready[p]) begin
        request_t r;
        r = send_queue[p].pop_front();
        expected[r.tag] = expect_for(p, r);
        expected[r.tag].pin_edge = edges;
        operand_addr[r.operand] = r.addr;
        last_pin_edge[p] = edges;
        last_pin_tag[p] = r.tag;
        lsu_req_valid[p] <= 1'b0;
      end
      if (lsu_rsp_valid[p] && lsu_rsp_ready[p]) check_response(p);
    end
    for (int b = 0; b < BANKS; b++) begin
      // A port 1 head that must follow port 0 loses without a turn
      if (dut.u_request_arbiter.contest[b]) begin
        automatic int winner = dut.u_request_arbiter.accept[0][b] ? 0 : 1;
        automatic bit held = winner == 0 && dut.u_request_arbiter.follow;
        if (!held && contest_seen[b] && contest_last_winner[b] == winner) begin
          fail($sformatf("bank %0d queue granted port %0d twice in a row", b, winner));
          $display("  turn %b follow %b order %0d", dut.u_request_arbiter.turn[b], dut.u_request_arbiter.follow, dut.port1_head_order);
        end
        contest_last_winner[b] = winner;
        contest_seen[b] = 1'b1;
        contest_count++;
        checks++;
      end
    end
    if (l2_req_valid && l2_req_ready) l2_take_message();
    if (l2_fill_valid && l2_fill_ready) l2_fill_taken();
  end

  // Count bank clock edges so that a held input register is not seen twice
  int bank_edges [BANKS];
  int bank_edges_checked [BANKS];

  for (genvar b = 0; b < BANKS; b++) begin : g_bank_edges
    always @(posedge dut.bank_clk[b]) bank_edges[b]++;
  end

  // Watch the bank input registers just after each edge
  always @(negedge core_clk) begin
    for (int b = 0; b < BANKS; b++) begin
      if (bank_edges[b] != bank_edges_checked[b] && bank_arrival[b]) check_arrival(b, bank_arrival_tag[b]);
      if (bank_edges[b] != bank_edges_checked[b] && bank_fill_arrival[b]) fill_arrival_edge[b] = edges;
      bank_edges_checked[b] = bank_edges[b];
    end
  end

  // Note the edge after which the ports and each bank pin leave reset
  always @(negedge core_clk) begin
    if (dut.port0_rst_n === 1'b1 && !port_rst_seen) port_release_edge = edges;
    port_rst_seen = dut.port0_rst_n === 1'b1;
    for (int b = 0; b < BANKS; b++) begin
      if (dut.bank_rst_n[b] === 1'b1 && !bank_rst_seen[b]) bank_release_edge[b] = edges;
      bank_rst_seen[b] = dut.bank_rst_n[b] === 1'b1;
    end
  end

  // L2 model
  function automatic bit response_expected(logic [2:0] command);
    return command == L2_ACQ_LEASE || command == L2_ACQ_EXCL || command == L2_UPGRADE || command == L2_ATOMIC;
  endfunction

  task automatic l2_take_message();
    logic [2:0] command;
    command = l2_req_opcode[7:5];
    l2_messages++;
    if (first_message_edge < 0) first_message_edge = edges;
    if (command == L2_RELEASE_ALL) begin
      release_all_count++;
      release_all_edge = edges;
      checks++;
      if (l2_req_addr != '0 || l2_req_id != '0 || l2_req_data != '0 || l2_req_opcode[4:0] != '0)
        fail("RELEASE_ALL with nonzero fields");
      return;
    end
    if (!response_expected(command)) begin
      if (l2_req_id != '0) fail($sformatf("command %0d without response has id %h", command, l2_req_id));
      return;
    end
    checks++;
    if (!operand_addr.exists(l2_req_data)) begin
      fail("L2 message with unknown data");
    end else if (l2_req_addr[47:4] != operand_addr[l2_req_data][47:4] || l2_req_addr[3:0] != '0) begin
      fail($sformatf("L2 address %h, request address %h", l2_req_addr, operand_addr[l2_req_data]));
    end
    if (l2_req_id[4:2] != l2_req_addr[8:6]) fail($sformatf("id %h does not name bank %0d", l2_req_id, l2_req_addr[8:6]));
    if (expect_epoch_known && l2_req_id[5] != epoch_seen) fail($sformatf("id %h carries the wrong epoch", l2_req_id));
    foreach (l2_pending[i]) begin
      if (l2_pending[i].id == l2_req_id) fail($sformatf("id %h reused while outstanding", l2_req_id));
    end
    l2_pending.push_back('{id: l2_req_id, beats: command == L2_ATOMIC ? 1 : 4,
                           kind: command == L2_ATOMIC ? FILL_ATOMIC : FILL_LEASE,
                           data: ~l2_req_data, sent_edge: edges});
  endtask

  task automatic l2_fill_taken();
    if (l2_active < 0) begin
      fail("fill taken while none was offered");
      return;
    end
    if (l2_fill_last && old_id_set[l2_fill_id] && l2_pending[l2_active].sent_edge < old_boundary_edge) begin
      old_fills_taken++;
      last_old_fill_edge = edges;
    end
    last_fill_edge = edges;
    l2_pending[l2_active].beats--;
    if (l2_pending[l2_active].beats == 0) l2_pending.delete(l2_active);
    l2_active = -1;
    l2_fill_valid <= 1'b0;
  endtask

  // Offer one beat at a time, from a response picked at random
  always @(negedge core_clk) begin
    if (l2_flush) begin
      l2_pending.delete();
      l2_active = -1;
      l2_fill_valid <= 1'b0;
    end else if (l2_active < 0 && l2_pending.size() > 0 && !l2_hold && $urandom_range(3) != 0) begin
      l2_active = $urandom_range(l2_pending.size() - 1);
      l2_fill_valid <= 1'b1;
      l2_fill_id <= l2_pending[l2_active].id;
      l2_fill_kind <= l2_pending[l2_active].kind;
      l2_fill_last <= l2_pending[l2_active].beats == 1;
      l2_fill_data <= l2_pending[l2_active].beats == 1 ? l2_pending[l2_active].data : {4{$urandom()}};
    end
  end

  // Helpers
  task automatic wait_edges(int n);
    repeat (n) @(posedge core_clk);
  endtask

  task automatic wait_idle(int limit);
    int start;
    start = edges;
    while ((send_queue[0].size() > 0 || send_queue[1].size() > 0 || lsu_req_valid != 2'b00 || expected.size() > 0) && edges - start < limit)
      @(posedge core_clk);
    wait_edges(4);
  endtask

  task automatic set_gates(logic [1:0] allow, logic [7:0] delay);
    @(negedge core_clk);
    ahb_hwdata = {16'd0, delay, 6'd0, allow};
  endtask

  // Check the reset tree depth, counted from the pin release at edge pin_edge
  task automatic check_release(string label, int pin_edge);
    checks++;
    if (port_release_edge - pin_edge != 3)
      fail($sformatf("%s: ports left reset %0d cycles after the pin, expected 3", label, port_release_edge - pin_edge));
    for (int b = 0; b < BANKS; b++) begin
      if (bank_release_edge[b] - pin_edge != 4)
        fail($sformatf("%s: bank %0d left reset %0d cycles after the pin, expected 4", label, b, bank_release_edge[b] - pin_edge));
    end
  endtask

  task automatic core_reset(int cycles, bit with_fabric);
    int pin_edge;
    @(negedge core_clk);
    core_rst_n = 1'b0;
    if (with_fabric) fabric_rst_n = 1'b0;
    lsu_req_valid = 2'b00;
    contest_seen = '{default: 1'b0};
    send_queue[0].delete();
    send_queue[1].delete();
    wait_edges(cycles);
    checks++;
    if (lsu_req_ready != 2'b00 || l2_fill_ready || lsu_rsp_valid != 2'b00 || l2_req_valid)
      fail("a port offers or accepts a transfer during the core reset");
    // Requests in flight are lost without response
    expected.delete();
    arrival_edge.delete();
    @(negedge core_clk);
    core_rst_n = 1'b1;
    fabric_rst_n = 1'b1;
    pin_edge = edges;
    wait_edges(8);
    check_release("core reset", pin_edge);
  endtask

  task automatic mark_old_ids();
    foreach (old_id_set[i]) old_id_set[i] = 1'b0;
    foreach (l2_pending[i]) old_id_set[l2_pending[i].id] = 1'b1;
    old_boundary_edge = edges + 1;
    old_fills_taken = 0;
    last_old_fill_edge = -1;
  endtask

  // Send some forwarded requests and keep their responses at L2
  task automatic hold_responses(int count);
    l2_hold = 1'b1;
    for (int i = 0; i < count; i++) begin
      send_queue[i % 2].push_back(make_request(i % 2, i % BANKS, 2'(1 + i % 2), 1'b0));
    end
    while (l2_pending.size() < count) @(posedge core_clk);
  endtask

  // Check the drain that follows a core reset
  task automatic check_drain(string label, int old_count, int releases_before);
    int start;
    start = edges;
    if (release_all_count != releases_before) fail($sformatf("%s: RELEASE_ALL sent with responses outstanding", label));
    // Offer new forwarded work, which must wait behind the drain
    for (int i = 0; i < 4; i++) send_queue[i % 2].push_back(make_request(i % 2, (i * 3) % BANKS, 2'd1, 1'b0));
    wait_edges(30);
    if (l2_messages != messages_at_reset) fail($sformatf("%s: L2 message sent before the drain ended", label));
    l2_hold = 1'b0;
    while (release_all_count == releases_before && edges - start < 2000) @(posedge core_clk);
    checks++;
    if (release_all_count != releases_before + 1) fail($sformatf("%s: no RELEASE_ALL after the drain", label));
    if (old_fills_taken != old_count) fail($sformatf("%s: %0d of %0d old responses taken before RELEASE_ALL", label, old_fills_taken, old_count));
    if (release_all_edge <= last_old_fill_edge) fail($sformatf("%s: RELEASE_ALL at edge %0d before the last old response at %0d", label, release_all_edge, last_old_fill_edge));
    if (first_message_edge != release_all_edge) fail($sformatf("%s: RELEASE_ALL was not the first message", label));
    if (bank_fills_seen != bank_fills_at_reset) fail($sformatf("%s: an old response reached a bank", label));
    epoch_seen = dut.epoch;
    expect_epoch_known = 1'b1;
    wait_idle(3000);
    $display("%s: %0d old responses dropped, RELEASE_ALL at edge %0d after the last at %0d", label, old_count, release_all_edge, last_old_fill_edge);
  endtask

  always @(posedge core_clk) begin
    bank_fills_seen += $countones(bank_fill_offer & dut.bank_clocked);
  end

  function automatic void start_reset_watch();
    first_message_edge = -1;
    messages_at_reset = l2_messages;
    bank_fills_at_reset = bank_fills_seen;
  endfunction

  // Latency from the pins to the bank input register, and on to the response
  task automatic measure_latency(string label, int limit, int response_limit);
    request_t r;
    int start;
    r = make_request(0, 2, 2'd0, 1'b0);
    send_queue[0].push_back(r);
    start = edges;
    while (!arrival_edge.exists(r.tag) && edges - start < 100) @(negedge core_clk);
    checks++;
    if (!arrival_edge.exists(r.tag)) begin
      fail($sformatf("%s: request never reached the bank", label));
    end else begin
      $display("%s: taken at edge %0d, in the bank input register after edge %0d (%0d cycles)", label,
               last_pin_edge[0], arrival_edge[r.tag], arrival_edge[r.tag] - last_pin_edge[0]);
      if (arrival_edge[r.tag] - last_pin_edge[0] != limit) fail($sformatf("%s: latency %0d, expected %0d", label, arrival_edge[r.tag] - last_pin_edge[0], limit));
    end

    // Count edges until the response is offered at the pins
    while (!(lsu_rsp_valid[0] && lsu_rsp_tag[0] == r.tag) && edges - start < 100) @(negedge core_clk);
    checks++;
    $display("%s: response offered after edge %0d (%0d cycles)", label, edges, edges - last_pin_edge[0]);
    if (edges - last_pin_edge[0] != response_limit) fail($sformatf("%s: response latency %0d, expected %0d", label, edges - last_pin_edge[0], response_limit));
    wait_idle(200);
  endtask

  // Latency of a forwarded request to its L2 message, and of its fill beat to the bank and the response
  task automatic measure_forward_latency(string label, int message_limit, int fill_limit, int response_limit);
    request_t r;
    int start;
    int fill_edge;
    r = make_request(0, 6, 2'd1, 1'b0);
    l2_hold = 1'b1;
    send_queue[0].push_back(r);
    start = edges;
    while (!(l2_req_valid && l2_req_data == r.operand) && edges - start < 100) @(negedge core_clk);
    checks++;
    $display("%s: request taken at edge %0d, L2 message offered after edge %0d (%0d cycles)", label, last_pin_edge[0], edges, edges - last_pin_edge[0]);
    if (edges - last_pin_edge[0] != message_limit) fail($sformatf("%s: message latency %0d, expected %0d", label, edges - last_pin_edge[0], message_limit));

    // Let L2 answer and follow the beat into the bank
    fill_arrival_edge[6] = -1;
    last_fill_edge = -1;
    l2_hold = 1'b0;
    while (last_fill_edge < 0 && edges - start < 200) @(negedge core_clk);
    fill_edge = last_fill_edge;
    while (fill_arrival_edge[6] < 0 && edges - start < 200) @(negedge core_clk);
    checks++;
    $display("%s: fill taken at edge %0d, in the bank after edge %0d (%0d cycles)", label, fill_edge, fill_arrival_edge[6], fill_arrival_edge[6] - fill_edge);
    if (fill_arrival_edge[6] - fill_edge != fill_limit) fail($sformatf("%s: fill latency %0d, expected %0d", label, fill_arrival_edge[6] - fill_edge, fill_limit));
    while (!(lsu_rsp_valid[0] && lsu_rsp_tag[0] == r.tag) && edges - start < 200) @(negedge core_clk);
    checks++;
    $display("%s: response offered after edge %0d (%0d cycles after the fill)", label, edges, edges - fill_edge);
    if (edges - fill_edge != response_limit) fail($sformatf("%s: fill to response %0d, expected %0d", label, edges - fill_edge, response_limit));
    wait_idle(200);
  endtask

  initial begin
    int seed;
    if ($value$plusargs("seed=%d", seed)) void'($urandom(seed));
    lsu_req_valid = 2'b00;
    lsu_rsp_ready = 2'b11;
    l2_req_ready = 1'b1;
    l2_fill_valid = 1'b0;
    ahb_hsel = 1'b0;
    ahb_hwrite = 1'b0;
    ahb_hwdata = {16'd0, 8'd8, 6'd0, 2'b00};
    bank_stall = '0;

    $display("reset both domains");
    wait_edges(8);
    @(negedge core_clk);
    core_rst_n = 1'b1;
    fabric_rst_n = 1'b1;
    start_reset_watch();
    begin
      int pin_edge;
      pin_edge = edges;
      wait_edges(6);
      check_release("first reset", pin_edge);
    end
    ahb_hsel = 1'b1;
    wait_edges(10);
    checks++;
    if ($isunknown({lsu_req_ready, lsu_rsp_valid, l2_req_valid, l2_fill_ready})) fail("a handshake output is unknown after reset");
    if (release_all_count != 1) fail("no RELEASE_ALL after the first reset");
    epoch_seen = dut.epoch;
    expect_epoch_known = 1'b1;

    $display("latency");
    set_gates(2'b00, 8'd8);
    wait_edges(4);
    measure_latency("gates open", 2, 7);
    measure_forward_latency("forwarded, gates open", 5, 2, 5);
    set_gates(2'b11, 8'd8);
    wait_edges(20);
    if (dut.block_on) fail("block gate still open after the idle delay");
    measure_latency("block gate closed", 3, 8);
    measure_latency("after a wake, within the idle delay", 2, 7);

    $display("same-cycle order behind a full queue");
    bank_stall[5] = 1'b1;
    for (int i = 0; i < 6; i++) send_queue[0].push_back(make_request(0, 5, 2'd0, 1'b0));
    wait_edges(20);
    if (!dut.port_head_valid[0]) fail("port 0 holds no request behind the full queue");
    send_queue[0].push_back(make_request(0, 1, 2'd0, 1'b0));
    send_queue[1].push_back(make_request(1, 1, 2'd0, 1'b0));
    wait_edges(20);
    if (last_pin_edge[0] != last_pin_edge[1]) fail("the two bank 1 requests were not taken in the same cycle");
    bank_stall[5] = 1'b0;
    wait_idle(500);

    $display("alternation on the last free entry");
    bank_stall[3] = 1'b1;
    for (int i = 0; i < 12; i++) begin
      send_queue[0].push_back(make_request(0, 3, 2'd0, 1'b0));
      send_queue[1].push_back(make_request(1, 3, 2'd0, 1'b0));
    end
    wait_edges(20);
    contest_count = 0;
    for (int i = 0; i < 40; i++) begin
      bank_stall[3] = 1'b0;
      wait_edges(1);
      bank_stall[3] = 1'b1;
      wait_edges(3);
    end
    bank_stall[3] = 1'b0;
    wait_idle(500);
    $display("alternation: %0d contests", contest_count);
    if (contest_count < 10) fail("too few contests for the last entry");

    $display("random traffic");
    gap_pct = 20;
    rsp_ready_pct = 50;
    l2_ready_pct = 60;
    bank_ready_pct = 80;
    bank_fill_ready_pct = 70;
    for (int i = 0; i < 3000; i++) begin
      for (int p = 0; p < 2; p++) begin
        automatic int kind = $urandom_range(99);
        send_queue[p].push_back(make_request(p, $urandom_range(BANKS - 1), kind < 70 ? 2'd0 : (kind < 85 ? 2'd1 : 2'd2), kind >= 65 && kind < 70));
      end
    end
    wait_idle(100000);
    if (expected.size() != 0) fail($sformatf("%0d responses missing after random traffic", expected.size()));
    $display("random traffic: %0d responses", responses);

    $display("one core reset with responses outstanding");
    rsp_ready_pct = 100;
    gap_pct = 0;
    hold_responses(6);
    mark_old_ids();
    core_reset(6, 1'b0);
    start_reset_watch();
    if (dut.epoch == epoch_seen) fail("epoch did not flip at the end of the reset");
    check_drain("one reset", 6, release_all_count);

    $display("two core resets with responses outstanding");
    hold_responses(8);
    mark_old_ids();
    core_reset(6, 1'b0);
    start_reset_watch();
    wait_edges(10);
    // Return a few of the old responses between the two resets
    begin
      int releases;
      releases = release_all_count;
      l2_hold = 1'b0;
      while (old_fills_taken < 3) @(posedge core_clk);
      l2_hold = 1'b1;
      wait_edges(10);
      core_reset(6, 1'b0);
      start_reset_watch();
      if (dut.epoch != epoch_seen) fail("epoch should be back to its value before the two resets");
      check_drain("two resets", 8, releases);
    end

    $display("core and fabric reset together");
    hold_responses(4);
    begin
      int releases;
      releases = release_all_count;
      @(negedge core_clk);
      l2_flush = 1'b1;
      core_reset(6, 1'b1);
      l2_flush = 1'b0;
      epoch_seen = dut.epoch;
      wait_edges(8);
      l2_hold = 1'b0;
      checks++;
      if (release_all_count != releases + 1) fail("no RELEASE_ALL straight after a full reset");
      else $display("full reset: RELEASE_ALL at edge %0d with %0d responses abandoned", release_all_edge, 4);
    end
    wait_idle(2000);

    $display("stray fill of the other epoch");
    begin
      int fills_before;
      int start;
      fills_before = bank_fills_seen;
      start = edges;
      l2_pending.push_back('{id: {!dut.epoch, 3'd3, 2'd0}, beats: 1, kind: FILL_ATOMIC, data: '1, sent_edge: edges});
      while (l2_pending.size() > 0 && edges - start < 100) @(posedge core_clk);
      wait_edges(10);
      checks++;
      if (l2_pending.size() != 0) fail("stray fill never taken");
      else if (bank_fills_seen != fills_before) fail("stray fill of the other epoch reached a bank");
      else $display("stray fill: taken and dropped at edge %0d", last_fill_edge);
    end

    $display("BIST drain");
    for (int i = 0; i < 200; i++) begin
      send_queue[0].push_back(make_request(0, $urandom_range(BANKS - 1), 2'($urandom_range(2)), 1'b0));
      send_queue[1].push_back(make_request(1, $urandom_range(BANKS - 1), 2'($urandom_range(2)), 1'b0));
    end
    wait_edges(40);
    @(negedge core_clk);
    ahb_hwrite = 1'b1;
    wait_edges(3);
    if (lsu_req_ready != 2'b00) fail("ports still ready during the BIST hold");
    while (!dut.bist_run && edges < 1000000) @(posedge core_clk);
    checks++;
    if (dut.west_busy || dut.east_busy || dut.bank_busy != '0) fail("BIST run started before the drain");
    if (dut.bank_bist_done != '0) fail("bist_done before the run");
    wait_edges(3);
    if (dut.bank_bist_done != '1) fail("bist_done not collected from every bank");
    @(negedge core_clk);
    ahb_hwrite = 1'b0;
    wait_idle(100000);
    send_queue[0].delete();
    send_queue[1].delete();
    if (expected.size() != 0) fail($sformatf("%0d responses missing after the BIST drain", expected.size()));

    if (errors == 0) $display("PASS: %0d checks, %0d responses", checks, responses);
    else $display("FAIL: %0d errors, %0d checks", errors, checks);
    $finish;
  end

  initial begin
    #20000000;
    $display("FAIL: timeout at edge %0d", edges);
    $finish;
  end

endmodule
