// L2 slots and fill handling
module atc_bank_slots
  import atc_pkg::*;
  import atc_bank_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   even,
  input  logic [EXPIRY_W-1:0]    now,
  input  logic [LEASE_LEN_W-1:0] lease_len,

  // Allocation by the lookup
  input  logic                   alloc,
  input  logic                   alloc_reserve,
  input  logic [SET_W-1:0]       alloc_set,
  input  logic [1:0]             alloc_way,
  input  logic [TAG_W-1:0]       alloc_tag,
  input  logic [SCOPE_W-1:0]     alloc_scope,
  input  logic [REQ_TAG_W-1:0]   alloc_request_tag,
  input  logic                   alloc_port,
  output logic                   slot_free,
  output logic [L2_SLOT_W-1:0]   free_slot,

  // Ways held by a fetch or an upgrade in one set
  input  logic [SET_W-1:0]       query_set,
  output logic [WAYS-1:0]        reserved_ways,

  // Fill pins
  input  logic                   l2_fill_valid,
  output logic                   l2_fill_ready,
  input  logic [DATA_W-1:0]      l2_fill_data,
  input  logic [L2_SLOT_W-1:0]   l2_fill_slot,
  input  logic [FILL_KIND_W-1:0] l2_fill_kind,
  input  logic                   l2_fill_last,

  // Fill data write
  output logic                   fill_write_request,
  output logic                   fill_write_ram,
  output logic [7:0]             fill_write_addr,
  output logic [DATA_W-1:0]      fill_write_data,
  input  logic                   fill_write_ack,

  // Tag write of an installed line or a grant
  output logic                   tag_write,
  output logic [SET_W-1:0]       tag_write_set,
  output logic [1:0]             tag_write_way,
  output tag_entry_t             tag_write_data,

  // Completion
  output logic                   wake,
  output logic [L2_SLOT_W-1:0]   wake_slot,

  // Forwarded result
  output logic                   response_push,
  output response_t              response,

  output logic                   busy
);

  logic [L2_SLOTS-1:0] slot_valid;
  logic [L2_SLOTS-1:0] slot_reserve;
  logic [SET_W-1:0]    slot_set [L2_SLOTS];
  logic [1:0]          slot_way [L2_SLOTS];
  logic [TAG_W-1:0]    slot_tag [L2_SLOTS];
  logic [SCOPE_W-1:0]  slot_scope [L2_SLOTS];
  logic [REQ_TAG_W-1:0] slot_request_tag [L2_SLOTS];
  logic                slot_port [L2_SLOTS];
  logic [1:0]          beat [L2_SLOTS];

  logic                   fill_valid;
  logic [DATA_W-1:0]      fill_data;
  logic [L2_SLOT_W-1:0]   fill_slot;
  logic [FILL_KIND_W-1:0] fill_kind;
  logic                   fill_last;

  logic fill_is_data;
  logic fill_accept;
  logic consume;
  logic install;
  logic grant;
  logic atomic_done;
  logic [L2_SLOT_W-1:0] tag_write_slot;
  logic [LEASE_LEN_W-1:0] grant_ticks;
  logic [EXPIRY_W-1:0] expiry;
  logic [TAG_W-1:0] written_tag;
  logic written_exclusive;
  logic [SCOPE_W-1:0] written_scope;
  logic [EXPIRY_W-1:0] written_expiry;

  // Free slot
  always_comb begin
    free_slot = '0;
    for (int s = L2_SLOTS - 1; s >= 0; s--) begin
      if (!slot_valid[s]) begin
        free_slot = L2_SLOT_W'(s);
      end
    end
  end

  assign slot_free = !(&slot_valid);

  // Reserved ways of the looked-up set
  always_comb begin
    reserved_ways = '0;
    for (int s = 0; s < L2_SLOTS; s++) begin
      if (slot_valid[s] && slot_reserve[s] && (slot_set[s] == query_set)) begin
        reserved_ways[slot_way[s]] = 1'b1;
      end
    end
  end

  // Fill input register
  assign fill_accept = l2_fill_valid && l2_fill_ready;
  assign fill_is_data = (fill_kind == FILL_LEASE) || (fill_kind == FILL_EXCL);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill_valid <= 1'b0;
      l2_fill_ready <= 1'b0;
    end else begin
      fill_valid <= (fill_valid && !consume) || fill_accept;
      l2_fill_ready <= !((fill_valid && !consume) || fill_accept);
    end
  end

  always_ff @(posedge clk) begin
    if (fill_accept) begin
      fill_data <= l2_fill_data;
      fill_slot <= l2_fill_slot;
      fill_kind <= l2_fill_kind;
      fill_last <= l2_fill_last;
    end
  end

  // Data beats go to the data arrays, in odd cycles chosen by the data stage
  assign fill_write_request = fill_valid && fill_is_data && !(fill_last && tag_write);
  assign fill_write_ram = beat[fill_slot][1];
  assign fill_write_addr = {slot_set[fill_slot], slot_way[fill_slot], beat[fill_slot][0]};
  assign fill_write_data = fill_data;

  assign grant = fill_valid && (fill_kind == FILL_GRANT) && !tag_write;
  // The request keeps its response entry while at L2, so a result never waits for room in the fill register
  assign atomic_done = fill_valid && (fill_kind == FILL_ATOMIC) && even;
  assign install = fill_write_ack && fill_last;
  assign consume = fill_write_ack || grant || atomic_done;

  // Forwarded result
  assign response_push = atomic_done;
  assign response = '{
    data: fill_data,
    tag: slot_request_tag[fill_slot],
    status: STATUS_FORWARDED,
    port: slot_port[fill_slot]
  };

  // Grant at least two ticks. One tick could end before the first waiting request reaches the compare stage, and
  // the line would then be fetched again without being used.
  assign grant_ticks = (lease_len < LEASE_LEN_W'(2)) ? LEASE_LEN_W'(2) : lease_len;
  assign expiry = now + EXPIRY_W'(grant_ticks);

  // Tag write one cycle after the decision; the line becomes valid with it
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tag_write <= 1'b0;
    end else begin
      tag_write <= install || grant;
    end
  end

  always_ff @(posedge clk) begin
    if (install || grant) begin
      tag_write_set <= slot_set[fill_slot];
      tag_write_way <= slot_way[fill_slot];
      tag_write_slot <= fill_slot;
      written_tag <= slot_tag[fill_slot];
      written_exclusive <= fill_kind != FILL_LEASE;
      written_scope <= (fill_kind == FILL_LEASE) ? SCOPE_BLOCK : slot_scope[fill_slot];
      written_expiry <= expiry;
    end
  end

  // The dirty bit lives in flops beside the array, so a line is always written clean
  assign tag_write_data = '{
    tag: written_tag,
    state: (written_exclusive ? STATE_EXCL_CLEAN : STATE_LEASE_CLEAN),
    scope: written_scope,
    expiry: written_expiry
  };

  assign wake = tag_write || atomic_done;
  assign wake_slot = tag_write ? tag_write_slot : fill_slot;

  // Slot table
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_valid <= '0;
      for (int s = 0; s < L2_SLOTS; s++) begin
        beat[s] <= '0;
      end
    end else begin
      if (wake) begin
        slot_valid[wake_slot] <= 1'b0;
      end
      if (alloc) begin
        slot_valid[free_slot] <= 1'b1;
      end
      if (fill_write_ack) begin
        beat[fill_slot] <= fill_last ? 2'd0 : beat[fill_slot] + 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (alloc) begin
      slot_reserve[free_slot] <= alloc_reserve;
      slot_set[free_slot] <= alloc_set;
      slot_way[free_slot] <= alloc_way;
      slot_tag[free_slot] <= alloc_tag;
      slot_scope[free_slot] <= alloc_scope;
      slot_request_tag[free_slot] <= alloc_request_tag;
      slot_port[free_slot] <= alloc_port;
    end
  end

  assign busy = (|slot_valid) || fill_valid || fill_accept || tag_write;

endmodule
