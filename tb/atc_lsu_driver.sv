// LSU port driver
module atc_lsu_driver
  import atc_pkg::*;
  import atc_ref_pkg::*;
  import atc_tb_pkg::*;
  import atc_scoreboard_pkg::*;
#(
  parameter int PORT = 0
) (
  input logic sample_strobe,
  input logic drive_strobe,
  input logic core_rst_n,

  output logic req_valid,
  input logic req_ready,
  output logic [ADDR_W-1:0] req_addr,
  output logic [DATA_W-1:0] req_operand,
  output logic [OPCODE_W-1:0] req_opcode,
  output logic [MASK_W-1:0] req_mask,
  output logic [SCOPE_W-1:0] req_scope,
  output logic [REQ_TAG_W-1:0] req_tag,

  input logic rsp_valid,
  output logic rsp_ready
);

  lsu_request_t queue[$];
  lsu_request_t staged;
  lsu_request_t current;
  bit have_staged = 0;
  bit offering = 0;
  int gap_left = 0;
  bit taken = 0;
  logic [REQ_TAG_W-2:0] next_tag = '0;

  // Response ready pattern
  int ready_percent = 100;

  // Streaming: a new request is made whenever the queue runs dry
  bit stream = 0;
  int stream_gap = 0;
  logic [ADDR_W-7:0] stream_lines[$];
  int stream_fadd_percent = 25;
  int stream_opcode = -1;

  // Offer counters
  longint taken_total = 0;
  longint last_taken_cycle = -1;

  function automatic void push(lsu_request_t request);
    queue.push_back(request);
  endfunction

  function automatic void send(logic [ADDR_W-1:0] addr, word_t operand, logic [OPCODE_W-1:0] opcode,
                               logic [MASK_W-1:0] mask, logic [SCOPE_W-1:0] scope, int gap = 0);
    lsu_request_t request;
    request.addr = addr;
    request.operand = operand;
    request.opcode = opcode;
    request.mask = mask;
    request.scope = scope;
    request.gap = gap;
    queue.push_back(request);
  endfunction

  function automatic bit idle();
    return queue.size() == 0 && !offering && !have_staged && !stream;
  endfunction

  function automatic void clear();
    queue.delete();
    have_staged = 0;
    stream = 0;
    gap_left = 0;
  endfunction

  // Float between 2^-31 and 2 of either sign
  function automatic logic [31:0] small_float();
    return (random32() & 32'hBFFF_FFFF) | 32'h3000_0000;
  endfunction

  // Mixed block-scope load of the kind the full-load run offers
  function automatic lsu_request_t stream_request();
    lsu_request_t request;
    logic [ADDR_W-7:0] line = stream_lines[random_below(stream_lines.size())];
    int pick = random_below(100);

    request.addr = {line, 2'(random_below(4)), 4'h0};
    request.operand = random_word();
    request.scope = SCOPE_BLOCK;
    request.gap = stream_gap;
    request.mask = 4'hF;
    if (stream_opcode >= 0) begin
      request.opcode = 5'(stream_opcode);
      if (request.opcode == OP_CAS) request.mask = 4'b0001 << random_below(4);
    end else if (pick < stream_fadd_percent) begin
      request.opcode = OP_FADD;
      request.operand = {small_float(), small_float(), small_float(), small_float()};
    end else if (pick < 50) begin
      request.opcode = OP_ADD | 5'(random_below(2) << OP_SIZE_BIT);
    end else if (pick < 60) begin
      request.opcode = OP_XOR;
    end else if (pick < 70) begin
      request.opcode = 5'(random_range(1, 4));
    end else if (pick < 80) begin
      request.opcode = OP_XCHG;
      request.mask = 4'(random32());
    end else if (pick < 90) begin
      request.opcode = OP_CAS;
      request.mask = 4'b0001 << random_below(4);
    end else begin
      request.opcode = OP_OR | 5'(1 << OP_SIZE_BIT);
      request.mask = random_below(2) ? 4'b0011 : 4'b1100;
    end
    return request;
  endfunction

  // Pick a tag that no outstanding request holds
  function automatic logic [REQ_TAG_W-1:0] fresh_tag();
    logic [REQ_TAG_W-1:0] tag;
    do begin
      tag = {1'(PORT), next_tag};
      next_tag++;
    end while (scoreboard.tag_busy(PORT, tag));
    return tag;
  endfunction

  initial begin
    req_valid = 0;
    req_addr = '0;
    req_operand = '0;
    req_opcode = '0;
    req_mask = '0;
    req_scope = '0;
    req_tag = '0;
    rsp_ready = 1;
  end

  always @(sample_strobe) begin
    taken = req_valid && req_ready && core_rst_n;
    if (taken) begin
      taken_total++;
      last_taken_cycle = core_cycle;
    end
  end

  always @(drive_strobe) begin : drive
    bit offer;

    offer = req_valid && !taken;

    // The LSU drops its offer while its own domain is in reset, and offers it again afterwards
    if (!core_rst_n) begin
      if (offer) begin
        staged = current;
        staged.gap = 0;
        have_staged = 1;
        gap_left = 0;
      end
      offer = 0;
    end

    if (!offer && core_rst_n) begin
      if (!have_staged && (queue.size() > 0 || stream)) begin
        staged = (queue.size() > 0) ? queue.pop_front() : stream_request();
        have_staged = 1;
        gap_left = staged.gap;
      end
      if (have_staged) begin
        if (gap_left > 0) begin
          gap_left--;
        end else begin
          if ($isunknown({staged.addr, staged.operand, staged.opcode, staged.mask, staged.scope}))
            fail($sformatf("bench error: port %0d request with unknown fields", PORT));
          current = staged;
          have_staged = 0;
          offer = 1;
          req_addr <= staged.addr;
          req_operand <= staged.operand;
          req_opcode <= staged.opcode;
          req_mask <= staged.mask;
          req_scope <= staged.scope;
          req_tag <= fresh_tag();
        end
      end
    end
    req_valid <= offer;
    offering = offer;

    rsp_ready <= (ready_percent >= 100) ? 1'b1 : chance(ready_percent);
  end

endmodule
