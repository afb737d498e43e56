// Bank data stage
module atc_bank_data
  import atc_pkg::*;
  import atc_bank_pkg::*;
#(
  parameter int L2_CAPACITY = 3
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 even,

  // Work from the lookup
  input  logic                 op_push,
  input  op_t                  op,
  output logic [1:0]           op_count,

  // Responses
  output logic                 response_push,
  output response_t            response,

  // L2 messages
  input  logic [1:0]           l2_count,
  output logic                 l2_push,
  output l2_message_t          l2_message,

  // Fill data
  input  logic                 fill_write_request,
  input  logic                 fill_write_ram,
  input  logic [7:0]           fill_write_addr,
  input  logic [DATA_W-1:0]    fill_write_data,
  output logic                 fill_write_ack,

  // Data arrays
  output logic [1:0]           ram_ce,
  output logic [1:0]           ram_we,
  output logic [1:0][7:0]      ram_addr,
  output logic [1:0][DATA_W-1:0] ram_wdata,
  input  logic [1:0][DATA_W-1:0] ram_rdata,

  // ALU
  output logic                 alu_in_valid,
  output logic [OPCODE_W-1:0]  alu_in_opcode,
  output logic [MASK_W-1:0]    alu_in_mask,
  output logic [DATA_W-1:0]    alu_in_old,
  output logic [DATA_W-1:0]    alu_in_operand,
  // Only an odd ALU latency needs the result held for the odd write cycle
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic                 alu_out_valid,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [DATA_W-1:0]    alu_out_new,

  output logic                 busy
);

  localparam int WRITE_LEAD = ALU_LATENCY - 1 + (ALU_LATENCY % 2);

  op_t head;
  op_t second;
  logic head_started;

  logic candidate_valid;
  // The candidate's action fields are read from the head instead
  /* verilator lint_off UNUSEDSIGNAL */
  op_t candidate;
  /* verilator lint_on UNUSEDSIGNAL */
  logic head_complete;
  logic issue;
  logic action_active;
  logic action_done;
  logic pop;

  logic read_pending;
  logic read_return;
  logic read_writeback;
  logic read_ram;
  logic [1:0] read_word;
  logic forward;
  logic [DATA_W-1:0] write_value;
  logic [DATA_W-1:0] read_value;

  logic [2:0] wb_reads;
  logic [2:0] wb_pushes;
  logic released;
  logic commanded;
  logic wb_issue;
  logic wb_push;
  logic release_push;
  logic command_push;

  logic write_valid;
  logic write_ram;
  logic [7:0] write_addr;
  logic [1:0] write_delay;
  logic write_due;

  logic [1:0] ram_wsource;
  logic [1:0] ram_ce_next;
  logic [1:0] ram_we_next;
  logic [1:0][7:0] ram_addr_next;
  logic [1:0] ram_wsource_next;

  // Queue head and the next read
  assign head_complete = read_return && !read_writeback;
  assign action_active = (op_count != 2'd0) && (head.kind == KIND_ACTION) && head_started;

  always_comb begin
    candidate_valid = 1'b0;
    candidate = head;
    if (op_count == 2'd0) begin
      candidate_valid = op_push;
      candidate = op;
    end else if (!head_started) begin
      candidate_valid = head.kind != KIND_ACTION;
    end else if (head_complete) begin
      if (op_count == 2'd2) begin
        candidate_valid = second.kind != KIND_ACTION;
        candidate = second;
      end else begin
        candidate_valid = op_push && (op.kind != KIND_ACTION);
        candidate = op;
      end
    end
  end

  // Reads go in even cycles, so the choice is made in the odd cycle before
  always_comb begin
    issue = !even && candidate_valid && (candidate.kind != KIND_ACTION);
    if ((ALU_PASSES > 1) && alu_in_valid) begin
      issue = 1'b0;
    end
    if ((candidate.kind == KIND_HIT) && fill_write_request) begin
      issue = 1'b0;
    end
  end

  // Action steps: write-back reads, then release, then the command
  assign wb_push = read_return && read_writeback;
  assign wb_issue = !even && action_active && head.writeback && (wb_reads != 3'd4)
                  && (int'(l2_count) + int'(wb_push) < L2_CAPACITY);
  assign release_push = action_active && head.retire && !released && (!head.writeback || (wb_pushes == 3'd4))
                      && !wb_push && (int'(l2_count) < L2_CAPACITY);
  assign command_push = action_active && (head.command != 3'd0) && !commanded
                      && (!head.retire || released) && (!head.writeback || (wb_pushes == 3'd4))
                      && !wb_push && (int'(l2_count) < L2_CAPACITY);
  assign action_done = action_active && (!head.writeback || (wb_pushes == 3'd4))
                     && (!head.retire || released) && ((head.command == 3'd0) || commanded);

  assign pop = head_complete || action_done;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wb_reads <= '0;
      wb_pushes <= '0;
      released <= 1'b0;
      commanded <= 1'b0;
    end else if (pop) begin
      wb_reads <= '0;
      wb_pushes <= '0;
      released <= 1'b0;
      commanded <= 1'b0;
    end else begin
      if (wb_issue) begin
        wb_reads <= wb_reads + 1'b1;
      end
      if (wb_push) begin
        wb_pushes <= wb_pushes + 1'b1;
      end
      if (release_push) begin
        released <= 1'b1;
      end
      if (command_push) begin
        commanded <= 1'b1;
      end
    end
  end

  // Operation queue
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      op_count <= '0;
      head_started <= 1'b0;
    end else begin
      op_count <= op_count - 2'(pop) + 2'(op_push);
      if (pop) begin
        head_started <= issue;
      end else if (op_count == 2'd0) begin
        head_started <= issue || (op_push && (op.kind == KIND_ACTION));
      end else if (!head_started) begin
        head_started <= issue || (head.kind == KIND_ACTION);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (pop) begin
      if (op_count == 2'd2) begin
        head <= second;
      end else if (op_push) begin
        head <= op;
      end
    end else if ((op_count == 2'd0) && op_push) begin
      head <= op;
    end
  end

  always_ff @(posedge clk) begin
    if (op_push && (((op_count == 2'd1) && !pop) || (op_count == 2'd2))) begin
      second <= op;
    end
  end

  // Read pipeline
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_pending <= 1'b0;
      read_return <= 1'b0;
    end else begin
      read_pending <= issue || wb_issue;
      read_return <= read_pending;
    end
  end

  always_ff @(posedge clk) begin
    if (issue || wb_issue) begin
      read_writeback <= wb_issue;
      read_ram <= wb_issue ? wb_reads[1] : candidate.req.word[1];
    end
    if (wb_issue) begin
      read_word <= wb_reads[1:0];
    end
  end

  // Write-back of the new word
  assign write_due = write_valid && (write_delay == 2'd1);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_valid <= 1'b0;
      write_delay <= '0;
    end else if (alu_in_valid) begin
      write_valid <= 1'b1;
      write_delay <= 2'(WRITE_LEAD);
    end else if (write_valid) begin
      write_valid <= !write_due;
      write_delay <= write_delay - 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (alu_in_valid) begin
      write_ram <= head.req.word[1];
      write_addr <= {head.req.line[SET_W-1:0], head.way, head.req.word[0]};
    end
  end

  generate
    if (ALU_LATENCY % 2 == 0) begin : g_direct_write
      assign write_value = alu_out_new;
    end else begin : g_held_write
      logic [DATA_W-1:0] held_value;
      always_ff @(posedge clk) begin
        if (alu_out_valid) begin
          held_value <= alu_out_new;
        end
      end
      assign write_value = held_value;
    end
  endgenerate

  assign fill_write_ack = even && fill_write_request && !(write_due && (write_ram == fill_write_ram));

  // Array controls for the next cycle, always from registers
  always_comb begin
    ram_ce_next = '0;
    ram_we_next = '0;
    ram_addr_next = ram_addr;
    ram_wsource_next = ram_wsource;
    if (even) begin
      if (write_due) begin
        ram_ce_next[write_ram] = 1'b1;
        ram_we_next[write_ram] = 1'b1;
        ram_addr_next[write_ram] = write_addr;
        ram_wsource_next[write_ram] = 1'b0;
      end
      if (fill_write_ack) begin
        ram_ce_next[fill_write_ram] = 1'b1;
        ram_we_next[fill_write_ram] = 1'b1;
        ram_addr_next[fill_write_ram] = fill_write_addr;
        ram_wsource_next[fill_write_ram] = 1'b1;
      end
    end else if (wb_issue) begin
      ram_ce_next[wb_reads[1]] = 1'b1;
      ram_addr_next[wb_reads[1]] = {head.req.line[SET_W-1:0], head.way, wb_reads[0]};
    end else if (issue && (candidate.kind == KIND_HIT)) begin
      ram_ce_next[candidate.req.word[1]] = 1'b1;
      ram_addr_next[candidate.req.word[1]] = {candidate.req.line[SET_W-1:0], candidate.way, candidate.req.word[0]};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ram_ce <= '0;
      ram_we <= '0;
    end else begin
      ram_ce <= ram_ce_next;
      ram_we <= ram_we_next;
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < 2; k++) begin
      if (ram_ce_next[k]) begin
        ram_addr[k] <= ram_addr_next[k];
        ram_wsource[k] <= ram_wsource_next[k];
      end
    end
  end

  always_comb begin
    for (int k = 0; k < 2; k++) begin
      ram_wdata[k] = ram_wsource[k] ? fill_write_data : write_value;
    end
  end

  // Forward a word that is written in the cycle its read data returns
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      forward <= 1'b0;
    end else begin
      forward <= read_pending && write_due && (write_ram == read_ram) && (write_addr == ram_addr[read_ram]);
    end
  end

  assign read_value = forward ? write_value : ram_rdata[read_ram];

  // Old word to the response and the ALU
  assign response_push = head_complete;
  assign response = '{
    data: ((head.kind == KIND_ILLEGAL) ? '0 : read_value),
    tag: head.req.tag,
    status: ((head.kind == KIND_ILLEGAL) ? STATUS_ILLEGAL : STATUS_LOCAL),
    port: head.req.port
  };

  assign alu_in_valid = head_complete && (head.kind == KIND_HIT) && (head.req.mask != '0);
  assign alu_in_opcode = head.req.opcode;
  assign alu_in_mask = head.req.mask;
  assign alu_in_old = read_value;
  assign alu_in_operand = head.req.operand;

  // L2 messages
  assign l2_push = wb_push || release_push || command_push;

  always_comb begin
    l2_message = '0;
    l2_message.line = {head.victim_tag, head.req.line[SET_W-1:0]};
    if (wb_push) begin
      l2_message.word = read_word;
      l2_message.data = read_value;
      l2_message.opcode = {L2_WRITEBACK, 5'd0};
      l2_message.mask = 4'hF;
    end else if (release_push) begin
      l2_message.opcode = {L2_RELEASE, 5'd0};
    end else begin
      l2_message.line = head.req.line;
      l2_message.opcode = {head.command, 5'd0};
      l2_message.slot = head.slot;
      if (head.command != L2_ACQ_LEASE) begin
        l2_message.scope = head.req.scope;
      end
      if (head.command == L2_ATOMIC) begin
        l2_message.word = head.req.word;
        l2_message.data = head.req.operand;
        l2_message.opcode = {L2_ATOMIC, head.req.opcode};
        l2_message.mask = head.req.mask;
      end
    end
  end

  assign busy = (op_count != 2'd0) || write_valid || read_pending || read_return;

endmodule
