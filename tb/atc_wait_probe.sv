// Wait after a fill
module atc_wait_probe
  import atc_pkg::*;
  import atc_bank_pkg::*;
  import atc_tb_pkg::*;
(
  input logic                       core_clk,
  input logic                       rst_n,
  input logic                       clear,
  input logic                       rsp_ready,

  input logic                       l2_req_valid,
  input logic                       l2_req_ready,
  input logic [LINE_ADDR_W-1:0]     l2_req_line,
  input logic [L2_OPCODE_W-1:0]     l2_req_opcode,
  input logic [L2_SLOT_W-1:0]       l2_req_slot,

  input logic                       insert,
  input logic [LINE_ADDR_W-1:0]     insert_line,
  input logic [PENDING_INDEX_W-1:0] free_index,
  input logic                       update,
  input logic                       remove,
  input logic [PENDING_INDEX_W-1:0] index,
  input logic                       replay_take,
  input logic [PENDING_INDEX_W-1:0] replay_index,
  input logic                       wake,
  input logic [L2_SLOT_W-1:0]       wake_slot
);

  int bank = -1;

  logic [LINE_ADDR_W-1:0] slot_line [1 << L2_SLOT_W];
  bit slot_installs [1 << L2_SLOT_W];

  bit entry_valid [PENDING_ENTRIES];
  logic [LINE_ADDR_W-1:0] entry_line [PENDING_ENTRIES];
  longint entry_order [PENDING_ENTRIES];
  bit tracked [PENDING_ENTRIES];
  longint tag_cycle [PENDING_ENTRIES];
  longint left_out_at_tag [PENDING_ENTRIES];
  int rank [PENDING_ENTRIES];
  int replays [PENDING_ENTRIES];

  longint inserted = 0;
  longint left_out = 0;

  // Take the bank number from the instance path
  initial begin
    string path = $sformatf("%m");
    for (int i = 0; i + 8 < path.len(); i++) begin
      if (path.substr(i, i + 6) == "g_bank[") bank = path.getc(i + 7) - "0";
    end
    if (bank < 0 || bank >= BANKS) fail($sformatf("wait probe in %s names no bank", path));
    else wait_probe_bound = 1;
    foreach (entry_valid[i]) begin
      entry_valid[i] = 0;
      tracked[i] = 0;
    end
    foreach (slot_installs[s]) slot_installs[s] = 0;
  end

  function automatic int bound(int position);
    return 2 + 14 * position + 12 * (PENDING_ENTRIES - position);
  endfunction

  function automatic logic [ADDR_W-1:0] address(logic [LINE_ADDR_W-1:0] line);
    return {line, BANK_W'(bank), 6'h0};
  endfunction

  // Follow the pending table from its ports at every clock edge of the bank
  always @(posedge core_clk) begin
    bit watch;
    bit tag_write;
    string request;

    // The table is woken at every slot completion. That of a slot that carried an ACQ or an UPGRADE is a tag write.
    watch = (bank >= 0) && wait_watch[bank];
    tag_write = wake && slot_installs[wake_slot];
    if (rst_n !== 1'b1 || clear) begin
      foreach (entry_valid[i]) begin
        entry_valid[i] = 0;
        tracked[i] = 0;
      end
      foreach (slot_installs[s]) slot_installs[s] = 0;
    end else if (bank >= 0) begin

      // Count the cycles that the bound leaves out. A full data stage is not visible here, so every cycle with
      // rsp_ready low is counted as one.
      if (tag_write || !rsp_ready) left_out++;

      // Check a waiting request when it executes
      if (remove && tracked[index]) begin
        int wait_cycles;
        int counted;

        wait_cycles = int'(core_cycle - tag_cycle[index]);
        counted = wait_cycles - int'(left_out - left_out_at_tag[index]);
        request = $sformatf("bank %0d: request %0d of line %h", bank, rank[index], address(entry_line[index]));
        if (watch) begin
          wait_tracked[bank]++;
          if (wait_cycles > wait_worst_raw[bank]) wait_worst_raw[bank] = wait_cycles;
          if (counted > wait_worst[bank]) begin
            wait_worst[bank] = counted;
            wait_worst_rank[bank] = rank[index];
          end
          if (counted > bound(rank[index])) begin
            wait_over[bank]++;
            fail($sformatf("%s executed %0d cycles after its tag write, %0d counted, bound %0d", request, wait_cycles,
                           counted, bound(rank[index])));
          end
          if (replays[index] != 1) begin
            wait_again[bank]++;
            fail($sformatf("%s replayed %0d times after its tag write", request, replays[index]));
          end
        end
        tracked[index] = 0;
      end
      if (remove) entry_valid[index] = 0;

      // Fail a request of an installed line that has to wait again, once
      if (update && tracked[index]) begin
        if (watch) begin
          request = $sformatf("bank %0d: request %0d of line %h", bank, rank[index], address(entry_line[index]));
          wait_again[bank]++;
          fail($sformatf("%s waits again %0d cycles after its tag write", request, core_cycle - tag_cycle[index]));
        end
        tracked[index] = 0;
      end
      if (replay_take && tracked[replay_index]) replays[replay_index]++;

      // Rank the requests of a line in arrival order at its tag write
      if (tag_write) begin
        longint orders[$];

        orders.delete();
        foreach (entry_valid[i]) begin
          if (entry_valid[i] && !tracked[i] && entry_line[i] == slot_line[wake_slot]) orders.push_back(entry_order[i]);
        end
        orders.sort();
        foreach (entry_valid[i]) begin
          if (entry_valid[i] && !tracked[i] && entry_line[i] == slot_line[wake_slot]) begin
            tracked[i] = 1;
            tag_cycle[i] = core_cycle;
            left_out_at_tag[i] = left_out;
            replays[i] = 0;
            foreach (orders[k]) if (orders[k] == entry_order[i]) rank[i] = k + 1;
          end
        end
      end

      if (insert) begin
        entry_valid[free_index] = 1;
        entry_line[free_index] = insert_line;
        entry_order[free_index] = inserted++;
        tracked[free_index] = 0;
      end

      // Note the line of each slot whose completion writes a tag
      if (l2_req_valid && l2_req_ready) begin
        logic [2:0] command;

        command = l2_req_opcode[7:5];
        if (command inside {L2_ACQ_LEASE, L2_ACQ_EXCL, L2_UPGRADE, L2_ATOMIC}) begin
          slot_line[l2_req_slot] = l2_req_line;
          slot_installs[l2_req_slot] = command != L2_ATOMIC;
        end
        if (command == L2_UPGRADE && watch) wait_upgrades[bank]++;
      end
    end
  end

endmodule

bind cache_bank atc_wait_probe u_wait_probe (
  .core_clk(core_clk), .rst_n(rst_n), .clear(clear), .rsp_ready(rsp_ready),
  .l2_req_valid(l2_req_valid), .l2_req_ready(l2_req_ready), .l2_req_line(l2_req_line), .l2_req_opcode(l2_req_opcode),
  .l2_req_slot(l2_req_slot),
  .insert(pend_insert), .insert_line(pend_insert_line), .free_index(pend_free_index), .update(pend_update),
  .remove(pend_remove), .index(pend_index), .replay_take(replay_take), .replay_index(replay_index), .wake(wake),
  .wake_slot(wake_slot)
);
