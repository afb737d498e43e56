// LSU response scoreboard
package atc_scoreboard_pkg;

  import atc_pkg::*;
  import atc_ref_pkg::*;
  import atc_tb_pkg::*;

  typedef struct {
    int port;
    longint taken;
    longint answered;
    logic [ADDR_W-1:0] addr;
    word_t operand;
    logic [OPCODE_W-1:0] opcode;
    logic [MASK_W-1:0] mask;
    logic [SCOPE_W-1:0] scope;
    logic [REQ_TAG_W-1:0] tag;
    logic [1:0] policy;
    bit illegal;
    word_t old;
    logic [STATUS_W-1:0] status;
  } record_t;

  class atc_scoreboard;

    record_t records[int];
    int next_serial = 0;
    int outstanding[2][logic [REQ_TAG_W-1:0]];

    // Each word has a committed value and a window of requests whose order is still open
    word_t committed[word_addr_t];
    int window[word_addr_t][$];
    int open_count[word_addr_t];

    // A policy change counts from its write until the margin in force at that time has passed
    logic [1:0] policy = 2'b00;
    longint policy_changes[$];
    longint policy_settled[$];
    int policy_margin = 80;

    int taken_count[2] = '{0, 0};
    int answered_count[2] = '{0, 0};
    int status_count[4] = '{0, 0, 0, 0};
    int resolved_count = 0;

    function bit tag_busy(int port, logic [REQ_TAG_W-1:0] tag);
      return outstanding[port].exists(tag);
    endfunction

    function int pending(int port = -1);
      if (port < 0) return outstanding[0].num() + outstanding[1].num();
      return outstanding[port].num();
    endfunction

    function int total_answered();
      return answered_count[0] + answered_count[1];
    endfunction

    function void set_policy(logic [1:0] value, longint cycle);
      if (value != policy) begin
        policy_changes.push_back(cycle);
        policy_settled.push_back(cycle + policy_margin);
      end
      policy = value;
    endfunction

    // Take a request seen on an LSU port
    function void take(int port, logic [ADDR_W-1:0] addr, word_t operand, logic [OPCODE_W-1:0] opcode,
                       logic [MASK_W-1:0] mask, logic [SCOPE_W-1:0] scope, logic [REQ_TAG_W-1:0] tag,
                       longint cycle);
      record_t record;
      word_addr_t word = word_of(addr);
      int serial = next_serial++;

      if (outstanding[port].exists(tag)) begin
        fail($sformatf("port %0d took tag %h while a request with that tag was outstanding", port, tag));
        return;
      end

      record.port = port;
      record.taken = cycle;
      record.answered = -1;
      record.addr = addr;
      record.operand = operand;
      record.opcode = opcode;
      record.mask = mask;
      record.scope = scope;
      record.tag = tag;
      record.policy = policy;
      record.illegal = is_illegal(opcode, mask, scope);
      records[serial] = record;
      outstanding[port][tag] = serial;
      taken_count[port]++;

      if (record.illegal) return;

      if (!open_count.exists(word)) begin
        open_count[word] = 0;
        if (!committed.exists(word)) committed[word] = l2_image.read(word);
      end
      window[word].push_back(serial);
      open_count[word]++;
    endfunction

    // Status a legal request may return
    function bit status_allowed(record_t record);
      bit policy_bit;
      bit either = 0;

      if (record.scope == SCOPE_BLOCK) return record.status == STATUS_LOCAL;
      policy_bit = (record.scope == SCOPE_DEVICE) ? record.policy[0] : record.policy[1];
      foreach (policy_changes[k]) begin
        if (policy_changes[k] <= record.answered && policy_settled[k] >= record.taken) either = 1;
      end
      if (either) return record.status inside {STATUS_LOCAL, STATUS_FORWARDED};
      return record.status == (policy_bit ? STATUS_LOCAL : STATUS_FORWARDED);
    endfunction

    function string describe(int serial);
      record_t r = records[serial];
      return {$sformatf("port %0d tag %h addr %h op %h mask %h scope %0d operand %h ", r.port, r.tag, r.addr, r.opcode,
                        r.mask, r.scope, r.operand),
              $sformatf("taken %0d answered %0d status %0d old %h", r.taken, r.answered, r.status, r.old)};
    endfunction

    // Take a response; returns the cycle its request was taken, or -1 (R4: none lost or repeated)
    function longint answer(int port, logic [REQ_TAG_W-1:0] tag, word_t data, logic [STATUS_W-1:0] status,
                            longint cycle);
      int serial;
      word_addr_t word;
      longint taken;

      if (!outstanding[port].exists(tag)) begin
        if (outstanding[1-port].exists(tag))
          fail($sformatf("response with tag %h on port %0d, but the request was taken on port %0d", tag, port,
                         1 - port));
        else
          fail($sformatf("response on port %0d with tag %h matches no outstanding request (lost or duplicated)",
                         port, tag));
        return -1;
      end

      serial = outstanding[port][tag];
      outstanding[port].delete(tag);
      answered_count[port]++;
      status_count[status]++;
      records[serial].answered = cycle;
      records[serial].old = data;
      records[serial].status = status;

      if (records[serial].illegal) begin
        if (status != STATUS_ILLEGAL || data != '0)
          fail($sformatf("illegal request answered with status %0d data %h: %s", status, data, describe(serial)));
        return records[serial].taken;
      end

      if (!status_allowed(records[serial]))
        fail($sformatf("status %0d not expected under policy %b: %s", status, records[serial].policy,
                       describe(serial)));

      word = word_of(records[serial].addr);
      taken = records[serial].taken;
      open_count[word]--;
      if (open_count[word] == 0) resolve(word);
      return taken;
    endfunction

    function void print_pending();
      int shown = 0;
      int serials[logic [REQ_TAG_W-1:0]];
      for (int port = 0; port < 2; port++) begin
        serials = outstanding[port];
        foreach (serials[tag]) begin
          if (shown < 12) note($sformatf("  unanswered: %s", describe(serials[tag])));
          shown++;
        end
      end
    endfunction

    // Find an order of the window that explains every returned word
    function void resolve(word_addr_t word);
      int members[$];
      int chain[2][$];
      int need_port0[$];
      int need_port1[$];
      word_t states[int][$];
      int n0, n1, key;
      word_t value, result;
      word_t values[$];

      members = window[word];
      foreach (members[k]) chain[records[members[k]].port].push_back(members[k]);
      n0 = chain[0].size();
      n1 = chain[1].size();

      // Port 0 first in a shared cycle, and a response seen before a take orders the two
      for (int j = 0; j < n1; j++) begin
        need_port0.push_back(0);
        for (int i = 0; i < n0; i++) begin
          if (records[chain[0][i]].taken == records[chain[1][j]].taken ||
              records[chain[0][i]].answered <= records[chain[1][j]].taken)
            need_port0[j] = i + 1;
        end
      end
      for (int i = 0; i < n0; i++) begin
        need_port1.push_back(0);
        for (int j = 0; j < n1; j++) begin
          if (records[chain[1][j]].answered <= records[chain[0][i]].taken) need_port1[i] = j + 1;
        end
      end

      states[0].push_back(committed[word]);
      for (int d = 0; d <= n0 + n1; d++) begin
        for (int i = (d > n1 ? d - n1 : 0); i <= (d < n0 ? d : n0); i++) begin
          int j = d - i;
          key = i * (n1 + 1) + j;
          if (!states.exists(key)) continue;
          values = states[key];
          foreach (values[v]) begin
            value = values[v];
            if (i < n0 && j >= need_port1[i] && records[chain[0][i]].old == value) begin
              result = execute(value, records[chain[0][i]].operand, records[chain[0][i]].opcode,
                               records[chain[0][i]].mask);
              add_state(states, (i + 1) * (n1 + 1) + j, result);
            end
            if (j < n1 && i >= need_port0[j] && records[chain[1][j]].old == value) begin
              result = execute(value, records[chain[1][j]].operand, records[chain[1][j]].opcode,
                               records[chain[1][j]].mask);
              add_state(states, i * (n1 + 1) + j + 1, result);
            end
          end
        end
      end

      key = n0 * (n1 + 1) + n1;
      if (states.exists(key)) begin
        committed[word] = states[key][0];
      end else begin
        report_window(word);
      end

      resolved_count += members.size();
      foreach (members[k]) records.delete(members[k]);
      window.delete(word);
      open_count.delete(word);
    endfunction

    static function void add_state(ref word_t states[int][$], input int key, input word_t value);
      word_t values[$];
      if (states.exists(key)) values = states[key];
      foreach (values[v]) if (values[v] == value) return;
      if (values.size() >= 8) return;
      values.push_back(value);
      states[key] = values;
    endfunction

    // Report against the order in which the requests were taken
    function void report_window(word_addr_t word);
      int order[$];
      word_t value = committed[word];
      bit reported = 0;

      order = window[word];
      order.sort() with (records[item].taken * 2 + records[item].port);
      foreach (order[k]) begin
        if (!reported && records[order[k]].old != value) begin
          fail($sformatf("word %h: expected old %h, seen %h (%0d requests to this word overlap): %s",
                         {word, 4'h0}, value, records[order[k]].old, order.size(), describe(order[k])));
          reported = 1;
        end
        value = execute(value, records[order[k]].operand, records[order[k]].opcode, records[order[k]].mask);
      end
      if (!reported) fail($sformatf("word %h: no order of %0d overlapping requests explains the responses",
                                    {word, 4'h0}, order.size()));
      if (order.size() > 1 && verbose) foreach (order[k]) note($sformatf("  %s", describe(order[k])));
      committed[word] = value;
    endfunction

    // Forget every request after a core reset, and read words from L2 again
    function void flush();
      outstanding[0].delete();
      outstanding[1].delete();
      records.delete();
      window.delete();
      open_count.delete();
      committed.delete();
    endfunction

    // Drop a word that L2 has changed on its own
    function void forget(word_addr_t word);
      if (open_count.exists(word)) fail("bench changed an L2 word with requests in flight");
      committed.delete(word);
    endfunction

    function word_t expected(word_addr_t word);
      if (committed.exists(word)) return committed[word];
      return l2_image.read(word);
    endfunction

    // Compare every word the block has touched with L2, skipping lines still held
    function int check_image(bit held[logic [ADDR_W-7:0]]);
      int total;
      word_addr_t words[$];
      word_addr_t word;
      word_t seen;

      total = 0;
      foreach (committed[index]) begin
        if (!held.exists(index[ADDR_W-5:2]) && !open_count.exists(index)) words.push_back(index);
      end
      foreach (words[k]) begin
        word = words[k];
        seen = l2_image.read(word);
        if (seen != committed[word])
          fail($sformatf("L2 word %h is %h after the drain, expected %h", {word, 4'h0}, seen, committed[word]));
      end
      total = words.size();
      return total;
    endfunction

  endclass

  atc_scoreboard scoreboard;

endpackage
