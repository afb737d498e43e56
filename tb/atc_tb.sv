// Atomic cache testbench
module atc_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import atc_pkg::*;
  import atc_ref_pkg::*;
  import atc_tb_pkg::*;
  import atc_scoreboard_pkg::*;

  typedef logic [ADDR_W-7:0] line_t;

  localparam string WRITEBACK4 = "WRITEBACK WRITEBACK WRITEBACK WRITEBACK";

  // Clocks and strobes
  real core_period = 1.176;
  real fabric_period = 2.5;
  real tck_period = 20.0;
  real strobe_skew = 0.1;

  logic core_clk = 0;
  logic fabric_clk = 0;
  logic jtag_tck = 0;
  logic core_sample = 0;
  logic core_drive = 0;
  logic fabric_sample = 0;
  logic fabric_drive = 0;

  // Resets
  logic core_rst_n = 0;
  logic fabric_rst_n = 0;
  logic jtag_trst_n;
  logic core_quiet = 0;
  logic fabric_quiet = 0;
  int core_low_edges = 0;
  int core_high_edges = 0;
  int fabric_low_edges = 0;
  int fabric_high_edges = 0;

  // LSU ports
  logic lsu0_req_valid, lsu0_req_ready;
  logic [ADDR_W-1:0] lsu0_req_addr;
  logic [DATA_W-1:0] lsu0_req_operand;
  logic [OPCODE_W-1:0] lsu0_req_opcode;
  logic [MASK_W-1:0] lsu0_req_mask;
  logic [SCOPE_W-1:0] lsu0_req_scope;
  logic [REQ_TAG_W-1:0] lsu0_req_tag;
  logic lsu0_rsp_valid, lsu0_rsp_ready;
  logic [DATA_W-1:0] lsu0_rsp_data;
  logic [REQ_TAG_W-1:0] lsu0_rsp_tag;
  logic [STATUS_W-1:0] lsu0_rsp_status;

  logic lsu1_req_valid, lsu1_req_ready;
  logic [ADDR_W-1:0] lsu1_req_addr;
  logic [DATA_W-1:0] lsu1_req_operand;
  logic [OPCODE_W-1:0] lsu1_req_opcode;
  logic [MASK_W-1:0] lsu1_req_mask;
  logic [SCOPE_W-1:0] lsu1_req_scope;
  logic [REQ_TAG_W-1:0] lsu1_req_tag;
  logic lsu1_rsp_valid, lsu1_rsp_ready;
  logic [DATA_W-1:0] lsu1_rsp_data;
  logic [REQ_TAG_W-1:0] lsu1_rsp_tag;
  logic [STATUS_W-1:0] lsu1_rsp_status;

  // L2 ports
  logic l2_req_valid, l2_req_ready;
  logic [ADDR_W-1:0] l2_req_addr;
  logic [DATA_W-1:0] l2_req_data;
  logic [L2_OPCODE_W-1:0] l2_req_opcode;
  logic [MASK_W-1:0] l2_req_mask;
  logic [SCOPE_W-1:0] l2_req_scope;
  logic [L2_ID_W-1:0] l2_req_id;
  logic l2_fill_valid, l2_fill_ready;
  logic [DATA_W-1:0] l2_fill_data;
  logic [L2_ID_W-1:0] l2_fill_id;
  logic [FILL_KIND_W-1:0] l2_fill_kind;
  logic l2_fill_last;

  // AHB, TAP and test pins
  logic ahb_hsel;
  logic [11:0] ahb_haddr;
  logic [1:0] ahb_htrans;
  logic ahb_hwrite;
  logic [2:0] ahb_hsize;
  logic [31:0] ahb_hwdata;
  logic ahb_hready;
  logic [31:0] ahb_hrdata;
  logic ahb_hreadyout;
  logic ahb_hresp;
  logic jtag_tms, jtag_tdi, jtag_tdo;
  logic scan_en = 0;
  logic test_mode = 0;
  logic [SCAN_CHAINS-1:0] scan_in = '0;
  logic [SCAN_CHAINS-1:0] scan_out;

  // A single slave, so the bus ready is its own
  assign ahb_hready = ahb_hreadyout;

  atomic_cache dut (.*);

  atc_lsu_driver #(.PORT(0)) u_lsu0 (
    .sample_strobe(core_sample), .drive_strobe(core_drive), .core_rst_n(core_rst_n),
    .req_valid(lsu0_req_valid), .req_ready(lsu0_req_ready), .req_addr(lsu0_req_addr),
    .req_operand(lsu0_req_operand), .req_opcode(lsu0_req_opcode), .req_mask(lsu0_req_mask),
    .req_scope(lsu0_req_scope), .req_tag(lsu0_req_tag), .rsp_valid(lsu0_rsp_valid), .rsp_ready(lsu0_rsp_ready)
  );

  atc_lsu_driver #(.PORT(1)) u_lsu1 (
    .sample_strobe(core_sample), .drive_strobe(core_drive), .core_rst_n(core_rst_n),
    .req_valid(lsu1_req_valid), .req_ready(lsu1_req_ready), .req_addr(lsu1_req_addr),
    .req_operand(lsu1_req_operand), .req_opcode(lsu1_req_opcode), .req_mask(lsu1_req_mask),
    .req_scope(lsu1_req_scope), .req_tag(lsu1_req_tag), .rsp_valid(lsu1_rsp_valid), .rsp_ready(lsu1_rsp_ready)
  );

  atc_lsu_monitor #(.PORT(0)) u_mon0 (
    .sample_strobe(core_sample), .core_rst_n(core_rst_n), .core_quiet(core_quiet),
    .req_valid(lsu0_req_valid), .req_ready(lsu0_req_ready), .req_addr(lsu0_req_addr),
    .req_operand(lsu0_req_operand), .req_opcode(lsu0_req_opcode), .req_mask(lsu0_req_mask),
    .req_scope(lsu0_req_scope), .req_tag(lsu0_req_tag), .rsp_valid(lsu0_rsp_valid), .rsp_ready(lsu0_rsp_ready),
    .rsp_data(lsu0_rsp_data), .rsp_tag(lsu0_rsp_tag), .rsp_status(lsu0_rsp_status)
  );

  atc_lsu_monitor #(.PORT(1)) u_mon1 (
    .sample_strobe(core_sample), .core_rst_n(core_rst_n), .core_quiet(core_quiet),
    .req_valid(lsu1_req_valid), .req_ready(lsu1_req_ready), .req_addr(lsu1_req_addr),
    .req_operand(lsu1_req_operand), .req_opcode(lsu1_req_opcode), .req_mask(lsu1_req_mask),
    .req_scope(lsu1_req_scope), .req_tag(lsu1_req_tag), .rsp_valid(lsu1_rsp_valid), .rsp_ready(lsu1_rsp_ready),
    .rsp_data(lsu1_rsp_data), .rsp_tag(lsu1_rsp_tag), .rsp_status(lsu1_rsp_status)
  );

  atc_l2_model u_l2 (
    .sample_strobe(core_sample), .drive_strobe(core_drive), .core_rst_n(core_rst_n), .core_quiet(core_quiet),
    .l2_req_valid(l2_req_valid), .l2_req_ready(l2_req_ready), .l2_req_addr(l2_req_addr),
    .l2_req_data(l2_req_data), .l2_req_opcode(l2_req_opcode), .l2_req_mask(l2_req_mask),
    .l2_req_scope(l2_req_scope), .l2_req_id(l2_req_id), .l2_fill_valid(l2_fill_valid),
    .l2_fill_ready(l2_fill_ready), .l2_fill_data(l2_fill_data), .l2_fill_id(l2_fill_id),
    .l2_fill_kind(l2_fill_kind), .l2_fill_last(l2_fill_last)
  );

  atc_ahb_master u_ahb (
    .sample_strobe(fabric_sample), .drive_strobe(fabric_drive), .ahb_hsel(ahb_hsel), .ahb_haddr(ahb_haddr),
    .ahb_htrans(ahb_htrans), .ahb_hwrite(ahb_hwrite), .ahb_hsize(ahb_hsize), .ahb_hwdata(ahb_hwdata),
    .ahb_hrdata(ahb_hrdata), .ahb_hreadyout(ahb_hreadyout), .ahb_hresp(ahb_hresp),
    .watch({lsu1_req_ready, lsu0_req_ready})
  );

  atc_jtag_driver u_jtag (
    .tck(jtag_tck), .trst_n(jtag_trst_n), .tms(jtag_tms), .tdi(jtag_tdi), .tdo(jtag_tdo),
    .watch({lsu1_req_ready, lsu0_req_ready})
  );

  // Core clock, sampled just before and driven just after each rising edge
  initial begin : core_clock
    real period_ns;
    if ($value$plusargs("period_ns=%f", period_ns)) core_period = period_ns;
    #0.313;
    forever begin
      core_clk = 1;
      #(strobe_skew);
      core_drive = ~core_drive;
      #(core_period / 2 - strobe_skew);
      core_clk = 0;
      #(core_period / 2 - strobe_skew);
      core_sample = ~core_sample;
      #(strobe_skew);
    end
  end

  initial begin : fabric_clock
    #0.771;
    forever begin
      fabric_clk = 1;
      #(strobe_skew);
      fabric_drive = ~fabric_drive;
      #(fabric_period / 2 - strobe_skew);
      fabric_clk = 0;
      #(fabric_period / 2 - strobe_skew);
      fabric_sample = ~fabric_sample;
      #(strobe_skew);
    end
  end

  // TCK stops low, before its next rising edge, while tck_running is clear
  bit tck_running = 1;

  initial begin : test_clock
    #3.37;
    forever begin
      if (!tck_running) wait (tck_running);
      jtag_tck = 1;
      #(tck_period / 2);
      jtag_tck = 0;
      #(tck_period / 2);
    end
  end

  // Cycle count and reset windows; a domain counts as in reset from 4 edges after its pin falls, or from 2 in test
  // mode, where the pin acts at once. The pin is taken before each edge, because a pin that changes just after an
  // edge must not count for it.
  logic core_pin_at_edge = 0;
  logic fabric_pin_at_edge = 0;

  always @(core_sample) core_pin_at_edge = core_rst_n;
  always @(fabric_sample) fabric_pin_at_edge = fabric_rst_n;

  // Count only strobes after time 0, where a simulator that starts variables at random values sees
  // their initial assignment as one more strobe
  always @(core_drive) if ($realtime > 0) begin
    core_cycle++;
    if (!core_pin_at_edge) begin
      if (core_high_edges > 0) core_low_edges = 0;
      core_high_edges = 0;
      core_low_edges++;
    end else begin
      core_high_edges++;
    end
    if (test_mode) core_quiet <= core_low_edges >= 2 && !core_pin_at_edge;
    else core_quiet <= core_low_edges >= 4 && (!core_pin_at_edge || core_high_edges <= 1);
  end

  always @(fabric_drive) if ($realtime > 0) begin
    if (!fabric_pin_at_edge) begin
      if (fabric_high_edges > 0) fabric_low_edges = 0;
      fabric_high_edges = 0;
      fabric_low_edges++;
    end else begin
      fabric_high_edges++;
    end
    if (test_mode) fabric_quiet <= fabric_low_edges >= 2 && !fabric_pin_at_edge;
    else fabric_quiet <= fabric_low_edges >= 4 && (!fabric_pin_at_edge || fabric_high_edges <= 1);
  end

  always @(fabric_sample) begin
    if (checks_enabled && fabric_quiet && ahb_hreadyout !== 1'b0)
      fail($sformatf("ahb_hreadyout is %b while the fabric domain is in reset", ahb_hreadyout));
  end

  // Run state
  string test_name = "random";
  int seed = 1;
  real watchdog_ns = 200_000.0;
  bit finished = 0;
  logic [6:0] shadow_len = 7'd16;
  logic [15:0] shadow_div = 16'd1024;
  logic [1:0] shadow_policy = 2'b00;

  // Finish with a verdict as the last line
  function automatic void finish_bench();
    if (finished) return;
    finished = 1;
    // Keep each format a single literal, which every simulator reads as a format
    $display("%s%s", $sformatf("[%0t ps, cycle %0d] %s: port 0 took %0d answered %0d, port 1 took %0d answered %0d, ",
                               $time, core_cycle, test_name, scoreboard.taken_count[0], scoreboard.answered_count[0],
                               scoreboard.taken_count[1], scoreboard.answered_count[1]),
             $sformatf("status counts %0d/%0d/%0d, L2 messages %0d, fill beats %0d", scoreboard.status_count[0],
                       scoreboard.status_count[1], scoreboard.status_count[2], u_l2.messages_total,
                       u_l2.beats_total));
    if (error_count == 0) $display("BENCH PASS");
    else $display("BENCH FAIL (%0d errors)", error_count);
    $finish;
  endfunction

  initial begin : watchdog
    forever begin
      #1000;
      if (stop_requested) finish_bench();
      if ($realtime > watchdog_ns) begin
        fail($sformatf("watchdog: %s still running after %0.0f ns", test_name, watchdog_ns));
        finish_bench();
      end
    end
  end

  // Waits
  task automatic wait_core(int cycles);
    repeat (cycles) @(core_drive);
  endtask

  task automatic wait_fabric(int cycles);
    repeat (cycles) @(fabric_drive);
  endtask

  // Frequent helpers run in one process, so that their code is not copied into every caller
  typedef enum int {DO_WAIT_IDLE, DO_WAIT_READY, DO_CFG_WRITE, DO_CFG_READ} helper_t;

  helper_t helper_kind;
  logic [11:0] helper_offset;
  logic [31:0] helper_value;
  int helper_argument;
  logic [31:0] helper_result;
  bit helper_busy = 0;

  task automatic helper(helper_t kind, logic [11:0] offset, logic [31:0] value, int argument);
    while (helper_busy) @(core_drive);
    helper_kind = kind;
    helper_offset = offset;
    helper_value = value;
    helper_argument = argument;
    helper_busy = 1;
    wait (!helper_busy);
  endtask

  task automatic wait_idle(int timeout = 20000);
    helper(DO_WAIT_IDLE, '0, '0, timeout);
  endtask

  task automatic wait_ready(int timeout = 4000);
    helper(DO_WAIT_READY, '0, '0, timeout);
  endtask

  // Configuration through AHB, kept in the bench's shadow
  task automatic cfg_write(logic [11:0] offset, logic [31:0] value, bit settle = 1);
    helper(DO_CFG_WRITE, offset, value, settle);
  endtask

  task automatic cfg_read(input logic [11:0] offset, output logic [31:0] value);
    helper(DO_CFG_READ, offset, '0, 0);
    value = helper_result;
  endtask

  task automatic run_wait_idle(int timeout);
    longint start = core_cycle;
    while (!(u_lsu0.idle() && u_lsu1.idle() && scoreboard.pending() == 0)) begin
      @(core_drive);
      if (core_cycle - start > timeout) begin
        fail($sformatf("%0d requests still unanswered after %0d cycles (queued %0d/%0d)", scoreboard.pending(),
                       timeout, u_lsu0.queue.size(), u_lsu1.queue.size()));
        note({$sformatf("state: req valid/ready %b%b %b%b, rsp valid/ready %b%b %b%b, L2 request valid/ready %b%b, ",
                        lsu0_req_valid, lsu0_req_ready, lsu1_req_valid, lsu1_req_ready, lsu0_rsp_valid, lsu0_rsp_ready,
                        lsu1_rsp_valid, lsu1_rsp_ready, l2_req_valid, l2_req_ready),
              $sformatf("fill valid/ready %b%b, %0d L2 responses pending, %0d lines held, last L2 message at cycle %0d",
                        l2_fill_valid, l2_fill_ready, u_l2.pending_responses(), u_l2.held_count(),
                        (u_l2.log.size() > 0) ? u_l2.log[u_l2.log.size() - 1].cycle : -1)});
        scoreboard.print_pending();
        u_l2.print_responses();
        u_lsu0.clear();
        u_lsu1.clear();
        return;
      end
    end
  endtask

  task automatic run_wait_ready(int timeout);
    longint start = core_cycle;
    bit seen0 = 0;
    bit seen1 = 0;
    while (!(seen0 && seen1)) begin
      @(core_drive);
      seen0 |= lsu0_req_ready === 1'b1;
      seen1 |= lsu1_req_ready === 1'b1;
      if (core_cycle - start > timeout) begin
        fail($sformatf("LSU ports not ready %0d cycles after reset", timeout));
        return;
      end
    end
  endtask

  task automatic run_cfg_write(logic [11:0] offset, logic [31:0] value, bit settle);
    u_ahb.write(offset, value);
    case (offset)
      REG_LEASE_LEN: shadow_len = (value[6:0] == 0) ? 7'd1 : (value[6:0] > 64) ? 7'd64 : value[6:0];
      REG_LEASE_DIV: shadow_div = (value[15:0] < 64) ? 16'd64 : value[15:0];
      REG_SCOPE_POLICY: begin
        shadow_policy = value[1:0];
        scoreboard.set_policy(value[1:0], core_cycle);
      end
      default: ;
    endcase
    u_l2.set_lease(shadow_len, shadow_div);
    if (settle) repeat (scoreboard.policy_margin + 10) @(core_drive);
  endtask

  initial begin : helpers
    forever begin
      wait (helper_busy);
      case (helper_kind)
        DO_WAIT_IDLE: run_wait_idle(helper_argument);
        DO_WAIT_READY: run_wait_ready(helper_argument);
        DO_CFG_WRITE: run_cfg_write(helper_offset, helper_value, helper_argument != 0);
        DO_CFG_READ: u_ahb.read(helper_offset, helper_result);
        default: ;
      endcase
      helper_busy = 0;
    end
  end

  // Addresses
  function automatic logic [ADDR_W-1:0] address(int bank, int set, int tag, int word = 0);
    return make_address(TAG_W'(tag), set, bank, word);
  endfunction

  function automatic line_t line(int bank, int set, int tag);
    return line_of(address(bank, set, tag));
  endfunction

  function automatic logic [ADDR_W-1:0] line_address(line_t line_number, int word = 0);
    return {line_number, WORD_W'(word), 4'h0};
  endfunction

  // Request shortcuts
  task automatic send(int port, logic [ADDR_W-1:0] addr, logic [OPCODE_W-1:0] opcode, logic [MASK_W-1:0] mask,
                      logic [SCOPE_W-1:0] scope, int gap = 0, word_t operand = '0);
    if (operand == '0) operand = random_word();
    if (port == 0) u_lsu0.send(addr, operand, opcode, mask, scope, gap);
    else u_lsu1.send(addr, operand, opcode, mask, scope, gap);
  endtask

  task automatic load(int port, logic [ADDR_W-1:0] addr, logic [SCOPE_W-1:0] scope = SCOPE_BLOCK, int gap = 0);
    if (port == 0) u_lsu0.send(addr, random_word(), OP_ADD, 4'h0, scope, gap);
    else u_lsu1.send(addr, random_word(), OP_ADD, 4'h0, scope, gap);
  endtask

  task automatic update(int port, logic [ADDR_W-1:0] addr, logic [SCOPE_W-1:0] scope = SCOPE_BLOCK, int gap = 0);
    if (port == 0) u_lsu0.send(addr, random_word(), OP_XOR, 4'hF, scope, gap);
    else u_lsu1.send(addr, random_word(), OP_XOR, 4'hF, scope, gap);
  endtask

  // Requests taken and responses seen on both ports while a case records them
  bit capture = 0;
  logic [REQ_TAG_W-1:0] capture_tags[2][$];
  word_addr_t capture_words[2][$];
  word_t capture_data[2][logic [REQ_TAG_W-1:0]];

  always @(core_sample) begin
    if (capture && core_rst_n) begin
      if (lsu0_req_valid && lsu0_req_ready) begin
        capture_tags[0].push_back(lsu0_req_tag);
        capture_words[0].push_back(word_of(lsu0_req_addr));
      end
      if (lsu1_req_valid && lsu1_req_ready) begin
        capture_tags[1].push_back(lsu1_req_tag);
        capture_words[1].push_back(word_of(lsu1_req_addr));
      end
      if (lsu0_rsp_valid && lsu0_rsp_ready) capture_data[0][lsu0_rsp_tag] = lsu0_rsp_data;
      if (lsu1_rsp_valid && lsu1_rsp_ready) capture_data[1][lsu1_rsp_tag] = lsu1_rsp_data;
    end
  end

  function automatic void start_capture();
    for (int port = 0; port < 2; port++) begin
      capture_tags[port].delete();
      capture_words[port].delete();
      capture_data[port].delete();
    end
    capture = 1;
  endfunction

  // Add 1 to element 0 of a counter word
  task automatic count_up(int port, word_addr_t word, int gap = 0);
    send(port, {word, 4'h0}, OP_ADD, 4'h1, SCOPE_BLOCK, gap, 128'd1);
  endtask

  // Start a counter at 0 in L2, on a line the block does not hold
  function automatic void clear_counter(word_addr_t word);
    u_l2.external_write(word, '0);
  endfunction

  // The ADDs to a counter must return each of 0 to total-1 once, rising in the order each port's were taken
  function automatic void check_counter(string label, word_addr_t word, int total);
    bit seen[int];
    int count = 0;
    for (int port = 0; port < 2; port++) begin
      longint previous = -1;
      foreach (capture_tags[port][k]) begin
        int value;
        if (capture_words[port][k] != word) continue;
        if (!capture_data[port].exists(capture_tags[port][k])) begin
          fail($sformatf("%s: port %0d request with tag %h got no response", label, port, capture_tags[port][k]));
          continue;
        end
        value = int'(capture_data[port][capture_tags[port][k]][31:0]);
        count++;
        if (value <= previous)
          fail($sformatf("%s: port %0d returned %0d after %0d, out of the order taken", label, port, value, previous));
        if (value < 0 || value >= total || seen.exists(value))
          fail($sformatf("%s: port %0d returned %0d, expected each of 0 to %0d once", label, port, value, total - 1));
        seen[value] = 1;
        previous = value;
      end
    end
    if (count != total) fail($sformatf("%s: %0d ADDs answered, expected %0d", label, count, total));
    else note($sformatf("%s: %0d ADDs returned 0 to %0d", label, count, total - 1));
  endfunction

  function automatic void cfg_defaults();
    shadow_len = 7'd16;
    shadow_div = 16'd1024;
    shadow_policy = 2'b00;
    scoreboard.set_policy(2'b00, core_cycle);
    u_l2.set_lease(shadow_len, shadow_div);
  endfunction

  // Resets
  task automatic core_reset(int cycles = 8, bit with_fabric = 0);
    @(core_drive);
    #0.2;
    core_rst_n = 0;
    if (with_fabric) fabric_rst_n = 0;
    u_l2.core_reset_begin(with_fabric);
    if (with_fabric) cfg_defaults();
    if (with_fabric) note("core and fabric reset asserted");
    else note("core reset asserted");
    repeat (cycles) @(core_drive);
    #0.2;
    core_rst_n = 1;
    if (with_fabric) fabric_rst_n = 1;
    u_l2.core_reset_end();
    scoreboard.flush();
  endtask

  task automatic fabric_reset(int cycles = 8);
    @(fabric_drive);
    #0.2;
    fabric_rst_n = 0;
    cfg_defaults();
    note("fabric reset asserted");
    repeat (cycles) @(fabric_drive);
    #0.2;
    fabric_rst_n = 1;
  endtask

  // Hold the design's own assertions until reset has reached its registers, since a random
  // start state can break them at the first edge
  initial $assertoff(0, dut);

  // With TCK stopped from time 0, jtag_trst_n is released trst_low_ns after its power-on fall, before any TCK edge
  task automatic power_on(real trst_low_ns = 0.0);
    core_rst_n = 0;
    fabric_rst_n = 0;
    u_l2.core_reset_begin(1);
    fork
      if (tck_running) u_jtag.reset_by_pin(6);
      else u_jtag.pulse_reset(trst_low_ns);
    join_none
    wait_core(6);
    checks_enabled = 1;
    $asserton(0, dut);
    wait_core(14);
    @(core_drive);
    #0.2;
    core_rst_n = 1;
    fabric_rst_n = 1;
    u_l2.core_reset_end();
    scoreboard.flush();
    wait_ready();
    while (u_jtag.operation_valid) @(core_drive);
    note("reset done, LSU ports ready");
  endtask

  // Drain and compare
  task automatic stop_streams();
    u_lsu0.stream = 0;
    u_lsu1.stream = 0;
  endtask

  // Forward a load of every held line at device scope so that each one is written back and released
  task automatic sweep_lines(int limit = 1 << 30);
    bit held[line_t];
    int count = 0;
    logic [1:0] saved = shadow_policy;

    if (shadow_policy[0]) cfg_write(REG_SCOPE_POLICY, shadow_policy & 2'b10);
    u_l2.held_lines(held);
    foreach (held[line_number]) begin
      if (count >= limit) break;
      load(count % 2, line_address(line_number), SCOPE_DEVICE);
      count++;
    end
    wait_idle();
    note($sformatf("swept %0d held lines, %0d still held", count, u_l2.held_count()));
    if (limit >= held.num() && u_l2.held_count() != 0)
      fail($sformatf("%0d lines still held after a device-scope access to each under policy 0", u_l2.held_count()));
    if (saved != shadow_policy) cfg_write(REG_SCOPE_POLICY, saved);
  endtask

  task automatic compare_image();
    bit held[line_t];
    int compared;

    u_l2.held_lines(held);
    compared = scoreboard.check_image(held);
    note($sformatf("compared %0d words of the L2 image with the model (%0d lines still held)", compared, held.num()));
  endtask

  // Lines of history at L2, as command names
  function automatic string history(line_t line_number, longint since);
    string text = "";
    foreach (u_l2.log[k]) begin
      if (u_l2.log[k].cycle >= since && line_of(u_l2.log[k].addr) == line_number)
        text = {text, (text == "") ? "" : " ", u_l2.command_name(u_l2.log[k].command)};
    end
    return text;
  endfunction

  function automatic void expect_history(string label, line_t line_number, longint since, string expected,
                                         string alternative = "-");
    string seen = history(line_number, since);
    if (seen != expected && seen != alternative)
      fail($sformatf("%s: line %h saw \"%s\" at L2, expected \"%s\"%s", label, {line_number, 6'h0}, seen, expected,
                     (alternative == "-") ? "" : $sformatf(" or \"%s\"", alternative)));
    else note($sformatf("%s: \"%s\"", label, seen));
  endfunction

  function automatic logic [SCOPE_W-1:0] last_scope(line_t line_number, logic [2:0] command);
    for (int k = u_l2.log.size() - 1; k >= 0; k--) begin
      if (line_of(u_l2.log[k].addr) == line_number && u_l2.log[k].command == command) return u_l2.log[k].scope;
    end
    return 2'd3;
  endfunction

  function automatic void expect_scope(string label, line_t line_number, logic [2:0] command, logic [1:0] scope);
    if (last_scope(line_number, command) != scope)
      fail($sformatf("%s: %s for line %h carried scope %0d, expected %0d", label, u_l2.command_name(command),
                     {line_number, 6'h0}, last_scope(line_number, command), scope));
  endfunction

  // Full set of lines, four tags in every set of every bank
  function automatic void all_lines(ref line_t lines[$], input int tag_base);
    lines.delete();
    for (int tag = 0; tag < WAYS; tag++)
      for (int set = 0; set < SETS; set++)
        for (int bank = 0; bank < BANKS; bank++) lines.push_back(line(bank, set, tag_base + tag));
  endfunction

  // Make lines resident with block-scope updates on both ports
  task automatic warm_up(line_t lines[$]);
    longint since = core_cycle;
    foreach (lines[k]) update(k % 2, line_address(lines[k], random_below(4)));
    wait_idle(40000);
    note($sformatf("warm-up: %0d lines, %0d ACQ_LEASE, %0d RELEASE, %0d lines held", lines.size(),
                   u_l2.count(L2_ACQ_LEASE, '1, since), u_l2.count(L2_RELEASE, '1, since), u_l2.held_count()));
    if (u_l2.held_count() != lines.size())
      note($sformatf("warm-up left %0d of %0d lines resident", u_l2.held_count(), lines.size()));
  endtask

  // Stream both ports over a set of lines
  task automatic start_streams(line_t lines[$], int gap, int fadd_percent = 25, int port1_delay = 0);
    u_lsu0.stream_lines = lines;
    u_lsu1.stream_lines = lines;
    u_lsu0.stream_gap = gap;
    u_lsu1.stream_gap = gap;
    u_lsu0.stream_fadd_percent = fadd_percent;
    u_lsu1.stream_fadd_percent = fadd_percent;
    u_lsu0.stream = 1;
    wait_core(port1_delay);
    u_lsu1.stream = 1;
  endtask

  //--------------------------------------------------------------------------
  // Full load

  task automatic test_workload();
    line_t lines[$];
    int window = 4000;
    int answered;
    longint since;
    int messages;
    real rate;

    cfg_write(REG_LEASE_DIV, 65535);
    cfg_write(REG_LEASE_LEN, 64);
    u_l2.set_timing(4, 12, 100, 0);
    all_lines(lines, 16'h100);
    note($sformatf("workload: warming up %0d lines", lines.size()));
    warm_up(lines);

    // O2: two requests offered in every cycle, spread over all resident lines
    note("workload: measured window");
    start_streams(lines, 0);
    wait_core(400);
    answered = scoreboard.total_answered();
    messages = u_l2.messages_total;
    since = core_cycle;
    $display("FIGURE window_start_ns %0.0f", $realtime);
    for (int k = 0; k < window / 1000; k++) begin
      wait_core(1000);
      note($sformatf("workload: %0d responses in %0d cycles", scoreboard.total_answered() - answered,
                     core_cycle - since));
    end
    $display("FIGURE window_end_ns %0.0f", $realtime);
    answered = scoreboard.total_answered() - answered;
    rate = real'(answered) / real'(core_cycle - since);
    stop_streams();
    $display("FIGURE ops_per_cycle %0.3f", rate);
    if (u_l2.messages_total != messages)
      note($sformatf("workload: %0d L2 messages in the window", u_l2.messages_total - messages));
    if (rate < 1.9) fail($sformatf("sustained rate %0.3f operations per cycle, goal at least 1.9", rate));
    wait_idle();
    sweep_lines(64);
    compare_image();
  endtask

  //--------------------------------------------------------------------------
  // Full load across lease ends

  // Cycles in which a port waits to be taken, a bank holds new requests, or an L2 channel is busy
  bit load_watch = 0;
  longint port_stalled[2];
  longint hold_any;
  longint hold_bank[BANKS];
  longint request_busy;
  longint fill_beats;
  longint fill_waiting;

  always @(core_sample) begin
    bit holding;
    if (load_watch && core_rst_n) begin
      if (lsu0_req_valid && !lsu0_req_ready) port_stalled[0]++;
      if (lsu1_req_valid && !lsu1_req_ready) port_stalled[1]++;
      holding = 0;
      for (int bank = 0; bank < BANKS; bank++) begin
        if (resource_waiting[bank]) begin
          hold_bank[bank]++;
          holding = 1;
        end
      end
      if (holding) hold_any++;
      if (l2_req_valid) request_busy++;
      if (l2_fill_valid && l2_fill_ready) fill_beats++;
      if (l2_fill_valid && !l2_fill_ready) fill_waiting++;
    end
  end

  function automatic void clear_load_counts();
    port_stalled = '{0, 0};
    hold_any = 0;
    foreach (hold_bank[bank]) hold_bank[bank] = 0;
    request_busy = 0;
    fill_beats = 0;
    fill_waiting = 0;
  endfunction

  task automatic test_full_load_leases();
    line_t lines[$];
    int window;
    int answered;
    int chunk_answered[$];
    int chunk_ends[$];
    longint chunk_cycles[$];
    longint chunk_hold[$];
    longint since;
    longint window_end;
    longint hold_before;
    longint granted[line_t];
    bit ended[line_t];
    int ends[line_t];
    int kinds[8];
    int renewals = 0;
    int early = 0;
    int total_ends = 0;
    int unended = 0;
    int fewest = 1 << 30;
    int most = 0;
    longint first_end = -1;
    longint last_end = -1;
    longint shortest_lease;
    int quiet_answered = 0;
    longint quiet_cycles = 0;
    int busy_answered = 0;
    longint busy_cycles = 0;
    real rate;

    // Leave the lease at its reset value, 16 ticks of 1024 cycles
    u_l2.set_timing(4, 12, 100, 0);
    all_lines(lines, 16'h100);
    note($sformatf("full_load_leases: lease %0d ticks of %0d cycles, warming up %0d lines", shadow_len, shadow_div,
                   lines.size()));
    warm_up(lines);

    // Open the window before the first lease can end, since the warm-up is shorter than a lease, and keep it open
    // for a lease, the 32-tick retire bound and two ticks more. Every line granted in the warm-up is then released
    // inside it even if no request reaches the line after its expiry.
    window = (int'(shadow_len) + 34) * int'(shadow_div);
    shortest_lease = longint'(shadow_len - 1) * shadow_div;
    note($sformatf("full_load_leases: measured window of %0d cycles", window));
    start_streams(lines, 0);
    wait_core(400);
    answered = scoreboard.total_answered();
    since = core_cycle;
    clear_load_counts();
    foreach (pending_peak[bank]) pending_peak[bank] = 0;
    load_watch = 1;
    $display("FIGURE lease_window_start_ns %0.0f", $realtime);

    // Report every 1000 cycles
    while (core_cycle - since < window) begin
      int step = (window - int'(core_cycle - since) < 1000) ? window - int'(core_cycle - since) : 1000;
      longint chunk_start = core_cycle;
      int chunk_base = scoreboard.total_answered();
      int ends_base = u_l2.count(L2_RELEASE, '1, since);
      hold_before = hold_any;
      wait_core(step);
      chunk_cycles.push_back(core_cycle - chunk_start);
      chunk_answered.push_back(scoreboard.total_answered() - chunk_base);
      chunk_ends.push_back(u_l2.count(L2_RELEASE, '1, since) - ends_base);
      chunk_hold.push_back(hold_any - hold_before);
      note($sformatf("full_load_leases: %0d responses in %0d cycles, %0d in the last %0d, %0d RELEASE so far, %s",
                     scoreboard.total_answered() - answered, core_cycle - since, chunk_answered[$], chunk_cycles[$],
                     u_l2.count(L2_RELEASE, '1, since), $sformatf("a bank holding in %0d", chunk_hold[$])));
    end
    window_end = core_cycle;
    load_watch = 0;
    $display("FIGURE lease_window_end_ns %0.0f", $realtime);
    answered = scoreboard.total_answered() - answered;
    rate = real'(answered) / real'(window_end - since);
    stop_streams();

    // Count the L2 messages of the window by kind, and the lease ends and renewals of every line
    foreach (u_l2.log[k]) begin
      line_t line_number = line_of(u_l2.log[k].addr);
      longint cycle = u_l2.log[k].cycle;
      bit in_window = cycle >= since && cycle < window_end;

      if (in_window) kinds[u_l2.log[k].command]++;
      case (u_l2.log[k].command)
        L2_ACQ_LEASE: begin
          if (in_window && ended.exists(line_number)) renewals++;
          granted[line_number] = cycle;
        end
        L2_RELEASE: begin
          if (granted.exists(line_number) && cycle - granted[line_number] >= shortest_lease) begin
            ended[line_number] = 1;
            if (in_window) begin
              if (!ends.exists(line_number)) ends[line_number] = 0;
              ends[line_number]++;
              total_ends++;
              if (first_end < 0) first_end = cycle;
              last_end = cycle;
            end
          end else if (in_window) begin
            early++;
          end
        end
        default: ;
      endcase
    end

    // Every line used must end a lease inside the window
    foreach (lines[k]) begin
      int count = ends.exists(lines[k]) ? ends[lines[k]] : 0;
      if (count < fewest) fewest = count;
      if (count > most) most = count;
      if (count == 0) begin
        unended++;
        if (unended <= 8)
          note($sformatf("full_load_leases: line %h granted at cycle %0d has no lease end in the window",
                         {lines[k], 6'h0}, granted.exists(lines[k]) ? granted[lines[k]] : -1));
      end
    end
    note($sformatf("full_load_leases: window cycles %0d to %0d, %0d lease ends on %0d of %0d lines, %0d to %0d a line",
                   since, window_end, total_ends, lines.size() - unended, lines.size(), fewest, most));
    note($sformatf("full_load_leases: first lease end %0d cycles into the window, last %0d",
                   (first_end < 0) ? -1 : first_end - since, (last_end < 0) ? -1 : last_end - since));
    if (unended > 0)
      fail($sformatf("full_load_leases: %0d of %0d lines have no lease end in the window of %0d cycles", unended,
                     lines.size(), window_end - since));
    if (early > 0)
      note($sformatf("full_load_leases: %0d RELEASE in the window came before the lease ended", early));

    $display("FIGURE lease_window_cycles %0d", window_end - since);
    $display("FIGURE lease_ops_per_cycle %0.3f", rate);
    $display("FIGURE lease_ends %0d", total_ends);
    $display("FIGURE lease_lines_ended %0d", lines.size() - unended);
    $display("FIGURE lease_renewals %0d", renewals);
    for (int command = 1; command < 8; command++) begin
      string kind = u_l2.command_name(3'(command));
      $display("FIGURE lease_l2_%s %0d", kind.tolower(), kinds[command]);
    end

    // Rate with and without lease ends in the same 1000 cycles, and the hold that separates them
    foreach (chunk_cycles[k]) begin
      if (chunk_ends[k] == 0) begin
        quiet_answered += chunk_answered[k];
        quiet_cycles += chunk_cycles[k];
      end else begin
        busy_answered += chunk_answered[k];
        busy_cycles += chunk_cycles[k];
      end
    end
    if (quiet_cycles > 0)
      note($sformatf("full_load_leases: %0.3f operations per cycle over %0d cycles without a lease end",
                     real'(quiet_answered) / real'(quiet_cycles), quiet_cycles));
    if (busy_cycles > 0)
      note($sformatf("full_load_leases: %0.3f operations per cycle over %0d cycles with lease ends",
                     real'(busy_answered) / real'(busy_cycles), busy_cycles));
    note($sformatf("full_load_leases: ports waiting %0d and %0d cycles, L2 messages in %0d cycles, %s",
                   port_stalled[0], port_stalled[1], request_busy,
                   $sformatf("%0d fill beats taken and %0d cycles with a beat offered and not taken", fill_beats,
                             fill_waiting)));
    if (pending_probe_bound) begin
      string banks = "";
      for (int bank = 0; bank < BANKS; bank++)
        banks = {banks, $sformatf(" %0d/%0d", hold_bank[bank], pending_peak[bank])};
      note($sformatf("full_load_leases: a bank held new requests in %0d cycles, hold cycles/pending peak by bank:%s",
                     hold_any, banks));
      $display("FIGURE lease_hold_cycles %0d", hold_any);
    end else if ($test$plusargs("probes")) begin
      fail("full_load_leases: +probes given, but no pending-table probe is bound");
    end else begin
      note("full_load_leases: bank holds not observed, because the probe is bound only by make tb");
    end

    if (rate < 1.9) fail($sformatf("rate across lease ends %0.3f operations per cycle, goal at least 1.9", rate));
    wait_idle();
    sweep_lines(64);
    compare_image();
  endtask

  //--------------------------------------------------------------------------
  // Partial load

  task automatic test_partial();
    line_t lines[$];
    int window = 4000;
    int answered;
    longint since;

    cfg_write(REG_LEASE_DIV, 65535);
    cfg_write(REG_LEASE_LEN, 64);
    u_l2.set_timing(4, 12, 100, 0);
    all_lines(lines, 16'h180);
    note("partial: warming up");
    warm_up(lines);

    // One request every four cycles, the ports taking turns
    start_streams(lines, 7, 25, 4);
    wait_core(100);
    answered = scoreboard.total_answered();
    since = core_cycle;
    $display("FIGURE window_start_ns %0.0f", $realtime);
    wait_core(window);
    $display("FIGURE window_end_ns %0.0f", $realtime);
    answered = scoreboard.total_answered() - answered;
    note($sformatf("partial: %0d responses in %0d cycles, %0.3f per cycle", answered, core_cycle - since,
                   real'(answered) / real'(core_cycle - since)));
    stop_streams();
    if (answered < window / 4 - 4 || answered > window / 4 + 4)
      fail($sformatf("partial: %0d responses, expected about %0d", answered, window / 4));
    wait_idle();
    sweep_lines(64);
    compare_image();
  endtask

  //--------------------------------------------------------------------------
  // Idle

  task automatic test_idle();
    longint since;
    int answered = scoreboard.total_answered();

    cfg_write(REG_LEASE_DIV, 1024);
    cfg_write(REG_LEASE_LEN, 16);
    cfg_write(REG_POWER_CTRL, 32'h0803);
    // B4: no requests, so no L2 traffic and no response
    since = core_cycle;
    note("idle: clocks running, no requests");
    $display("FIGURE window_start_ns %0.0f", $realtime);
    for (int k = 0; k < 6; k++) wait_core(1000);
    $display("FIGURE window_end_ns %0.0f", $realtime);
    if (u_l2.count_all(since) != 0) begin
      fail($sformatf("idle: %0d L2 messages with no requests", u_l2.count_all(since)));
      u_l2.print_log(since);
    end
    if (scoreboard.total_answered() != answered) fail("idle: responses with no requests");
    if (lsu0_rsp_valid || lsu1_rsp_valid || l2_req_valid) fail("idle: a valid output is high");
  endtask

  //--------------------------------------------------------------------------
  // Hit latency

  task automatic test_latency();
    line_t lines[$];
    longint since;
    int port = 0;
    int worst;
    int count;

    cfg_write(REG_LEASE_DIV, 65535);
    cfg_write(REG_LEASE_LEN, 64);
    cfg_write(REG_POWER_CTRL, 32'h0803);
    for (int bank = 0; bank < BANKS; bank++) lines.push_back(line(bank, 3 + bank, 16'h200));
    foreach (lines[k]) update(k % 2, line_address(lines[k]));
    wait_idle();

    since = core_cycle;
    u_mon0.clear_latency();
    u_mon1.clear_latency();
    u_mon0.measure = 1;
    u_mon1.measure = 1;

    // O5: single requests after gaps of every length, so both read-slot parities and both gate states occur
    note("latency: isolated hits after idle gaps of 0 to 23 cycles");
    for (int gap = 0; gap < 24; gap++) begin
      for (int k = 0; k < 2; k++) begin
        update(port, line_address(lines[random_below(BANKS)], random_below(4)));
        wait_idle();
        wait_core(gap);
        port = 1 - port;
      end
    end

    note($sformatf("latency: isolated hits took %0d to %0d cycles", (u_mon0.latency_min < u_mon1.latency_min) ?
                   u_mon0.latency_min : u_mon1.latency_min, (u_mon0.latency_max > u_mon1.latency_max) ?
                   u_mon0.latency_max : u_mon1.latency_max));

    // Requests to different banks spaced by odd and even distances
    note("latency: hits spaced 1 to 6 cycles apart, one bank each");
    for (int spacing = 1; spacing <= 6; spacing++) begin
      for (int k = 0; k < 16; k++) begin
        if (spacing == 1) update(0, line_address(lines[k % BANKS], k % 4), SCOPE_BLOCK, 0);
        else update(0, line_address(lines[k % BANKS], k % 4), SCOPE_BLOCK, spacing - 1);
      end
      wait_idle();
      wait_core(30);
    end

    u_mon0.measure = 0;
    u_mon1.measure = 0;
    worst = (u_mon0.latency_max > u_mon1.latency_max) ? u_mon0.latency_max : u_mon1.latency_max;
    count = u_mon0.latency_count + u_mon1.latency_count;
    foreach (u_mon0.latency_histogram[cycles])
      note($sformatf("latency: port 0, %0d cycles: %0d hits", cycles, u_mon0.latency_histogram[cycles]));
    foreach (u_mon1.latency_histogram[cycles])
      note($sformatf("latency: port 1, %0d cycles: %0d hits", cycles, u_mon1.latency_histogram[cycles]));
    $display("FIGURE hit_latency_cycles %0d", worst);
    if (count == 0) fail("latency: no hit measured");
    if (worst > 12) fail($sformatf("hit latency %0d cycles, limit 12", worst));
    if (u_l2.count_all(since) != 0) begin
      fail($sformatf("latency: %0d L2 messages while only resident lines were accessed", u_l2.count_all(since)));
      u_l2.print_log(since);
    end
  endtask

  //--------------------------------------------------------------------------
  // Scopes and policies

  task automatic test_scopes();
    line_t a = line(3, 1, 16'h300), b = line(3, 2, 16'h300), c = line(3, 3, 16'h300), d = line(3, 4, 16'h300);
    line_t e = line(3, 5, 16'h300), f = line(3, 6, 16'h300), g = line(3, 7, 16'h300), h = line(3, 8, 16'h300);
    line_t i = line(4, 9, 16'h300), j = line(6, 10, 16'h300);
    longint since;

    cfg_write(REG_LEASE_DIV, 4096);
    cfg_write(REG_LEASE_LEN, 64);
    u_l2.set_timing(4, 16, 100, 0);

    // Policy 0 forwards device and system scope
    cfg_write(REG_SCOPE_POLICY, 0);
    since = core_cycle;
    update(0, line_address(a, 1), SCOPE_DEVICE);
    wait_idle();
    expect_history("device scope, absent line, policy 0", a, since, "ATOMIC");
    expect_scope("device scope forwarded", a, L2_ATOMIC, SCOPE_DEVICE);
    since = core_cycle;
    update(1, line_address(b, 2), SCOPE_SYSTEM);
    wait_idle();
    expect_history("system scope, absent line, policy 0", b, since, "ATOMIC");
    expect_scope("system scope forwarded", b, L2_ATOMIC, SCOPE_SYSTEM);

    // Release on a wider scope with policy 0, dirty and clean
    update(0, line_address(c, 0));
    update(0, line_address(c, 3));
    wait_idle();
    since = core_cycle;
    update(1, line_address(c, 3), SCOPE_DEVICE);
    wait_idle();
    expect_history("device scope on a leased dirty line, policy 0", c, since, {WRITEBACK4, " RELEASE ATOMIC"});
    load(0, line_address(d, 2));
    wait_idle();
    since = core_cycle;
    update(0, line_address(d, 2), SCOPE_SYSTEM);
    wait_idle();
    expect_history("system scope on a leased clean line, policy 0", d, since, "RELEASE ATOMIC",
                   {WRITEBACK4, " RELEASE ATOMIC"});

    // Both scopes exclusive in the block; the new policy must hold 40 core and 10 fabric cycles after the write
    scoreboard.policy_margin = 63;
    cfg_write(REG_SCOPE_POLICY, 3, 0);
    wait_core(63);
    scoreboard.policy_margin = 80;
    since = core_cycle;
    update(0, line_address(e, 0), SCOPE_DEVICE);
    wait_idle();
    expect_history("device scope, absent line, policy 1", e, since, "ACQ_EXCL");
    expect_scope("device exclusive acquisition", e, L2_ACQ_EXCL, SCOPE_DEVICE);
    since = core_cycle;
    update(1, line_address(e, 1), SCOPE_DEVICE);
    update(0, line_address(e, 2), SCOPE_BLOCK, 3);
    wait_idle();
    expect_history("device and block scope on a device-exclusive line", e, since, "");

    // Promotion from device to system exclusive
    since = core_cycle;
    update(0, line_address(e, 3), SCOPE_SYSTEM);
    wait_idle();
    expect_history("system scope on a dirty device-exclusive line", e, since, {WRITEBACK4, " UPGRADE"});
    expect_scope("promotion to system", e, L2_UPGRADE, SCOPE_SYSTEM);
    since = core_cycle;
    update(1, line_address(e, 0), SCOPE_DEVICE);
    update(1, line_address(e, 1), SCOPE_SYSTEM, 2);
    wait_idle();
    expect_history("narrower and equal scope on a system-exclusive line", e, since, "");

    since = core_cycle;
    update(0, line_address(f, 1), SCOPE_SYSTEM);
    wait_idle();
    expect_history("system scope, absent line, policy 1", f, since, "ACQ_EXCL");
    expect_scope("system exclusive acquisition", f, L2_ACQ_EXCL, SCOPE_SYSTEM);

    // Promotion of a leased dirty line and of a leased clean line
    update(0, line_address(g, 0));
    update(0, line_address(g, 1), SCOPE_BLOCK, 2);
    wait_idle();
    since = core_cycle;
    update(1, line_address(g, 2), SCOPE_DEVICE);
    wait_idle();
    expect_history("device scope on a leased dirty line, policy 1", g, since, {WRITEBACK4, " UPGRADE"});
    expect_scope("promotion to device", g, L2_UPGRADE, SCOPE_DEVICE);
    load(1, line_address(h, 0));
    wait_idle();
    since = core_cycle;
    update(0, line_address(h, 0), SCOPE_SYSTEM);
    wait_idle();
    expect_history("system scope on a leased clean line, policy 1", h, since, "UPGRADE", {WRITEBACK4, " UPGRADE"});

    // Device exclusive, system forwarded
    cfg_write(REG_SCOPE_POLICY, 1);
    since = core_cycle;
    update(0, line_address(i, 0), SCOPE_SYSTEM);
    update(1, line_address(j, 0), SCOPE_DEVICE);
    wait_idle();
    expect_history("system scope, policy 01", i, since, "ATOMIC");
    expect_history("device scope, policy 01", j, since, "ACQ_EXCL");
    since = core_cycle;
    update(1, line_address(e, 2), SCOPE_SYSTEM);
    wait_idle();
    expect_history("system scope forwarded from a system-exclusive dirty line", e, since,
                   {WRITEBACK4, " RELEASE ATOMIC"});

    // Policy 0 releases an exclusive line
    cfg_write(REG_SCOPE_POLICY, 0);
    since = core_cycle;
    update(0, line_address(g, 3), SCOPE_DEVICE);
    wait_idle();
    expect_history("device scope on a device-exclusive dirty line, policy 0", g, since,
                   {WRITEBACK4, " RELEASE ATOMIC"});

    // Same-cycle pairs on one word with mixed scopes
    cfg_write(REG_SCOPE_POLICY, 2);
    for (int k = 0; k < 8; k++) begin
      send(0, line_address(line(3, 11, 16'h310 + k / 2), k % 4), OP_ADD, 4'hF, (k % 3 == 0) ? SCOPE_DEVICE :
           SCOPE_BLOCK);
      send(1, line_address(line(3, 11, 16'h310 + k / 2), k % 4), OP_XCHG, 4'h5, (k % 3 == 1) ? SCOPE_SYSTEM :
           SCOPE_BLOCK);
    end
    wait_idle();

    sweep_lines();
    compare_image();
  endtask

  //--------------------------------------------------------------------------
  // Misses, fills and victims

  int progress_misses = 1000;
  int sweep_misses = 60;

  task automatic test_misses();
    line_t set_lines[$];
    line_t resident[$];
    line_t victim;
    longint since;
    int bank = 5;
    int victim_hits = 0;

    cfg_write(REG_LEASE_DIV, 4096);
    cfg_write(REG_LEASE_LEN, 64);
    u_l2.set_timing(4, 16, 100, 0);

    // O1: a miss evicts a leased dirty line and the next cycle names the evicted line
    for (int k = 0; k < WAYS + 12; k++) set_lines.push_back(line(bank, 9, 16'h400 + k));
    for (int k = 0; k < WAYS; k++) begin
      update(0, line_address(set_lines[k], k), SCOPE_BLOCK, 2);
      resident.push_back(set_lines[k]);
    end
    wait_idle();
    for (int round = 0; round < 12; round++) begin
      line_t incoming = set_lines[WAYS + round];
      since = core_cycle;

      // Two of the four residents, picked at random, follow the miss by one cycle on both ports
      resident.shuffle();
      update(0, line_address(incoming, round % 4));
      update(0, line_address(resident[0], 1));
      update(1, line_address(resident[1], 2), SCOPE_BLOCK, 1);
      update(1, line_address(resident[2], 3));
      wait_idle();
      victim = '1;
      foreach (u_l2.log[k]) begin
        if (u_l2.log[k].cycle >= since && u_l2.log[k].command == L2_RELEASE) victim = line_of(u_l2.log[k].addr);
      end
      if (victim == resident[0] || victim == resident[1]) victim_hits++;
      note($sformatf("misses: round %0d, miss on %h evicted %h, follow-ups %0d cycles apart", round, {incoming, 6'h0},
                     {victim, 6'h0}, u_lsu1.last_taken_cycle - u_lsu0.last_taken_cycle));
      resident.delete();
      for (int k = 0; k <= WAYS + round; k++) if (u_l2.holds(set_lines[k])) resident.push_back(set_lines[k]);
      while (resident.size() < WAYS) resident.push_back(set_lines[random_below(WAYS + round + 1)]);
    end
    note($sformatf("misses: %0d of 12 rounds named the evicted line in the next cycle", victim_hits));
    if (victim_hits == 0) fail("misses: no round named the evicted line one cycle after the miss");

    // O1: two misses to different lines of one empty set, one cycle apart
    for (int round = 0; round < 4; round++) begin
      line_t first = line(bank, 12 + round, 16'h480);
      line_t second = line(bank, 12 + round, 16'h481);
      update(0, line_address(first, 0));
      update(1, line_address(second, 1), SCOPE_BLOCK, 1 + round % 2);
      wait_idle();
      since = core_cycle;
      update(0, line_address(second, 2));
      update(1, line_address(first, 3));
      wait_idle();
      expect_history("first miss of two in one set, accessed again", first, since, "");
      expect_history("second miss of two in one set, accessed again", second, since, "");
    end

    // Two misses one cycle apart into a full set of dirty lines
    for (int k = 0; k < WAYS; k++) update(k % 2, line_address(line(bank, 20, 16'h490 + k), 0));
    wait_idle();
    update(0, line_address(line(bank, 20, 16'h4A0), 1));
    update(1, line_address(line(bank, 20, 16'h4A1), 2), SCOPE_BLOCK, 1);
    update(0, line_address(line(bank, 20, 16'h490), 3));
    update(1, line_address(line(bank, 20, 16'h491), 3));
    wait_idle();

    // Hits and misses back to back in one set, more lines than ways
    note("misses: back-to-back traffic over six and then eight lines of one set");
    for (int k = 0; k < 80; k++) begin
      line_t target = line(bank, 21, 16'h4B0 + random_below(k < 40 ? 6 : 8));
      send(k % 2, line_address(target, random_below(4)), random_below(2) ? OP_ADD : OP_XCHG,
           4'(random32()), SCOPE_BLOCK);
    end
    wait_idle();
    for (int k = 0; k < 60; k++) begin
      line_t target = line(bank ^ 1, 22, 16'h4C0 + random_below(8));
      send(k % 2, line_address(target, random_below(4)), OP_ADD | 5'(random_below(2) << OP_SIZE_BIT), 4'hF,
           SCOPE_BLOCK, random_below(2));
    end
    wait_idle();

    // A fill arrives while new requests to its line come in
    note("misses: requests to a line while its fill arrives slowly");
    u_l2.set_timing(24, 24, 100, 60);
    for (int k = 0; k < 30; k++) send(k % 2, line_address(line(bank, 23, 16'h4D0), k % 4), OP_ADD, 4'hF,
                                      SCOPE_BLOCK, k < 2 ? 0 : 1);
    wait_idle();
    u_l2.set_timing(6, 30, 100, 40);
    for (int k = 0; k < 40; k++) send(k % 2, line_address(line(bank, 24 + k % 2, 16'h4E0 + k / 10), k % 4),
                                      k % 3 ? OP_FADD : OP_ADD, 4'hF, SCOPE_BLOCK, random_below(2));
    wait_idle();

    // Requests to lines that are being written back, with L2 slow to take messages
    note("misses: requests to lines being written back");
    u_l2.set_timing(4, 16, 100, 0);
    for (int k = 0; k < WAYS; k++) update(k % 2, line_address(line(bank, 26, 16'h4F0 + k), k));
    wait_idle();
    u_l2.set_timing(4, 16, 20, 0);
    for (int round = 0; round < 4; round++) begin
      update(0, line_address(line(bank, 26, 16'h500 + round), 0));
      for (int k = 0; k < 8; k++) update(1 - k % 2, line_address(line(bank, 26, 16'h4F0 + k % 4), k % 4));
      wait_idle();
    end
    u_l2.set_timing(4, 16, 100, 0);

    // Cases from the model checker
    case_fill_before_victim();
    case_pending_table_full();
    for (int bank = 0; bank < BANKS; bank++) case_pending_table_filled(bank);
    case_replay_age_order();
    case_write_buffer_full();
    case_set_progress(6, 18, progress_misses);

    // Repeat the case briefly in each other set, spread over the banks
    for (int set = 0; set < SETS && !stop_requested; set++)
      if (set != 18) case_set_progress(set % BANKS, set, sweep_misses);
    u_l2.set_timing(4, 16, 100, 0);

    sweep_lines();
    case_victim_turn();
    sweep_lines();
    compare_image();
  endtask

  // Fill every set of every bank with four lines, then make four more misses into it. Each miss must retire the next
  // way in the bank's turn at once, since no request waits on the resident lines and their leases are long.
  task automatic case_victim_turn();
    string label = "victim in turn";
    line_t lines[BANKS][2 * WAYS];
    int first[BANKS];
    int victim, expected;
    longint since;

    cfg_write(REG_LEASE_DIV, 4096);
    cfg_write(REG_LEASE_LEN, 64);
    u_l2.set_timing(4, 16, 100, 0);
    note($sformatf("%s: four fills and four misses in each of the %0d sets of every bank", label, SETS));
    for (int set = 0; set < SETS && !stop_requested; set++) begin
      foreach (lines[bank, k]) lines[bank][k] = line(bank, set, 16'hC00 + k);

      // Fill the empty set, which takes the ways in order
      for (int k = 0; k < WAYS; k++) begin
        for (int bank = 0; bank < BANKS; bank++) load(0, line_address(lines[bank][k]));
        wait_idle();
      end

      // Miss four times, each retiring the way after the last one
      for (int k = 0; k < WAYS; k++) begin
        since = core_cycle;
        for (int bank = 0; bank < BANKS; bank++) load(0, line_address(lines[bank][WAYS + k]));
        wait_idle(1000);
        for (int bank = 0; bank < BANKS; bank++) begin
          victim = -1;
          for (int j = 0; j < WAYS; j++) if (u_l2.count(L2_RELEASE, lines[bank][j], since) != 0) victim = j;
          if (k == 0) first[bank] = victim;
          expected = (first[bank] < 0) ? 0 : (first[bank] + k) % WAYS;
          if (victim < 0)
            fail($sformatf("%s: bank %0d set %0d, miss %0d retired none of the four resident lines", label, bank, set,
                           k + 1));
          else if (victim != expected)
            fail($sformatf("%s: bank %0d set %0d, miss %0d retired line %0d, expected line %0d", label, bank, set,
                           k + 1, victim, expected));
        end
      end
    end
  endtask

  task automatic wait_acquire(string label, line_t target, longint since);
    longint start = core_cycle;
    while (u_l2.count(L2_ACQ_LEASE, target, since) == 0 && core_cycle - start < 500) wait_core(1);
    if (u_l2.count(L2_ACQ_LEASE, target, since) == 0)
      fail($sformatf("%s: no ACQ_LEASE for line %h within 500 cycles", label, {target, 6'h0}));
  endtask

  // Fill before the victim's write-back read (model_fill_before_victim_read)
  task automatic case_fill_before_victim();
    string label = "fill before victim read";
    line_t set_lines[5];
    longint since;
    int evicted = 0;

    // Return every fill in the cycle after its ACQ
    u_l2.set_timing(0, 0, 100, 0);
    for (int round = 0; round < 4; round++) begin
      for (int k = 0; k < 5; k++) set_lines[k] = line(0, 4 + round, 16'h540 + k);

      // Make A to D resident and dirty, A first
      for (int k = 0; k < 4; k++) update(0, line_address(set_lines[k], k));
      wait_idle();

      // Miss on E while hits to B, C and D keep the data stage busy
      since = core_cycle;
      update(0, line_address(set_lines[4], 0));
      for (int k = 0; k < 6; k++) begin
        update(0, line_address(set_lines[1 + k % 3], k % 4));
        update(1, line_address(set_lines[1 + (k + 1) % 3], (k + 2) % 4), SCOPE_BLOCK, round % 2);
      end
      wait_idle();

      // Check that each line given up was written back with its own data, then acquire it again
      foreach (set_lines[k]) begin
        if (u_l2.holds(set_lines[k])) continue;
        evicted++;
        for (int word = 0; word < 4; word++) begin
          word_addr_t index = {set_lines[k], 2'(word)};
          if (l2_image.read(index) != scoreboard.expected(index))
            fail($sformatf("%s: line %h word %0d written back as %h, expected %h", label, {set_lines[k], 6'h0}, word,
                           l2_image.read(index), scoreboard.expected(index)));
        end
        since = core_cycle;
        load(1, line_address(set_lines[k], 0));
        wait_idle();
        expect_history({label, ", access after the eviction"}, set_lines[k], since, "ACQ_LEASE");
      end
    end
    if (evicted == 0) fail($sformatf("%s: no line was evicted", label));
  endtask

  // Pending-atomic table full (model_pending_table_full)
  task automatic case_pending_table_full();
    string label = "pending table full";
    line_t target = line(0, 8, 16'h560);
    word_addr_t word = {target, 2'd0};
    longint since = core_cycle;

    u_l2.set_timing(0, 0, 100, 0);
    clear_counter(word);
    u_l2.hold_line(target);
    start_capture();
    count_up(0, word);
    wait_acquire(label, target, since);

    // Send 18 more ADDs from both ports while the fill is held
    for (int k = 0; k < 18; k++) count_up(1 - k % 2, word);
    wait_core(150);
    note($sformatf("%s: %0d and %0d ADDs taken with the fill held", label, capture_tags[0].size(),
                   capture_tags[1].size()));
    u_l2.free_line(target);
    wait_idle();
    capture = 0;
    check_counter(label, word, 19);
  endtask

  // Requests to three absent lines of one bank while L2 holds their fills, enough to fill the pending table and stall
  // both ports. Every ADD must still execute once and in the order its port took it.
  task automatic case_pending_table_filled(int bank);
    string label = $sformatf("pending table filled, bank %0d", bank);
    int total = 48;
    line_t lines[3];
    word_addr_t words[6];
    int totals[6];
    int answered, taken, taken_before, stalled;
    longint since = core_cycle;
    longint last_take;

    lines[0] = line(bank, 12, 16'h5A0);
    lines[1] = line(bank, 13, 16'h5A1);
    lines[2] = line(bank, 13, 16'h5A2);
    u_l2.set_timing(0, 0, 100, 0);
    foreach (words[k]) begin
      words[k] = {lines[k % 3], 2'(k / 3)};
      totals[k] = 0;
      clear_counter(words[k]);
    end
    foreach (lines[k]) u_l2.hold_line(lines[k]);
    pending_peak[bank] = 0;
    pending_used[bank] = '0;
    answered = scoreboard.total_answered();
    taken_before = scoreboard.taken_count[0] + scoreboard.taken_count[1];

    // Offer ADDs from both ports back to back until neither port has taken one for 300 cycles
    start_capture();
    for (int k = 0; k < total; k++) begin
      count_up(k % 2, words[k % 6]);
      totals[k % 6]++;
    end
    last_take = core_cycle;
    taken = 0;
    while (core_cycle - last_take < 300 && core_cycle - since < 3000) begin
      wait_core(1);
      if (scoreboard.taken_count[0] + scoreboard.taken_count[1] - taken_before != taken) begin
        taken = scoreboard.taken_count[0] + scoreboard.taken_count[1] - taken_before;
        last_take = core_cycle;
      end
    end
    stalled = int'(core_cycle - last_take);
    note($sformatf("%s: %0d of %0d ADDs taken with the fills held, then none for %0d cycles", label, taken, total,
                   stalled));
    if (taken >= total) fail($sformatf("%s: every ADD was taken with the fills held, so nothing stalled", label));
    if (stalled < 300) fail($sformatf("%s: the ports kept taking ADDs with the fills held", label));
    if (scoreboard.total_answered() != answered)
      fail($sformatf("%s: %0d ADDs answered while their fills were held", label,
                     scoreboard.total_answered() - answered));
    foreach (lines[k]) begin
      if (u_l2.count(L2_ACQ_LEASE, lines[k], since) != 1)
        fail($sformatf("%s: %0d ACQ_LEASE for line %h, expected 1", label, u_l2.count(L2_ACQ_LEASE, lines[k], since),
                       {lines[k], 6'h0}));
    end

    // Check the table's occupancy where the probe is bound, and fail a build that should have it but does not
    if (pending_probe_bound) begin
      note($sformatf("%s: pending table held at most %0d of %0d entries, entries used %b", label,
                     pending_peak[bank], PENDING_ENTRIES, pending_used[bank]));
      if (pending_peak[bank] > PENDING_ENTRIES)
        fail($sformatf("%s: %0d pending entries counted", label, pending_peak[bank]));
      else if (pending_peak[bank] != PENDING_ENTRIES || pending_used[bank] != '1)
        fail($sformatf("%s: 16 entries not reached, the pending table held at most %0d (entries used %b)", label,
                       pending_peak[bank], pending_used[bank]));
    end else if ($test$plusargs("probes")) begin
      fail($sformatf("%s: +probes given, but no pending-table probe is bound", label));
    end else begin
      note($sformatf("%s: pending-table occupancy not observed, because the probe is bound only by make tb", label));
    end

    // Release the fills one at a time, and check that the stall ends after the first
    u_l2.free_line(lines[0]);
    wait_core(200);
    if (scoreboard.taken_count[0] + scoreboard.taken_count[1] - taken_before == taken && taken < total)
      fail($sformatf("%s: no ADD taken in the 200 cycles after the first fill was returned", label));
    u_l2.free_line(lines[1]);
    wait_core(100);
    u_l2.free_line(lines[2]);
    wait_idle();
    capture = 0;
    foreach (words[k]) check_counter($sformatf("%s, word %0d", label, k), words[k], totals[k]);
    foreach (lines[k]) begin
      if (u_l2.count(L2_ACQ_LEASE, lines[k], since) != 1)
        fail($sformatf("%s: line %h fetched %0d times", label, {lines[k], 6'h0},
                       u_l2.count(L2_ACQ_LEASE, lines[k], since)));
    end
  endtask

  // Port 0 makes requests wait on a line of bank 6 set 18 that is being filled, while port 1 keeps missing on other
  // lines of the same set, so that every fill in the set could pick the newly installed line as its victim.
  task automatic case_set_progress(int bank, int set, int wanted);
    string label = $sformatf("progress in bank %0d set %0d", bank, set);
    int competing = 24;
    int gap = 0;
    int latency_min = 4;
    int latency_max = 40;
    int fetch_limit, round_limit;
    line_t others[$];
    line_t target;
    word_addr_t words[2];
    int totals[2];
    int misses, rounds, refetched, worst_round, worst_after_fetch;
    bit fresh;
    longint since = core_cycle;
    longint round_start, last_fetch;
    bit late = 0;

    // Take the settings of the run
    void'($value$plusargs("progress_lines=%d", competing));
    void'($value$plusargs("progress_gap=%d", gap));
    void'($value$plusargs("progress_latency_min=%d", latency_min));
    void'($value$plusargs("progress_latency_max=%d", latency_max));

    // Derive the limits from the L2 latency. After its ACQ_LEASE, a line's last fill beat arrives within the latency
    // and 16 beats (its own 4 behind the 12 of the bank's other slots), which the bank takes in odd cycles only and not
    // for up to 4 cycles during each of the other three installs. The tag write follows within 8 cycles. The waiting
    // requests then execute within the plan's 226 cycles, which leave out one cycle for each other tag write (at most
    // one per 8 cycles of fill beats), and are answered 6 cycles later.
    fetch_limit = latency_max + 2 * 16 + 3 * 4 + 8 + 226 + 226 / 8 + 6;

    // The wait for a slot and a way has no bound of its own, and requests that reach the table after the line's waiters
    // have left fetch it again. A round is allowed two fetches, each after a wait of one fetch limit for its way.
    round_limit = 4 * fetch_limit;
    note($sformatf("%s: %0d misses of port 1 over %0d lines of bank %0d set %0d, gap %0d, L2 latency %0d to %0d",
                   label, wanted, competing, bank, set, gap, latency_min, latency_max));
    note($sformatf("%s: answers within %0d cycles of the line's last ACQ_LEASE and %0d of the round's start", label,
                   fetch_limit, round_limit));

    u_l2.set_timing(latency_min, latency_max, 100, 0);
    for (int k = 0; k < competing; k++) others.push_back(line(bank, set, 16'hA80 + k));
    u_mon0.clear_latency();
    u_mon1.clear_latency();
    u_mon0.measure = 1;
    u_mon1.measure = 1;
    wait_tracked[bank] = 0;
    wait_worst[bank] = 0;
    wait_worst_raw[bank] = 0;
    wait_worst_rank[bank] = 0;
    wait_over[bank] = 0;
    wait_again[bank] = 0;
    wait_upgrades[bank] = 0;
    wait_watch[bank] = 1;
    u_lsu1.stream_lines = others;
    u_lsu1.stream_gap = gap;
    u_lsu1.stream = 1;

    // Send six ADDs to a new line in each round, and wait for their answers
    misses = 0;
    rounds = 0;
    refetched = 0;
    worst_round = 0;
    worst_after_fetch = 0;
    while (misses < wanted && !stop_requested) begin
      target = line(bank, set, 16'hB00 + rounds);
      words[0] = {target, 2'd0};
      words[1] = {target, 2'd3};
      totals = '{0, 0};
      foreach (words[k]) clear_counter(words[k]);
      start_capture();
      round_start = core_cycle;
      for (int k = 0; k < 6; k++) begin
        count_up(0, words[k % 2], (k == 0) ? 0 : random_below(8));
        totals[k % 2]++;
      end
      while ((!u_lsu0.idle() || scoreboard.pending(0) > 0) && core_cycle - round_start < round_limit) wait_core(1);
      misses = 0;
      foreach (others[k]) misses += u_l2.count(L2_ACQ_LEASE, others[k], since);
      if (!u_lsu0.idle() || scoreboard.pending(0) > 0) begin
        late = 1;
        fail($sformatf("%s: round %0d, ADDs to line %h unanswered after %0d cycles, the line fetched %0d times", label,
                       rounds, {target, 6'h0}, round_limit, u_l2.count(L2_ACQ_LEASE, target, round_start)));
        note($sformatf("%s: line %h saw \"%s\" at L2", label, {target, 6'h0}, history(target, round_start)));
        scoreboard.print_pending();
        break;
      end
      capture = 0;
      foreach (words[k]) check_counter($sformatf("%s, round %0d word %0d", label, rounds, k), words[k], totals[k]);

      // Time the answers from the line's last fetch
      last_fetch = -1;
      foreach (u_l2.log[k]) begin
        if (u_l2.log[k].cycle >= round_start && u_l2.log[k].command == L2_ACQ_LEASE
            && line_of(u_l2.log[k].addr) == target) last_fetch = u_l2.log[k].cycle;
      end
      if (last_fetch < 0) begin
        fail($sformatf("%s: round %0d, line %h answered without an ACQ_LEASE", label, rounds, {target, 6'h0}));
      end else begin
        if (core_cycle - last_fetch > worst_after_fetch) worst_after_fetch = int'(core_cycle - last_fetch);
        if (core_cycle - last_fetch > fetch_limit)
          fail($sformatf("%s: round %0d, last ADD to line %h answered %0d cycles after its ACQ_LEASE, limit %0d", label,
                         rounds, {target, 6'h0}, core_cycle - last_fetch, fetch_limit));
      end
      if (u_l2.count(L2_ACQ_LEASE, target, round_start) > 1) refetched++;

      // Check that each fill was kept until an ADD had run on it. Every fetch has an ADD waiting, and an ADD leaves the
      // line dirty, so a RELEASE with no write-back since the last ACQ_LEASE means that a miss took the way first.
      fresh = 0;
      foreach (u_l2.log[k]) begin
        if (u_l2.log[k].cycle < round_start || line_of(u_l2.log[k].addr) != target) continue;
        if (u_l2.log[k].command == L2_ACQ_LEASE) fresh = 1;
        else if (u_l2.log[k].command == L2_WRITEBACK) fresh = 0;
        else if (u_l2.log[k].command == L2_RELEASE && fresh) begin
          fail($sformatf("%s: round %0d, line %h released before any ADD ran on its fill, \"%s\" at L2", label, rounds,
                         {target, 6'h0}, history(target, round_start)));
          fresh = 0;
        end
      end
      if (core_cycle - round_start > worst_round) worst_round = int'(core_cycle - round_start);
      rounds++;
    end

    // Stop the misses, after which every request must complete
    u_lsu1.stream = 0;
    capture = 0;
    wait_idle();
    wait_watch[bank] = 0;
    u_mon0.measure = 0;
    u_mon1.measure = 0;
    note($sformatf("%s: %0d rounds against %0d misses, %0d fetched their line again, the slowest took %0d cycles",
                   label, rounds, misses, refetched, worst_round));
    note($sformatf("%s: last answer of a round at most %0d cycles after the line's last ACQ_LEASE", label,
                   worst_after_fetch));
    note($sformatf("%s: waiting ADDs answered %0d to %0d cycles after they were taken, misses of port 1 at most %0d%s",
                   label, u_mon0.latency_min, u_mon0.latency_max, u_mon1.latency_max,
                   late ? ", counted until the misses stopped" : ""));

    // Check the waits after each tag write where the probe is bound, and fail a build that should have it but does not
    if (wait_probe_bound) begin
      note($sformatf("%s: %0d requests waited at their line's tag write, the longest %0d cycles to execution", label,
                     wait_tracked[bank], wait_worst_raw[bank]));
      note($sformatf("%s: at most %0d cycles counted against the bound (request %0d of its line), %0d over it", label,
                     wait_worst[bank], wait_worst_rank[bank], wait_over[bank]));
      note($sformatf("%s: %0d requests had to wait again after their line's tag write", label, wait_again[bank]));
      if (wait_tracked[bank] == 0) fail($sformatf("%s: no request was seen waiting at its line's tag write", label));
      if (wait_upgrades[bank] != 0)
        fail($sformatf("%s: %0d UPGRADEs in bank %0d, outside the bound's conditions", label, wait_upgrades[bank],
                       bank));
    end else if ($test$plusargs("probes")) begin
      fail($sformatf("%s: +probes given, but no wait probe is bound", label));
    end else begin
      note($sformatf("%s: waits after the tag write not observed, because the probe is bound only by make tb", label));
    end
  endtask

  // Replay order after an entry is freed (model_replay_age_order)
  task automatic case_replay_age_order();
    string label = "replay age order";
    line_t a = line(0, 9, 16'h570), b = line(0, 9, 16'h571);
    word_addr_t word = {a, 2'd0};
    longint since = core_cycle;
    longint start;

    u_l2.set_timing(0, 0, 100, 0);
    clear_counter(word);
    u_l2.hold_line(a);
    u_l2.hold_line(b);
    start_capture();
    update(0, line_address(b, 1));
    count_up(0, word);
    wait_acquire(label, b, since);
    wait_acquire(label, a, since);
    wait_core(10);

    // Free B's entry, then add a second ADD to A, which takes it
    u_l2.free_line(b);
    start = core_cycle;
    while (scoreboard.pending(0) > 1 && core_cycle - start < 200) wait_core(1);
    if (scoreboard.pending(0) > 1) fail($sformatf("%s: B's ADD not answered after its fill", label));
    count_up(0, word);
    wait_core(30);
    u_l2.free_line(a);
    wait_idle();
    capture = 0;
    check_counter(label, word, 2);
  endtask

  // Tag writes and lookups in every cycle (model_write_buffer_full)
  task automatic case_write_buffer_full();
    string label = "tag write every cycle";
    line_t lines[2] = '{line(0, 10, 16'h580), line(0, 10, 16'h581)};
    int totals[2] = '{1, 1};

    u_l2.set_timing(0, 0, 100, 0);
    foreach (lines[k]) clear_counter({lines[k], 2'd0});
    start_capture();
    count_up(0, {lines[0], 2'd0});
    count_up(0, {lines[1], 2'd0});

    // Keep both ports busy with ADDs to A and B while B's ACQ and fill go by
    for (int k = 0; k < 24; k++) begin
      count_up(0, {lines[k % 2], 2'd0});
      count_up(1, {lines[1 - k % 2], 2'd0});
      totals[0]++;
      totals[1]++;
    end
    wait_idle();
    capture = 0;
    check_counter({label, ", line A"}, {lines[0], 2'd0}, totals[0]);
    check_counter({label, ", line B"}, {lines[1], 2'd0}, totals[1]);

    // Read both counters back with mask-0 requests
    start_capture();
    load(0, line_address(lines[0], 0));
    load(1, line_address(lines[1], 0));
    wait_idle();
    capture = 0;
    for (int port = 0; port < 2; port++) begin
      if (capture_tags[port].size() != 1 || !capture_data[port].exists(capture_tags[port][0]))
        fail($sformatf("%s: read-back on port %0d not answered", label, port));
      else if (capture_data[port][capture_tags[port][0]][31:0] != totals[port])
        fail($sformatf("%s: line %0d reads back %0d, expected %0d", label, port,
                       capture_data[port][capture_tags[port][0]][31:0], totals[port]));
    end
  endtask

  //--------------------------------------------------------------------------
  // Lease expiry

  task automatic wait_released(string label, line_t line_number, longint limit_cycles, output longint released);
    longint start = core_cycle;
    while (u_l2.holds(line_number) && core_cycle - start < limit_cycles) wait_core(16);
    released = core_cycle;
    if (u_l2.holds(line_number))
      fail($sformatf("%s: line %h not released within %0d cycles", label, {line_number, 6'h0}, limit_cycles));
  endtask

  task automatic test_expiry();
    line_t clean = line(2, 5, 16'h600), dirty = line(6, 7, 16'h601), shortest = line(1, 9, 16'h602);
    line_t longest = line(7, 11, 16'h603), exclusive = line(4, 13, 16'h604), slowed = line(3, 15, 16'h605);
    longint granted, released, since, bound;
    logic [31:0] value;
    int tick = 64;

    cfg_write(REG_LEASE_DIV, tick);
    cfg_write(REG_LEASE_LEN, 4);
    cfg_write(REG_POWER_CTRL, 32'h0803);
    u_l2.set_timing(4, 12, 100, 0);
    u_l2.deadline_margin = 300;

    // O3: a clean lease expires, another SM writes the line, and the lease clock passes one wrap
    load(0, line_address(clean, 1));
    wait_idle();
    granted = u_l2.grant_cycle(clean);
    wait_released("clean lease", clean, (4 + 34) * tick + 300, released);
    note($sformatf("expiry: clean line granted at %0d released after %0d cycles", granted, released - granted));
    u_l2.external_write({clean, 2'd1}, random_word());
    u_l2.external_write({clean, 2'd2}, random_word());

    // L2: the dirty line is written back with the block idle and its gate closed
    update(1, line_address(dirty, 2));
    wait_idle();
    granted = u_l2.grant_cycle(dirty);
    bound = (4 + 32 + 2) * tick + 8 * (4 + 34) + 100;
    wait_released("dirty lease with the block idle", dirty, bound + 200, released);
    note($sformatf("expiry: dirty line released %0d cycles after its grant (bound %0d)", released - granted, bound));
    if (released - granted > bound)
      fail($sformatf("dirty lease released %0d cycles after its grant, bound %0d", released - granted, bound));
    if (history(dirty, granted) != {WRITEBACK4, " RELEASE"})
      fail($sformatf("dirty lease retired as \"%s\"", history(dirty, granted)));

    // Exclusive grants end the same way
    cfg_write(REG_SCOPE_POLICY, 1);
    update(0, line_address(exclusive, 0), SCOPE_DEVICE);
    wait_idle();
    granted = u_l2.grant_cycle(exclusive);
    wait_released("device-exclusive grant", exclusive, bound + 200, released);
    note($sformatf("expiry: exclusive line released %0d cycles after its grant", released - granted));
    cfg_write(REG_SCOPE_POLICY, 0);

    // Wait until the clean line's expiry comes round again, then access it
    granted = u_l2.log[0].cycle;
    foreach (u_l2.log[k]) if (u_l2.log[k].command == L2_ACQ_LEASE && line_of(u_l2.log[k].addr) == clean)
      granted = u_l2.log[k].cycle;
    note("expiry: waiting for the lease clock to wrap");
    while (core_cycle < granted + (256 + 2) * tick) wait_core(256);
    since = core_cycle;
    load(1, line_address(clean, 1));
    load(0, line_address(clean, 2), SCOPE_BLOCK, 1);
    wait_idle();
    expect_history("access after the expiry field wrapped", clean, since, "ACQ_LEASE");

    // LEASE_LEN saturation, in the register and in the lease itself
    cfg_write(REG_LEASE_LEN, 0);
    cfg_read(REG_LEASE_LEN, value);
    if (value[6:0] != 1) fail($sformatf("LEASE_LEN written 0 reads %0d, expected 1", value[6:0]));
    update(0, line_address(shortest, 0));
    wait_idle();
    granted = u_l2.grant_cycle(shortest);
    wait_released("lease of LEASE_LEN 1", shortest, (1 + 34) * tick + 300, released);
    note($sformatf("expiry: LEASE_LEN 1 lease, two ticks in effect, released after %0d cycles", released - granted));

    cfg_write(REG_LEASE_LEN, 100);
    cfg_read(REG_LEASE_LEN, value);
    if (value[6:0] != 64) fail($sformatf("LEASE_LEN written 100 reads %0d, expected 64", value[6:0]));
    update(1, line_address(longest, 0));
    wait_idle();
    granted = u_l2.grant_cycle(longest);
    while (core_cycle < granted + 60 * tick) wait_core(64);
    since = core_cycle;
    update(0, line_address(longest, 1));
    wait_idle();
    expect_history("access 60 ticks into a lease of 64", longest, since, "");
    wait_released("lease of 64 ticks", longest, (64 + 34) * tick + 300, released);
    note($sformatf("expiry: 64-tick lease released after %0d cycles", released - granted));
    if (released - granted < 63 * tick) fail("64-tick lease released before it ended");

    if (u_l2.held_count() != 0) wait_core((64 + 34) * tick);
    compare_image();

    // A lower LEASE_DIV takes effect at once: a lease granted before a slow spell still ends in time
    cfg_write(REG_LEASE_LEN, 4);
    update(0, line_address(slowed, 0));
    wait_idle();
    cfg_write(REG_LEASE_DIV, 65535);
    wait_core(1000);
    cfg_write(REG_LEASE_DIV, tick);
    since = core_cycle;
    wait_released("lease across a LEASE_DIV decrease", slowed, (4 + 34) * tick + 400, released);
    note($sformatf("expiry: lease released %0d cycles after LEASE_DIV returned to %0d", released - since, tick));

    case_acquire_expired();
    case_ended_past_wrap();
    case_forward_waiting();
    case_scrub_bound();
  endtask

  // Cycle of the first RELEASE of a line since a cycle, or -1
  function automatic longint release_cycle(line_t line_number, longint since);
    foreach (u_l2.log[k]) begin
      if (u_l2.log[k].cycle >= since && u_l2.log[k].command == L2_RELEASE && line_of(u_l2.log[k].addr) == line_number)
        return u_l2.log[k].cycle;
    end
    return -1;
  endfunction

  // Lines in sets 0 to 15 of bank 0 and 16 to 31 of bank 4 expire at one tick while no other bank holds a line, so
  // only the ticks themselves must open the block gate for column 0. Both scrubbers start at set 0 after the reset,
  // so between them one line is visited just before its expiry and again 32 ticks later. A forwarded request keeps
  // column 0 clocked across one tick on the way, and the two rounds give that tick both parities against the expiry.
  task automatic case_scrub_bound();
    int tick = 512;
    int length, expiry;
    longint start, first, last, released, latest, bound;
    line_t group[$];

    note("expiry: a line in each of 32 sets of banks 0 and 4, all expiring at one tick, with the block idle");
    cfg_write(REG_LEASE_DIV, tick);
    cfg_write(REG_POWER_CTRL, 32'h0803);
    u_l2.set_timing(0, 0, 100, 0);
    for (int round = 0; round < 2; round++) begin
      length = 2 + round;
      cfg_write(REG_LEASE_LEN, length);

      // Restart the lease clock, which leaves reset 3 cycles after the pin
      core_reset();
      start = core_cycle + 3;
      u_lsu0.clear();
      u_lsu1.clear();
      wait_ready();

      // Acquire the lines early in one tick
      while ((core_cycle - start) % tick != 8) wait_core(1);
      group.delete();
      for (int set = 0; set < SETS; set++) group.push_back(line((set < SETS / 2) ? 0 : 4, set, 16'h980 + round));
      foreach (group[k]) load((k < SETS / 2) ? 0 : 1, line_address(group[k]));
      wait_idle();
      first = -1;
      last = -1;
      foreach (group[k]) begin
        longint granted = u_l2.grant_cycle(group[k]);
        if (first < 0 || granted < first) first = granted;
        if (granted > last) last = granted;
      end
      if (first < 0 || (first - start) / tick != (last + 4 - start) / tick)
        fail($sformatf("scrub bound: grants from cycle %0d to %0d do not fall in one tick", first, last));
      expiry = int'((last + 4 - start) / tick) + length;

      // Wake column 0 across the tick 8 after the expiry with a device-scope request, which holds no line
      while (core_cycle < start + longint'(expiry + 8) * tick - 6) wait_core(1);
      update(0, address(0, 7, 16'h9A0), SCOPE_DEVICE);

      // Every line released within 32 ticks of the expiry
      bound = start + longint'(expiry + 32) * tick + 4;
      while (core_cycle < bound + 64) wait_core(16);
      latest = -1;
      foreach (group[k]) begin
        released = release_cycle(group[k], first);
        if (released < 0)
          fail($sformatf("scrub bound: line %h expiring at tick %0d never released", {group[k], 6'h0}, expiry));
        else if (released > bound)
          fail($sformatf("scrub bound: line %h expiring at tick %0d released %0d cycles after the 32nd tick past it",
                         {group[k], 6'h0}, expiry, released - bound + 4));
        if (released > latest) latest = released;
      end
      note($sformatf("expiry: round %0d, the last of 32 lines released %0d cycles before the 32nd tick past the expiry",
                     round, bound - 4 - latest));
    end
    cfg_write(REG_LEASE_LEN, 16);
    cfg_write(REG_LEASE_DIV, 1024);
  endtask

  // A forwarded request must not hold a way of its set, also while it waits at L2 with every slot of its bank in
  // use, or the scrubber skips that way and its lease ends late
  task automatic case_forward_waiting();
    int tick = 64;
    int length = 2;
    int limit = (length + 34) * tick + 300;
    line_t waiting = line(5, 20, 16'h620);
    line_t resident[$];
    line_t others[$];
    longint granted[$];
    longint since, deadline, released, latest;
    int outstanding, in_time;

    note("expiry: leases of a full set end while an ATOMIC to the set waits at L2 with every slot of bank 5 in use");
    cfg_write(REG_LEASE_DIV, tick);
    cfg_write(REG_LEASE_LEN, length);
    cfg_write(REG_SCOPE_POLICY, 0);
    u_l2.set_timing(4, 12, 100, 0);

    // Lease every way of bank 5 set 20
    for (int k = 0; k < WAYS; k++) resident.push_back(line(5, 20, 16'h621 + k));
    foreach (resident[k]) load(k % 2, line_address(resident[k]));
    wait_idle();
    foreach (resident[k]) begin
      granted.push_back(u_l2.grant_cycle(resident[k]));
      if (granted[k] < 0)
        fail($sformatf("forward into a full set: line %h not held after its load", {resident[k], 6'h0}));
    end

    // Forward one request into the full set and three into other sets, with every result held at L2
    for (int k = 0; k < 3; k++) others.push_back(line(5, 21 + k, 16'h628));
    u_l2.hold_line(waiting);
    foreach (others[k]) u_l2.hold_line(others[k]);
    since = core_cycle;
    update(0, line_address(waiting, 1), SCOPE_DEVICE);
    foreach (others[k]) update(1, line_address(others[k], 2), SCOPE_DEVICE);
    outstanding = 0;
    while (outstanding < 4 && core_cycle < since + 400) begin
      wait_core(4);
      outstanding = u_l2.count(L2_ATOMIC, waiting, since);
      foreach (others[k]) outstanding += u_l2.count(L2_ATOMIC, others[k], since);
    end
    if (outstanding != 4) fail($sformatf("forward into a full set: %0d of 4 ATOMICs reached L2", outstanding));
    else note($sformatf("expiry: 4 ATOMICs of bank 5 wait at L2 from cycle %0d", core_cycle));

    // Return the other three results and hold the first past every lease's bound
    foreach (others[k]) u_l2.free_line(others[k]);
    deadline = 0;
    foreach (granted[k]) if (granted[k] + limit > deadline) deadline = granted[k] + limit;
    while (core_cycle < deadline + 16) wait_core(16);
    if (u_l2.pending_responses() != 1) fail("forward into a full set: the held ATOMIC is not the one response owed");

    // Check each lease of the set against its bound
    in_time = 0;
    latest = 0;
    foreach (resident[k]) begin
      released = release_cycle(resident[k], granted[k]);
      if (released < 0) begin
        fail($sformatf("forward into a full set: line %h granted at cycle %0d not released within %0d cycles",
                       {resident[k], 6'h0}, granted[k], limit));
      end else if (released > granted[k] + limit) begin
        fail($sformatf("forward into a full set: line %h released %0d cycles after its grant, bound %0d",
                       {resident[k], 6'h0}, released - granted[k], limit));
      end else begin
        in_time++;
        if (released - granted[k] > latest) latest = released - granted[k];
      end
    end
    note($sformatf("expiry: %0d of 4 leases released within %0d cycles of the grant while the ATOMIC waits, %s",
                   in_time, limit, $sformatf("the last after %0d", latest)));

    u_l2.free_line(waiting);
    wait_idle();
    expect_history("forward into a full set", waiting, since, "ATOMIC");
  endtask

  // Block-scope access to an expired line not yet retired (model_acquire_expired_line)
  task automatic case_acquire_expired();
    string label = "access to an expired held line";
    line_t target = line(0, 0, 16'h610);
    word_addr_t word = {target, 2'd0};
    longint since;

    cfg_write(REG_LEASE_DIV, 64);
    cfg_write(REG_LEASE_LEN, 1);
    u_l2.set_timing(0, 0, 100, 0);
    clear_counter(word);
    start_capture();
    count_up(0, word);
    wait_idle();

    // Hold l2_req_ready low so that the scrubber cannot retire the line, and let three ticks pass
    since = core_cycle;
    u_l2.set_timing(0, 0, 0, 0);
    wait_core(3 * 64 + 20);
    count_up(0, word);
    wait_core(20);
    u_l2.set_timing(0, 0, 100, 0);
    wait_idle();
    capture = 0;

    // Check the start only, because a one-tick lease can end again before the ADD executes
    if (history(target, since).substr(0, 56) != {WRITEBACK4, " RELEASE ACQ_LEASE"})
      fail($sformatf("%s: line %h saw \"%s\" at L2, expected it to begin \"%s\"", label, {target, 6'h0},
                     history(target, since), {WRITEBACK4, " RELEASE ACQ_LEASE"}));
    else note($sformatf("%s: \"%s\"", label, history(target, since)));
    check_counter(label, word, 2);
  endtask

  //--------------------------------------------------------------------------
  // Resets

  // Random block and device traffic over a few banks
  task automatic queue_traffic(int count, int tag_base, int gap_max = 2);
    for (int k = 0; k < count; k++) begin
      line_t target = line(random_below(BANKS), random_below(4), tag_base + random_below(6));
      send(k % 2, line_address(target, random_below(4)), random_below(2) ? OP_ADD : OP_XOR, 4'hF,
           chance(20) ? SCOPE_DEVICE : SCOPE_BLOCK, random_below(gap_max + 1));
    end
  endtask

  task automatic test_resets();
    line_t stale[$];
    line_t fresh[$];
    longint since;
    logic [31:0] value;
    logic [63:0] idcode;
    logic [3:0] captured;

    cfg_write(REG_LEASE_DIV, 4096);
    cfg_write(REG_LEASE_LEN, 64);
    u_l2.set_timing(4, 20, 90, 10);
    scoreboard.policy_margin = 150;

    // Core reset alone in mid-traffic, with an access in the first cycle after it
    note("resets: core reset in mid-traffic");
    queue_traffic(200, 16'h700);
    wait_core(150);
    core_reset();
    u_lsu0.clear();
    u_lsu1.clear();
    load(0, address(1, 1, 16'h700, 1));
    load(1, address(2, 1, 16'h701, 2));
    wait_idle();
    if (u_lsu0.last_taken_cycle < 0) fail("no request taken after the core reset");
    queue_traffic(100, 16'h700);
    wait_idle();

    // Fabric reset alone in mid-traffic: registers return to their defaults and the policy with them
    note("resets: fabric reset in mid-traffic");
    cfg_write(REG_SCOPE_POLICY, 3);
    cfg_write(REG_POWER_CTRL, 32'h2001);
    queue_traffic(200, 16'h710);
    wait_core(100);
    fabric_reset();
    cfg_read(REG_LEASE_LEN, value);
    if (value[6:0] != 16) fail($sformatf("LEASE_LEN reads %0d after a fabric reset", value[6:0]));
    cfg_read(REG_SCOPE_POLICY, value);
    if (value[1:0] != 0) fail($sformatf("SCOPE_POLICY reads %0d after a fabric reset", value[1:0]));
    cfg_read(REG_POWER_CTRL, value);
    if (value[15:0] != 16'h0803) fail($sformatf("POWER_CTRL reads %h after a fabric reset", value[15:0]));
    cfg_read(REG_LEASE_DIV, value);
    if (value[15:0] != 1024) fail($sformatf("LEASE_DIV reads %0d after a fabric reset", value[15:0]));
    wait_idle();
    wait_core(200);
    since = core_cycle;
    for (int k = 0; k < 4; k++) update(k % 2, address(k, 30, 16'h720 + k), SCOPE_DEVICE);
    wait_idle();
    if (u_l2.count(L2_ATOMIC, '1, since) != 4)
      fail("device scope not forwarded after the fabric reset returned the policy to 0");
    cfg_write(REG_LEASE_DIV, 4096);
    cfg_write(REG_LEASE_LEN, 64);

    // TAP reset alone in mid-traffic, then IDCODE at once
    note("resets: TAP reset in mid-traffic");
    queue_traffic(150, 16'h730);
    wait_core(50);
    u_jtag.reset_by_pin(5);
    u_jtag.shift_dr(64'h0, 32, idcode);
    if (idcode[31:0] != JTAG_IDCODE) fail($sformatf("IDCODE %h after a TAP reset", idcode[31:0]));
    wait_idle();
    cfg_read(REG_BIST_STATUS, value);
    if (value[0]) fail("BIST busy after a TAP reset");

    // L1: responses outstanding over a core reset are dropped
    note("resets: core reset with L2 responses outstanding");
    u_l2.set_timing(4, 12, 100, 0);
    for (int k = 0; k < 8; k++) begin
      stale.push_back(line(k, 16, 16'h740 + k));
      fresh.push_back(line(k, 16, 16'h750 + k));
    end
    u_l2.hold_responses = 1;
    foreach (stale[k]) update(k % 2, line_address(stale[k], k % 4));
    update(0, address(0, 17, 16'h760), SCOPE_DEVICE);
    wait_core(60);
    note($sformatf("resets: %0d L2 responses held", u_l2.pending_responses()));
    core_reset();
    u_lsu0.clear();
    u_lsu1.clear();
    wait_core(40);
    u_l2.hold_responses = 0;
    wait_ready();
    check_stale_dropped(stale, fresh);

    // R5: two core resets before the old responses arrive
    note("resets: two core resets before the old responses arrive");
    stale.delete();
    fresh.delete();
    for (int k = 0; k < 8; k++) begin
      stale.push_back(line(k, 18, 16'h770 + k));
      fresh.push_back(line(k, 18, 16'h780 + k));
    end
    u_l2.hold_responses = 1;
    foreach (stale[k]) update(k % 2, line_address(stale[k], 0));
    wait_core(60);
    core_reset();
    u_lsu0.clear();
    u_lsu1.clear();
    wait_core(30);
    core_reset();
    wait_core(30);
    u_l2.hold_responses = 0;
    wait_ready();
    check_stale_dropped(stale, fresh);

    // Core and fabric reset together: the count is cleared and RELEASE_ALL needs no drain
    note("resets: core and fabric reset together");
    u_l2.hold_responses = 1;
    for (int k = 0; k < 4; k++) update(k % 2, address(k, 19, 16'h790 + k));
    wait_core(40);
    core_reset(16, 1);
    u_lsu0.clear();
    u_lsu1.clear();
    wait_ready();
    if (u_l2.awaiting_release_all) fail("no RELEASE_ALL after a joint reset with responses held");
    u_l2.hold_responses = 0;
    cfg_write(REG_LEASE_DIV, 4096);
    cfg_write(REG_LEASE_LEN, 64);
    queue_traffic(60, 16'h7A0);
    wait_idle();

    case_joint_reset_epoch();

    // TAP reset by TMS keeps IDCODE selected
    u_jtag.shift_ir(JTAG_BYPASS_IR, captured);
    u_jtag.reset_by_tms();
    u_jtag.shift_dr(64'h0, 32, idcode);
    if (idcode[31:0] != JTAG_IDCODE) fail($sformatf("IDCODE %h after five TCK cycles with TMS high", idcode[31:0]));

    case_bist_core_reset();

    test_mode_resets();

    sweep_lines();
    compare_image();
  endtask

  function automatic logic [L2_ID_W-1:0] last_id(line_t line_number, logic [2:0] command);
    for (int k = u_l2.log.size() - 1; k >= 0; k--) begin
      if (line_of(u_l2.log[k].addr) == line_number && u_l2.log[k].command == command) return u_l2.log[k].id;
    end
    return '0;
  endfunction

  // Core reset, then a system reset during the drain (model_joint_reset_epoch)
  task automatic case_joint_reset_epoch();
    string label = "system reset during a drain";
    line_t target = line(0, 21, 16'h7C0);
    word_addr_t word = {target, 2'd0};
    longint since, reset_end;
    logic epoch;
    int release_alls;

    note("resets: system reset while an old response is owed");
    u_l2.set_timing(4, 12, 100, 0);
    clear_counter(word);
    since = core_cycle;
    u_l2.hold_line(target);
    count_up(0, word);
    wait_acquire(label, target, since);
    epoch = last_id(target, L2_ACQ_LEASE)[L2_ID_W-1];

    // Reset the core alone, so that the block drains, then reset both domains before the fill comes
    core_reset(4);
    u_lsu0.clear();
    u_lsu1.clear();
    wait_core(20);
    release_alls = u_l2.release_all_count;
    core_reset(12, 1);
    reset_end = core_cycle;
    u_l2.free_line(target);

    // Expect RELEASE_ALL with no drain, then a normal miss
    while (u_l2.release_all_count == release_alls && core_cycle - reset_end < 100) wait_core(1);
    if (u_l2.release_all_count == release_alls)
      fail($sformatf("%s: no RELEASE_ALL within 100 cycles", label));
    else note($sformatf("%s: RELEASE_ALL %0d cycles after the reset", label, core_cycle - reset_end));
    wait_ready();
    since = core_cycle;
    start_capture();
    count_up(0, word);
    wait_idle();
    capture = 0;
    expect_history(label, target, since, "ACQ_LEASE");
    if (last_id(target, L2_ACQ_LEASE)[L2_ID_W-1] != epoch)
      fail($sformatf("%s: ACQ_LEASE id epoch %0b after two core resets, expected %0b", label,
                     last_id(target, L2_ACQ_LEASE)[L2_ID_W-1], epoch));
    check_counter(label, word, 1);
    cfg_write(REG_LEASE_DIV, 4096);
    cfg_write(REG_LEASE_LEN, 64);
  endtask

  // Wait for both request ports to drop ready after a BIST start; returns the cycle, or -1
  task automatic wait_ports_closed(string label, output longint closed);
    longint start = core_cycle;
    closed = -1;
    while (core_cycle - start < 400) begin
      @(core_drive);
      if (lsu0_req_ready === 1'b0 && lsu1_req_ready === 1'b0) begin
        closed = core_cycle;
        return;
      end
    end
    fail($sformatf("%s: LSU ports still ready 400 cycles after a BIST start", label));
  endtask

  // Read one side's status until the acknowledge of a cut run has come back, or 300 cycles have passed
  task automatic wait_cut_status(bit from_tap, output logic [2:0] status, output logic [55:0] flags);
    longint start = core_cycle;
    do begin
      if (from_tap) tap_bist_status(status, flags);
      else bist_status(status, flags);
    end while (!status[1] && core_cycle - start < 300);
  endtask

  // A core reset ends a BIST run, and the side that started it sees it done with every fail flag set. Each run
  // starts with dirty lines in two sets of every bank, set 0 among them, which must all be written back and
  // released before the run is cut. The lease clock restarts with each reset, so the sweep starts runs at each
  // of the 64 phases of a tick in turn, measured by the cycle in which the ports close.
  task automatic case_bist_core_reset();
    string label = "core reset during BIST";
    bit tried[int];
    bit held[line_t];
    line_t lines[$];
    int attempts = 0;
    int lead = 12;
    int target, phase;
    longint reset_end, called, closed;
    logic [2:0] status;
    logic [55:0] flags;

    note("resets: core reset during BIST runs started at each lease-clock phase");
    cfg_write(REG_LEASE_DIV, 64);
    cfg_write(REG_LEASE_LEN, 64);
    u_l2.set_timing(4, 12, 100, 0);
    wait_idle();
    core_reset();
    reset_end = core_cycle;
    while (tried.num() < 64 && attempts < 200) begin
      attempts++;
      wait_ready();

      // Dirty lines in set 0 and in one other set of every bank
      lines.delete();
      for (int bank = 0; bank < BANKS; bank++) begin
        lines.push_back(line(bank, 0, 16'h7E0 + attempts % 4));
        lines.push_back(line(bank, 1 + (attempts + bank) % (SETS - 1), 16'h7E4));
      end
      foreach (lines[k]) update(k % 2, line_address(lines[k], k % 4));
      wait_idle();

      // Aim the start at a phase not yet tried, with the lead measured last time
      target = random_below(64);
      while (tried.exists(target)) target = (target + 1) % 64;
      while ((core_cycle + lead - reset_end) % 64 != target) wait_core(1);
      called = core_cycle;
      u_ahb.write(REG_BIST_CTRL, 1);
      wait_ports_closed(label, closed);
      if (closed < 0) break;
      lead = int'(closed - called);
      phase = int'((closed - reset_end) % 64);
      tried[phase] = 1;

      // Every line written back and released, then the run cut at a different point of the march each time
      while (u_l2.held_count() != 0 && core_cycle - closed < 600) wait_core(1);
      if (u_l2.held_count() != 0) begin
        fail($sformatf("%s: %0d lines still held 600 cycles after a BIST start at phase %0d", label,
                       u_l2.held_count(), phase));
        break;
      end
      u_l2.held_lines(held);
      void'(scoreboard.check_image(held));
      wait_core(random_range(0, 60));
      core_reset();
      reset_end = core_cycle;
      u_lsu0.clear();
      u_lsu1.clear();
      wait_ready();
      wait_cut_status(0, status, flags);
      if (status != 3'b110 || flags != '1) begin
        fail($sformatf("%s: AHB side reads status %b flags %h after the run was cut, expected 110 and all flags",
                       label, status, flags));
        break;
      end
    end
    note($sformatf("%s: %0d runs cut short, %0d of 64 tick phases started", label, attempts, tried.num()));
    if (tried.num() < 64) fail($sformatf("%s: only %0d of 64 tick phases started in %0d runs", label, tried.num(),
                                         attempts));

    // A run that the TAP started alone: the TAP sees it failed, and the AHB side, reset before it, sees nothing
    fabric_reset();
    wait_fabric(8);
    cfg_write(REG_LEASE_DIV, 64);
    tap_bist_start();
    wait_ports_closed({label, ", TAP start"}, closed);
    wait_core(60);
    core_reset();
    u_lsu0.clear();
    u_lsu1.clear();
    wait_ready();
    wait_cut_status(1, status, flags);
    if (status != 3'b110 || flags != '1)
      fail($sformatf("%s: TAP reads status %b flags %h after its run was cut, expected 110 and all flags", label,
                     status, flags));
    bist_status(status, flags);
    if (status != 0 || flags != 0)
      fail($sformatf("%s: AHB side reads status %b flags %h after a run that only the TAP started", label, status,
                     flags));
    expect_no_bist({label, ", after the TAP run"}, 1000);

    // The cache works as after any reset
    cfg_write(REG_LEASE_DIV, 4096);
    cfg_write(REG_LEASE_LEN, 64);
    queue_traffic(40, 16'h7D0);
    wait_idle();
  endtask

  // Resets taken straight from the pins, with the synchronizers bypassed
  task automatic test_mode_resets();
    logic [63:0] idcode;
    int edges;

    note("resets: test mode");
    wait_idle();
    wait_ready();

    // Enter test mode with every reset pin high, so that no domain may go into reset
    @(fabric_drive);
    test_mode = 1;
    wait_fabric(6);
    if (ahb_hreadyout !== 1'b1) begin
      fail($sformatf("test mode: ahb_hreadyout is %b with fabric_rst_n high", ahb_hreadyout));
      test_mode = 0;
      wait_fabric(8);
      cfg_defaults();
      return;
    end

    // Fabric reset: the AHB slave must follow the pin within two edges, where the synchronizer alone takes four
    @(fabric_drive);
    #0.2;
    fabric_rst_n = 0;
    cfg_defaults();
    edges = 0;
    do begin
      @(fabric_sample);
      edges++;
    end while (ahb_hreadyout !== 1'b0 && edges <= 8);
    note($sformatf("test mode: ahb_hreadyout low %0d fabric edges after the pin fell", edges - 1));
    if (edges - 1 > 2) fail($sformatf("test mode: fabric reset took %0d edges to lower ahb_hreadyout", edges - 1));
    wait_fabric(6);
    #0.2;
    fabric_rst_n = 1;
    edges = 0;
    do begin
      @(fabric_sample);
      edges++;
    end while (ahb_hreadyout !== 1'b1 && edges <= 16);
    note($sformatf("test mode: ahb_hreadyout high %0d fabric edges after the pin rose", edges - 1));
    if (ahb_hreadyout !== 1'b1) begin
      fail("test mode: the fabric domain stays in reset after fabric_rst_n rose");
      test_mode = 0;
      wait_fabric(8);
      return;
    end
    if (edges - 1 > 2) fail($sformatf("test mode: fabric domain left reset %0d edges after the pin rose", edges - 1));
    expect_register("test mode, fabric reset", REG_ID, '1, BLOCK_ID);
    expect_register("test mode, fabric reset", REG_LEASE_LEN, 32'h7F, 16);
    expect_register("test mode, fabric reset", REG_LEASE_DIV, 32'hFFFF, 1024);

    // Core reset in mid-traffic: both request ports must drop ready within two edges
    queue_traffic(80, 16'h7B0);
    wait_core(60);
    fork
      core_reset();
      begin
        wait (core_rst_n === 1'b0);
        edges = 0;
        do begin
          @(core_sample);
          edges++;
        end while ((lsu0_req_ready | lsu1_req_ready) !== 1'b0 && edges <= 8);
        note($sformatf("test mode: LSU ports not ready %0d core edges after the pin fell", edges - 1));
        if (edges - 1 > 2) fail($sformatf("test mode: core reset took %0d edges to lower req_ready", edges - 1));
      end
    join
    u_lsu0.clear();
    u_lsu1.clear();
    wait_ready();
    queue_traffic(60, 16'h7B0);
    wait_idle();

    // TAP reset by its pin
    u_jtag.reset_by_pin(5);
    u_jtag.shift_dr(64'h0, 32, idcode);
    if (idcode[31:0] != JTAG_IDCODE) fail($sformatf("test mode: IDCODE %h after a TAP reset", idcode[31:0]));

    @(fabric_drive);
    test_mode = 0;
    wait_fabric(6);
    expect_register("test mode left", REG_ID, '1, BLOCK_ID);
  endtask

  // Stale fills must be dropped: the stale lines miss again, and fresh lines reusing the slots read their own data
  task automatic check_stale_dropped(line_t stale[$], line_t fresh[$]);
    longint since = core_cycle;
    foreach (fresh[k]) load(k % 2, line_address(fresh[k], k % 4));
    wait_idle();
    foreach (stale[k]) update(k % 2, line_address(stale[k], k % 4));
    wait_idle();
    foreach (stale[k]) begin
      if (u_l2.count(L2_ACQ_LEASE, stale[k], since) != 1)
        fail($sformatf("line %h hit after a core reset: its stale fill was installed", {stale[k], 6'h0}));
    end
  endtask

  //--------------------------------------------------------------------------
  // Registers and TAP

  task automatic expect_register(string label, logic [11:0] offset, logic [31:0] mask, logic [31:0] expected);
    logic [31:0] value;
    cfg_read(offset, value);
    if ((value & mask) != (expected & mask))
      fail($sformatf("%s: register %h reads %h, expected %h (mask %h)", label, offset, value, expected, mask));
  endtask

  task automatic ahb_error_case(logic [11:0] offset, bit write, logic [2:0] size);
    logic [31:0] data;
    bit error;
    u_ahb.transfer(offset, write, 32'h0000_0005, size, 2'b10, 1, data, error);
    if (!error) fail($sformatf("AHB %s of size %0d at %h answered OKAY, expected ERROR", write ? "write" : "read",
                               size, offset));
  endtask

  task automatic test_ahb_tap();
    logic [11:0] unmapped[5] = '{12'h024, 12'h028, 12'h040, 12'h104, 12'hFFC};
    logic [3:0] other_codes[4] = '{4'b0000, 4'b0101, 4'b1010, 4'b1110};
    logic [31:0] value;
    logic [63:0] data;
    logic [3:0] captured;
    bit error;

    note("ahb: reset values");
    expect_register("reset", REG_ID, '1, BLOCK_ID);
    expect_register("reset", REG_LEASE_LEN, 32'h7F, 16);
    expect_register("reset", REG_LEASE_DIV, 32'hFFFF, 1024);
    expect_register("reset", REG_SCOPE_POLICY, 32'h3, 0);
    expect_register("reset", REG_POWER_CTRL, 32'hFF03, 32'h0803);
    expect_register("reset", REG_BIST_CTRL, 32'h1, 0);
    expect_register("reset", REG_BIST_STATUS, 32'h7, 0);
    expect_register("reset", REG_BIST_FAIL_LO, '1, 0);
    expect_register("reset", REG_BIST_FAIL_HI, 32'hFF_FFFF, 0);

    note("ahb: saturation and fields");
    cfg_write(REG_LEASE_LEN, 0, 0);
    expect_register("LEASE_LEN 0", REG_LEASE_LEN, 32'h7F, 1);
    cfg_write(REG_LEASE_LEN, 100, 0);
    expect_register("LEASE_LEN 100", REG_LEASE_LEN, 32'h7F, 64);
    cfg_write(REG_LEASE_LEN, 65, 0);
    expect_register("LEASE_LEN 65", REG_LEASE_LEN, 32'h7F, 64);
    cfg_write(REG_LEASE_LEN, 64, 0);
    expect_register("LEASE_LEN 64", REG_LEASE_LEN, 32'h7F, 64);
    cfg_write(REG_LEASE_LEN, 1, 0);
    expect_register("LEASE_LEN 1", REG_LEASE_LEN, 32'h7F, 1);
    cfg_write(REG_LEASE_LEN, 37, 0);
    expect_register("LEASE_LEN 37", REG_LEASE_LEN, 32'h7F, 37);
    cfg_write(REG_LEASE_DIV, 0, 0);
    expect_register("LEASE_DIV 0", REG_LEASE_DIV, 32'hFFFF, 64);
    cfg_write(REG_LEASE_DIV, 63, 0);
    expect_register("LEASE_DIV 63", REG_LEASE_DIV, 32'hFFFF, 64);
    cfg_write(REG_LEASE_DIV, 64, 0);
    expect_register("LEASE_DIV 64", REG_LEASE_DIV, 32'hFFFF, 64);
    cfg_write(REG_LEASE_DIV, 65535, 0);
    expect_register("LEASE_DIV 65535", REG_LEASE_DIV, 32'hFFFF, 65535);
    cfg_write(REG_LEASE_DIV, 1000, 0);
    expect_register("LEASE_DIV 1000", REG_LEASE_DIV, 32'hFFFF, 1000);
    cfg_write(REG_SCOPE_POLICY, 2, 0);
    expect_register("SCOPE_POLICY 2", REG_SCOPE_POLICY, 32'h3, 2);
    cfg_write(REG_SCOPE_POLICY, 1, 0);
    expect_register("SCOPE_POLICY 1", REG_SCOPE_POLICY, 32'h3, 1);
    cfg_write(REG_POWER_CTRL, 32'hA502, 0);
    expect_register("POWER_CTRL A502", REG_POWER_CTRL, 32'hFF03, 32'hA502);
    cfg_write(REG_POWER_CTRL, 32'h5A01, 0);
    expect_register("POWER_CTRL 5A01", REG_POWER_CTRL, 32'hFF03, 32'h5A01);

    note("ahb: read-only and unmapped offsets");
    u_ahb.write(REG_ID, 32'h0);
    expect_register("ID after a write", REG_ID, '1, BLOCK_ID);
    u_ahb.write(REG_BIST_STATUS, 32'h7);
    expect_register("BIST_STATUS after a write", REG_BIST_STATUS, 32'h7, 0);
    u_ahb.write(REG_BIST_FAIL_LO, '1);
    expect_register("BIST_FAIL_LO after a write", REG_BIST_FAIL_LO, '1, 0);
    u_ahb.write(REG_BIST_FAIL_HI, '1);
    expect_register("BIST_FAIL_HI after a write", REG_BIST_FAIL_HI, 32'hFF_FFFF, 0);
    foreach (unmapped[k]) begin
      u_ahb.write(unmapped[k], 32'hFFFF_FFFF);
      expect_register("unmapped", unmapped[k], '1, 0);
    end
    expect_register("LEASE_LEN after unmapped writes", REG_LEASE_LEN, 32'h7F, 37);
    expect_register("LEASE_DIV after unmapped writes", REG_LEASE_DIV, 32'hFFFF, 1000);
    expect_register("SCOPE_POLICY after unmapped writes", REG_SCOPE_POLICY, 32'h3, 1);
    expect_register("POWER_CTRL after unmapped writes", REG_POWER_CTRL, 32'hFF03, 32'h5A01);

    note("ahb: error responses");
    ahb_error_case(REG_LEASE_LEN, 1, 3'd0);
    ahb_error_case(REG_LEASE_DIV, 1, 3'd1);
    ahb_error_case(REG_POWER_CTRL, 1, 3'd3);
    ahb_error_case(REG_ID, 0, 3'd0);
    ahb_error_case(REG_SCOPE_POLICY, 0, 3'd1);
    expect_register("LEASE_LEN after an ERROR write", REG_LEASE_LEN, 32'h7F, 37);
    expect_register("LEASE_DIV after an ERROR write", REG_LEASE_DIV, 32'hFFFF, 1000);
    expect_register("POWER_CTRL after an ERROR write", REG_POWER_CTRL, 32'hFF03, 32'h5A01);

    note("ahb: IDLE, BUSY and unselected transfers");
    u_ahb.transfer(REG_LEASE_LEN, 1, 32'd5, 3'd2, 2'b00, 1, value, error);
    if (error) fail("IDLE transfer answered with ERROR");
    u_ahb.transfer(REG_LEASE_LEN, 1, 32'd6, 3'd2, 2'b01, 1, value, error);
    if (error) fail("BUSY transfer answered with ERROR");
    u_ahb.transfer(REG_LEASE_LEN, 1, 32'd7, 3'd2, 2'b10, 0, value, error);
    u_ahb.transfer(REG_LEASE_LEN, 1, 32'd8, 3'd0, 2'b00, 1, value, error);
    if (error) fail("IDLE transfer with a byte size answered with ERROR");
    expect_register("LEASE_LEN after IDLE, BUSY and unselected writes", REG_LEASE_LEN, 32'h7F, 37);

    note("ahb: pipelined write and read");
    u_ahb.write_then_read(REG_LEASE_LEN, 32'd21, REG_LEASE_DIV, value);
    if (value[15:0] != 1000) fail($sformatf("pipelined read of LEASE_DIV returned %0d", value[15:0]));
    expect_register("LEASE_LEN after a pipelined write", REG_LEASE_LEN, 32'h7F, 21);
    u_ahb.write_then_read(REG_SCOPE_POLICY, 32'd3, REG_ID, value);
    if (value != BLOCK_ID) fail($sformatf("pipelined read of ID returned %h", value));
    expect_register("SCOPE_POLICY after a pipelined write", REG_SCOPE_POLICY, 32'h3, 3);
    if (u_ahb.wait_states != 0) fail($sformatf("%0d AHB wait states outside ERROR and reset", u_ahb.wait_states));

    note("tap: IDCODE, IR capture, BYPASS, BIST_STATUS");
    u_jtag.shift_dr(64'h0, 32, data);
    if (data[31:0] != JTAG_IDCODE) fail($sformatf("IDCODE after reset reads %h", data[31:0]));
    u_jtag.shift_ir(JTAG_BYPASS_IR, captured);
    if (captured != 4'b0001) fail($sformatf("Capture-IR shifted out %b, expected 0001", captured));
    u_jtag.shift_dr(64'hB5, 8, data);
    if (data[7:0] != 8'h6A) fail($sformatf("BYPASS shifted out %h for B5, expected 6A", data[7:0]));
    foreach (other_codes[k]) begin
      logic [3:0] code;
      code = other_codes[k];
      u_jtag.shift_ir(code, captured);
      if (captured != 4'b0001) fail($sformatf("Capture-IR shifted out %b, expected 0001", captured));
      u_jtag.shift_dr(64'h3, 3, data);
      if (data[2:0] != 3'b110) fail($sformatf("instruction %b: shifted out %b, expected BYPASS 110", code, data[2:0]));
    end
    u_jtag.shift_ir(JTAG_IDCODE_IR, captured);
    u_jtag.shift_dr(64'h0, 32, data);
    if (data[31:0] != JTAG_IDCODE) fail($sformatf("IDCODE instruction reads %h", data[31:0]));
    u_jtag.shift_ir(JTAG_BIST_STATUS_IR, captured);
    u_jtag.shift_dr(64'h0, JTAG_STATUS_W, data);
    if (data[JTAG_STATUS_W-1:0] != 0) fail($sformatf("BIST_STATUS before any run reads %h", data));
    u_jtag.shift_ir(JTAG_BIST_START_IR, captured);
    u_jtag.shift_dr(64'h0, 1, data);
    wait_core(200);
    expect_register("BIST_START updated with 0", REG_BIST_STATUS, 32'h7, 0);

    note("tap: scans through Pause-DR and Pause-IR, and scans with no shift");
    u_jtag.shift_ir(JTAG_IDCODE_IR, captured);
    u_jtag.shift_dr_paused(64'h0, 32, 13, 3, data);
    if (data[31:0] != JTAG_IDCODE) fail($sformatf("IDCODE read across Pause-DR returned %h", data[31:0]));
    u_jtag.shift_dr_paused(64'h0, 32, 32, 2, data);
    if (data[31:0] != JTAG_IDCODE)
      fail($sformatf("IDCODE read with a pause before Update-DR returned %h", data[31:0]));
    u_jtag.shift_ir_paused(JTAG_BYPASS_IR, 2, 4, captured);
    if (captured != 4'b0001) fail($sformatf("Capture-IR shifted out %b across Pause-IR, expected 0001", captured));
    u_jtag.shift_dr_paused(64'hB5, 8, 5, 1, data);
    if (data[7:0] != 8'h6A) fail($sformatf("BYPASS across Pause-DR shifted out %h for B5, expected 6A", data[7:0]));

    // Capture-IR loads 0001, so an IR scan with no shift selects IDCODE
    u_jtag.skip_ir();
    u_jtag.shift_dr(64'h0, 32, data);
    if (data[31:0] != JTAG_IDCODE)
      fail($sformatf("IR scan with no shift after BYPASS: data register reads %h, expected IDCODE", data[31:0]));
    u_jtag.shift_ir_paused(JTAG_BIST_STATUS_IR, 4, 2, captured);
    u_jtag.shift_dr_paused(64'h0, JTAG_STATUS_W, 40, 2, data);
    if (data[JTAG_STATUS_W-1:0] != 0) fail($sformatf("BIST_STATUS read across Pause-DR reads %h", data));

    // BIST_START updated with its captured 0 and no shift starts nothing
    u_jtag.shift_ir(JTAG_BIST_START_IR, captured);
    u_jtag.skip_dr();
    wait_core(200);
    expect_register("BIST_START updated with no shift", REG_BIST_STATUS, 32'h7, 0);

    u_jtag.reset_by_tms();
    u_jtag.shift_dr(64'h0, 32, data);
    if (data[31:0] != JTAG_IDCODE) fail($sformatf("IDCODE after a TMS reset reads %h", data[31:0]));
    if (u_jtag.tdo_checks == 0) fail("TDO never checked outside the shift states");
  endtask

  //--------------------------------------------------------------------------
  // BIST

  task automatic bist_status(output logic [2:0] status, output logic [55:0] flags);
    logic [31:0] low, high, value;
    cfg_read(REG_BIST_STATUS, value);
    cfg_read(REG_BIST_FAIL_LO, low);
    cfg_read(REG_BIST_FAIL_HI, high);
    status = value[2:0];
    flags = {high[23:0], low};
  endtask

  task automatic tap_bist_status(output logic [2:0] status, output logic [55:0] flags);
    logic [3:0] captured;
    logic [63:0] data;
    u_jtag.shift_ir(JTAG_BIST_STATUS_IR, captured);
    u_jtag.shift_dr(64'h0, JTAG_STATUS_W, data);
    status = data[2:0];
    flags = data[JTAG_STATUS_W-1:3];
  endtask

  task automatic tap_bist_start();
    logic [3:0] captured;
    logic [63:0] data;
    u_jtag.shift_ir(JTAG_BIST_START_IR, captured);
    u_jtag.shift_dr(64'h1, 1, data);
  endtask

  // Length of a BIST run of the seven macros
  localparam int BIST_RUN_CYCLES = 28161;

  // Stretches in which neither request port is ready
  longint closed_since = -1;
  longint opened_cycle = -1;
  longint closed_length = 0;

  always @(core_sample) begin
    if (lsu0_req_ready !== 1'b1 && lsu1_req_ready !== 1'b1) begin
      if (closed_since < 0) closed_since = core_cycle;
    end else if (closed_since >= 0) begin
      opened_cycle = core_cycle;
      closed_length = core_cycle - closed_since;
      closed_since = -1;
    end
  end

  // Fault for the BIST check, chosen by +bist_ready_fault: port 1 shows ready in the middle of each BIST run
  initial begin : bist_ready_fault
    if ($test$plusargs("bist_ready_fault")) begin
      forever begin
        wait_core(64);
        if (closed_since >= 0 && core_cycle - closed_since > 10000) begin
          note("fault: lsu1_req_ready forced high for 1000 cycles");
          force lsu1_req_ready = 1'b1;
          wait_core(1000);
          release lsu1_req_ready;
        end
      end
    end
  end

  // Read one side's BIST status, with the ready of both ports in the cycle that the status was captured
  task automatic bist_status_ports(input bit from_tap, output logic [2:0] status, output logic [1:0] ready,
                                   output longint captured);
    logic [31:0] value;
    logic [55:0] flags;
    if (from_tap) begin
      tap_bist_status(status, flags);
      ready = u_jtag.capture_watch;
      captured = u_jtag.capture_cycle;
    end else begin
      cfg_read(REG_BIST_STATUS, value);
      status = value[2:0];
      ready = u_ahb.read_watch;
      captured = u_ahb.read_cycle;
    end
  endtask

  // Poll one side until the run is done; returns the cycles from the call
  task automatic wait_bist_done(string label, bit from_tap, output longint cycles, input int limit = 80000);
    logic [2:0] status;
    logic [1:0] ready;
    longint start = core_cycle;
    longint captured, opened, closed;
    bit seen_busy = 0;

    // The end of a run reaches the status through the reading side's synchronizer only after the ports have opened.
    // The specification gives no time for that, so allow the 10 cycles that it gives a configuration write to cross.
    int crossing = int'($ceil(10.0 * (from_tap ? tck_period : fabric_period) / core_period));

    do begin
      // Poll every 500 cycles, and back to back once the ports have been closed for nearly a run
      if (closed_since >= 0 && core_cycle - closed_since > BIST_RUN_CYCLES - 300) wait_core(1);
      else wait_core(500);
      bist_status_ports(from_tap, status, ready, captured);
      if (status[0]) seen_busy = 1;

      // A stretch is closed only at the end of its last cycle, so ports seen ready while it is still open opened in
      // the cycle of the capture
      opened = (closed_since >= 0) ? captured : opened_cycle;
      if (status[0] && ready != 0 && captured - opened > crossing)
        fail($sformatf("%s: LSU ports ready %b in cycle %0d, %0d cycles after they opened, with BIST busy", label,
                       ready, captured, captured - opened));
      else if (status[0] && ready != 0)
        note($sformatf("%s: BIST_STATUS still busy %0d cycles after the ports opened", label, captured - opened));
      if (status[0] && ready == 0 && u_l2.held_count() != 0 && core_cycle - start > 2000)
        fail($sformatf("%s: %0d lines still held while BIST runs", label, u_l2.held_count()));
    end while (!status[1] && core_cycle - start < limit);
    cycles = core_cycle - start;
    if (!status[1]) fail($sformatf("%s: BIST not done after %0d cycles", label, limit));
    if (!seen_busy && cycles > 1000) note($sformatf("%s: BIST busy never seen", label));

    // Check that the ports were last closed for at least a whole run
    closed = (closed_since >= 0) ? captured - closed_since : closed_length;
    if (status[1] && closed < BIST_RUN_CYCLES)
      fail($sformatf("%s: LSU ports closed for %0d cycles before BIST done, a run takes %0d", label, closed,
                     BIST_RUN_CYCLES));
    note($sformatf("%s: BIST done after about %0d cycles, status %b, ports closed for %0d cycles", label, cycles,
                   status, closed));
  endtask

  task automatic expect_no_bist(string label, int cycles);
    logic [2:0] status;
    logic [55:0] flags;
    longint start = core_cycle;
    while (core_cycle - start < cycles) begin
      bist_status(status, flags);
      if (status[0]) begin
        fail($sformatf("%s: a BIST run started", label));
        return;
      end
      wait_core(200);
    end
  endtask

  // Make five misses into set 20 of every bank, in order from one port; returns which of the first four each retired
  task automatic retire_order(logic [15:0] tag_base, output int retired[BANKS]);
    longint since = core_cycle;
    for (int k = 0; k < 5; k++) begin
      for (int bank = 0; bank < BANKS; bank++) load(0, address(bank, 20, tag_base + k));
      wait_idle();
    end
    for (int bank = 0; bank < BANKS; bank++) begin
      retired[bank] = -1;
      for (int k = 0; k < 4; k++)
        if (u_l2.count(L2_RELEASE, line(bank, 20, tag_base + k), since) != 0) retired[bank] = k;
    end
  endtask

  task automatic test_bist();
    logic [2:0] status;
    logic [55:0] flags;
    longint cycles, single, since;
    line_t lines[$];
    line_t ticked[$];
    int waiting;
    int after_reset[BANKS];
    int after_run[BANKS];
    int taken[2];

    cfg_write(REG_LEASE_DIV, 65535);
    cfg_write(REG_LEASE_LEN, 64);
    u_l2.set_timing(4, 16, 100, 0);

    // Record the replacement after power-on, for comparison with the same misses after a run
    retire_order(16'h840, after_reset);
    sweep_lines();

    // A clean run started from AHB
    note("bist: clean run from AHB");
    u_ahb.write(REG_BIST_CTRL, 1);
    wait_bist_done("AHB start", 0, single);
    bist_status(status, flags);
    if (status != 3'b010 || flags != 0) fail($sformatf("clean BIST ended with status %b flags %h", status, flags));
    wait_ready();

    // Repeat the misses: the cache is as after reset, so they must retire the same lines
    retire_order(16'h840, after_run);
    for (int bank = 0; bank < BANKS; bank++) begin
      if (after_run[bank] != after_reset[bank])
        fail($sformatf("bank %0d retired line %0d of set 20 on a miss after BIST, and line %0d after power-on", bank,
                       after_run[bank], after_reset[bank]));
    end
    begin
      string order = "";
      foreach (after_run[bank]) order = {order, $sformatf(" %0d", after_run[bank])};
      note({"bist: the fifth miss into set 20 of banks 0 to 7 retired line", order, " after the run"});
    end

    // L3: a run started while traffic flows; the first 16 lines stay out of the streams and must miss afterwards
    note("bist: run started during traffic");
    for (int k = 0; k < 48; k++) lines.push_back(line(k % BANKS, k / BANKS, 16'h800 + k % 3));
    foreach (lines[k]) update(k % 2, line_address(lines[k], k % 4));
    wait_idle();
    cfg_write(REG_SCOPE_POLICY, 1);
    start_streams(lines[16:$], 1, 10);
    wait_core(200);

    // Hold both response channels until neither port takes a request, so that requests wait in the queues
    u_lsu0.ready_percent = 0;
    u_lsu1.ready_percent = 0;
    while (core_cycle - ((u_lsu0.last_taken_cycle > u_lsu1.last_taken_cycle) ? u_lsu0.last_taken_cycle :
                         u_lsu1.last_taken_cycle) < 40) wait_core(1);
    taken = scoreboard.taken_count;
    waiting = scoreboard.pending();
    u_ahb.write(REG_BIST_CTRL, 1);
    wait_core(200);
    u_lsu0.ready_percent = 100;
    u_lsu1.ready_percent = 100;

    // Check that every request taken before the start is answered before the run, so before either port opens
    since = core_cycle;
    while ((scoreboard.answered_count[0] < taken[0] || scoreboard.answered_count[1] < taken[1]) &&
           lsu0_req_ready !== 1'b1 && lsu1_req_ready !== 1'b1 && core_cycle - since < 40000) wait_core(1);
    if (scoreboard.answered_count[0] < taken[0] || scoreboard.answered_count[1] < taken[1])
      fail($sformatf("start during traffic: %0d of %0d requests taken before the start unanswered when a port opened",
                     taken[0] + taken[1] - scoreboard.answered_count[0] - scoreboard.answered_count[1], waiting));
    else note($sformatf("bist: %0d requests waiting at the start answered %0d cycles after the responses resumed",
                        waiting, core_cycle - since));
    stop_streams();
    u_lsu0.clear();
    u_lsu1.clear();
    wait_bist_done("start during traffic", 0, cycles);
    wait_idle();
    bist_status(status, flags);
    if (status != 3'b010 || flags != 0) fail($sformatf("BIST during traffic ended with status %b flags %h", status,
                                                       flags));
    since = core_cycle;
    for (int k = 0; k < 16; k++) load(k % 2, line_address(lines[k], 0));
    wait_idle();
    for (int k = 0; k < 16; k++) begin
      if (u_l2.count(L2_ACQ_LEASE, lines[k], since) != 1)
        fail($sformatf("line %h did not miss after BIST", {lines[k], 6'h0}));
    end
    compare_image();

    // AHB and TAP start together: one run, and both see it done
    note("bist: AHB and TAP start together");
    fork
      u_ahb.write(REG_BIST_CTRL, 1);
      tap_bist_start();
    join
    wait_bist_done("joint start", 0, cycles);
    if (cycles > single + single / 2) fail($sformatf("joint start took %0d cycles, a single run %0d", cycles, single));
    tap_bist_status(status, flags);
    if (status != 3'b010) fail($sformatf("TAP sees status %b after the joint run", status));
    bist_status(status, flags);
    if (status != 3'b010) fail($sformatf("AHB sees status %b after the joint run", status));

    // A run after lease-clock ticks, with a live line in every bank
    note("bist: run after lease-clock ticks with a line held in every bank");
    cfg_write(REG_LEASE_DIV, 64);
    cfg_write(REG_LEASE_LEN, 64);
    for (int bank = 0; bank < BANKS; bank++) ticked.push_back(line(bank, 8 + bank, 16'h830));
    foreach (ticked[k]) update(k % 2, line_address(ticked[k], k % 4));
    wait_idle();
    wait_core(16 * 64);
    note($sformatf("bist: %0d lines held after 16 ticks", u_l2.held_count()));
    u_ahb.write(REG_BIST_CTRL, 1);
    wait_bist_done("start after lease-clock ticks", 0, cycles);
    bist_status(status, flags);
    if (status != 3'b010 || flags != 0)
      fail($sformatf("BIST after lease-clock ticks ended with status %b flags %h", status, flags));
    if (u_l2.held_count() != 0) fail($sformatf("%0d lines still held after a BIST run", u_l2.held_count()));
    cfg_write(REG_LEASE_DIV, 65535);

    // L3: a reset of each domain alone after a completed run starts nothing
    note("bist: resets of each domain after a completed run");
    wait_ready();
    core_reset();
    wait_ready();
    expect_no_bist("core reset after BIST", 3000);
    u_jtag.reset_by_pin(5);
    expect_no_bist("TAP reset after BIST", 3000);
    fabric_reset();
    wait_fabric(8);
    bist_status(status, flags);
    if (status != 0) fail($sformatf("BIST_STATUS %b after a fabric reset", status));
    expect_no_bist("fabric reset after BIST", 3000);
    bist_status(status, flags);
    if (status[1]) fail("BIST reports done after a fabric reset with no run");
    tap_bist_status(status, flags);
    if (status[0]) fail("TAP sees BIST busy after the resets");

    cfg_write(REG_LEASE_DIV, 4096);
    queue_traffic(40, 16'h820);
    wait_idle();
    sweep_lines();
    compare_image();
  endtask

  // Index of a macro among its bank's flags: tag ways 0 to 3, data arrays 4 and 5, pending table 6
  function automatic int macro_index(string kind, string name);
    if (kind == "tag" && name.len() == 4 && name.substr(0, 2) == "ram" && name.getc(3) >= "0"
        && name.getc(3) < "0" + WAYS)
      return name.getc(3) - "0";
    if (kind == "data" && name == "ram0") return 4;
    if (kind == "data" && name == "ram1") return 5;
    if (kind == "pending" && name == "ram") return 6;
    return -1;
  endfunction

  // Give the fail flag of the one macro that a +sram_fault path names, or -1. Flag 7b+m belongs to macro m of bank b.
  // The path is cut into words at brackets, dots, slashes and underscores, as the memory models match it, so RTL
  // and netlist spellings give the same flag.
  function automatic int fault_flag(string path);
    string words[$];
    string word = "";
    byte letter;
    int bank = -1;
    int macro = -1;
    int found = 0;

    for (int i = 0; i <= path.len(); i++) begin
      if (i < path.len()) letter = path.getc(i);
      else letter = "_";
      if (letter == "[" || letter == "]" || letter == "." || letter == "/" || letter == "_") begin
        if (word.len() > 0) words.push_back(word);
        word = "";
      end else if (letter != "\\" && letter != " ") begin
        word = $sformatf("%s%c", word, letter);
      end
    end

    for (int w = 0; w + 1 < words.size(); w++) begin
      if (words[w] == "bank" && bank < 0 && words[w + 1].len() == 1 && words[w + 1].getc(0) >= "0"
          && words[w + 1].getc(0) < "0" + BANKS)
        bank = words[w + 1].getc(0) - "0";
      if (macro_index(words[w], words[w + 1]) >= 0) begin
        macro = macro_index(words[w], words[w + 1]);
        found++;
      end
    end
    if (bank < 0 || found != 1) return -1;
    return BANK_MACROS * bank + macro;
  endfunction

  // Name a set of fail flags as bank and macro
  function automatic string flag_names(logic [BIST_FLAGS-1:0] flags);
    string names = "";
    for (int flag = 0; flag < BIST_FLAGS; flag++) begin
      if (!flags[flag]) continue;
      if (names.len() > 0) names = {names, ", "};
      names = {names, $sformatf("flag %0d (bank %0d macro %0d)", flag, flag / BANK_MACROS, flag % BANK_MACROS)};
    end
    if (names.len() == 0) names = "none";
    return names;
  endfunction

  // TAP start with stuck-at faults placed by +sram_fault, a list of PATH,ADDR,BIT,VALUE separated by colons
  task automatic test_bist_fault();
    logic [2:0] status;
    logic [55:0] flags;
    logic [BIST_FLAGS-1:0] expected = '0;
    longint cycles;
    string fault_list;
    string entry;
    int first = 0;
    int flag;

    // Take the expected flags from the fault paths
    if (!$value$plusargs("sram_fault=%s", fault_list)) begin
      fail("bist_fault needs +sram_fault=PATH,ADDR,BIT,VALUE");
      return;
    end
    for (int i = 0; i <= fault_list.len(); i++) begin
      if (i == fault_list.len() || fault_list.getc(i) == ":") begin
        entry = (i > first) ? fault_list.substr(first, i - 1) : "";
        first = i + 1;
        for (int c = 0; c < entry.len(); c++) begin
          if (entry.getc(c) == ",") begin
            entry = entry.substr(0, c - 1);
            break;
          end
        end
        flag = fault_flag(entry);
        if (flag < 0) begin
          fail($sformatf("fault path %s names no single macro of one bank", entry));
          return;
        end
        expected[flag] = 1'b1;
        note($sformatf("bist_fault: fault in %s, expecting flag %0d", entry, flag));
      end
    end

    // Run from the TAP and read both sides
    note($sformatf("bist_fault: TAP start with faults %s", fault_list));
    tap_bist_start();
    wait_bist_done("TAP start", 1, cycles);
    tap_bist_status(status, flags);
    note($sformatf("bist_fault: TAP status %b flags %h", status, flags));
    if (status != 3'b110) fail($sformatf("TAP status %b after a faulty run, expected done and fail", status));
    if (flags != expected)
      fail($sformatf("TAP fail flags %h, expected %h: %s set, %s clear", flags, expected,
                     flag_names(flags & ~expected), flag_names(expected & ~flags)));
    else note($sformatf("bist_fault: TAP flags as expected, %s", flag_names(flags)));

    // The AHB side neither started nor joined the run, so it must show none
    bist_status(status, flags);
    note($sformatf("bist_fault: AHB side reads status %b flags %h", status, flags));
    if (status != 3'b000 || flags != 0)
      fail($sformatf("AHB side reads status %b flags %h after a run that only the TAP started", status, flags));
  endtask

  //--------------------------------------------------------------------------
  // Random traffic

  function automatic lsu_request_t random_request(line_t hot[$], line_t warm[$]);
    lsu_request_t request;
    line_t target;
    int pick = random_below(100);
    word_addr_t word;
    word_t current;
    int element;

    if (pick < 40) target = hot[random_below(hot.size())];
    else if (pick < 85) target = warm[random_below(warm.size())];
    else target = line(random_below(BANKS), random_below(SETS), 16'hA00 + random_below(64));
    request.addr = line_address(target, random_below(4));
    word = word_of(request.addr);
    current = scoreboard.expected(word);
    request.operand = random_word();
    request.gap = random_below(3);

    pick = random_below(100);
    request.scope = (pick < 60) ? SCOPE_BLOCK : (pick < 78) ? SCOPE_DEVICE : (pick < 97) ? SCOPE_SYSTEM : 2'd3;
    request.opcode = 5'(random_below(11)) | 5'((random_below(2)) << OP_SIZE_BIT);
    if (chance(4)) request.opcode = 5'(random_range(11, 15)) | 5'(random_below(2) << OP_SIZE_BIT);
    if (request.opcode == (OP_FADD | 5'h10) && !chance(10)) request.opcode = OP_FADD;
    request.mask = 4'(random32());
    if (request.opcode[OP_SIZE_BIT] && !chance(8)) request.mask = {{2{request.mask[2]}}, {2{request.mask[0]}}};

    // Compare and swap that often succeeds
    if (request.opcode[3:0] == OP_CAS[3:0]) begin
      if (request.opcode[OP_SIZE_BIT]) begin
        if (!chance(8)) request.mask = random_below(2) ? 4'b0011 : 4'b1100;
        element = request.mask[0] ? 0 : 1;
        if (chance(60)) request.operand[127:64] = current[64*element +: 64];
      end else begin
        element = random_below(4);
        if (!chance(8)) request.mask = 4'b0001 << element;
        if (chance(60)) request.operand[95:64] = current[32*element +: 32];
      end
    end

    // Floats with cancellation, specials and subnormals
    if (request.opcode == OP_FADD) begin
      for (int i = 0; i < 4; i++) begin
        logic [31:0] bits;
        bits = random32();
        pick = random_below(100);
        if (pick < 20) request.operand[32*i +: 32] = current[32*i +: 32] ^ 32'h8000_0000;
        else if (pick < 30) request.operand[32*i +: 32] = (current[32*i +: 32] ^ 32'h8000_0000) + random_range(-3, 3);
        else if (pick < 40) request.operand[32*i +: 32] = {bits[31], 8'h00, bits[22:0]};
        else if (pick < 48) request.operand[32*i +: 32] = {bits[31], 8'hFF, random_below(2) ? 23'd0 : bits[22:0]};
        else if (pick < 56) request.operand[32*i +: 32] = {bits[31], 8'hFE, bits[22:0]};
        else if (pick < 64) request.operand[32*i +: 32] = {bits[31], 8'h01, bits[22:0]};
        else request.operand[32*i +: 32] = (bits & 32'hBFFF_FFFF) | 32'h3000_0000;
      end
    end
    return request;
  endfunction

  task automatic test_random();
    line_t hot[$];
    line_t warm[$];
    lsu_request_t request;
    int length, divider;
    logic [1:0] policy;
    longint since;

    // A few hot lines, several sets with more lines than ways
    hot.push_back(line(0, 0, 16'h900));
    hot.push_back(line(0, 0, 16'h901));
    hot.push_back(line(1, 0, 16'h900));
    hot.push_back(line(7, 31, 16'h902));
    for (int k = 0; k < 24; k++) warm.push_back(line(k % 3, 5 + k % 2, 16'h910 + k));
    for (int k = 0; k < 16; k++) warm.push_back(line(4 + k % 4, 9, 16'h930 + k));

    length = random_range(2, 8);
    divider = random_range(64, 96);
    cfg_write(REG_LEASE_DIV, divider);
    cfg_write(REG_LEASE_LEN, length);
    cfg_write(REG_SCOPE_POLICY, random_below(4));
    cfg_write(REG_POWER_CTRL, chance(50) ? 32'h0803 : 32'h0203);
    note($sformatf("random: seed %0d, lease %0d ticks of %0d cycles, policy %b", seed, length, divider, shadow_policy));

    for (int phase = 0; phase < 6; phase++) begin
      int latency_max = random_range(4, 48);
      u_l2.set_timing(random_range(2, 4), latency_max, random_range(50, 100), random_range(0, 40));

      // R4: random response and L2 ready, with every response checked exactly once
      u_lsu0.ready_percent = (phase % 3 == 2) ? 100 : random_range(30, 100);
      u_lsu1.ready_percent = (phase % 3 == 1) ? 100 : random_range(30, 100);
      note($sformatf("random: phase %0d, L2 latency up to %0d, ready %0d%% and %0d%%", phase, latency_max,
                     u_lsu0.ready_percent, u_lsu1.ready_percent));
      for (int k = 0; k < 500; k++) begin
        request = random_request(hot, warm);
        if (k % 2 == 0) u_lsu0.push(request);
        else u_lsu1.push(request);
      end

      // Policy switches while requests are in flight
      if (phase % 2 == 1) begin
        wait_core(random_range(100, 400));
        policy = 2'(random_below(4));
        cfg_write(REG_SCOPE_POLICY, policy, 0);
        note($sformatf("random: policy %b", policy));
      end
      wait_idle(30000);
    end
    u_lsu0.ready_percent = 100;
    u_lsu1.ready_percent = 100;

    // R3: port 0 streams CAS into one bank and port 1 must still get in
    note("random: fairness, CAS stream on port 0 into bank 4");
    u_l2.set_timing(4, 12, 100, 0);
    fairness(0, 4);
    fairness(1, 6);

    // R1: retire everything by expiry, then compare L2
    since = core_cycle;
    while (u_l2.held_count() != 0 && core_cycle - since < (64 + 40) * divider + 2000) wait_core(100);
    if (u_l2.held_count() != 0) fail($sformatf("%0d lines still held after every lease ended", u_l2.held_count()));
    compare_image();
  endtask

  // Grants of one port while the other waits to be taken
  int fair_waiter = -1;
  int fair_count = 0;
  int fair_max = 0;
  int fair_wait = 0;
  int fair_wait_max = 0;

  always @(core_sample) begin
    logic waiter_valid, waiter_ready, other_taken;
    if (fair_waiter >= 0) begin
      waiter_valid = (fair_waiter == 0) ? lsu0_req_valid : lsu1_req_valid;
      waiter_ready = (fair_waiter == 0) ? lsu0_req_ready : lsu1_req_ready;
      other_taken = (fair_waiter == 0) ? lsu1_req_valid && lsu1_req_ready : lsu0_req_valid && lsu0_req_ready;
      if (waiter_valid && !waiter_ready) begin
        fair_wait++;
        if (other_taken) fair_count++;
      end else begin
        fair_wait = 0;
        fair_count = 0;
      end
      if (fair_count > fair_max) fair_max = fair_count;
      if (fair_wait > fair_wait_max) fair_wait_max = fair_wait;
    end
  end

  // R3: one port streams CAS into a bank while the other sends a burst of exchanges to the same bank
  task automatic fairness(int streaming, int bank);
    line_t lines[$];
    int other = 1 - streaming;
    longint start;
    logic [6:0] saved_len = shadow_len;

    // Keep the lines resident, so that only arbitration can hold a request back
    cfg_write(REG_LEASE_LEN, 64);
    for (int k = 0; k < 4; k++) lines.push_back(line(bank, 2 + k, 16'h950 + streaming));
    foreach (lines[k]) update(k % 2, line_address(lines[k]));
    wait_idle();
    if (streaming == 0) begin
      u_lsu0.stream_lines = lines;
      u_lsu0.stream_opcode = OP_CAS;
      u_lsu0.stream_gap = 0;
      u_lsu0.stream = 1;
    end else begin
      u_lsu1.stream_lines = lines;
      u_lsu1.stream_opcode = OP_CAS;
      u_lsu1.stream_gap = 0;
      u_lsu1.stream = 1;
    end
    wait_core(60);

    // Each exchange after the first is taken only once the one before it has a queue entry
    fair_max = 0;
    fair_wait_max = 0;
    fair_waiter = other;
    start = core_cycle;
    for (int k = 0; k < 8; k++) send(other, line_address(lines[k % 4], k / 2), OP_XCHG, 4'hF, SCOPE_BLOCK);
    while (!((other == 0) ? u_lsu0.idle() : u_lsu1.idle()) && core_cycle - start < 400) @(core_drive);
    fair_waiter = -1;
    u_lsu0.stream = 0;
    u_lsu1.stream = 0;
    u_lsu0.stream_opcode = -1;
    u_lsu1.stream_opcode = -1;
    wait_idle();
    note($sformatf("random: port %0d waited at most %0d cycles, during which port %0d was taken %0d times at most",
                   other, fair_wait_max, streaming, fair_max));
    if (fair_wait_max > 64 || fair_max > 4)
      fail($sformatf("port %0d waited %0d cycles for bank %0d while port %0d was taken %0d times (bounds 64 and 4)",
                     other, fair_wait_max, bank, streaming, fair_max));
    cfg_write(REG_LEASE_LEN, saved_len);
  endtask

  //--------------------------------------------------------------------------
  // Retirement while responses or L2 stall

  // Allow 8 cycles from a fill's last beat to the tag write that starts its lease, and 64 cycles for the retire
  // messages of the other banks that can go out ahead of a line's own
  localparam int INSTALL_CYCLES = 8;
  localparam int RETIRE_QUEUE_CYCLES = 64;

  // Requests taken while the lease check runs
  typedef struct {
    line_t line;
    longint taken;
    logic [SCOPE_W-1:0] scope;
  } live_request_t;

  bit live_check = 0;
  live_request_t live_requests[2][logic [REQ_TAG_W-1:0]];
  int live_checked = 0;
  int live_violations = 0;

  // Last cycle in which a grant can still be live, max(LEASE_LEN, 2) ticks after its install
  function automatic longint lease_end(int grant);
    int length = (u_l2.grants[grant].length < 2) ? 2 : u_l2.grants[grant].length;
    return u_l2.grants[grant].cycle + INSTALL_CYCLES + longint'(length) * u_l2.grants[grant].divider;
  endfunction

  // Latest RELEASE allowed, 32 ticks after the lease end and later by every stalled cycle up to the deadline
  function automatic longint retire_deadline(int grant);
    longint start = u_l2.grants[grant].cycle;
    longint base = lease_end(grant) + 32 * longint'(u_l2.grants[grant].divider) + RETIRE_QUEUE_CYCLES;
    longint deadline = base;
    longint extended;
    forever begin
      extended = base + u_l2.stalled_between(start, deadline);
      if (extended == deadline) return deadline;
      deadline = extended;
    end
  endfunction

  // A block-scope response with status 0 must come from a grant that was still live when the request was taken
  function automatic void check_live(int port, logic [REQ_TAG_W-1:0] tag, logic [STATUS_W-1:0] status);
    live_request_t request;
    int grant;

    if (!live_requests[port].exists(tag)) return;
    request = live_requests[port][tag];
    live_requests[port].delete(tag);
    if (request.scope != SCOPE_BLOCK || status != STATUS_LOCAL) return;
    live_checked++;
    grant = u_l2.latest_grant(request.line, core_cycle);
    if (grant >= 0 && lease_end(grant) >= request.taken) return;
    live_violations++;
    if (live_violations > 8) return;
    if (grant < 0)
      fail($sformatf("line %h: request taken at cycle %0d on port %0d executed with status 0 on a line never granted",
                     {request.line, 6'h0}, request.taken, port));
    else
      fail($sformatf("%s%s", $sformatf("line %h: request taken at cycle %0d on port %0d executed with status 0, ",
                                       {request.line, 6'h0}, request.taken, port),
                     $sformatf("but the lease granted at cycle %0d ended by cycle %0d and no ACQ followed",
                               u_l2.grants[grant].cycle, lease_end(grant))));
  endfunction

  always @(core_sample) begin
    if (live_check && core_rst_n) begin
      if (lsu0_rsp_valid && lsu0_rsp_ready) check_live(0, lsu0_rsp_tag, lsu0_rsp_status);
      if (lsu1_rsp_valid && lsu1_rsp_ready) check_live(1, lsu1_rsp_tag, lsu1_rsp_status);
      if (lsu0_req_valid && lsu0_req_ready)
        live_requests[0][lsu0_req_tag] = '{line: line_of(lsu0_req_addr), taken: core_cycle, scope: lsu0_req_scope};
      if (lsu1_req_valid && lsu1_req_ready)
        live_requests[1][lsu1_req_tag] = '{line: line_of(lsu1_req_addr), taken: core_cycle, scope: lsu1_req_scope};
    end
  end

  // Check every grant made since a cycle whose deadline fell after another cycle and has now passed
  task automatic check_retired(string label, longint since, longint after, output int due, output int late,
                               output int held);
    longint slack = -1;

    due = 0;
    late = 0;
    held = 0;
    foreach (u_l2.grants[k]) begin
      line_t target = u_l2.grants[k].line;
      longint granted = u_l2.grants[k].cycle;
      longint deadline, released;

      if (granted < since) continue;
      deadline = retire_deadline(k);
      if (deadline <= after || deadline >= core_cycle) continue;
      due++;
      released = release_cycle(target, granted);
      if (released < 0) begin
        held++;
        fail($sformatf("%s: line %h granted at cycle %0d still held at cycle %0d, %0d ticks after its lease ended, %s",
                       label, {target, 6'h0}, granted, core_cycle, (core_cycle - lease_end(k)) / shadow_div,
                       $sformatf("with %0d WRITEBACK and no RELEASE", u_l2.count(L2_WRITEBACK, target, granted))));
      end else if (released > deadline) begin
        late++;
        fail($sformatf("%s: line %h granted at cycle %0d released at cycle %0d, %0d cycles after its deadline", label,
                       {target, 6'h0}, granted, released, released - deadline));
      end else if (slack < 0 || deadline - released < slack) begin
        slack = deadline - released;
      end
    end
    note($sformatf("%s: %0d grants due by cycle %0d, %0d released late, %0d still held%s", label, due, core_cycle,
                   late, held, (slack < 0) ? "" : $sformatf(", least slack %0d cycles", slack)));
  endtask

  // The first lease of a dirty line must end in four WRITEBACKs and a RELEASE
  function automatic void check_first_retire(string label, line_t target, longint since);
    string expected = {WRITEBACK4, " RELEASE"};
    string seen = history(target, since);
    if (release_cycle(target, since) < 0) return;
    if (seen.substr(0, expected.len() - 1) != expected)
      fail($sformatf("%s: dirty line %h retired as \"%s\", expected \"%s\"", label, {target, 6'h0}, seen, expected));
  endfunction

  function automatic int first_grant(line_t target, longint since);
    foreach (u_l2.grants[k]) if (u_l2.grants[k].line == target && u_l2.grants[k].cycle >= since) return k;
    return -1;
  endfunction

  // Let every lease end, then compare L2 with the model
  task automatic drain_leases(int limit);
    longint start = core_cycle;
    wait_idle(40000);
    while (u_l2.held_count() != 0 && core_cycle - start < limit) wait_core(64);
    compare_image();
  endtask

  // One or both ports hold their responses while leases end under them
  task automatic test_rsp_stall_retire();
    string label = "rsp_stall_retire";
    int tick = 64;
    int length = 2;
    string ports = "0";
    bit stalled[2];
    line_t lines[$];
    line_t targets[$];
    int grants[$];
    longint since, checked;
    int due, late, held, taken;

    void'($value$plusargs("stall_ports=%s", ports));
    stalled[0] = ports != "1";
    stalled[1] = ports != "0";

    // Report every held line, not only the first 25 errors
    error_limit = 100;

    cfg_write(REG_LEASE_DIV, tick);
    cfg_write(REG_LEASE_LEN, length);
    cfg_write(REG_SCOPE_POLICY, 0);
    u_l2.set_timing(28, 32, 100, 0);
    live_check = 1;

    // Pick 16 lines over every bank and 16 sets
    for (int k = 0; k < 16; k++) lines.push_back(line(k % BANKS, (k * 7) % SETS, 16'hB00 + k));
    if ($test$plusargs("other_lines"))
      for (int k = 0; k < 16; k++) targets.push_back(line(k % BANKS, (k * 7 + 3) % SETS, 16'hB20 + k));
    else
      targets = lines;

    // Fetch and dirty every line with both ports taking responses
    note($sformatf("%s: XOR to 16 lines, then 200 ADDs to %s lines with response ports %s held", label,
                   $test$plusargs("other_lines") ? "16 other" : "the same", ports));
    since = core_cycle;
    foreach (lines[k]) update(k % 2, line_address(lines[k]));
    wait_idle();
    foreach (lines[k]) begin
      grants.push_back(first_grant(lines[k], since));
      if (grants[k] < 0) fail($sformatf("%s: line %h was not granted", label, {lines[k], 6'h0}));
    end

    // Hold the responses and send 200 ADDs to words 1 to 3
    taken = scoreboard.taken_count[0] + scoreboard.taken_count[1];
    if (stalled[0]) u_lsu0.ready_percent = 0;
    if (stalled[1]) u_lsu1.ready_percent = 0;
    for (int k = 0; k < 200; k++) begin
      int port = (stalled[0] && stalled[1]) ? k % 2 : (stalled[0] ? 0 : 1);
      send(port, line_address(targets[k % 16], 1 + (k / 16) % 3), OP_ADD, 4'hF, SCOPE_BLOCK);
    end
    wait_core(50 * tick);
    note($sformatf("%s: %0d ADDs taken in 50 ticks, %0d lines held, %0d RELEASE", label,
                   scoreboard.taken_count[0] + scoreboard.taken_count[1] - taken, u_l2.held_count(),
                   u_l2.count(L2_RELEASE, '1, since)));

    // Check the retirement while the responses are still held
    check_retired(label, since, 0, due, late, held);
    foreach (lines[k]) if (grants[k] >= 0) check_first_retire(label, lines[k], u_l2.grants[grants[k]].cycle);
    checked = core_cycle;

    // Take the responses and let every lease end
    u_lsu0.ready_percent = 100;
    u_lsu1.ready_percent = 100;
    drain_leases((length + 34) * tick + 400);
    check_retired({label, " after the drain"}, since, checked, due, late, held);
    live_check = 0;
    note($sformatf("%s: %0d block-scope responses checked against their leases, %0d on ended leases", label,
                   live_checked, live_violations));
  endtask

  // L2 takes no message for 140 to 180 ticks after every lease has ended
  task automatic test_l2_stall_retire();
    string label = "l2_stall_retire";
    int tick = 64;
    int length = 1;
    int hold_ticks = 160;
    line_t lines[$];
    line_t probes[$];
    longint since, ended, hold_start, hold_end;
    int due, late, held, grant;

    void'($value$plusargs("hold_ticks=%d", hold_ticks));
    error_limit = 100;

    cfg_write(REG_LEASE_DIV, tick);
    cfg_write(REG_LEASE_LEN, length);
    cfg_write(REG_SCOPE_POLICY, 0);
    u_l2.set_timing(28, 32, 100, 0);

    // The model's own bound does not count the stall
    u_l2.deadline_margin = 400 + hold_ticks * tick;
    live_check = 1;

    // Pick 64 lines, eight sets in every bank
    for (int k = 0; k < 64; k++) lines.push_back(line(k % BANKS, (k / BANKS) * 4 + k % 4, 16'hC00 + k));

    // Fetch and dirty every line
    note($sformatf("%s: XOR to 64 lines, then L2 takes no message for %0d ticks", label, hold_ticks));
    since = core_cycle;
    foreach (lines[k]) update(k % 2, line_address(lines[k], k % 4));
    wait_idle();
    foreach (lines[k])
      if (first_grant(lines[k], since) < 0) fail($sformatf("%s: line %h was not granted", label, {lines[k], 6'h0}));

    // Wait until every lease has ended
    ended = 0;
    foreach (u_l2.grants[k]) if (u_l2.grants[k].cycle >= since && lease_end(k) > ended) ended = lease_end(k);
    while (core_cycle <= ended) wait_core(1);
    hold_start = core_cycle;
    u_l2.hold_requests = 1;
    note($sformatf("%s: every lease ended, %0d lines held as L2 stops taking messages", label, u_l2.held_count()));

    // Send requests to held lines with ended leases, for banks 0 to 3 early in the hold and for banks 4 to 7 after
    // more than 128 ticks, where an 8-bit expiry looks live again
    for (int bank = 0; bank < BANKS; bank++) begin
      foreach (lines[k]) if (u_l2.holds(lines[k]) && lines[k][BANK_W-1:0] == bank) begin
        probes.push_back(lines[k]);
        break;
      end
    end
    note($sformatf("%s: an ended line in each of %0d banks takes a request during the hold", label, probes.size()));
    if (probes.size() < BANKS) fail($sformatf("%s: only %0d banks hold an ended line", label, probes.size()));
    wait_core(4 * tick);
    foreach (probes[k]) if (probes[k][BANK_W-1:0] < BANKS / 2) send(0, line_address(probes[k], 1), OP_ADD, 4'hF, 0);
    while (core_cycle < hold_start + (hold_ticks - 6) * tick) wait_core(16);
    foreach (probes[k]) if (probes[k][BANK_W-1:0] >= BANKS / 2) send(1, line_address(probes[k], 1), OP_ADD, 4'hF, 0);
    while (core_cycle < hold_start + hold_ticks * tick) wait_core(16);
    u_l2.hold_requests = 0;
    hold_end = core_cycle;
    note($sformatf("%s: L2 takes messages again after %0d cycles, %0d of them with a message offered", label,
                   hold_end - hold_start, u_l2.stalled_between(hold_start, hold_end)));

    // Run 34 ticks, then check every retirement and the requests to ended lines
    wait_core(34 * tick);
    check_retired(label, since, 0, due, late, held);
    foreach (lines[k]) begin
      grant = first_grant(lines[k], since);
      if (grant >= 0) check_first_retire(label, lines[k], u_l2.grants[grant].cycle);
    end
    foreach (probes[k]) begin
      string expected = {WRITEBACK4, " RELEASE ACQ_LEASE"};
      string seen = history(probes[k], hold_start);
      if (seen.substr(0, expected.len() - 1) != expected)
        fail($sformatf("%s: ended line %h, sent a request during the hold, saw \"%s\" at L2, expected \"%s\" first",
                       label, {probes[k], 6'h0}, seen, expected));
    end

    drain_leases((2 + 34) * tick + 400);
    check_retired({label, " after the drain"}, since, hold_end + 34 * tick, due, late, held);
    live_check = 0;
    note($sformatf("%s: %0d block-scope responses checked against their leases, %0d on ended leases", label,
                   live_checked, live_violations));
  endtask

  // Keep ended dirty lines on the tags for 140 ticks with L2 held. Past 128 ticks an 8-bit expiry looks live again, so
  // only the line's age keeps a late request from executing on it. The scrubber takes only a few ended lines of a bank
  // off the tags before its queue to L2 fills, so one-tick decoys end first and fill it, and the targets, every way of
  // two sets in each bank, end 40 ticks later with nowhere to go.
  task automatic case_ended_past_wrap();
    string label = "ended lines held past the wrap";
    int tick = 64;
    int target_length = 40;
    int hold_ticks = 140;
    int probe_ticks = 134;
    line_t targets[$];
    line_t decoys[$];
    line_t lines[$];
    longint since, ended, hold_start, hold_end;
    int due, late, held, grant;

    cfg_write(REG_LEASE_DIV, tick);
    cfg_write(REG_SCOPE_POLICY, 0);
    u_l2.set_timing(4, 12, 100, 0);
    u_l2.deadline_margin = 400 + (target_length + hold_ticks + 8) * tick;
    live_checked = 0;
    live_violations = 0;
    live_check = 1;

    // Dirty every way of sets 8 and 16 in banks 1 and 6 on long leases, then six decoys a bank on one-tick leases
    for (int k = 0; k < 16; k++) targets.push_back(line((k < 8) ? 1 : 6, (k % 8 < 4) ? 8 : 16, 16'h640 + k % 4));
    for (int k = 0; k < 12; k++) decoys.push_back(line((k < 6) ? 1 : 6, 24 + k % 6, 16'h650));
    note($sformatf("expiry: XOR to %0d lines of %0d ticks and %0d of 1 tick in banks 1 and 6", targets.size(),
                   target_length, decoys.size()));
    since = core_cycle;
    cfg_write(REG_LEASE_LEN, target_length);
    foreach (targets[k]) update(k % 2, line_address(targets[k], k % 4));
    wait_idle();
    cfg_write(REG_LEASE_LEN, 1);

    // Wait two ticks, because a grant takes the new length only at a tick
    wait_core(2 * tick);
    foreach (decoys[k]) update(k % 2, line_address(decoys[k], k % 4));
    wait_idle();
    lines = {targets, decoys};
    foreach (lines[k])
      if (first_grant(lines[k], since) < 0) fail($sformatf("%s: line %h was not granted", label, {lines[k], 6'h0}));

    // Stop L2 once the decoys have ended
    ended = 0;
    foreach (decoys[k]) begin
      grant = first_grant(decoys[k], since);
      if (grant >= 0 && lease_end(grant) > ended) ended = lease_end(grant);
    end
    while (core_cycle <= ended) wait_core(1);
    hold_start = core_cycle;
    u_l2.hold_requests = 1;
    ended = 0;
    foreach (targets[k]) begin
      grant = first_grant(targets[k], since);
      if (grant >= 0 && lease_end(grant) > ended) ended = lease_end(grant);
    end
    note($sformatf("expiry: L2 held with %0d lines held, the targets end %0d cycles later and take ADDs %0d ticks on",
                   u_l2.held_count(), ended - hold_start, probe_ticks));

    // Send the ADDs late in the hold, then let L2 take messages again
    while (core_cycle < ended + probe_ticks * tick) wait_core(16);
    foreach (targets[k]) send(k % 2, line_address(targets[k], 1), OP_ADD, 4'hF, SCOPE_BLOCK);
    while (core_cycle < ended + hold_ticks * tick) wait_core(16);
    u_l2.hold_requests = 0;
    hold_end = core_cycle;
    note($sformatf("expiry: L2 takes messages again after %0d cycles, %0d of them with a message offered",
                   hold_end - hold_start, u_l2.stalled_between(hold_start, hold_end)));

    // Check the retirements 34 ticks on, and that each ADD waited for a new lease
    wait_core(34 * tick);
    check_retired(label, since, 0, due, late, held);
    foreach (lines[k]) begin
      grant = first_grant(lines[k], since);
      if (grant >= 0) check_first_retire(label, lines[k], u_l2.grants[grant].cycle);
    end
    foreach (targets[k]) begin
      string expected = {WRITEBACK4, " RELEASE ACQ_LEASE"};
      string seen = history(targets[k], hold_start);
      if (seen.substr(0, expected.len() - 1) != expected)
        fail($sformatf("%s: ended line %h, sent an ADD during the hold, saw \"%s\" at L2, expected \"%s\" first",
                       label, {targets[k], 6'h0}, seen, expected));
    end

    drain_leases((2 + 34) * tick + 400);
    live_check = 0;
    note($sformatf("%s: %0d block-scope responses checked against their leases, %0d on ended leases", label,
                   live_checked, live_violations));
    u_l2.deadline_margin = 300;
  endtask

  //--------------------------------------------------------------------------
  // TAP reset with TCK stopped

  task automatic stop_tck();
    tck_running = 0;
    #(tck_period);
  endtask

  // Restart TCK, whose first rising edge comes at once
  task automatic start_tck();
    #(tck_period);
    tck_running = 1;
    wait (jtag_tck === 1'b1);
    u_jtag.follow_edge();
  endtask

  // With no traffic both request ports stay ready unless a BIST run holds them
  task automatic expect_ports_open(string label, int cycles);
    longint start = core_cycle;
    while (core_cycle - start < cycles) begin
      @(core_sample);
      if (lsu0_req_ready !== 1'b1 || lsu1_req_ready !== 1'b1) begin
        fail($sformatf("%s: LSU ports ready %b%b with no traffic, a BIST run has started", label, lsu1_req_ready,
                       lsu0_req_ready));
        return;
      end
    end
  endtask

  // Expect the IDCODE that Test-Logic-Reset selects. Right after a restart of TCK the first edge has
  // given TMS 0, so the scan enters Shift-DR with TMS 0, 1, 0, 0.
  task automatic expect_idcode(string label);
    logic [63:0] data;
    u_jtag.shift_dr(64'h0, 32, data);
    if (data[31:0] != JTAG_IDCODE)
      fail($sformatf("%s: data register reads %h, expected IDCODE %h", label, data[31:0], JTAG_IDCODE));
    else note($sformatf("%s: IDCODE %h", label, data[31:0]));
  endtask

  task automatic expect_tap_idle(string label);
    logic [2:0] status;
    logic [55:0] flags;
    u_jtag.reset_by_pin(6);
    tap_bist_status(status, flags);
    if (status[0]) fail($sformatf("%s: TAP BIST_STATUS reads busy", label));
  endtask

  task automatic test_tap_trst_no_tck();
    string label;
    real widths[3] = '{12.0, 50.0, 120.0};
    logic [3:0] codes[2] = '{JTAG_BYPASS_IR, JTAG_BIST_STATUS_IR};
    logic [3:0] captured;
    longint closed, start;

    // Power-on with TCK stopped and the pin released before any TCK edge
    label = "tap: pin released at power-on before any TCK edge";
    note(label);
    expect_ports_open({label, ", TCK stopped"}, 2000);
    start_tck();
    expect_ports_open({label, ", TCK running"}, 2000);
    expect_idcode(label);
    expect_tap_idle(label);

    // Pulse the pin with TCK stopped in Run-Test/Idle
    foreach (codes[c]) begin
      foreach (widths[w]) begin
        label = $sformatf("tap: IR %b, pin low for %0.0f ns with TCK stopped", codes[c], widths[w]);
        u_jtag.reset_by_pin(6);
        u_jtag.shift_ir(codes[c], captured);
        stop_tck();
        u_jtag.pulse_reset(widths[w]);
        start_tck();
        expect_idcode(label);
      end
    end

    // Let a run from the TAP end with TCK stopped, so that the requester still holds its request, then pulse the pin
    label = "tap: pin pulsed with TCK stopped after a TAP run ended";
    note(label);
    u_jtag.reset_by_pin(6);
    tap_bist_start();
    wait_ports_closed(label, closed);
    stop_tck();
    start = core_cycle;
    while (!(lsu0_req_ready === 1'b1 && lsu1_req_ready === 1'b1) && core_cycle - start < 2 * BIST_RUN_CYCLES)
      wait_core(64);
    if (lsu0_req_ready !== 1'b1 || lsu1_req_ready !== 1'b1) fail($sformatf("%s: the TAP run never ended", label));
    else note($sformatf("%s: run ended %0d cycles after the ports closed", label, core_cycle - closed));
    wait_core(200);
    u_jtag.pulse_reset(50.0);
    expect_ports_open({label, ", TCK stopped"}, 3000);
    start_tck();
    expect_ports_open({label, ", TCK running"}, 2000);
    expect_idcode(label);
    expect_tap_idle(label);
  endtask

  //--------------------------------------------------------------------------
  // Main sequence

  initial begin : main
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    if ($test$plusargs("verbose")) verbose = 1;
    random_seed(seed);
    l2_image = new();
    scoreboard = new();

    case (test_name)
      "bist", "bist_fault": watchdog_ns = 400_000.0;
      // Give the progress cases 50 ns for each miss of port 1, where their slowest settings take 41 ns
      "misses": begin
        void'($value$plusargs("progress_misses=%d", progress_misses));
        void'($value$plusargs("sweep_misses=%d", sweep_misses));
        watchdog_ns = 120_000.0 + 50.0 * (progress_misses + SETS * sweep_misses);
      end
      "expiry": watchdog_ns = 150_000.0;
      default: watchdog_ns = 120_000.0;
    endcase
    note($sformatf("test %s, seed %0d, core period %0.3f ns", test_name, seed, core_period));

    if (test_name == "tap_trst_no_tck") tck_running = 0;
    power_on(40.0);
    // Each run is a process of its own, which keeps the simulator's generated code small
    case (test_name)
      "workload": fork test_workload(); join
      "full_load_leases": fork test_full_load_leases(); join
      "partial": fork test_partial(); join
      "idle": fork test_idle(); join
      "latency": fork test_latency(); join
      "scopes": fork test_scopes(); join
      "misses": fork test_misses(); join
      "expiry": fork test_expiry(); join
      "resets": fork test_resets(); join
      "ahb_tap": fork test_ahb_tap(); join
      "bist": fork test_bist(); join
      "bist_fault": fork test_bist_fault(); join
      "random": fork test_random(); join
      "rsp_stall_retire": fork test_rsp_stall_retire(); join
      "l2_stall_retire": fork test_l2_stall_retire(); join
      "tap_trst_no_tck": fork test_tap_trst_no_tck(); join
      default: fail($sformatf("unknown test %s", test_name));
    endcase

    wait_idle();
    u_l2.final_check(0);
    finish_bench();
  end

endmodule
