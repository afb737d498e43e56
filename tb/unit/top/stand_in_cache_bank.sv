// Cache bank stand-in
/* verilator lint_off DECLFILENAME */
/* verilator lint_off UNUSEDSIGNAL */
/* verilator lint_off UNDRIVEN */
module cache_bank
  import atc_pkg::*;
(
  input  logic                   core_clk,
  input  logic                   core_rst_n,
  input  logic                   req_valid,
  output logic                   req_ready,
  input  logic [LINE_ADDR_W-1:0] req_line,
  input  logic [WORD_W-1:0]      req_word,
  input  logic [DATA_W-1:0]      req_operand,
  input  logic [OPCODE_W-1:0]    req_opcode,
  input  logic [MASK_W-1:0]      req_mask,
  input  logic [SCOPE_W-1:0]     req_scope,
  input  logic [REQ_TAG_W-1:0]   req_tag,
  input  logic                   req_port,
  output logic                   rsp_valid,
  input  logic                   rsp_ready,
  output logic [DATA_W-1:0]      rsp_data,
  output logic [REQ_TAG_W-1:0]   rsp_tag,
  output logic [STATUS_W-1:0]    rsp_status,
  output logic                   rsp_port,
  output logic                   l2_req_valid,
  input  logic                   l2_req_ready,
  output logic [LINE_ADDR_W-1:0] l2_req_line,
  output logic [WORD_W-1:0]      l2_req_word,
  output logic [DATA_W-1:0]      l2_req_data,
  output logic [L2_OPCODE_W-1:0] l2_req_opcode,
  output logic [MASK_W-1:0]      l2_req_mask,
  output logic [SCOPE_W-1:0]     l2_req_scope,
  output logic [L2_SLOT_W-1:0]   l2_req_slot,
  input  logic                   l2_fill_valid,
  output logic                   l2_fill_ready,
  input  logic [DATA_W-1:0]      l2_fill_data,
  input  logic [L2_SLOT_W-1:0]   l2_fill_slot,
  input  logic [FILL_KIND_W-1:0] l2_fill_kind,
  input  logic                   l2_fill_last,
  input  logic [LEASE_LEN_W-1:0] cfg_lease_len,
  input  logic [1:0]             cfg_scope_policy,
  input  logic [EXPIRY_W-1:0]    cfg_lease_now,
  input  logic                   bist_run,
  output logic                   bist_done,
  output logic [BANK_MACROS-1:0] bist_fail,
  output logic                   busy,
  output logic                   lease_live,
  input  logic                   scan_en,
  input  logic                   test_mode,
  input  logic [BANK_SCAN_CHAINS-1:0] scan_in,
  output logic [BANK_SCAN_CHAINS-1:0] scan_out
);

  // Block scope answers 3 bank cycles after the request with operand + 1, and opcode 0x1F adds a
  // WRITEBACK. Device scope sends an ATOMIC and system scope an ACQ_LEASE on a free slot, and the
  // response carries the data of the last fill beat.
  localparam logic [OPCODE_W-1:0] WRITEBACK_OPCODE = 5'h1F;

  typedef struct packed {
    logic [DATA_W-1:0]    data;
    logic [REQ_TAG_W-1:0] tag;
    logic [STATUS_W-1:0]  status;
    logic                 port;
    int                   due;
  } response_t;

  typedef struct packed {
    logic [LINE_ADDR_W-1:0] line;
    logic [WORD_W-1:0]      word;
    logic [DATA_W-1:0]      data;
    logic [L2_OPCODE_W-1:0] opcode;
    logic [L2_SLOT_W-1:0]   slot;
  } message_t;

  response_t            response_queue [$];
  message_t             message_queue [$];
  logic [REQ_TAG_W-1:0] slot_tag [L2_SLOTS];
  logic                 slot_port [L2_SLOTS];
  logic [L2_SLOTS-1:0]  slot_busy;
  int                   cycle;

  // Set by the testbench
  int                   ready_pct;
  int                   fill_ready_pct;
  bit                   stall;

  // Input registers, watched by the testbench for arrival order and latency
  logic                 in_valid;
  logic [REQ_TAG_W-1:0] in_tag;
  logic                 in_port;
  logic                 fill_seen;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      response_queue.delete();
      message_queue.delete();
      slot_busy <= '0;
      req_ready <= 1'b0;
      l2_fill_ready <= 1'b0;
      rsp_valid <= 1'b0;
      l2_req_valid <= 1'b0;
      in_valid <= 1'b0;
      fill_seen <= 1'b0;
      cycle <= 0;
      busy <= 1'b0;
      bist_done <= 1'b0;
    end else begin
      automatic logic [L2_SLOTS-1:0] slots = slot_busy;
      automatic int used = 0;
      cycle <= cycle + 1;
      in_valid <= req_valid & req_ready;
      fill_seen <= l2_fill_valid & l2_fill_ready;

      // Retire the transfers of this edge
      if (rsp_valid && rsp_ready) void'(response_queue.pop_front());
      if (l2_req_valid && l2_req_ready) void'(message_queue.pop_front());

      // Answer a forwarded request on its last fill beat
      if (l2_fill_valid && l2_fill_ready && l2_fill_last) begin
        if (!slots[l2_fill_slot]) $fatal(1, "stand-in bank: fill for a free slot");
        response_queue.push_back('{data: l2_fill_data, tag: slot_tag[l2_fill_slot], status: STATUS_W'(1),
                                   port: slot_port[l2_fill_slot], due: cycle + 1});
        slots[l2_fill_slot] = 1'b0;
      end

      // Take a request
      if (req_valid && req_ready) begin
        in_tag <= req_tag;
        in_port <= req_port;
        if (req_scope == 2'd0) begin
          response_queue.push_back('{data: req_operand + 1, tag: req_tag, status: STATUS_W'(0), port: req_port, due: cycle + 3});
          if (req_opcode == WRITEBACK_OPCODE)
            message_queue.push_back('{line: req_line, word: req_word, data: req_operand,
                                      opcode: {L2_WRITEBACK, 5'd0}, slot: '0});
        end else begin
          automatic int free = -1;
          for (int s = L2_SLOTS - 1; s >= 0; s--) if (!slots[s]) free = s;
          if (free < 0) $fatal(1, "stand-in bank: no free slot");
          slots[free] = 1'b1;
          slot_tag[free] <= req_tag;
          slot_port[free] <= req_port;
          message_queue.push_back('{line: req_line, word: req_word, data: req_operand,
                                    opcode: req_scope == 2'd1 ? {L2_ATOMIC, req_opcode} : {L2_ACQ_LEASE, 5'd0},
                                    slot: L2_SLOT_W'(free)});
        end
      end

      slot_busy <= slots;
      for (int s = 0; s < L2_SLOTS; s++) used += int'(slots[s]);

      // Drop both readies in the cycle after a transfer, as a bank does
      req_ready <= !stall && ($urandom_range(99) < ready_pct) && response_queue.size() < 6 && used <= 2
                   && !(req_valid && req_ready);
      l2_fill_ready <= ($urandom_range(99) < fill_ready_pct) && !(l2_fill_valid && l2_fill_ready);

      // Offer the next response and message from registers
      rsp_valid <= response_queue.size() > 0 && response_queue[0].due <= cycle;
      if (response_queue.size() > 0) begin
        rsp_data <= response_queue[0].data;
        rsp_tag <= response_queue[0].tag;
        rsp_status <= response_queue[0].status;
        rsp_port <= response_queue[0].port;
      end
      l2_req_valid <= message_queue.size() > 0;
      if (message_queue.size() > 0) begin
        l2_req_line <= message_queue[0].line;
        l2_req_word <= message_queue[0].word;
        l2_req_data <= message_queue[0].data;
        l2_req_opcode <= message_queue[0].opcode;
        l2_req_slot <= message_queue[0].slot;
      end

      // Report busy one cycle late, as a bank that registers it from its own state does
      busy <= in_valid || response_queue.size() > 0 || message_queue.size() > 0 || slot_busy != '0;
      bist_done <= bist_run;
    end
  end

  assign l2_req_mask = 4'hF;
  assign l2_req_scope = '0;
  assign lease_live = 1'b0;
  assign bist_fail = '0;
  assign scan_out = scan_in;

endmodule
