// Cache bank unit bench
module tb_cache_bank;

  import atc_pkg::*;

  timeunit 1ps;
  timeprecision 1ps;

  localparam time PERIOD = 1176ps;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #(PERIOD / 2) clk = !clk;

  // Bank clock gate as the top drives it, with +gate: open for work, fills and two cycles at each tick
  bit       gating = 0;
  bit       gate_open = 1;
  logic     gate_q = 1'b1;
  logic [7:0] seen_now = 8'd0;
  int       tick_window = 0;
  int       gated_cycles = 0;
  initial gating = $test$plusargs("gate");

  // Pins of the bank
  logic         req_valid = 1'b0;
  logic         req_ready;
  logic [38:0]  req_line = '0;
  logic [1:0]   req_word = '0;
  logic [127:0] req_operand = '0;
  logic [4:0]   req_opcode = '0;
  logic [3:0]   req_mask = '0;
  logic [1:0]   req_scope = '0;
  logic [15:0]  req_tag = '0;
  logic         req_port = 1'b0;
  logic         rsp_valid;
  logic         rsp_ready = 1'b1;
  logic [127:0] rsp_data;
  logic [15:0]  rsp_tag;
  logic [1:0]   rsp_status;
  logic         rsp_port;
  logic         l2_req_valid;
  logic         l2_req_ready = 1'b1;
  logic [38:0]  l2_req_line;
  logic [1:0]   l2_req_word;
  logic [127:0] l2_req_data;
  logic [7:0]   l2_req_opcode;
  logic [3:0]   l2_req_mask;
  logic [1:0]   l2_req_scope;
  logic [1:0]   l2_req_slot;
  logic         l2_fill_valid = 1'b0;
  logic         l2_fill_ready;
  logic [127:0] l2_fill_data = '0;
  logic [1:0]   l2_fill_slot = '0;
  logic [1:0]   l2_fill_kind = '0;
  logic         l2_fill_last = 1'b0;
  logic [6:0]   cfg_lease_len = 7'd16;
  logic [1:0]   cfg_scope_policy = 2'b00;
  logic [7:0]   cfg_lease_now = 8'd0;
  logic         bist_run = 1'b0;
  logic         bist_done;
  logic [6:0]   bist_fail;
  logic         busy;
  logic         lease_live;
  logic [3:0]   scan_out;

  logic bank_clk;
  assign bank_clk = clk & gate_q;

  cache_bank dut (
    .core_clk(bank_clk),
    .core_rst_n(rst_n),
    .req_valid(req_valid),
    .req_ready(req_ready),
    .req_line(req_line),
    .req_word(req_word),
    .req_operand(req_operand),
    .req_opcode(req_opcode),
    .req_mask(req_mask),
    .req_scope(req_scope),
    .req_tag(req_tag),
    .req_port(req_port),
    .rsp_valid(rsp_valid),
    .rsp_ready(rsp_ready),
    .rsp_data(rsp_data),
    .rsp_tag(rsp_tag),
    .rsp_status(rsp_status),
    .rsp_port(rsp_port),
    .l2_req_valid(l2_req_valid),
    .l2_req_ready(l2_req_ready),
    .l2_req_line(l2_req_line),
    .l2_req_word(l2_req_word),
    .l2_req_data(l2_req_data),
    .l2_req_opcode(l2_req_opcode),
    .l2_req_mask(l2_req_mask),
    .l2_req_scope(l2_req_scope),
    .l2_req_slot(l2_req_slot),
    .l2_fill_valid(l2_fill_valid),
    .l2_fill_ready(l2_fill_ready),
    .l2_fill_data(l2_fill_data),
    .l2_fill_slot(l2_fill_slot),
    .l2_fill_kind(l2_fill_kind),
    .l2_fill_last(l2_fill_last),
    .cfg_lease_len(cfg_lease_len),
    .cfg_scope_policy(cfg_scope_policy),
    .cfg_lease_now(cfg_lease_now),
    .bist_run(bist_run),
    .bist_done(bist_done),
    .bist_fail(bist_fail),
    .busy(busy),
    .lease_live(lease_live),
    .scan_en(1'b0),
    .test_mode(1'b0),
    .scan_in(4'b0),
    .scan_out(scan_out)
  );

  int errors = 0;
  int cycle = 0;
  bit random_ready = 0;
  int fill_delay_max = 6;
  int stall_percent = 25;
  initial void'($value$plusargs("stall=%d", stall_percent));

  // Fixed L2 timing for the directed cases. A negative latency keeps the random delays.
  int l2_latency = -1;
  int answer_spacing = 0;
  int answer_ready_at = 0;
  int next_answer_at = 0;

  always @(posedge clk) cycle <= cycle + 1;

  task automatic fail(string text);
    errors++;
    $display("ERROR cycle %0d: %s", cycle, text);
    if (errors > 20) $fatal(1, "FAIL too many errors");
  endtask

  // Reference operation, as the specification defines it
  function automatic logic [127:0] apply(logic [4:0] opcode, logic [3:0] mask, logic [127:0] old,
                                         logic [127:0] operand);
    logic [127:0] result = old;
    if (opcode[4]) begin
      for (int j = 0; j < 2; j++) begin
        logic [63:0] a = old[64*j +: 64];
        logic [63:0] b = operand[64*j +: 64];
        if (mask[2*j] && mask[2*j+1]) begin
          case (opcode[3:0])
            4'h0: result[64*j +: 64] = a + b;
            4'h5: result[64*j +: 64] = a & b;
            4'h6: result[64*j +: 64] = a | b;
            4'h7: result[64*j +: 64] = a ^ b;
            4'h8: result[64*j +: 64] = b;
            4'h9: if (a == operand[127:64]) result[64*j +: 64] = operand[63:0];
            default: ;
          endcase
        end
      end
    end else begin
      for (int i = 0; i < 4; i++) begin
        logic [31:0] a = old[32*i +: 32];
        logic [31:0] b = operand[32*i +: 32];
        if (mask[i]) begin
          case (opcode[3:0])
            4'h0: result[32*i +: 32] = a + b;
            4'h1: result[32*i +: 32] = ($signed(a) < $signed(b)) ? a : b;
            4'h2: result[32*i +: 32] = ($signed(a) > $signed(b)) ? a : b;
            4'h3: result[32*i +: 32] = (a < b) ? a : b;
            4'h4: result[32*i +: 32] = (a > b) ? a : b;
            4'h5: result[32*i +: 32] = a & b;
            4'h6: result[32*i +: 32] = a | b;
            4'h7: result[32*i +: 32] = a ^ b;
            4'h8: result[32*i +: 32] = b;
            4'h9: if (a == operand[95:64]) result[32*i +: 32] = operand[31:0];
            default: ;
          endcase
        end
      end
    end
    return result;
  endfunction

  function automatic bit is_illegal(logic [4:0] opcode, logic [3:0] mask, logic [1:0] scope);
    if (opcode[3:0] > 4'hA) return 1;
    if (opcode[3:0] == 4'hA && opcode[4]) return 1;
    if (scope == 2'd3) return 1;
    if (opcode[4] && ((mask[0] != mask[1]) || (mask[2] != mask[3]))) return 1;
    if (opcode[3:0] == 4'h9 && !opcode[4] && !(mask inside {4'h1, 4'h2, 4'h4, 4'h8})) return 1;
    if (opcode[3:0] == 4'h9 && opcode[4] && !(mask inside {4'h3, 4'hC})) return 1;
    return 0;
  endfunction

  // Architectural memory, in the order requests are taken
  logic [127:0] golden [logic [40:0]];
  // Memory at L2
  logic [127:0] l2_memory [logic [40:0]];

  function automatic logic [127:0] initial_word(logic [40:0] address);
    return {address[31:0] ^ 32'h1234_5678, ~address[31:0], address[31:0] * 32'd7, address[31:0] + 32'd3};
  endfunction

  function automatic logic [127:0] golden_read(logic [40:0] address);
    if (!golden.exists(address)) golden[address] = initial_word(address);
    return golden[address];
  endfunction

  function automatic logic [127:0] l2_read(logic [40:0] address);
    if (!l2_memory.exists(address)) l2_memory[address] = initial_word(address);
    return l2_memory[address];
  endfunction

  // Outstanding requests by tag
  logic [127:0] expect_data [int];
  logic [1:0]   expect_status [int];
  int           issued = 0;
  int           answered = 0;
  int           next_tag = 0;
  int           count_local = 0;
  int           count_forwarded = 0;
  int           count_illegal = 0;
  int           taken_cycle [int];
  int           answered_cycle [int];

  // Requests wait in a queue; the driver offers the head and records it once it is taken
  typedef struct {
    logic [38:0]  line;
    logic [1:0]   word;
    logic [4:0]   opcode;
    logic [3:0]   mask;
    logic [1:0]   scope;
    logic [127:0] operand;
    int           tag;
  } request_t;

  request_t requests [$];
  bit       request_taken = 0;
  int       last_record_cycle = 0;

  function automatic void offer(logic [38:0] line, logic [1:0] word, logic [4:0] opcode, logic [3:0] mask,
                                logic [1:0] scope, logic [127:0] operand);
    request_t r;
    r.line = line;
    r.word = word;
    r.opcode = opcode;
    r.mask = mask;
    r.scope = scope;
    r.operand = operand;
    r.tag = next_tag;
    next_tag = (next_tag + 1) % 65536;
    requests.push_back(r);
  endfunction

  task automatic send(logic [38:0] line, logic [1:0] word, logic [4:0] opcode, logic [3:0] mask,
                      logic [1:0] scope, logic [127:0] operand);
    request_t r;
    int target;
    r.line = line;
    r.word = word;
    r.opcode = opcode;
    r.mask = mask;
    r.scope = scope;
    r.operand = operand;
    r.tag = next_tag;
    next_tag = (next_tag + 1) % 65536;
    requests.push_back(r);
    target = issued + requests.size() - int'(request_taken);
    while (issued < target) @(negedge clk);
  endtask

  task automatic record(request_t r);
    logic [40:0] address;
    address = {r.line, r.word};
    if (expect_data.exists(r.tag)) fail($sformatf("tag %0d reused", r.tag));
    if (is_illegal(r.opcode, r.mask, r.scope)) begin
      expect_data[r.tag] = '0;
      expect_status[r.tag] = STATUS_ILLEGAL;
    end else begin
      expect_data[r.tag] = golden_read(address);
      golden[address] = apply(r.opcode, r.mask, golden[address], r.operand);
      if (r.scope != 0 && !cfg_scope_policy[r.scope == 2'd2 ? 1 : 0])
        expect_status[r.tag] = STATUS_FORWARDED;
      else
        expect_status[r.tag] = STATUS_LOCAL;
    end
    issued++;
  endtask

  // Inputs change only at the falling edge, so the bank never races the bench
  task automatic drive_request();
    if (request_taken) begin
      void'(requests.pop_front());
      request_taken = 0;
    end
    if (rst_n && requests.size() > 0) begin
      req_valid = 1'b1;
      req_line = requests[0].line;
      req_word = requests[0].word;
      req_opcode = requests[0].opcode;
      req_mask = requests[0].mask;
      req_scope = requests[0].scope;
      req_operand = requests[0].operand;
      req_tag = 16'(requests[0].tag);
      req_port = requests[0].tag[0];
    end else begin
      req_valid = 1'b0;
    end
  endtask

  task automatic take_request();
    if (req_valid && req_ready && gate_open) begin
      last_record_cycle = cycle;
      taken_cycle[requests[0].tag] = cycle;
      record(requests[0]);
      request_taken = 1;
    end
  endtask

  // Check responses; every monitor samples at the falling edge, after the bench's own inputs moved
  task automatic drive_ready();
    if (random_ready) begin
      rsp_ready = ($urandom_range(0, 99) >= stall_percent);
      l2_req_ready = ($urandom_range(0, 99) >= stall_percent);
    end else begin
      rsp_ready = 1'b1;
      l2_req_ready = 1'b1;
    end
  endtask

  task automatic check_response();
    if (rst_n && rsp_valid && rsp_ready && gate_open) begin
      int tag;
      tag = int'(rsp_tag);
      if (!expect_data.exists(tag)) begin
        fail($sformatf("unexpected response tag %0d", tag));
      end else begin
        if (rsp_data !== expect_data[tag])
          fail($sformatf("tag %0d data %h, expected %h", tag, rsp_data, expect_data[tag]));
        if (rsp_status !== expect_status[tag])
          fail($sformatf("tag %0d status %0d, expected %0d", tag, rsp_status, expect_status[tag]));
        if (rsp_port !== tag[0])
          fail($sformatf("tag %0d port %0d", tag, rsp_port));
        case (rsp_status)
          STATUS_LOCAL: count_local++;
          STATUS_FORWARDED: count_forwarded++;
          default: count_illegal++;
        endcase
        expect_data.delete(tag);
        expect_status.delete(tag);
        answered_cycle[tag] = cycle;
        answered++;
      end
    end
  endtask

  // L2 model: line ownership, write-back order and the fill beats it owes
  typedef struct {
    logic [1:0]   slot;
    logic [1:0]   kind;
    logic [127:0] data;
    bit           last;
    int           ready_at;
  } beat_t;

  beat_t       beats [$];
  bit          held [logic [38:0]];
  int          writeback_next [logic [38:0]];
  bit          slot_busy [4];
  int          count_acquire = 0;
  int          count_upgrade = 0;
  int          count_writeback = 0;
  int          count_release = 0;
  int          count_atomic = 0;
  logic [38:0] last_released;
  int          acquires_of [logic [38:0]];

  // Start each answer a fixed latency after its message, and at least the spacing after the one before
  task automatic schedule_answer();
    if (l2_latency >= 0) begin
      answer_ready_at = cycle + l2_latency;
      if (answer_ready_at < next_answer_at) answer_ready_at = next_answer_at;
      next_answer_at = answer_ready_at + answer_spacing;
    end
  endtask

  task automatic owe(logic [1:0] slot, logic [1:0] kind, logic [127:0] data, bit last);
    beat_t b;
    b.slot = slot;
    b.kind = kind;
    b.data = data;
    b.last = last;
    if (l2_latency >= 0) b.ready_at = answer_ready_at;
    else b.ready_at = cycle + 2 + $urandom_range(0, fill_delay_max);
    beats.push_back(b);
  endtask

  task automatic model_l2();
    if (rst_n && l2_req_valid && l2_req_ready && gate_open) begin
      logic [2:0] command;
      logic [38:0] line;
      command = l2_req_opcode[7:5];
      line = l2_req_line;
      if (command != L2_ATOMIC && l2_req_opcode[4:0] != 0) fail("L2 opcode bits [4:0] not zero");
      if (!(command inside {L2_WRITEBACK, L2_ATOMIC}) && (l2_req_word != 0 || l2_req_data != 0))
        fail($sformatf("L2 command %0d carries a word or data", command));
      if (!(command inside {L2_WRITEBACK, L2_ATOMIC}) && l2_req_mask != 0) fail("L2 mask not zero");
      if (!(command inside {L2_ACQ_EXCL, L2_UPGRADE, L2_ATOMIC}) && l2_req_scope != 0) fail("L2 scope not zero");
      if (command inside {L2_WRITEBACK, L2_RELEASE} && l2_req_slot != 0) fail("L2 slot not zero");
      case (command)
        L2_ACQ_LEASE, L2_ACQ_EXCL: begin
          count_acquire++;
          if (held.exists(line) && held[line]) fail($sformatf("acquire of held line %h", line));
          if (slot_busy[l2_req_slot]) fail($sformatf("slot %0d reused", l2_req_slot));
          if ((command == L2_ACQ_LEASE) != (l2_req_scope == 0)) fail("acquire scope");
          slot_busy[l2_req_slot] = 1;
          held[line] = 1;
          writeback_next[line] = 0;
          acquires_of[line] = acquires_of.exists(line) ? acquires_of[line] + 1 : 1;
          schedule_answer();
          for (int w = 0; w < 4; w++)
            owe(l2_req_slot, (command == L2_ACQ_LEASE) ? FILL_LEASE : FILL_EXCL, l2_read({line, 2'(w)}), w == 3);
        end
        L2_UPGRADE: begin
          count_upgrade++;
          if (!(held.exists(line) && held[line])) fail($sformatf("upgrade of line %h not held", line));
          if (slot_busy[l2_req_slot]) fail($sformatf("slot %0d reused", l2_req_slot));
          slot_busy[l2_req_slot] = 1;
          schedule_answer();
          owe(l2_req_slot, FILL_GRANT, '0, 1);
        end
        L2_WRITEBACK: begin
          count_writeback++;
          if (!(held.exists(line) && held[line])) fail($sformatf("write-back of line %h not held", line));
          if (int'(l2_req_word) != writeback_next[line]) fail($sformatf("write-back word %0d out of order", l2_req_word));
          if (l2_req_mask != 4'hF) fail("write-back mask");
          writeback_next[line] = (writeback_next[line] + 1) % 4;
          l2_memory[{line, l2_req_word}] = l2_req_data;
        end
        L2_RELEASE: begin
          count_release++;
          if (!(held.exists(line) && held[line])) fail($sformatf("release of line %h not held", line));
          if (writeback_next[line] != 0) fail("release inside a write-back");
          held[line] = 0;
          last_released = line;
        end
        L2_ATOMIC: begin
          logic [40:0] address;
          logic [127:0] old;
          address = {line, l2_req_word};
          old = l2_read(address);
          count_atomic++;
          if (held.exists(line) && held[line]) fail($sformatf("atomic on held line %h", line));
          if (slot_busy[l2_req_slot]) fail($sformatf("slot %0d reused", l2_req_slot));
          slot_busy[l2_req_slot] = 1;
          l2_memory[address] = apply(l2_req_opcode[4:0], l2_req_mask, old, l2_req_data);
          schedule_answer();
          owe(l2_req_slot, FILL_ATOMIC, old, 1);
        end
        default: fail($sformatf("bad L2 command %0d", command));
      endcase
    end
  endtask

  // Waiter, its span and the stream of misses behind it
  int          waiter_tag = -1;
  int          waiter_taken = -1;
  int          waiter_slot = -1;
  int          waiter_message = -1;
  logic [38:0] waiter_line;
  int          first_completion = -1;
  int          span_beats = 0;
  int          span_completions = 0;
  int          stream_left = 0;
  int          stream_sent = 0;

  always @(negedge clk) begin
    if (rst_n && waiter_taken >= 0 && l2_req_valid && l2_req_ready && gate_open && l2_req_line == waiter_line &&
        l2_req_opcode[7:5] == L2_ACQ_LEASE && waiter_message < 0) begin
      waiter_slot = int'(l2_req_slot);
      waiter_message = cycle;
    end
  end

  // Count the fill traffic in the waiter's span and send one stream miss after each completion
  task automatic watch_fill();
    bit own;
    if (stream_left > 0 && l2_fill_last) begin
      offer(line_of(500 + stream_sent, 3 + stream_sent % 28), 2'd0, OP_ADD, 4'hF, SCOPE_BLOCK, {4{32'd1}});
      stream_sent++;
      stream_left--;
    end
    if (waiter_taken >= 0 && !answered_cycle.exists(waiter_tag)) begin
      own = waiter_slot >= 0 && int'(l2_fill_slot) == waiter_slot;
      if (first_completion < 0) begin
        if (l2_fill_last) first_completion = cycle;
      end else if (!own) begin
        span_beats++;
        if (l2_fill_last) span_completions++;
      end
    end
  endtask

  // Lease clock for the directed cases, one tick every lease_div cycles
  int lease_div = 0;
  int lease_count = 0;
  bit lease_ticking = 0;
  always @(negedge clk) begin
    if (rst_n && lease_div > 0) begin
      lease_count++;
      if (lease_count >= lease_div) begin
        lease_count = 0;
        if (lease_ticking) cfg_lease_now = cfg_lease_now + 1'b1;
      end
    end
  end

  // Fill driver: beats of different slots may interleave, beats of one slot stay in order
  int pick;
  bit fill_taken = 0;
  task automatic drive_fill();
    if (fill_taken) begin
      l2_fill_valid = 1'b0;
      fill_taken = 0;
    end
    if (rst_n && !l2_fill_valid && beats.size() > 0) begin
      pick = -1;
      for (int i = 0; i < beats.size(); i++) begin
        bit first_of_slot;
        first_of_slot = 1;
        for (int j = 0; j < i; j++)
          if (beats[j].slot == beats[i].slot) first_of_slot = 0;
        if (first_of_slot && beats[i].ready_at <= cycle && (pick < 0 || $urandom_range(0, 1) == 1))
          pick = i;
      end
      if (pick >= 0) begin
        l2_fill_valid = 1'b1;
        l2_fill_slot = beats[pick].slot;
        l2_fill_kind = beats[pick].kind;
        l2_fill_data = beats[pick].data;
        l2_fill_last = beats[pick].last;
        beats.delete(pick);
      end
    end
  endtask

  task automatic take_fill();
    if (l2_fill_valid && l2_fill_ready && gate_open) begin
      fill_taken = 1;
      if (l2_fill_last) slot_busy[l2_fill_slot] = 0;
      watch_fill();
    end
  endtask

  task automatic drive_gate();
    if (cfg_lease_now != seen_now) begin
      seen_now = cfg_lease_now;
      if (lease_live) tick_window = 2;
    end
    gate_open = !gating || !rst_n || busy || req_valid || l2_fill_valid || bist_run || (tick_window > 0);
    if (tick_window > 0) tick_window--;
    if (!gate_open) gated_cycles++;
    if (rst_n && !gate_open && (rsp_valid || l2_req_valid)) fail("output offered while the bank reports idle");
    gate_q = gate_open;
  endtask

  // One falling-edge step in a fixed order: inputs, gate, then the transfers of the next rising edge
  always @(negedge clk) begin
    drive_fill();
    drive_request();
    drive_ready();
    drive_gate();
    take_request();
    take_fill();
    check_response();
    model_l2();
  end

  // Design rules seen at the pins
  always @(negedge clk) begin
    if (rst_n && scan_out != 0) fail("scan_out not low");
    if (rst_n && req_ready && dut.u_bist_control.state > 1) fail("ready during BIST");
  end

  task automatic wait_idle(int limit = 4000);
    int n = 0;
    while ((answered != issued || beats.size() > 0 || busy || l2_fill_valid) && n < limit) begin
      @(negedge clk);
      n++;
    end
    repeat (4) @(negedge clk);
    if (answered != issued) fail($sformatf("%0d responses missing", issued - answered));
    if (busy) fail("bank still busy");
  endtask

  task automatic tick_lease(int ticks);
    for (int i = 0; i < ticks; i++) begin
      cfg_lease_now = cfg_lease_now + 1'b1;
      repeat (8) @(negedge clk);
    end
  endtask

  function automatic logic [38:0] line_of(int tag_value, int set);
    return {34'(tag_value), 5'(set)};
  endfunction

  // Fail once with the tags still owed a response
  task automatic check_all_answered(string name);
    string missing;
    int listed;
    if (answered == issued) return;
    missing = "";
    listed = 0;
    foreach (expect_data[tag]) begin
      if (listed < 8) missing = {missing, $sformatf(" %0d", tag)};
      if (listed == 8) missing = {missing, " ..."};
      listed++;
    end
    fail($sformatf("%s: %0d of %0d requests taken were never answered (tags%s)", name, issued - answered, issued,
                   missing));
  endtask

  // Starvation of a request that waits for an L2 slot
  task automatic run_resource_wait();
    // Wait bound from the first completion after the waiter is taken to its response:
    // 3 + 16 to its compare stage and 2 more to its ACQ_LEASE, then the L2 model's round trip of
    // 62 + 3 x 20 for answers already queued on the other slots + 6 for the beat gaps, then
    // 3 + 16 + 4 from its own last beat to the response. Answers start 20 cycles apart, so at
    // most one other fill (4 beats of 2 and a tag write) falls in each of the two stretches the
    // bank works on, and the three other misses of set 1 can each replay once ahead (12 each).
    localparam int WAIT_BOUND = 3 + 16 + 2 + (62 + 3 * 20 + 6) + 3 + 16 + 4 + 2 * (4 * 2 + 1) + 3 * 12;
    int older;
    int waited;
    int drain;

    $display("step: resource wait, L2 latency 62, one answer every 20 cycles");
    l2_latency = 62;
    answer_spacing = 20;
    void'($value$plusargs("stream=%d", stream_left));
    if (stream_left == 0) stream_left = 300;

    // Fill every slot from set 1
    for (int t = 300; t < 304; t++) begin
      send(line_of(t, 1), 2'd0, OP_ADD, 4'hF, SCOPE_BLOCK, {4{32'd1}});
      while (cycle < last_record_cycle + 4) @(negedge clk);
    end

    // Take the waiter, then start the stream of other misses
    waiter_line = line_of(400, 2);
    waiter_tag = next_tag;
    send(waiter_line, 2'd0, OP_ADD, 4'hF, SCOPE_BLOCK, {4{32'd1}});
    waiter_taken = taken_cycle[waiter_tag];
    $display("  request %0d taken at cycle %0d, stream of %0d misses", waiter_tag, waiter_taken, stream_left);

    drain = 40000;
    void'($value$plusargs("drain=%d", drain));
    wait_idle(drain);
    check_all_answered("resource wait");

    // Check the stimulus made the waiter wait for a slot
    if (waiter_message >= 0 && first_completion >= 0 && waiter_message < first_completion)
      fail($sformatf("resource wait: request %0d found a free slot (ACQ_LEASE at cycle %0d), so the case is not reproduced",
                     waiter_tag, waiter_message));

    // Check the waiter's bound
    if (first_completion < 0) begin
      fail("resource wait: no completion seen after the waiter was taken");
    end else if (!answered_cycle.exists(waiter_tag)) begin
      fail($sformatf("resource wait: request %0d taken at cycle %0d was never answered", waiter_tag, waiter_taken));
    end else begin
      older = 0;
      foreach (answered_cycle[tag])
        if (taken_cycle[tag] < waiter_taken && answered_cycle[tag] > first_completion) older++;
      waited = answered_cycle[waiter_tag] - first_completion;
      $display("  request %0d: first completion at %0d, ACQ_LEASE at %0d, answered at %0d, %0d cycles after it was taken",
               waiter_tag, first_completion, waiter_message, answered_cycle[waiter_tag],
               answered_cycle[waiter_tag] - waiter_taken);
      $display("  span: %0d cycles, bound %0d, %0d other completions, %0d other beats, %0d older answers", waited,
               WAIT_BOUND, span_completions, span_beats, older);
      if (waited > WAIT_BOUND)
        fail($sformatf("resource wait: request %0d answered %0d cycles after the first completion at cycle %0d, bound %0d (%0d stream misses sent, L2 acquires %0d)",
                       waiter_tag, waited, first_completion, WAIT_BOUND, stream_sent, count_acquire));
    end
  endtask

  // Two ADDs to one absent line under a short lease, at L2 latencies of 2 to 68
  task automatic run_short_lease();
    int lease;
    int phase;
    int window;
    int latencies [$];
    lease = 1;
    void'($value$plusargs("lease=%d", lease));
    phase = 0;
    void'($value$plusargs("tick_phase=%d", phase));
    window = 6000;
    void'($value$plusargs("window=%d", window));
    $display("step: short lease, LEASE_LEN %0d, a tick every 64 cycles", lease);
    cfg_lease_len = 7'(lease);
    lease_div = 64;
    lease_ticking = 1;
    lease_count = 0;

    // Run the traced latency first, then the rest of the sweep
    latencies.push_back(44);
    for (int latency = 2; latency <= 68; latency += 3) if (latency != 44) latencies.push_back(latency);
    foreach (latencies[k]) begin
      logic [38:0] line;
      int first;
      int bound;
      int start;
      string problems;
      l2_latency = latencies[k];
      line = line_of(700 + k, (12 + k) % 32);

      // Bound per ADD from its take: 5 to the compare stage, two round trips of 3 to the
      // ACQ_LEASE, the latency, 6 for the beat gaps and 3 + 16 + 14 + 4 to the second ADD's
      // response, and one tick for the lease that the first fill may lose.
      bound = 5 + 2 * (3 + l2_latency + 6 + 3 + 16 + 14 + 4) + 64;

      // Send both ADDs at the same point of the tick every time
      while (lease_count != phase) @(negedge clk);
      first = next_tag;
      send(line, 2'd0, OP_ADD, 4'hF, SCOPE_BLOCK, {4{32'd1}});
      send(line, 2'd1, OP_ADD, 4'hF, SCOPE_BLOCK, {4{32'd2}});
      start = cycle;
      while (!(answered_cycle.exists(first) && answered_cycle.exists(first + 1)) && cycle - start < window)
        @(negedge clk);
      $display("  latency %0d: line %h acquired %0d times, ADDs answered after %s and %s cycles, bound %0d",
               l2_latency, line, acquires_of[line],
               answered_cycle.exists(first) ? $sformatf("%0d", answered_cycle[first] - taken_cycle[first]) : "no",
               answered_cycle.exists(first + 1) ? $sformatf("%0d", answered_cycle[first + 1] - taken_cycle[first + 1]) : "no",
               bound);

      // Collect the broken bounds into one message
      problems = "";
      for (int tag = first; tag < first + 2; tag++) begin
        if (!answered_cycle.exists(tag))
          problems = {problems, $sformatf(" ADD %0d not answered in %0d cycles,", tag, window)};
        else if (answered_cycle[tag] - taken_cycle[tag] > bound)
          problems = {problems, $sformatf(" ADD %0d answered after %0d cycles,", tag, answered_cycle[tag] - taken_cycle[tag])};
      end
      if (acquires_of[line] > 2) problems = {problems, $sformatf(" line acquired %0d times (limit 2),", acquires_of[line])};
      if (problems != "")
        fail($sformatf("short lease, LEASE_LEN %0d, L2 latency %0d, bound %0d:%s", lease, l2_latency, bound,
                       problems.substr(0, problems.len() - 2)));

      // Drain a stuck line with the lease clock stopped and a long lease, so the sweep goes on
      if (answered != issued) begin
        lease_ticking = 0;
        cfg_lease_len = 7'd16;
      end
      wait_idle(window);
      check_all_answered("short lease");
      lease_ticking = 1;
      cfg_lease_len = 7'(lease);
    end
  endtask

  // Pipeline trace with +trace
  int trace_from = -1;
  initial void'($value$plusargs("trace=%d", trace_from));
  always @(negedge clk) begin
    if (trace_from >= 0 && cycle >= trace_from && rst_n) begin
      $display("c%0d even=%b in=%b/%b t=%b/%0d push=%b kind=%0d cmd=%0d wb=%b ret=%b way=%0d count=%0d started=%b l2=%b/%h rsp=%b/%h fill=%b/%b/%0d tagw=%b pend=%0d line=%h w%0d",
        cycle, dut.even, dut.in_valid, dut.in_advance, dut.u_lookup.t_valid, dut.u_lookup.t_source,
        dut.op_push, dut.op.kind, dut.op.command, dut.op.writeback, dut.op.retire, dut.op.way, dut.op_count,
        dut.u_datapath.head_started, dut.l2_push, dut.l2_message.opcode, dut.response_push, dut.response_in.data,
        l2_fill_valid, l2_fill_ready, l2_fill_kind, dut.tag_write, dut.pend_count, dut.op.req.line, dut.op.req.word);
      if (l2_req_valid && l2_req_ready) $display("    L2 %h line %h word %0d slot %0d", l2_req_opcode, l2_req_line, l2_req_word, l2_req_slot);
      if (l2_fill_valid && l2_fill_ready) $display("    fill slot %0d kind %0d last %0d", l2_fill_slot, l2_fill_kind, l2_fill_last);
      if (req_valid && req_ready) $display("    req tag %0d line %h word %0d", req_tag, req_line, req_word);
      if (rsp_valid && rsp_ready) $display("    rsp tag %0d", rsp_tag);
      if (dut.pend_insert) $display("    insert %0d line %h waiting %b resource %b slot %0d match %h tag %0d", dut.pend_free_index, dut.pend_insert_line, dut.pend_insert_waiting, dut.pend_insert_resource, dut.pend_slot, dut.pend_insert_match, dut.op.req.tag);
      if (dut.pend_update) $display("    update %0d resource %b slot %0d", dut.pend_index, dut.pend_update_resource, dut.pend_slot);
      if (dut.pend_remove) $display("    remove %0d tag %0d", dut.pend_index, dut.op.req.tag);
      if (dut.replay_take) $display("    replay %0d", dut.replay_index);
      if (dut.wake) $display("    wake slot %0d", dut.wake_slot);
      if (dut.pend_write) $display("    row write %0d %h", dut.pend_write_addr, dut.pend_write_data);
    end
  end


  // Coverage of the waiting paths
  int max_pending = 0;
  int resource_waits = 0;
  int max_slots = 0;
  int set_follow = 0;
  bit changed_before = 0;
  logic [4:0] changed_set;
  always @(negedge clk) begin
    if (rst_n) begin
      if (dut.u_lookup.t_valid && changed_before && dut.u_lookup.t_set == changed_set) set_follow++;
      changed_before = dut.u_lookup.t_valid && (dut.u_lookup.clear_line || dut.slot_alloc);
      changed_set = dut.u_lookup.t_set;
      if (int'(dut.pend_count) > max_pending) max_pending = int'(dut.pend_count);
      if ((dut.pend_insert || dut.pend_update) && dut.u_lookup.outcome_resource) resource_waits++;
      if ($countones(dut.u_slots.slot_valid) > max_slots) max_slots = $countones(dut.u_slots.slot_valid);
    end
  end

  // Count SRAM enables to check the idle bank reads nothing
  int sram_enables = 0;
  always @(negedge clk) begin
    if (rst_n) begin
      sram_enables += $countones(dut.tag_ce) + $countones(dut.ram_ce) + int'(dut.pend_read) + int'(dut.pend_write);
    end
  end

  int acquires_before;
  int writebacks_before;
  int releases_before;
  int latency;
  int start_cycle;
  int random_lease;
  int tick_rate = 60;
  int enables_before;
  string case_name;

  initial begin
    if ($test$plusargs("random_ready")) random_ready = 1;
    repeat (5) @(negedge clk);
    rst_n = 1'b1;
    repeat (3) @(negedge clk);

    // Idle bank enables no SRAM
    $display("step: idle");
    enables_before = sram_enables;
    repeat (50) @(negedge clk);
    if (sram_enables != enables_before) fail("SRAM enabled while idle");
    if (busy || lease_live) fail("idle bank reports busy or lease_live");

    // Directed cases run alone after the idle check
    if ($value$plusargs("case=%s", case_name)) begin
      case (case_name)
        "resource_wait": run_resource_wait();
        "short_lease": run_short_lease();
        default: fail($sformatf("unknown case %s", case_name));
      endcase
      finish_run();
    end

    // Miss with fill, then hits to one word back to back
    $display("step: miss, fill and back-to-back hits");
    send(line_of(1, 5), 2'd1, OP_ADD, 4'hF, SCOPE_BLOCK, {4{32'd1}});
    wait_idle();
    if (count_acquire != 1) fail($sformatf("expected one acquire, saw %0d", count_acquire));
    start_cycle = cycle;
    for (int i = 0; i < 24; i++) send(line_of(1, 5), 2'd1, OP_ADD, 4'h3, SCOPE_BLOCK, {4{32'(i + 1)}});
    send(line_of(1, 5), 2'd1, OP_ADD, 4'h0, SCOPE_BLOCK, '0);
    $display("  25 hits to one word taken in %0d cycles", cycle - start_cycle);
    if (cycle - start_cycle > 50 * ALU_PASSES + 2) fail("hits to one word slower than the ALU allows");
    wait_idle();
    if (count_acquire != 1) fail("hit caused an acquire");
    if (!lease_live) fail("lease_live low with a valid line");

    // Hit latency at both read parities, counted in edges from the bank's input handshake
    $display("step: hit latency");
    for (int p = 0; p < 4; p++) begin
      repeat (p + 1) @(negedge clk);
      send(line_of(1, 5), 2'(p), OP_ADD, 4'h1, SCOPE_BLOCK, 128'd5);
      while (!rsp_valid) @(negedge clk);
      latency = cycle - last_record_cycle - 1;
      $display("  hit: response register %0d edges after the handshake, %0d cycles at the block's ports", latency, latency + 4);
      if (latency > 5) fail("hit latency above 5 edges");
      wait_idle();
    end

    // Illegal requests
    $display("step: illegal requests");
    send(line_of(1, 5), 2'd0, 5'h0B, 4'hF, SCOPE_BLOCK, '1);
    send(line_of(1, 5), 2'd0, 5'h1A, 4'hF, SCOPE_BLOCK, '1);
    send(line_of(1, 5), 2'd0, OP_ADD, 4'hF, 2'd3, '1);
    send(line_of(1, 5), 2'd0, 5'h10, 4'h1, SCOPE_BLOCK, '1);
    send(line_of(1, 5), 2'd0, OP_CAS, 4'h3, SCOPE_BLOCK, '1);
    send(line_of(1, 5), 2'd0, 5'h19, 4'hF, SCOPE_BLOCK, '1);
    send(line_of(1, 5), 2'd0, OP_CAS, 4'h4, SCOPE_BLOCK, {32'h0, 32'h0, 32'h0, 32'h1});
    wait_idle();

    // Victim write-back: five dirty lines in one set
    $display("step: victim write-back");
    writebacks_before = count_writeback;
    for (int t = 2; t < 7; t++) send(line_of(t, 9), 2'(t), OP_XOR, 4'hF, SCOPE_BLOCK, {4{32'(t * 3)}});
    wait_idle();
    if (count_writeback - writebacks_before != 4) fail($sformatf("expected 4 write-backs, saw %0d", count_writeback - writebacks_before));
    for (int t = 2; t < 7; t++) send(line_of(t, 9), 2'(t), OP_ADD, 4'h0, SCOPE_BLOCK, '0);
    wait_idle();

    // Set bypass: misses and hits in one set one request apart
    $display("step: one-set misses and hits back to back");
    for (int r = 0; r < 6; r++) begin
      for (int t = 10; t < 16; t++) begin
        send(line_of(t, 12), 2'(t + r), OP_ADD, 4'hF, SCOPE_BLOCK, {4{32'(r + 1)}});
        send(line_of(t - 1, 12), 2'(t), OP_ADD, 4'h5, SCOPE_BLOCK, {4{32'(r + 2)}});
      end
    end
    wait_idle(20000);

    // Slow fills: a full pending table, every slot busy and every way of a set reserved
    $display("step: pending table full and slots exhausted");
    fill_delay_max = 150;
    for (int i = 0; i < 20; i++) send(line_of(30, 17), 2'(i), OP_ADD, 4'hF, SCOPE_BLOCK, {4{32'(i)}});
    for (int t = 31; t < 37; t++) send(line_of(t, 18), 2'(t), OP_ADD, 4'hF, SCOPE_BLOCK, {4{32'(t)}});
    for (int t = 31; t < 37; t++) send(line_of(t, 18), 2'(t), OP_ADD, 4'h3, SCOPE_BLOCK, {4{32'(t)}});
    wait_idle(20000);
    fill_delay_max = 6;

    // Forward under policy 0: absent line, then a resident dirty line
    $display("step: forward under policy 0");
    cfg_scope_policy = 2'b00;
    repeat (45) @(negedge clk);
    send(line_of(40, 3), 2'd2, OP_ADD, 4'hF, SCOPE_DEVICE, {4{32'd9}});
    wait_idle();
    send(line_of(41, 3), 2'd0, OP_ADD, 4'hF, SCOPE_BLOCK, {4{32'd1}});
    send(line_of(41, 3), 2'd0, OP_ADD, 4'hF, SCOPE_SYSTEM, {4{32'd2}});
    send(line_of(41, 3), 2'd0, OP_ADD, 4'hF, SCOPE_BLOCK, {4{32'd4}});
    wait_idle();
    if (count_atomic != 2) fail($sformatf("expected 2 forwarded atomics, saw %0d", count_atomic));

    // Promotion under policy 1
    $display("step: promotion under policy 1");
    cfg_scope_policy = 2'b11;
    repeat (45) @(negedge clk);
    send(line_of(50, 7), 2'd3, OP_ADD, 4'hF, SCOPE_BLOCK, {4{32'd1}});
    send(line_of(50, 7), 2'd3, OP_ADD, 4'hF, SCOPE_DEVICE, {4{32'd2}});
    send(line_of(50, 7), 2'd3, OP_ADD, 4'hF, SCOPE_DEVICE, {4{32'd3}});
    send(line_of(50, 7), 2'd3, OP_ADD, 4'hF, SCOPE_SYSTEM, {4{32'd4}});
    send(line_of(50, 7), 2'd3, OP_ADD, 4'hF, SCOPE_BLOCK, {4{32'd5}});
    send(line_of(51, 7), 2'd1, OP_XCHG, 4'hF, SCOPE_SYSTEM, {4{32'd6}});
    wait_idle();
    if (count_upgrade != 2) fail($sformatf("expected 2 upgrades, saw %0d", count_upgrade));
    cfg_scope_policy = 2'b00;
    repeat (45) @(negedge clk);

    // Scrubber: expired clean and dirty lines are written back and released
    $display("step: scrub of expired lines");
    send(line_of(60, 20), 2'd0, OP_ADD, 4'h0, SCOPE_BLOCK, '0);
    send(line_of(61, 21), 2'd0, OP_ADD, 4'hF, SCOPE_BLOCK, {4{32'd8}});
    wait_idle();
    releases_before = count_release;
    writebacks_before = count_writeback;
    tick_lease(16 + 34);
    wait_idle();
    if (lease_live) fail("lines left after every lease ended");
    if (count_release == releases_before) fail("scrubber released nothing");
    foreach (held[line]) if (held[line]) fail($sformatf("line %h still held after scrub", line));
    $display("  scrub: %0d releases, %0d write-backs", count_release - releases_before, count_writeback - writebacks_before);

    // Expired line seen by a request before the scrubber
    $display("step: expired line is a miss");
    acquires_before = count_acquire;
    send(line_of(70, 30), 2'd0, OP_ADD, 4'hF, SCOPE_BLOCK, {4{32'd1}});
    wait_idle();
    cfg_lease_now = cfg_lease_now + 8'd20;
    repeat (3) @(negedge clk);
    send(line_of(70, 30), 2'd0, OP_ADD, 4'hF, SCOPE_BLOCK, {4{32'd1}});
    wait_idle();
    if (count_acquire - acquires_before != 2) fail("expired line did not re-acquire");

    // BIST drain during traffic
    $display("step: BIST drain");
    for (int t = 80; t < 90; t++) send(line_of(t, t % 32), 2'(t), OP_ADD, 4'hF, SCOPE_BLOCK, {4{32'(t)}});
    bist_run = 1'b1;
    begin
      int n;
      n = 0;
      while (!bist_done && n < 200000) begin
        @(negedge clk);
        n++;
      end
      if (!bist_done) fail("BIST did not finish");
    end
    if (bist_fail != 0) fail($sformatf("BIST fail flags %b", bist_fail));
    if (answered != issued) fail("responses missing after BIST drain");
    foreach (held[line]) if (held[line]) fail($sformatf("line %h still held at BIST", line));
    bist_run = 1'b0;
    repeat (10) @(negedge clk);
    if (lease_live) fail("lines valid after BIST");
    acquires_before = count_acquire;
    send(line_of(80, 80 % 32), 2'd0, OP_ADD, 4'hF, SCOPE_BLOCK, {4{32'd1}});
    wait_idle();
    if (count_acquire == acquires_before) fail("line survived BIST");

    // Random traffic over a few sets and lines
    $display("step: random traffic");
    random_ready = 1;
    if ($value$plusargs("lease=%d", random_lease)) cfg_lease_len = 7'(random_lease);
    void'($value$plusargs("tick_rate=%d", tick_rate));
    for (int policy = 0; policy < 4; policy++) begin
      cfg_scope_policy = 2'(policy);
      repeat (45) @(negedge clk);
      for (int i = 0; i < 600; i++) begin
        int t;
        int s;
        int kind;
        logic [4:0] opcode;
        logic [3:0] mask;
        logic [1:0] scope;
        logic [127:0] operand;
        t = $urandom_range(100, 109);
        s = $urandom_range(0, 2);
        kind = $urandom_range(0, 9);
        operand = {$urandom, $urandom, $urandom, $urandom};
        case (kind)
          0: opcode = OP_XCHG;
          1: opcode = OP_CAS;
          2: opcode = 5'h10;
          3: opcode = OP_OR;
          4: opcode = OP_UMAX;
          default: opcode = OP_ADD;
        endcase
        mask = 4'($urandom);
        if (opcode == OP_CAS) mask = 4'h1 << $urandom_range(0, 3);
        if (opcode[4]) mask = {mask[2], mask[2], mask[0], mask[0]};
        if ($urandom_range(0, 40) == 0) opcode = 5'h0C;
        scope = ($urandom_range(0, 3) == 0) ? 2'($urandom_range(1, 2)) : SCOPE_BLOCK;
        send(line_of(t, s), 2'($urandom), opcode, mask, scope, operand);
        if ($urandom_range(0, tick_rate) == 0) cfg_lease_now = cfg_lease_now + 1'b1;
      end
      wait_idle(40000);
    end
    random_ready = 0;

    // Loads of every word touched, to compare the final state
    $display("step: final loads");
    cfg_scope_policy = 2'b00;
    repeat (45) @(negedge clk);
    foreach (golden[address]) send(address[40:2], address[1:0], OP_ADD, 4'h0, SCOPE_BLOCK, '0);
    wait_idle(40000);

    // Core reset with work in flight, then fresh lines work as after power-up
    $display("step: reset with work in flight");
    for (int t = 120; t < 126; t++) send(line_of(t, 25), 2'(t), OP_ADD, 4'hF, SCOPE_BLOCK, {4{32'(t)}});
    repeat (3) @(negedge clk);
    rst_n = 1'b0;
    requests.delete();
    request_taken = 0;
    beats.delete();
    // Take a beat of the old epoch off the pins as well, since L2 sends only fills of the current one
    l2_fill_valid = 1'b0;
    fill_taken = 0;
    expect_data.delete();
    expect_status.delete();
    answered = issued;
    foreach (held[line]) held[line] = 0;
    foreach (slot_busy[i]) slot_busy[i] = 0;
    repeat (4) @(negedge clk);
    if (rsp_valid || l2_req_valid || req_ready || l2_fill_ready || busy || lease_live) fail("outputs not idle in reset");
    rst_n = 1'b1;
    repeat (3) @(negedge clk);
    acquires_before = count_acquire;
    for (int t = 130; t < 134; t++) send(line_of(t, 26), 2'(t), OP_ADD, 4'hF, SCOPE_BLOCK, {4{32'(t)}});
    for (int t = 130; t < 134; t++) send(line_of(t, 26), 2'(t), OP_ADD, 4'h0, SCOPE_BLOCK, '0);
    wait_idle();
    if (count_acquire - acquires_before != 4) fail("expected four acquires after reset");

    finish_run();
  end

  task automatic finish_run();
    $display("counts: local %0d forwarded %0d illegal %0d; L2 acquire %0d upgrade %0d write-back %0d release %0d atomic %0d",
             count_local, count_forwarded, count_illegal, count_acquire, count_upgrade, count_writeback,
             count_release, count_atomic);
    $display("coverage: most pending entries %0d, resource waits %0d, most slots in use %0d, gated cycles %0d, lookups right behind a change in their set %0d",
             max_pending, resource_waits, max_slots, gated_cycles, set_follow);
    if (errors == 0) begin
      $display("PASS tb_cache_bank (%0d requests)", issued);
      $finish;
    end else begin
      $fatal(1, "FAIL tb_cache_bank: %0d errors", errors);
    end
  endtask

  // Watchdog
  initial begin
    #(PERIOD * 2000000);
    $fatal(1, "FAIL watchdog");
  end

endmodule
