// Pending-atomic match array
module atc_bank_pending
  import atc_pkg::*;
  import atc_bank_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       clear,

  // Line match for the request in the input register
  input  logic [LINE_ADDR_W-1:0]     lookup_line,
  output logic [PENDING_ENTRIES-1:0] match,

  // New waiting request
  input  logic                       insert,
  input  logic [LINE_ADDR_W-1:0]     insert_line,
  input  logic [PENDING_ENTRIES-1:0] insert_match,
  input  logic                       insert_waiting,
  input  logic                       insert_resource,
  input  logic [L2_SLOT_W-1:0]       insert_slot,
  output logic [PENDING_INDEX_W-1:0] free_index,

  // Replayed request that must wait again
  input  logic                       update,
  input  logic [PENDING_INDEX_W-1:0] update_index,
  input  logic                       update_resource,
  input  logic [L2_SLOT_W-1:0]       update_slot,

  // Replayed request that executed
  input  logic                       remove,
  input  logic [PENDING_INDEX_W-1:0] remove_index,

  // Slot completion, and a way released for other misses
  input  logic                       wake,
  input  logic [L2_SLOT_W-1:0]       wake_slot,
  input  logic                       retry,

  // Replay choice
  output logic                       replay_valid,
  output logic [PENDING_INDEX_W-1:0] replay_index,
  input  logic                       replay_take,
  output logic [PENDING_ENTRIES-1:0] tail,
  output logic                       resource_wait,

  output logic [PENDING_INDEX_W:0]   count
);

  logic [PENDING_ENTRIES-1:0] valid;
  logic [PENDING_ENTRIES-1:0] has_pred;
  logic [PENDING_ENTRIES-1:0] is_tail;
  logic [PENDING_ENTRIES-1:0] waiting;
  logic [PENDING_ENTRIES-1:0] wait_resource;
  logic [PENDING_ENTRIES-1:0] inflight;
  logic [LINE_ADDR_W-1:0]     line [PENDING_ENTRIES];
  logic [PENDING_INDEX_W-1:0] pred [PENDING_ENTRIES];
  logic [L2_SLOT_W-1:0]       wait_slot [PENDING_ENTRIES];
  logic [PENDING_INDEX_W-1:0] order [PENDING_ENTRIES];

  logic [PENDING_ENTRIES-1:0] pred_vector;
  logic [PENDING_INDEX_W-1:0] pred_index;
  logic [PENDING_ENTRIES-1:0] eligible;
  logic [PENDING_ENTRIES-1:0] ready;
  logic [PENDING_ENTRIES-1:0] candidates;
  logic [PENDING_ENTRIES-1:0] in_order;
  logic [PENDING_ENTRIES-1:0] candidate_at;
  logic [PENDING_ENTRIES-1:0] oldest_at;
  logic [PENDING_ENTRIES-1:0] removed_at;
  logic [PENDING_ENTRIES-1:0] shift;
  logic [PENDING_ENTRIES-1:0] woken;
  logic                       resource_wake;

  // Compare every entry with the input register
  always_comb begin
    for (int i = 0; i < PENDING_ENTRIES; i++) begin
      match[i] = valid[i] && (line[i] == lookup_line);
    end
  end

  // Find the first free entry
  always_comb begin
    free_index = '0;
    for (int i = PENDING_ENTRIES - 1; i >= 0; i--) begin
      if (!valid[i]) begin
        free_index = PENDING_INDEX_W'(i);
      end
    end
  end

  // Replay the oldest entry whose line is ready, else retry the oldest resource wait
  assign eligible = valid & ~has_pred & ~waiting & ~inflight;
  assign ready = eligible & ~wait_resource;
  assign candidates = (|ready) ? ready : eligible;
  assign replay_valid = |eligible;

  always_comb begin
    for (int p = 0; p < PENDING_ENTRIES; p++) begin
      in_order[p] = p < int'(count);
      candidate_at[p] = in_order[p] && candidates[order[p]];
    end
  end

  assign oldest_at = candidate_at & ~(candidate_at - 1'b1);

  always_comb begin
    replay_index = '0;
    for (int p = 0; p < PENDING_ENTRIES; p++) begin
      if (oldest_at[p]) begin
        replay_index = replay_index | order[p];
      end
    end
  end

  assign tail = is_tail;

  // Hold new requests while a miss waits for a slot or a way, so the woken waiters reach the compare stage first
  assign resource_wait = |(valid & wait_resource);

  // Link a new entry behind the youngest entry of its line
  assign pred_vector = insert_match & valid & is_tail;

  always_comb begin
    pred_index = '0;
    for (int i = 0; i < PENDING_ENTRIES; i++) begin
      if (pred_vector[i]) begin
        pred_index = PENDING_INDEX_W'(i);
      end
    end
  end

  // A resource wait ends at any completion or when a kept way is released
  assign resource_wake = wake || retry;

  always_comb begin
    for (int i = 0; i < PENDING_ENTRIES; i++) begin
      woken[i] = waiting[i] && (wait_resource[i] ? resource_wake : (wake && (wait_slot[i] == wake_slot)));
    end
  end

  // Entry flags
  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      valid <= '0;
      has_pred <= '0;
      is_tail <= '0;
      waiting <= '0;
      wait_resource <= '0;
      inflight <= '0;
    end else begin
      for (int i = 0; i < PENDING_ENTRIES; i++) begin
        if (woken[i]) begin
          waiting[i] <= 1'b0;
        end
        if (remove && has_pred[i] && (pred[i] == remove_index)) begin
          has_pred[i] <= 1'b0;
        end
        if (insert && pred_vector[i]) begin
          is_tail[i] <= 1'b0;
        end
      end

      if (replay_take) begin
        inflight[replay_index] <= 1'b1;
      end

      // A resource wait that meets a completion in the same cycle must not sleep
      if (update) begin
        waiting[update_index] <= !(update_resource && resource_wake);
        wait_resource[update_index] <= update_resource;
        inflight[update_index] <= 1'b0;
      end

      if (remove) begin
        valid[remove_index] <= 1'b0;
        inflight[remove_index] <= 1'b0;
      end

      if (insert) begin
        valid[free_index] <= 1'b1;
        has_pred[free_index] <= |pred_vector;
        is_tail[free_index] <= 1'b1;
        waiting[free_index] <= insert_waiting && !(insert_resource && resource_wake);
        wait_resource[free_index] <= insert_resource;
        inflight[free_index] <= 1'b0;
      end
    end
  end

  // Entry contents
  always_ff @(posedge clk) begin
    if (insert) begin
      line[free_index] <= insert_line;
      pred[free_index] <= pred_index;
    end
    if (insert) begin
      wait_slot[free_index] <= insert_slot;
    end else if (update) begin
      wait_slot[update_index] <= update_slot;
    end
  end

  // Keep the entries in arrival order, oldest first. A new entry goes at the end, and the entries behind a removed one
  // move up. Insert and remove both come from the compare stage and never meet in one cycle.
  always_comb begin
    for (int p = 0; p < PENDING_ENTRIES; p++) begin
      removed_at[p] = in_order[p] && (order[p] == remove_index);
      shift[p] = (p == 0) ? removed_at[0] : (shift[p - 1] || removed_at[p]);
    end
  end

  always_ff @(posedge clk) begin
    if (insert) begin
      order[count[PENDING_INDEX_W-1:0]] <= free_index;
    end
    for (int p = 0; p < PENDING_ENTRIES - 1; p++) begin
      if (remove && shift[p]) begin
        order[p] <= order[p + 1];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      count <= '0;
    end else if (insert != remove) begin
      count <= insert ? count + 1'b1 : count - 1'b1;
    end
  end

  // The bank's request stop keeps an entry for every request taken, so an insert never meets a full table
  a_no_overflow: assert property (@(posedge clk) disable iff (rst_n !== 1'b1) !(insert && (&valid)));
  a_removed_in_order: assert property (@(posedge clk) disable iff (rst_n !== 1'b1) remove |-> (|removed_at));

endmodule
