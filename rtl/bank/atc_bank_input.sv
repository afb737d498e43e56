// Bank input register and replay load
module atc_bank_input
  import atc_pkg::*;
  import atc_bank_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,

  // Request pins
  input  logic                       req_valid,
  output logic                       req_ready,
  input  logic [LINE_ADDR_W-1:0]     req_line,
  input  logic [WORD_W-1:0]          req_word,
  input  logic [DATA_W-1:0]          req_operand,
  input  logic [OPCODE_W-1:0]        req_opcode,
  input  logic [MASK_W-1:0]          req_mask,
  input  logic [SCOPE_W-1:0]         req_scope,
  input  logic [REQ_TAG_W-1:0]       req_tag,
  input  logic                       req_port,

  input  logic                       stop,
  input  logic [PENDING_INDEX_W:0]   pending_count,

  // Replay from the pending table
  input  logic                       replay_valid,
  input  logic [PENDING_INDEX_W-1:0] replay_index,
  output logic                       replay_take,
  input  logic                       insert_busy,
  output logic                       pend_read,
  output logic [5:0]                 pend_read_addr,
  input  logic [PENDING_ROW_W-1:0]   pend_rdata,

  // Input register
  output logic                       in_valid,
  output request_t                   in_request,
  output logic                       in_replay,
  output logic [PENDING_INDEX_W-1:0] in_index,
  output logic                       in_illegal,
  input  logic                       in_advance,

  output logic                       busy
);

  // The count read here misses at most one earlier request, and one more is taken, so the table fills exactly
  localparam int ROOM_LIMIT = PENDING_ENTRIES - 2;

  logic accept;
  logic loading;
  logic [1:0] load_row;
  logic load_capture;
  logic [1:0] capture_row;
  logic load_done;
  logic in_valid_next;
  logic [3:0] operation;
  logic wide;
  logic single_element;

  assign accept = req_valid && req_ready;

  // Start a replay once the register is empty and no request can land in it
  assign replay_take = replay_valid && !loading && !in_valid && !req_ready && !insert_busy;

  assign pend_read = replay_take || (loading && (load_row != 2'd0));
  assign pend_read_addr = replay_take ? {replay_index, 2'd0} : {in_index, load_row};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      loading <= 1'b0;
      load_row <= '0;
      load_capture <= 1'b0;
      capture_row <= '0;
    end else begin
      load_capture <= pend_read;
      if (pend_read) begin
        capture_row <= replay_take ? 2'd0 : load_row;
      end
      if (replay_take) begin
        loading <= 1'b1;
        load_row <= 2'd1;
      end else if (loading && (load_row != 2'd0)) begin
        load_row <= load_row + 1'b1;
      end else if (load_done) begin
        loading <= 1'b0;
      end
    end
  end

  assign load_done = load_capture && (capture_row == 2'd3);

  // Request register
  assign in_valid_next = (in_valid && !in_advance) || accept || load_done;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_valid <= 1'b0;
      in_replay <= 1'b0;
      req_ready <= 1'b0;
    end else begin
      in_valid <= in_valid_next;
      if (accept || replay_take) begin
        in_replay <= replay_take;
      end
      req_ready <= !stop && !replay_valid && !in_valid_next && !replay_take && !(loading && !load_done)
                 && (int'(pending_count) <= ROOM_LIMIT);
    end
  end

  always_ff @(posedge clk) begin
    if (replay_take) begin
      in_index <= replay_index;
    end
  end

  // Rows of a pending entry: operand low, operand high, fields, line
  always_ff @(posedge clk) begin
    if (accept) begin
      in_request <= '{
        line: req_line,
        word: req_word,
        operand: req_operand,
        opcode: req_opcode,
        mask: req_mask,
        scope: req_scope,
        tag: req_tag,
        port: req_port
      };
    end else if (load_capture) begin
      case (capture_row)
        2'd0: in_request.operand[63:0] <= pend_rdata;
        2'd1: in_request.operand[127:64] <= pend_rdata;
        2'd2: begin
          in_request.tag <= pend_rdata[29:14];
          in_request.port <= pend_rdata[13];
          in_request.word <= pend_rdata[12:11];
          in_request.opcode <= pend_rdata[10:6];
          in_request.mask <= pend_rdata[5:2];
          in_request.scope <= pend_rdata[1:0];
        end
        default: in_request.line <= pend_rdata[LINE_ADDR_W-1:0];
      endcase
    end
  end

  // Legality, from the input register
  assign operation = in_request.opcode[3:0];
  assign wide = in_request.opcode[OP_SIZE_BIT];

  assign single_element = (in_request.mask == 4'h1) || (in_request.mask == 4'h2) || (in_request.mask == 4'h4) || (in_request.mask == 4'h8);

  always_comb begin
    in_illegal = 1'b0;
    if (operation > OP_FADD[3:0]) begin
      in_illegal = 1'b1;
    end
    if ((operation == OP_FADD[3:0]) && wide) begin
      in_illegal = 1'b1;
    end
    if (in_request.scope == 2'd3) begin
      in_illegal = 1'b1;
    end
    if (wide && ((in_request.mask[0] != in_request.mask[1]) || (in_request.mask[2] != in_request.mask[3]))) begin
      in_illegal = 1'b1;
    end
    if ((operation == OP_CAS[3:0]) && !wide && !single_element) begin
      in_illegal = 1'b1;
    end
    if ((operation == OP_CAS[3:0]) && wide && (in_request.mask != 4'h3) && (in_request.mask != 4'hC)) begin
      in_illegal = 1'b1;
    end
    if (in_replay) begin
      in_illegal = 1'b0;
    end
  end

  // Count a request taken in this cycle, so the clock stays on for it
  assign busy = in_valid || loading || accept;

endmodule
