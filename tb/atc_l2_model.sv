// L2 model with protocol checks
module atc_l2_model
  import atc_pkg::*;
  import atc_ref_pkg::*;
  import atc_tb_pkg::*;
  import atc_scoreboard_pkg::*;
(
  input logic sample_strobe,
  input logic drive_strobe,
  input logic core_rst_n,
  input logic core_quiet,

  input logic l2_req_valid,
  output logic l2_req_ready,
  input logic [ADDR_W-1:0] l2_req_addr,
  input logic [DATA_W-1:0] l2_req_data,
  input logic [L2_OPCODE_W-1:0] l2_req_opcode,
  input logic [MASK_W-1:0] l2_req_mask,
  input logic [SCOPE_W-1:0] l2_req_scope,
  input logic [L2_ID_W-1:0] l2_req_id,

  output logic l2_fill_valid,
  input logic l2_fill_ready,
  output logic [DATA_W-1:0] l2_fill_data,
  output logic [L2_ID_W-1:0] l2_fill_id,
  output logic [FILL_KIND_W-1:0] l2_fill_kind,
  output logic l2_fill_last
);

  typedef logic [ADDR_W-7:0] line_t;

  typedef struct {
    logic [2:0] command;
    logic [ADDR_W-1:0] addr;
    logic [L2_ID_W-1:0] id;
    logic [SCOPE_W-1:0] scope;
    longint cycle;
  } message_t;

  typedef struct {
    int serial;
    logic [2:0] command;
    line_t line;
    logic [SCOPE_W-1:0] scope;
    logic [L2_ID_W-1:0] id;
    logic [FILL_KIND_W-1:0] kind;
    int beats;
    int next;
    word_t data[4];
    longint ready_cycle;
    bit old_epoch;
  } response_t;

  typedef struct {
    bit held;
    bit exclusive;
    logic [SCOPE_W-1:0] scope;
    int serial;
    longint granted;
    longint deadline_tick;
    longint deadline;
    int writeback_next;
    bit upgrading;
  } holding_t;

  typedef struct {
    line_t line;
    longint cycle;
    int length;
    int divider;
  } grant_t;

  // Timing knobs
  int latency_min = 4;
  int latency_max = 20;
  int ready_percent = 100;
  int gap_percent = 0;
  bit hold_responses = 0;
  bit withheld[line_t];
  bit hold_requests = 0;

  // Lease clock as the bench expects it, for the retire deadline
  int lease_div = LEASE_DIV_RESET;
  int lease_len = LEASE_LEN_RESET;
  int lease_len_previous = LEASE_LEN_RESET;
  longint lease_len_switch = 0;
  longint lease_ticks = 0;
  int tick_count = 0;
  int deadline_margin = 400;

  holding_t holdings[line_t];
  int set_holdings[logic [SET_W+BANK_W-1:0]];
  response_t responses[$];
  bit outstanding_ids[logic [L2_ID_W-1:0]];
  message_t log[$];
  grant_t grants[$];
  longint stalled_cycles[$];
  int next_serial = 0;
  int active_serial = -1;
  bit beat_taken = 0;

  // Core reset tracking
  bit awaiting_release_all = 0;
  bit drop_fill = 0;
  bit joint_reset = 0;
  int old_outstanding = 0;
  longint drained_cycle = 0;
  bit release_all_late = 0;
  int release_all_count = 0;

  // Message in flight, for the hold check
  bit message_waiting = 0;
  logic [ADDR_W+DATA_W+L2_OPCODE_W+MASK_W+SCOPE_W+L2_ID_W-1:0] message_payload;

  int messages_total = 0;
  int beats_total = 0;

  function automatic string command_name(logic [2:0] command);
    case (command)
      L2_ACQ_LEASE: return "ACQ_LEASE";
      L2_ACQ_EXCL: return "ACQ_EXCL";
      L2_UPGRADE: return "UPGRADE";
      L2_WRITEBACK: return "WRITEBACK";
      L2_RELEASE: return "RELEASE";
      L2_ATOMIC: return "ATOMIC";
      L2_RELEASE_ALL: return "RELEASE_ALL";
      default: return $sformatf("command %0d", command);
    endcase
  endfunction

  // Test controls
  function automatic void set_timing(int minimum, int maximum, int ready, int gap);
    latency_min = minimum;
    latency_max = maximum;
    ready_percent = ready;
    gap_percent = gap;
  endfunction

  function automatic void set_lease(int length, int divider);
    if (length != lease_len) begin
      lease_len_previous = lease_len;
      lease_len_switch = core_cycle;
    end
    lease_len = length;
    lease_div = divider;
  endfunction

  // Length a new grant gets; either value counts while a change crosses to the core
  function automatic int grant_length();
    if (core_cycle < lease_len_switch + 200 && lease_len_previous > lease_len) return lease_len_previous;
    return lease_len;
  endfunction

  // Hold back the response to one line until it is freed
  function automatic void hold_line(line_t line);
    withheld[line] = 1;
  endfunction

  function automatic void free_line(line_t line);
    withheld.delete(line);
  endfunction

  function automatic bit holds(line_t line);
    return holdings.exists(line);
  endfunction

  // Reading a missing key would add it, so every read is guarded
  function automatic bit granted_line(line_t line);
    if (!holdings.exists(line)) return 0;
    return holdings[line].held;
  endfunction

  function automatic longint grant_cycle(line_t line);
    if (!granted_line(line)) return -1;
    return holdings[line].granted;
  endfunction

  function automatic int held_count();
    return holdings.num();
  endfunction

  function automatic void held_lines(ref bit held[line_t]);
    held.delete();
    foreach (holdings[line]) held[line] = 1;
  endfunction

  function automatic int pending_responses();
    return responses.size();
  endfunction

  function automatic void print_responses();
    foreach (responses[k])
      if (k < 8) note($sformatf("  L2 response %s line %h id %h beat %0d of %0d, ready at cycle %0d%s",
                                command_name(responses[k].command), {responses[k].line, 6'h0}, responses[k].id,
                                responses[k].next, responses[k].beats, responses[k].ready_cycle,
                                responses[k].old_epoch ? ", old epoch" : ""));
  endfunction

  // Count logged messages of one command since a cycle, for one line or for any (line all ones)
  function automatic int count(logic [2:0] command, line_t line, longint since);
    int total = 0;
    for (int k = log.size() - 1; k >= 0; k--) begin
      if (log[k].cycle < since) break;
      if (log[k].command == command && (line == '1 || line_of(log[k].addr) == line)) total++;
    end
    return total;
  endfunction

  function automatic int count_all(longint since);
    int total = 0;
    for (int k = log.size() - 1; k >= 0; k--) begin
      if (log[k].cycle < since) break;
      total++;
    end
    return total;
  endfunction

  // Grants as each last beat was taken, with the lease length then in force
  function automatic int latest_grant(line_t line, longint last);
    for (int k = grants.size() - 1; k >= 0; k--)
      if (grants[k].line == line && grants[k].cycle <= last) return k;
    return -1;
  endfunction

  function automatic int next_grant(int index);
    for (int k = index + 1; k < grants.size(); k++) if (grants[k].line == grants[index].line) return k;
    return -1;
  endfunction

  // Cycles in which a message was offered while l2_req_ready was low, counted by two searches of the sorted log
  function automatic int stalled_before(longint cycle);
    int low = 0;
    int high = stalled_cycles.size();
    while (low < high) begin
      int middle = (low + high) / 2;
      if (stalled_cycles[middle] < cycle) low = middle + 1;
      else high = middle;
    end
    return low;
  endfunction

  function automatic longint stalled_between(longint first, longint last);
    return stalled_before(last + 1) - stalled_before(first);
  endfunction

  function automatic void print_log(longint since);
    foreach (log[k]) begin
      if (log[k].cycle >= since)
        note($sformatf("  L2 %s addr %h id %h scope %0d at cycle %0d", command_name(log[k].command), log[k].addr,
                       log[k].id, log[k].scope, log[k].cycle));
    end
  endfunction

  // Another SM writes a word that this block does not hold
  function automatic void external_write(word_addr_t word, word_t value);
    if (holdings.exists(word[ADDR_W-5:2])) begin
      fail($sformatf("bench tried to write L2 word %h while the block holds its line", {word, 4'h0}));
      return;
    end
    l2_image.write(word, value);
    scoreboard.forget(word);
  endfunction

  // Core reset notices from the bench
  // A joint reset is a system reset, so L2 is reset with the block and owes it nothing afterwards
  function automatic void core_reset_begin(bit joint);
    joint_reset = joint;
    if (joint) begin
      if (responses.size() > 0) note($sformatf("system reset: L2 drops %0d owed responses", responses.size()));
      responses.delete();
      outstanding_ids.delete();
      old_outstanding = 0;
      holdings.delete();
      set_holdings.delete();
      drop_fill = l2_fill_valid;
    end
  endfunction

  function automatic void core_reset_end();
    awaiting_release_all = 1;
    release_all_late = 0;
    drained_cycle = core_cycle;
    if (!joint_reset) begin
      foreach (responses[k]) begin
        if (!responses[k].old_epoch) begin
          responses[k].old_epoch = 1;
          old_outstanding++;
        end
      end
    end
  endfunction

  // A set holds at most one line per way; more means a line was dropped without a RELEASE
  function automatic void add_to_set(line_t line);
    logic [SET_W+BANK_W-1:0] set = line[SET_W+BANK_W-1:0];
    if (!set_holdings.exists(set)) set_holdings[set] = 0;
    set_holdings[set]++;
    if (set_holdings[set] > WAYS)
      fail($sformatf("ACQ for line %h makes %0d lines held in bank %0d set %0d, which has %0d ways", {line, 6'h0},
                     set_holdings[set], line[BANK_W-1:0], line[SET_W+BANK_W-1:BANK_W], WAYS));
  endfunction

  function automatic void remove_from_set(line_t line);
    logic [SET_W+BANK_W-1:0] set = line[SET_W+BANK_W-1:0];
    if (set_holdings.exists(set)) set_holdings[set]--;
  endfunction

  // Message received from the block
  function automatic void receive();
    logic [2:0] command = l2_req_opcode[7:5];
    line_t line = line_of(l2_req_addr);
    word_addr_t word = word_of(l2_req_addr);
    bit has_response = command inside {L2_ACQ_LEASE, L2_ACQ_EXCL, L2_UPGRADE, L2_ATOMIC};
    string text = $sformatf("%s addr %h id %h", command_name(command), l2_req_addr, l2_req_id);
    message_t entry;
    response_t response;

    messages_total++;
    entry.command = command;
    entry.addr = l2_req_addr;
    entry.id = l2_req_id;
    entry.scope = l2_req_scope;
    entry.cycle = core_cycle;
    log.push_back(entry);
    if (verbose) note($sformatf("L2 received %s scope %0d", text, l2_req_scope));

    // Field conventions
    if (command == 3'd0) fail($sformatf("L2 message with command 0: opcode %h addr %h", l2_req_opcode, l2_req_addr));
    if (l2_req_addr[3:0] != 0) fail($sformatf("%s: address bits [3:0] not zero", text));
    if (!(command inside {L2_WRITEBACK, L2_ATOMIC, L2_RELEASE_ALL}) && l2_req_addr[5:4] != 0)
      fail($sformatf("%s: address bits [5:4] not zero", text));
    if (!(command inside {L2_WRITEBACK, L2_ATOMIC}) && l2_req_data != 0) fail($sformatf("%s: data not zero", text));
    if (command != L2_ATOMIC && l2_req_opcode[4:0] != 0) fail($sformatf("%s: opcode bits [4:0] not zero", text));
    if (command == L2_WRITEBACK && l2_req_mask != 4'hF) fail($sformatf("%s: mask %h, expected F", text, l2_req_mask));
    if (!(command inside {L2_WRITEBACK, L2_ATOMIC}) && l2_req_mask != 0) fail($sformatf("%s: mask not zero", text));
    if (command inside {L2_ATOMIC, L2_ACQ_EXCL, L2_UPGRADE}) begin
      if (!(l2_req_scope inside {SCOPE_DEVICE, SCOPE_SYSTEM})) fail($sformatf("%s: scope %0d", text, l2_req_scope));
    end else if (l2_req_scope != 0) begin
      fail($sformatf("%s: scope %0d, expected 0", text, l2_req_scope));
    end
    if (has_response) begin
      if (l2_req_id[4:2] != l2_req_addr[8:6]) fail($sformatf("%s: id bank does not match the address", text));
      if (outstanding_ids.exists(l2_req_id)) fail($sformatf("%s: id already has a response outstanding", text));
    end else if (l2_req_id != 0) begin
      fail($sformatf("%s: id not zero", text));
    end

    // Drain and RELEASE_ALL after a core reset
    if (awaiting_release_all) begin
      if (old_outstanding > 0) begin
        fail($sformatf("%s sent with %0d responses from before the core reset still outstanding", text,
                       old_outstanding));
      end
      if (command != L2_RELEASE_ALL) begin
        fail($sformatf("%s sent after a core reset before RELEASE_ALL", text));
      end
    end

    case (command)
      // R1: no grant of a line again before its release
      L2_ACQ_LEASE, L2_ACQ_EXCL: begin
        if (holdings.exists(line)) fail($sformatf("%s for a line the block still holds", text));
        else add_to_set(line);
        holdings[line] = '{held: 0, exclusive: command == L2_ACQ_EXCL, scope: l2_req_scope, serial: next_serial,
                           granted: 0, deadline_tick: 0, deadline: 0, writeback_next: 0, upgrading: 0};
        response.beats = 4;
        response.kind = (command == L2_ACQ_LEASE) ? FILL_LEASE : FILL_EXCL;
        for (int k = 0; k < 4; k++) response.data[k] = l2_image.read({line, 2'(k)});
      end

      L2_UPGRADE: begin
        if (!granted_line(line)) begin
          fail($sformatf("%s for a line the block does not hold", text));
        end else begin
          if (holdings[line].writeback_next != 0) fail($sformatf("%s in the middle of a write-back", text));
          if (holdings[line].exclusive && holdings[line].scope >= l2_req_scope)
            fail($sformatf("%s for a line already exclusive for scope %0d", text, holdings[line].scope));
          if (holdings[line].upgrading) fail($sformatf("%s while an UPGRADE is outstanding", text));
          holdings[line].upgrading = 1;
          holdings[line].serial = next_serial;
        end
        response.beats = 1;
        response.kind = FILL_GRANT;
        response.data[0] = random_word();
      end

      L2_WRITEBACK: begin
        if (!granted_line(line)) begin
          fail($sformatf("%s for a line the block does not hold", text));
        end else begin
          if (l2_req_addr[5:4] != holdings[line].writeback_next)
            fail($sformatf("%s: word %0d, expected word %0d of the write-back", text, l2_req_addr[5:4],
                           holdings[line].writeback_next));
          holdings[line].writeback_next = (l2_req_addr[5:4] + 1) % 4;
        end
        l2_image.write(word, l2_req_data);
      end

      L2_RELEASE: begin
        if (!granted_line(line)) begin
          fail($sformatf("%s for a line the block does not hold", text));
        end else begin
          if (holdings[line].writeback_next != 0) fail($sformatf("%s in the middle of a write-back", text));
          if (holdings[line].upgrading) fail($sformatf("%s while an UPGRADE is outstanding", text));
        end
        if (holdings.exists(line)) remove_from_set(line);
        holdings.delete(line);
      end

      // R2: L2 is not a second writer of a held line
      L2_ATOMIC: begin
        if (holdings.exists(line)) fail($sformatf("%s for a line the block holds", text));
        if (is_illegal(l2_req_opcode[4:0], l2_req_mask, l2_req_scope))
          fail($sformatf("%s carries an illegal operation (opcode %h mask %h)", text, l2_req_opcode[4:0],
                         l2_req_mask));
        response.beats = 1;
        response.kind = FILL_ATOMIC;
        response.data[0] = l2_image.read(word);
        if (!is_illegal(l2_req_opcode[4:0], l2_req_mask, l2_req_scope))
          l2_image.write(word, execute(response.data[0], l2_req_data, l2_req_opcode[4:0], l2_req_mask));
      end

      L2_RELEASE_ALL: begin
        if (!awaiting_release_all) note("L2 received RELEASE_ALL with no core reset before it");
        awaiting_release_all = 0;
        release_all_count++;
        holdings.delete();
        set_holdings.delete();
      end

      default: ;
    endcase

    if (has_response) begin
      response.serial = next_serial++;
      response.command = command;
      response.line = line;
      response.scope = l2_req_scope;
      response.id = l2_req_id;
      response.next = 0;
      response.ready_cycle = core_cycle + random_range(latency_min, latency_max);
      response.old_epoch = 0;
      responses.push_back(response);
      outstanding_ids[l2_req_id] = 1;
    end
  endfunction

  // Last beat of a response taken by the block
  function automatic void complete(response_t response);
    outstanding_ids.delete(response.id);
    if (response.old_epoch) begin
      old_outstanding--;
      if (old_outstanding == 0) drained_cycle = core_cycle;
    end
    if (!holdings.exists(response.line)) return;
    if (holdings[response.line].serial != response.serial) return;
    case (response.command)
      L2_ACQ_LEASE, L2_ACQ_EXCL: begin
        grants.push_back('{line: response.line, cycle: core_cycle, length: grant_length(), divider: lease_div});
        holdings[response.line].held = 1;
        holdings[response.line].granted = core_cycle;
        holdings[response.line].deadline_tick = lease_ticks + grant_length() + 34;
        holdings[response.line].deadline = 0;
      end
      L2_UPGRADE: begin
        grants.push_back('{line: response.line, cycle: core_cycle, length: grant_length(), divider: lease_div});
        holdings[response.line].upgrading = 0;
        holdings[response.line].exclusive = 1;
        holdings[response.line].scope = response.scope;
        holdings[response.line].granted = core_cycle;
        holdings[response.line].deadline_tick = lease_ticks + grant_length() + 34;
        holdings[response.line].deadline = 0;
      end
      default: ;
    endcase
  endfunction

  // R1 and L2: lines held past their grant and the retire bound, and a RELEASE_ALL that never comes
  function automatic void check_deadlines();
    foreach (holdings[line]) begin
      if (holdings[line].held && holdings[line].deadline == 0 && lease_ticks >= holdings[line].deadline_tick)
        holdings[line].deadline = core_cycle + deadline_margin;
      if (holdings[line].held && holdings[line].deadline > 0 && core_cycle > holdings[line].deadline) begin
        fail($sformatf("line %h granted at cycle %0d still held at cycle %0d, past its lease and the retire bound",
                       {line, 6'h0}, holdings[line].granted, core_cycle));
        holdings[line].deadline = -1;
      end
    end
    if (awaiting_release_all && old_outstanding == 0 && !release_all_late && core_rst_n &&
        core_cycle > drained_cycle + 600) begin
      fail("no RELEASE_ALL after the core reset and the drain");
      release_all_late = 1;
    end
  endfunction

  // Final protocol state
  function automatic void final_check(bit expect_released);
    if (responses.size() != 0) fail($sformatf("%0d L2 responses were never taken by the block", responses.size()));
    if (awaiting_release_all) fail("the run ended without a RELEASE_ALL after the last core reset");
    if (expect_released && holdings.num() != 0) begin
      fail($sformatf("%0d lines still held at the end", holdings.num()));
    end
  endfunction

  initial begin
    l2_req_ready = 1;
    l2_fill_valid = 0;
    l2_fill_data = '0;
    l2_fill_id = '0;
    l2_fill_kind = '0;
    l2_fill_last = 0;
  end

  always @(sample_strobe) begin : sample
    beat_taken = 0;
    if (checks_enabled) begin
      if ($isunknown({l2_req_valid, l2_fill_ready})) fail("l2_req_valid or l2_fill_ready unknown after reset");
      if (core_quiet && (l2_req_valid || l2_fill_ready))
        fail($sformatf("L2 request valid %0b or fill ready %0b while the core domain is in reset", l2_req_valid,
                       l2_fill_ready));

      // Hold of an offered message
      if (message_waiting && core_rst_n && !core_quiet) begin
        if (!l2_req_valid) fail("L2 message withdrawn before it was taken");
        else if ({l2_req_addr, l2_req_data, l2_req_opcode, l2_req_mask, l2_req_scope, l2_req_id} != message_payload)
          fail("L2 message changed before it was taken");
      end
      message_waiting = l2_req_valid && !l2_req_ready && core_rst_n;
      if (message_waiting) stalled_cycles.push_back(core_cycle);
      message_payload = {l2_req_addr, l2_req_data, l2_req_opcode, l2_req_mask, l2_req_scope, l2_req_id};

      if (l2_req_valid && l2_req_ready) receive();

      // Fill beat
      if (l2_fill_valid && l2_fill_ready) begin
        beat_taken = 1;
        beats_total++;
        foreach (responses[k]) begin
          if (responses[k].serial == active_serial) begin
            responses[k].next++;
            if (responses[k].next == responses[k].beats) begin
              complete(responses[k]);
              responses.delete(k);
            end
            break;
          end
        end
      end

      if (core_rst_n) begin
        tick_count++;
        if (tick_count >= lease_div) begin
          tick_count = 0;
          lease_ticks++;
        end
      end
      if (core_cycle % 64 == 0) check_deadlines();
    end
  end

  always @(drive_strobe) begin : drive
    int candidates[$];
    int pick;

    candidates.delete();
    if (drop_fill) begin
      l2_fill_valid <= 0;
      active_serial = -1;
      drop_fill = 0;
    end else if (!l2_fill_valid || beat_taken) begin
      l2_fill_valid <= 0;
      active_serial = -1;
      if (!hold_responses && !chance(gap_percent)) begin
        foreach (responses[k])
          if (responses[k].ready_cycle <= core_cycle && !withheld.exists(responses[k].line)) candidates.push_back(k);
        if (candidates.size() > 0) begin
          pick = candidates[random_below(candidates.size())];
          active_serial = responses[pick].serial;
          l2_fill_valid <= 1;
          l2_fill_data <= responses[pick].data[responses[pick].next];
          l2_fill_id <= responses[pick].id;
          l2_fill_kind <= responses[pick].kind;
          l2_fill_last <= responses[pick].next == responses[pick].beats - 1;
        end
      end
    end

    if (hold_requests) l2_req_ready <= 1'b0;
    else l2_req_ready <= (ready_percent >= 100) ? 1'b1 : chance(ready_percent);
  end

endmodule
