// Bank tag lookup
module atc_bank_lookup
  import atc_pkg::*;
  import atc_bank_pkg::*;
#(
  parameter int RSP_CAPACITY = RSP_FIFO_DEPTH + 1
) (
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       clear,
  input  logic [EXPIRY_W-1:0]        now,
  input  logic                       age_step,
  input  logic [1:0]                 policy,

  // Input register
  input  logic                       in_valid,
  input  request_t                   in_request,
  input  logic                       in_replay,
  input  logic [PENDING_INDEX_W-1:0] in_index,
  input  logic                       in_illegal,
  input  logic [PENDING_ENTRIES-1:0] in_match,
  output logic                       in_advance,

  // Scrubber
  input  logic                       scrub_valid,
  input  logic [SET_W-1:0]           scrub_set,
  input  logic                       scrub_force,
  output logic                       scrub_advance,
  output logic                       scrub_set_valid,
  output logic                       scrub_result,
  output logic                       scrub_more,

  // Tag arrays
  output logic [WAYS-1:0]            tag_ce,
  output logic                       tag_we,
  output logic [SET_W-1:0]           tag_addr,
  output tag_entry_t                 tag_wdata,
  input  tag_entry_t [WAYS-1:0]      tag_rdata,
  input  logic                       tag_write,
  input  logic [SET_W-1:0]           tag_write_set,
  input  logic [1:0]                 tag_write_way,
  input  tag_entry_t                 tag_write_data,

  // Data stage
  input  logic [1:0]                 op_count,
  output logic                       op_push,
  output op_t                        op,

  // Pending table
  output logic                       pend_insert,
  output logic                       pend_insert_waiting,
  output logic                       pend_insert_resource,
  output logic [PENDING_ENTRIES-1:0] pend_insert_match,
  output logic [LINE_ADDR_W-1:0]     pend_insert_line,
  input  logic [PENDING_INDEX_W-1:0] pend_free_index,
  input  logic [PENDING_ENTRIES-1:0] pend_tail,
  output logic                       pend_update,
  output logic                       pend_update_resource,
  output logic [PENDING_INDEX_W-1:0] pend_index,
  output logic                       pend_remove,
  output logic [L2_SLOT_W-1:0]       pend_slot,
  output logic                       pend_write,
  output logic [5:0]                 pend_write_addr,
  output logic [PENDING_ROW_W-1:0]   pend_write_data,
  output logic                       insert_busy,
  output logic                       retry,

  // Response queue
  input  logic                       response_taken,

  // Slots
  input  logic                       slot_free,
  input  logic [L2_SLOT_W-1:0]       free_slot,
  input  logic [WAYS-1:0]            reserved_ways,
  output logic [SET_W-1:0]           query_set,
  output logic                       slot_alloc,
  output logic                       slot_alloc_reserve,
  output logic [1:0]                 slot_alloc_way,
  output logic [SCOPE_W-1:0]         slot_alloc_scope,

  output logic                       any_valid,
  output logic                       busy
);

  localparam logic [1:0] SOURCE_NEW = 2'd0;
  localparam logic [1:0] SOURCE_REPLAY = 2'd1;
  localparam logic [1:0] SOURCE_SCRUB = 2'd2;

  // Line state flops
  logic [SETS-1:0][WAYS-1:0] valid;
  logic [SETS-1:0][WAYS-1:0] dirty;
  logic [SETS-1:0][WAYS-1:0] kept;
  logic [SETS-1:0][WAYS-1:0] aged;
  logic [SETS-1:0][WAYS-1:0] ended;

  // Compare stage register
  logic                       t_valid;
  logic [1:0]                 t_source;
  request_t                   t_request;
  logic [PENDING_INDEX_W-1:0] t_index;
  logic                       t_illegal;
  logic [PENDING_ENTRIES-1:0] t_match;
  logic [WAYS-1:0]            t_read;
  logic                       t_force;

  // Row writes of a new pending entry
  logic                       inserting;
  logic [1:0]                 insert_row;
  logic [PENDING_INDEX_W-1:0] insert_index;

  logic [2:0] response_reserved;
  logic credit_free;
  logic credit_take;
  logic credit_return;

  logic select_replay;
  logic select_scrub;
  logic select_new;
  logic can_advance;
  logic advance;
  logic [SET_W-1:0] lookup_set;
  logic [WAYS-1:0] read_ways;

  logic [SET_W-1:0] t_set;
  logic [TAG_W-1:0] t_tag;
  logic [WAYS-1:0] valid_set;
  logic [WAYS-1:0] dirty_set;
  logic [WAYS-1:0] kept_set;
  logic [WAYS-1:0] ended_set;
  logic [WAYS-1:0] way_ok;
  logic [WAYS-1:0] tag_match;
  logic [WAYS-1:0] live;
  logic [WAYS-1:0] scope_ok;
  logic [WAYS-1:0] executable;
  logic [EXPIRY_W-1:0] remaining [WAYS];
  logic hit;
  logic [1:0] hit_way;
  logic live_hit;
  logic execute_hit;
  logic dirty_hit;
  logic wide;
  logic forward;
  logic is_request;
  logic is_new;
  logic is_scrub;

  logic [WAYS-1:0] free_ways;
  logic [WAYS-1:0] evict_ways;
  logic [1:0] victim_pointer;
  logic [1:0] first_free;
  logic [1:0] rotated_evict;
  logic victim_found;
  logic [1:0] victim_way;
  logic victim_retire;

  logic [WAYS-1:0] scrub_candidates;
  logic [1:0] scrub_way;

  logic outcome_illegal;
  logic outcome_behind;
  logic outcome_lookup;
  logic outcome_execute;
  logic outcome_forward;
  logic outcome_promote;
  logic outcome_acquire;
  logic outcome_resource;
  logic outcome_scrub;

  logic clear_line;
  logic [1:0] clear_way;
  logic mark_dirty;
  logic clean_line;
  logic release_line;
  logic [WAYS-1:0] kept_drop;
  logic [WAYS-1:0] kept_install;
  logic kept_dropped;
  logic [WAYS-1:0] age_written;

  // Reserve a response entry for each request as it enters the lookup, so that a held response path stops only
  // requests. The scrubber and the tag writes never wait for the response queue. The count covers the requests in
  // flight and the responses in the queue, so a push leaves it unchanged.
  assign credit_free = int'(response_reserved) < RSP_CAPACITY;
  assign credit_take = in_advance;
  assign credit_return = pend_insert || pend_update;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      response_reserved <= '0;
    end else if (credit_take || credit_return || response_taken) begin
      response_reserved <= response_reserved + 3'(credit_take) - 3'(credit_return) - 3'(response_taken);
    end
  end

  // Choose the lookup source: replay, then scrubber, then a new request
  assign select_replay = in_valid && in_replay && credit_free;
  assign select_scrub = !select_replay && scrub_valid;
  assign select_new = !select_replay && !select_scrub && in_valid && !in_replay && credit_free;

  // Hold the next lookup behind a new request, which may take the pending table's write port for four cycles
  assign can_advance = !(t_valid && (t_source == SOURCE_NEW)) && !(inserting && (insert_row != 2'd3))
                     && !tag_write && (int'(op_count) + int'(t_valid) < 2);
  assign advance = can_advance && (select_replay || select_scrub || select_new);
  assign in_advance = advance && !select_scrub;
  assign scrub_advance = advance && select_scrub;

  assign lookup_set = select_scrub ? scrub_set : in_request.line[SET_W-1:0];
  assign read_ways = (select_new && in_illegal) ? '0 : valid[lookup_set];
  assign scrub_set_valid = |valid[scrub_set];

  // Tag array port, shared with the install writes
  always_comb begin
    for (int w = 0; w < WAYS; w++) begin
      tag_ce[w] = tag_write ? (tag_write_way == 2'(w)) : (advance && read_ways[w]);
    end
  end

  assign tag_we = tag_write;
  assign tag_addr = tag_write ? tag_write_set : lookup_set;
  assign tag_wdata = tag_write_data;

  // Compare stage register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      t_valid <= 1'b0;
    end else begin
      t_valid <= advance;
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      t_source <= select_replay ? SOURCE_REPLAY : (select_scrub ? SOURCE_SCRUB : SOURCE_NEW);
      t_read <= read_ways;
      t_illegal <= select_new && in_illegal;
      t_force <= scrub_force;
      t_match <= select_new ? in_match : '0;
    end
    if (advance && select_replay) begin
      t_index <= in_index;
    end
    if (advance && !select_scrub) begin
      t_request <= in_request;
    end else if (advance) begin
      t_request.line[SET_W-1:0] <= scrub_set;
    end
  end

  // Tag compare, lease and scope check per way
  assign t_set = t_request.line[SET_W-1:0];
  assign t_tag = t_request.line[LINE_ADDR_W-1:SET_W];
  assign valid_set = valid[t_set];
  assign dirty_set = dirty[t_set];
  assign kept_set = kept[t_set];
  assign ended_set = ended[t_set];
  assign way_ok = t_read & valid_set;
  assign wide = t_request.scope != SCOPE_BLOCK;

  always_comb begin
    for (int w = 0; w < WAYS; w++) begin
      remaining[w] = tag_rdata[w].expiry - now;
      tag_match[w] = way_ok[w] && (tag_rdata[w].tag == t_tag);
      live[w] = (remaining[w] != '0) && !remaining[w][EXPIRY_W-1] && !ended_set[w];
      scope_ok[w] = !wide || (tag_rdata[w].state[1] && (tag_rdata[w].scope >= t_request.scope));
      executable[w] = tag_match[w] && live[w] && scope_ok[w];
    end
  end

  assign hit = |tag_match;
  assign live_hit = |(tag_match & live);
  assign execute_hit = |executable;
  assign dirty_hit = |(tag_match & dirty_set);

  always_comb begin
    hit_way = '0;
    for (int w = 0; w < WAYS; w++) begin
      if (tag_match[w]) begin
        hit_way = 2'(w);
      end
    end
  end

  // Choose the victim: the expired line itself, else a free way, else a valid way in turn
  assign query_set = t_set;
  assign free_ways = ~valid_set & ~reserved_ways;
  assign evict_ways = way_ok & ~reserved_ways & ~kept_set;

  always_comb begin
    first_free = '0;
    for (int w = WAYS - 1; w >= 0; w--) begin
      if (free_ways[w]) begin
        first_free = 2'(w);
      end
    end
  end

  always_comb begin
    rotated_evict = victim_pointer;
    for (int i = WAYS - 1; i >= 0; i--) begin
      if (evict_ways[2'(victim_pointer + 2'(i))]) begin
        rotated_evict = victim_pointer + 2'(i);
      end
    end
  end

  always_comb begin
    victim_found = 1'b1;
    victim_retire = 1'b1;
    victim_way = hit_way;
    if (!hit) begin
      if (|free_ways) begin
        victim_way = first_free;
        victim_retire = 1'b0;
      end else begin
        victim_way = rotated_evict;
        victim_found = |evict_ways;
      end
    end
  end

  // Retire a line whose lease or grant has ended, or every line before a BIST run
  assign scrub_candidates = way_ok & ~reserved_ways & (t_force ? '1 : ~live);

  always_comb begin
    scrub_way = '0;
    for (int w = WAYS - 1; w >= 0; w--) begin
      if (scrub_candidates[w]) begin
        scrub_way = 2'(w);
      end
    end
  end

  assign scrub_result = t_valid && is_scrub;
  assign scrub_more = ((scrub_candidates & (scrub_candidates - 1'b1)) != '0);

  // Outcome of the compare stage
  assign is_scrub = t_source == SOURCE_SCRUB;
  assign is_request = !is_scrub;
  assign is_new = t_source == SOURCE_NEW;
  assign forward = wide && !((t_request.scope == SCOPE_SYSTEM) ? policy[1] : policy[0]);

  assign outcome_illegal = t_valid && is_new && t_illegal;
  assign outcome_behind = t_valid && is_new && !t_illegal && (|t_match);
  assign outcome_lookup = t_valid && is_request && !outcome_illegal && !outcome_behind;
  assign outcome_execute = outcome_lookup && !forward && execute_hit;
  assign outcome_forward = outcome_lookup && forward && slot_free;
  assign outcome_promote = outcome_lookup && !forward && !execute_hit && live_hit && slot_free;
  assign outcome_acquire = outcome_lookup && !forward && !live_hit && slot_free && victim_found;
  assign outcome_resource = outcome_lookup && !outcome_execute && !outcome_forward && !outcome_promote && !outcome_acquire;
  assign outcome_scrub = t_valid && is_scrub && (|scrub_candidates);

  // Work for the data stage
  assign op_push = outcome_illegal || outcome_execute || outcome_forward || outcome_promote || outcome_acquire
                 || outcome_scrub;

  always_comb begin
    op = '0;
    op.req = t_request;
    op.slot = free_slot;
    op.victim_tag = t_tag;
    op.way = hit_way;
    if (outcome_illegal) begin
      op.kind = KIND_ILLEGAL;
    end else if (outcome_execute) begin
      op.kind = KIND_HIT;
    end else if (outcome_scrub) begin
      op.kind = KIND_ACTION;
      op.way = scrub_way;
      op.victim_tag = tag_rdata[scrub_way].tag;
      op.writeback = dirty_set[scrub_way];
      op.retire = 1'b1;
    end else if (outcome_forward) begin
      op.kind = KIND_ACTION;
      op.writeback = hit && dirty_hit;
      op.retire = hit;
      op.command = L2_ATOMIC;
    end else if (outcome_promote) begin
      op.kind = KIND_ACTION;
      op.writeback = dirty_hit;
      op.command = L2_UPGRADE;
    end else begin
      op.kind = KIND_ACTION;
      op.way = victim_way;
      op.victim_tag = tag_rdata[victim_way].tag;
      op.writeback = victim_retire && dirty_set[victim_way];
      op.retire = victim_retire;
      op.command = wide ? L2_ACQ_EXCL : L2_ACQ_LEASE;
    end
  end

  // Slot for a request that waits on L2
  assign slot_alloc = outcome_forward || outcome_promote || outcome_acquire;
  assign slot_alloc_reserve = !outcome_forward;
  assign slot_alloc_way = outcome_promote ? hit_way : victim_way;
  assign slot_alloc_scope = wide ? t_request.scope : SCOPE_BLOCK;

  // Pending table
  assign pend_insert = is_new && (outcome_behind || outcome_promote || outcome_acquire || outcome_resource);
  assign pend_insert_waiting = !outcome_behind;
  assign pend_insert_resource = outcome_resource;
  assign pend_insert_match = t_match;
  assign pend_insert_line = t_request.line;
  assign pend_update = !is_new && (outcome_promote || outcome_acquire || outcome_resource);
  assign pend_update_resource = outcome_resource;
  assign pend_remove = !is_new && (outcome_execute || outcome_forward);
  assign pend_index = t_index;
  assign pend_slot = free_slot;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      inserting <= 1'b0;
      insert_row <= '0;
    end else if (pend_insert) begin
      inserting <= 1'b1;
      insert_row <= '0;
    end else if (inserting) begin
      inserting <= insert_row != 2'd3;
      insert_row <= insert_row + 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (pend_insert) begin
      insert_index <= pend_free_index;
    end
  end

  assign pend_write = inserting;
  assign pend_write_addr = {insert_index, insert_row};

  always_comb begin
    pend_write_data = '0;
    case (insert_row)
      2'd0: pend_write_data = t_request.operand[63:0];
      2'd1: pend_write_data = t_request.operand[127:64];
      2'd2: pend_write_data[29:0] = {t_request.tag, t_request.port, t_request.word, t_request.opcode,
                                     t_request.mask, t_request.scope};
      default: pend_write_data[LINE_ADDR_W-1:0] = t_request.line;
    endcase
  end

  assign insert_busy = inserting;

  // Line state changes, visible to the next lookup
  assign clear_line = outcome_scrub || (outcome_forward && hit) || (outcome_acquire && victim_retire);
  assign clear_way = outcome_scrub ? scrub_way : (outcome_forward ? hit_way : victim_way);
  assign mark_dirty = outcome_execute && (t_request.mask != '0);
  assign clean_line = outcome_promote;

  // Keep an installed line for the requests that wait on it. The last of them to leave the table releases it.
  assign release_line = pend_remove && hit && pend_tail[t_index];

  always_comb begin
    kept_drop = '0;
    kept_install = '0;
    if (release_line) begin
      kept_drop[hit_way] = 1'b1;
    end
    if (clear_line) begin
      kept_drop[clear_way] = 1'b1;
    end
    if (tag_write) begin
      kept_install[tag_write_way] = 1'b1;
    end
  end

  assign kept_dropped = |(kept_drop & kept_set);

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      valid <= '0;
      dirty <= '0;
      victim_pointer <= '0;
    end else begin
      if (tag_write) begin
        valid[tag_write_set][tag_write_way] <= 1'b1;
        dirty[tag_write_set][tag_write_way] <= 1'b0;
      end
      if (clear_line) begin
        valid[t_set][clear_way] <= 1'b0;
        dirty[t_set][clear_way] <= 1'b0;
      end
      if (mark_dirty) begin
        dirty[t_set][hit_way] <= 1'b1;
      end
      if (clean_line) begin
        dirty[t_set][hit_way] <= 1'b0;
      end
      if (outcome_acquire && victim_retire && !hit) begin
        victim_pointer <= victim_pointer + 1'b1;
      end
    end
  end

  // Load the kept ways a set at a time, so that each set shares one clock gate. Set and clear by way would leave all
  // 128 flops without a gate and the bank below its gated share.
  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      kept <= '0;
    end else begin
      for (int s = 0; s < SETS; s++) begin
        if ((tag_write && (tag_write_set == SET_W'(s))) || ((|kept_drop) && (t_set == SET_W'(s)))) begin
          kept[s] <= (kept[s] | ((tag_write_set == SET_W'(s)) ? kept_install : '0))
                   & ~((t_set == SET_W'(s)) ? kept_drop : '0);
        end
      end
    end
  end

  // Age the lines at each step of the lease clock by 64 ticks, the longest grant. A line written before two steps
  // has ended. Until then its expiry lies within 128 ticks of now, where the modulo test is exact. A line written in
  // the cycle of a step has already passed it, because its expiry was taken from the clock before the step.
  always_comb begin
    age_written = '0;
    if (tag_write) begin
      age_written[tag_write_way] = 1'b1;
    end
  end

  // Load the ages a set at a time, for the same reason as the kept ways
  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      aged <= '0;
      ended <= '0;
    end else begin
      for (int s = 0; s < SETS; s++) begin
        if (age_step || (tag_write && (tag_write_set == SET_W'(s)))) begin
          aged[s] <= {WAYS{age_step}} | (aged[s] & ~((tag_write_set == SET_W'(s)) ? age_written : '0));
          ended[s] <= (age_step ? aged[s] : ended[s]) & ~((tag_write_set == SET_W'(s)) ? age_written : '0);
        end
      end
    end
  end

  // Wake the resource waits one cycle after a kept way is released, since no fill may follow to wake them
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      retry <= 1'b0;
    end else begin
      retry <= kept_dropped;
    end
  end

  assign any_valid = |valid;
  assign busy = t_valid || inserting;

  a_reserved_bound: assert property (@(posedge clk) disable iff (rst_n !== 1'b1) int'(response_reserved) <= RSP_CAPACITY);

  a_kept_valid: assert property (@(posedge clk) disable iff (rst_n !== 1'b1) (kept & ~valid) == '0);

endmodule
