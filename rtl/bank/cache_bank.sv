// Cache bank partition
module cache_bank
  import atc_pkg::*;
  import atc_bank_pkg::*;
(
  input  logic                        core_clk,
  input  logic                        core_rst_n,

  input  logic                        req_valid,
  output logic                        req_ready,
  input  logic [LINE_ADDR_W-1:0]      req_line,
  input  logic [WORD_W-1:0]           req_word,
  input  logic [DATA_W-1:0]           req_operand,
  input  logic [OPCODE_W-1:0]         req_opcode,
  input  logic [MASK_W-1:0]           req_mask,
  input  logic [SCOPE_W-1:0]          req_scope,
  input  logic [REQ_TAG_W-1:0]        req_tag,
  input  logic                        req_port,

  output logic                        rsp_valid,
  input  logic                        rsp_ready,
  output logic [DATA_W-1:0]           rsp_data,
  output logic [REQ_TAG_W-1:0]        rsp_tag,
  output logic [STATUS_W-1:0]         rsp_status,
  output logic                        rsp_port,

  output logic                        l2_req_valid,
  input  logic                        l2_req_ready,
  output logic [LINE_ADDR_W-1:0]      l2_req_line,
  output logic [WORD_W-1:0]           l2_req_word,
  output logic [DATA_W-1:0]           l2_req_data,
  output logic [L2_OPCODE_W-1:0]      l2_req_opcode,
  output logic [MASK_W-1:0]           l2_req_mask,
  output logic [SCOPE_W-1:0]          l2_req_scope,
  output logic [L2_SLOT_W-1:0]        l2_req_slot,

  input  logic                        l2_fill_valid,
  output logic                        l2_fill_ready,
  input  logic [DATA_W-1:0]           l2_fill_data,
  input  logic [L2_SLOT_W-1:0]        l2_fill_slot,
  input  logic [FILL_KIND_W-1:0]      l2_fill_kind,
  input  logic                        l2_fill_last,

  input  logic [LEASE_LEN_W-1:0]      cfg_lease_len,
  input  logic [1:0]                  cfg_scope_policy,
  input  logic [EXPIRY_W-1:0]         cfg_lease_now,

  input  logic                        bist_run,
  output logic                        bist_done,
  output logic [BANK_MACROS-1:0]      bist_fail,

  output logic                        busy,
  output logic                        lease_live,

  // Scan is inserted by the layout flow, so these pins have no RTL load
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic                        scan_en,
  input  logic                        test_mode,
  input  logic [BANK_SCAN_CHAINS-1:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [BANK_SCAN_CHAINS-1:0] scan_out
);

  localparam int L2_QUEUE_DEPTH = 2;
  localparam int L2_CAPACITY = L2_QUEUE_DEPTH + 1;

  logic clk;
  logic rst_n;

  // Configuration and lease clock
  logic [LEASE_LEN_W-1:0] lease_len;
  logic [1:0] policy;
  logic [EXPIRY_W-1:0] now;
  logic [EXPIRY_W-1:0] now_seen;
  logic tick;
  logic age_step;
  logic bist_run_q;
  logic even;

  // Input register
  logic in_valid;
  request_t in_request;
  logic in_replay;
  logic [PENDING_INDEX_W-1:0] in_index;
  logic in_illegal;
  logic in_advance;
  logic input_busy;
  logic stop;

  // Pending table
  logic [PENDING_ENTRIES-1:0] pend_match;
  logic pend_insert;
  logic pend_insert_waiting;
  logic pend_insert_resource;
  logic [PENDING_ENTRIES-1:0] pend_insert_match;
  logic [LINE_ADDR_W-1:0] pend_insert_line;
  logic [PENDING_INDEX_W-1:0] pend_free_index;
  logic pend_update;
  logic pend_update_resource;
  logic [PENDING_INDEX_W-1:0] pend_index;
  logic pend_remove;
  logic [L2_SLOT_W-1:0] pend_slot;
  logic replay_valid;
  logic [PENDING_INDEX_W-1:0] replay_index;
  logic replay_take;
  logic [PENDING_INDEX_W:0] pend_count;
  logic [PENDING_ENTRIES-1:0] pend_tail;
  logic resource_wait;
  logic retry;
  logic insert_busy;
  logic pend_read;
  logic [5:0] pend_read_addr;
  logic [PENDING_ROW_W-1:0] pend_rdata;
  logic pend_write;
  logic [5:0] pend_write_addr;
  logic [PENDING_ROW_W-1:0] pend_write_data;

  // Scrubber
  logic scrub_valid;
  logic [SET_W-1:0] scrub_set;
  logic scrub_force;
  logic scrub_advance;
  logic scrub_set_valid;
  logic scrub_result;
  logic scrub_more;
  logic scrub_busy;
  logic flush_start;
  logic flushing;

  // Tag arrays
  logic [WAYS-1:0] tag_ce;
  logic tag_we;
  logic [SET_W-1:0] tag_addr;
  tag_entry_t tag_wdata;
  tag_entry_t [WAYS-1:0] tag_rdata;
  logic tag_write;
  logic [SET_W-1:0] tag_write_set;
  logic [1:0] tag_write_way;
  tag_entry_t tag_write_data;

  // Lookup results
  logic op_push;
  op_t op;
  logic [1:0] op_count;
  logic any_valid;
  logic lookup_busy;

  // Slots
  logic slot_free;
  logic [L2_SLOT_W-1:0] free_slot;
  logic [WAYS-1:0] reserved_ways;
  logic [SET_W-1:0] query_set;
  logic slot_alloc;
  logic slot_alloc_reserve;
  logic [1:0] slot_alloc_way;
  logic [SCOPE_W-1:0] slot_alloc_scope;
  logic fill_write_request;
  logic fill_write_ram;
  logic [7:0] fill_write_addr;
  logic [DATA_W-1:0] fill_write_data;
  logic fill_write_ack;
  logic wake;
  logic [L2_SLOT_W-1:0] wake_slot;
  logic forward_push;
  response_t forward_response;
  logic slots_busy;

  // Data stage
  logic [1:0] ram_ce;
  logic [1:0] ram_we;
  logic [1:0][7:0] ram_addr;
  logic [1:0][DATA_W-1:0] ram_wdata;
  logic [1:0][DATA_W-1:0] ram_rdata;
  logic alu_in_valid;
  logic [OPCODE_W-1:0] alu_in_opcode;
  logic [MASK_W-1:0] alu_in_mask;
  logic [DATA_W-1:0] alu_in_old;
  logic [DATA_W-1:0] alu_in_operand;
  logic alu_out_valid;
  logic [DATA_W-1:0] alu_out_new;
  logic data_busy;

  // Output queues
  logic [2:0] response_count;
  logic data_response_push;
  response_t data_response;
  logic response_push;
  response_t response_in;
  response_t response_out;
  logic [1:0] l2_count;
  logic l2_push;
  l2_message_t l2_message;
  l2_message_t l2_out;

  // BIST
  logic engine_start;
  logic engine_done;
  logic [BANK_MACROS-1:0] engine_fail;
  logic [BANK_MACROS-1:0] mem_sel;
  logic mem_ce;
  logic mem_we;
  logic [7:0] mem_addr;
  logic [DATA_W-1:0] mem_wdata;
  logic clear;
  logic work_idle;

  assign clk = core_clk;
  assign rst_n = core_rst_n;

  // Chains are stitched after placement
  assign scan_out = '0;

  // Register the configuration and the lease clock
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lease_len <= LEASE_LEN_W'(LEASE_LEN_RESET);
      policy <= '0;
      now <= '0;
      now_seen <= '0;
      bist_run_q <= 1'b0;
      even <= 1'b1;
    end else begin
      lease_len <= cfg_lease_len;
      policy <= cfg_scope_policy;
      now <= cfg_lease_now;
      bist_run_q <= bist_run;
      even <= !even;
      if (tick) begin
        now_seen <= now;
      end
    end
  end

  // A changed lease clock counts as one tick, however far it moved
  assign tick = now != now_seen;

  // Age the lines each time the lease clock passes a multiple of the longest grant
  assign age_step = now[$clog2(LEASE_LEN_MAX)] != now_seen[$clog2(LEASE_LEN_MAX)];

  atc_bank_input u_input (
    .clk(clk),
    .rst_n(rst_n),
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
    .stop(stop || bist_run_q || resource_wait),
    .pending_count(pend_count),
    .replay_valid(replay_valid),
    .replay_index(replay_index),
    .replay_take(replay_take),
    .insert_busy(insert_busy),
    .pend_read(pend_read),
    .pend_read_addr(pend_read_addr),
    .pend_rdata(pend_rdata),
    .in_valid(in_valid),
    .in_request(in_request),
    .in_replay(in_replay),
    .in_index(in_index),
    .in_illegal(in_illegal),
    .in_advance(in_advance),
    .busy(input_busy)
  );

  atc_bank_pending u_pending (
    .clk(clk),
    .rst_n(rst_n),
    .clear(clear),
    .lookup_line(in_request.line),
    .match(pend_match),
    .insert(pend_insert),
    .insert_line(pend_insert_line),
    .insert_match(pend_insert_match),
    .insert_waiting(pend_insert_waiting),
    .insert_resource(pend_insert_resource),
    .insert_slot(pend_slot),
    .free_index(pend_free_index),
    .update(pend_update),
    .update_index(pend_index),
    .update_resource(pend_update_resource),
    .update_slot(pend_slot),
    .remove(pend_remove),
    .remove_index(pend_index),
    .wake(wake),
    .wake_slot(wake_slot),
    .retry(retry),
    .replay_valid(replay_valid),
    .replay_index(replay_index),
    .replay_take(replay_take),
    .tail(pend_tail),
    .resource_wait(resource_wait),
    .count(pend_count)
  );

  atc_bank_scrub u_scrub (
    .clk(clk),
    .rst_n(rst_n),
    .tick(tick),
    .flush_start(flush_start),
    .flushing(flushing),
    .scrub_valid(scrub_valid),
    .scrub_set(scrub_set),
    .scrub_force(scrub_force),
    .scrub_advance(scrub_advance),
    .scrub_set_valid(scrub_set_valid),
    .scrub_result(scrub_result),
    .scrub_more(scrub_more),
    .busy(scrub_busy)
  );

  atc_bank_lookup #(
    .RSP_CAPACITY(RSP_FIFO_DEPTH + 1)
  ) u_lookup (
    .clk(clk),
    .rst_n(rst_n),
    .clear(clear),
    .now(now),
    .age_step(age_step),
    .policy(policy),
    .in_valid(in_valid),
    .in_request(in_request),
    .in_replay(in_replay),
    .in_index(in_index),
    .in_illegal(in_illegal),
    .in_match(pend_match),
    .in_advance(in_advance),
    .scrub_valid(scrub_valid),
    .scrub_set(scrub_set),
    .scrub_force(scrub_force),
    .scrub_advance(scrub_advance),
    .scrub_set_valid(scrub_set_valid),
    .scrub_result(scrub_result),
    .scrub_more(scrub_more),
    .tag_ce(tag_ce),
    .tag_we(tag_we),
    .tag_addr(tag_addr),
    .tag_wdata(tag_wdata),
    .tag_rdata(tag_rdata),
    .tag_write(tag_write),
    .tag_write_set(tag_write_set),
    .tag_write_way(tag_write_way),
    .tag_write_data(tag_write_data),
    .op_count(op_count),
    .op_push(op_push),
    .op(op),
    .pend_insert(pend_insert),
    .pend_insert_waiting(pend_insert_waiting),
    .pend_insert_resource(pend_insert_resource),
    .pend_insert_match(pend_insert_match),
    .pend_insert_line(pend_insert_line),
    .pend_free_index(pend_free_index),
    .pend_tail(pend_tail),
    .pend_update(pend_update),
    .pend_update_resource(pend_update_resource),
    .pend_index(pend_index),
    .pend_remove(pend_remove),
    .pend_slot(pend_slot),
    .pend_write(pend_write),
    .pend_write_addr(pend_write_addr),
    .pend_write_data(pend_write_data),
    .insert_busy(insert_busy),
    .retry(retry),
    .response_taken(rsp_valid && rsp_ready),
    .slot_free(slot_free),
    .free_slot(free_slot),
    .reserved_ways(reserved_ways),
    .query_set(query_set),
    .slot_alloc(slot_alloc),
    .slot_alloc_reserve(slot_alloc_reserve),
    .slot_alloc_way(slot_alloc_way),
    .slot_alloc_scope(slot_alloc_scope),
    .any_valid(any_valid),
    .busy(lookup_busy)
  );

  atc_bank_slots u_slots (
    .clk(clk),
    .rst_n(rst_n),
    .even(even),
    .now(now),
    .lease_len(lease_len),
    .alloc(slot_alloc),
    .alloc_reserve(slot_alloc_reserve),
    .alloc_set(op.req.line[SET_W-1:0]),
    .alloc_way(slot_alloc_way),
    .alloc_tag(op.req.line[LINE_ADDR_W-1:SET_W]),
    .alloc_scope(slot_alloc_scope),
    .alloc_request_tag(op.req.tag),
    .alloc_port(op.req.port),
    .slot_free(slot_free),
    .free_slot(free_slot),
    .query_set(query_set),
    .reserved_ways(reserved_ways),
    .l2_fill_valid(l2_fill_valid),
    .l2_fill_ready(l2_fill_ready),
    .l2_fill_data(l2_fill_data),
    .l2_fill_slot(l2_fill_slot),
    .l2_fill_kind(l2_fill_kind),
    .l2_fill_last(l2_fill_last),
    .fill_write_request(fill_write_request),
    .fill_write_ram(fill_write_ram),
    .fill_write_addr(fill_write_addr),
    .fill_write_data(fill_write_data),
    .fill_write_ack(fill_write_ack),
    .tag_write(tag_write),
    .tag_write_set(tag_write_set),
    .tag_write_way(tag_write_way),
    .tag_write_data(tag_write_data),
    .wake(wake),
    .wake_slot(wake_slot),
    .response_push(forward_push),
    .response(forward_response),
    .busy(slots_busy)
  );

  atc_bank_data #(
    .L2_CAPACITY(L2_CAPACITY)
  ) u_datapath (
    .clk(clk),
    .rst_n(rst_n),
    .even(even),
    .op_push(op_push),
    .op(op),
    .op_count(op_count),
    .response_push(data_response_push),
    .response(data_response),
    .l2_count(l2_count),
    .l2_push(l2_push),
    .l2_message(l2_message),
    .fill_write_request(fill_write_request),
    .fill_write_ram(fill_write_ram),
    .fill_write_addr(fill_write_addr),
    .fill_write_data(fill_write_data),
    .fill_write_ack(fill_write_ack),
    .ram_ce(ram_ce),
    .ram_we(ram_we),
    .ram_addr(ram_addr),
    .ram_wdata(ram_wdata),
    .ram_rdata(ram_rdata),
    .alu_in_valid(alu_in_valid),
    .alu_in_opcode(alu_in_opcode),
    .alu_in_mask(alu_in_mask),
    .alu_in_old(alu_in_old),
    .alu_in_operand(alu_in_operand),
    .alu_out_valid(alu_out_valid),
    .alu_out_new(alu_out_new),
    .busy(data_busy)
  );

  atc_alu u_alu (
    .clk(clk),
    .rst_n(rst_n),
    .in_valid(alu_in_valid),
    .in_opcode(alu_in_opcode),
    .in_mask(alu_in_mask),
    .in_old(alu_in_old),
    .in_operand(alu_in_operand),
    .out_valid(alu_out_valid),
    .out_new(alu_out_new)
  );

  // Merge the responses; forwarded results are pushed in even cycles and local ones in odd cycles
  assign response_push = data_response_push || forward_push;
  assign response_in = forward_push ? forward_response : data_response;

  atc_bank_out_queue #(
    .WIDTH($bits(response_t)),
    .DEPTH(RSP_FIFO_DEPTH)
  ) u_response_queue (
    .clk(clk),
    .rst_n(rst_n),
    .push(response_push),
    .push_data(response_in),
    .out_valid(rsp_valid),
    .out_data(response_out),
    .out_ready(rsp_ready),
    .count(response_count)
  );

  assign rsp_data = response_out.data;
  assign rsp_tag = response_out.tag;
  assign rsp_status = response_out.status;
  assign rsp_port = response_out.port;

  atc_bank_out_queue #(
    .WIDTH($bits(l2_message_t)),
    .DEPTH(L2_QUEUE_DEPTH)
  ) u_l2_queue (
    .clk(clk),
    .rst_n(rst_n),
    .push(l2_push),
    .push_data(l2_message),
    .out_valid(l2_req_valid),
    .out_data(l2_out),
    .out_ready(l2_req_ready),
    .count(l2_count)
  );

  assign l2_req_line = l2_out.line;
  assign l2_req_word = l2_out.word;
  assign l2_req_data = l2_out.data;
  assign l2_req_opcode = l2_out.opcode;
  assign l2_req_mask = l2_out.mask;
  assign l2_req_scope = l2_out.scope;
  assign l2_req_slot = l2_out.slot;

  // Tag arrays, one per way
  atc_tag_ram u_tag_ram0 (
    .clk(clk),
    .ce(tag_ce[0]),
    .we(tag_we),
    .addr(tag_addr),
    .wdata(tag_wdata),
    .rdata(tag_rdata[0]),
    .bist_en(mem_sel[0]),
    .bist_ce(mem_ce),
    .bist_we(mem_we),
    .bist_addr(mem_addr),
    .bist_wdata(mem_wdata)
  );

  atc_tag_ram u_tag_ram1 (
    .clk(clk),
    .ce(tag_ce[1]),
    .we(tag_we),
    .addr(tag_addr),
    .wdata(tag_wdata),
    .rdata(tag_rdata[1]),
    .bist_en(mem_sel[1]),
    .bist_ce(mem_ce),
    .bist_we(mem_we),
    .bist_addr(mem_addr),
    .bist_wdata(mem_wdata)
  );

  atc_tag_ram u_tag_ram2 (
    .clk(clk),
    .ce(tag_ce[2]),
    .we(tag_we),
    .addr(tag_addr),
    .wdata(tag_wdata),
    .rdata(tag_rdata[2]),
    .bist_en(mem_sel[2]),
    .bist_ce(mem_ce),
    .bist_we(mem_we),
    .bist_addr(mem_addr),
    .bist_wdata(mem_wdata)
  );

  atc_tag_ram u_tag_ram3 (
    .clk(clk),
    .ce(tag_ce[3]),
    .we(tag_we),
    .addr(tag_addr),
    .wdata(tag_wdata),
    .rdata(tag_rdata[3]),
    .bist_en(mem_sel[3]),
    .bist_ce(mem_ce),
    .bist_we(mem_we),
    .bist_addr(mem_addr),
    .bist_wdata(mem_wdata)
  );

  // Data arrays, words 0 and 1 of a line in the first and words 2 and 3 in the second
  atc_data_ram u_data_ram0 (
    .clk(clk),
    .ce(ram_ce[0]),
    .we(ram_we[0]),
    .addr(ram_addr[0]),
    .wdata(ram_wdata[0]),
    .rdata(ram_rdata[0]),
    .bist_en(mem_sel[4]),
    .bist_ce(mem_ce),
    .bist_we(mem_we),
    .bist_addr(mem_addr),
    .bist_wdata(mem_wdata)
  );

  atc_data_ram u_data_ram1 (
    .clk(clk),
    .ce(ram_ce[1]),
    .we(ram_we[1]),
    .addr(ram_addr[1]),
    .wdata(ram_wdata[1]),
    .rdata(ram_rdata[1]),
    .bist_en(mem_sel[5]),
    .bist_ce(mem_ce),
    .bist_we(mem_we),
    .bist_addr(mem_addr),
    .bist_wdata(mem_wdata)
  );

  atc_pending_ram u_pending_ram (
    .clk(clk),
    .ren(pend_read),
    .raddr(pend_read_addr),
    .rdata(pend_rdata),
    .wen(pend_write),
    .waddr(pend_write_addr),
    .wdata(pend_write_data),
    .bist_en(mem_sel[6]),
    .bist_ce(mem_ce),
    .bist_we(mem_we),
    .bist_addr(mem_addr),
    .bist_wdata(mem_wdata)
  );

  // Memory BIST
  assign work_idle = !input_busy && (pend_count == '0) && !lookup_busy && !data_busy && !slots_busy
                   && (response_count == '0) && (l2_count == '0);

  // A scrub lookup still in flight would move the set pointer under the flush walk
  atc_bank_bist_control u_bist_control (
    .clk(clk),
    .rst_n(rst_n),
    .bist_run(bist_run_q),
    .work_idle(work_idle && !scrub_busy),
    .flushing(flushing),
    .flush_start(flush_start),
    .stop(stop),
    .engine_start(engine_start),
    .engine_done(engine_done),
    .engine_fail(engine_fail),
    .clear(clear),
    .bist_done(bist_done),
    .bist_fail(bist_fail)
  );

  atc_bank_bist u_bist (
    .clk(clk),
    .rst_n(rst_n),
    .start(engine_start),
    .done(engine_done),
    .fail(engine_fail),
    .mem_sel(mem_sel),
    .mem_ce(mem_ce),
    .mem_we(mem_we),
    .mem_addr(mem_addr),
    .mem_wdata(mem_wdata),
    .tag_rdata(tag_rdata),
    .data_rdata(ram_rdata),
    .pend_rdata(pend_rdata)
  );

  // Status for the clock gates
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy <= 1'b0;
      lease_live <= 1'b0;
    end else begin
      busy <= !work_idle || tick || scrub_busy || stop || bist_run_q;
      lease_live <= any_valid;
    end
  end

endmodule
