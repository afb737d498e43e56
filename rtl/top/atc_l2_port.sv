// L2 request port
module atc_l2_port
  import atc_pkg::*;
#(
  parameter int DEPTH = 2,
  parameter int END_COLUMN = 0
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   block_on,
  input  logic                   epoch,
  input  logic                   draining,
  input  logic                   outstanding_zero,
  output logic                   release_sent,
  output logic                   response_sent,
  input  logic [BANKS-1:0]       head_valid,
  input  logic [LINE_ADDR_W-1:0] head_line [BANKS],
  input  logic [WORD_W-1:0]      head_word [BANKS],
  input  logic [DATA_W-1:0]      head_data [BANKS],
  input  logic [L2_OPCODE_W-1:0] head_opcode [BANKS],
  input  logic [MASK_W-1:0]      head_mask [BANKS],
  input  logic [SCOPE_W-1:0]     head_scope [BANKS],
  input  logic [L2_SLOT_W-1:0]   head_slot [BANKS],
  output logic [BANKS-1:0]       grant,
  output logic                   busy,
  output logic                   l2_req_valid,
  input  logic                   l2_req_ready,
  output logic [ADDR_W-1:0]      l2_req_addr,
  output logic [DATA_W-1:0]      l2_req_data,
  output logic [L2_OPCODE_W-1:0] l2_req_opcode,
  output logic [MASK_W-1:0]      l2_req_mask,
  output logic [SCOPE_W-1:0]     l2_req_scope,
  output logic [L2_ID_W-1:0]     l2_req_id
);

  localparam int PLACE_W = LINE_ADDR_W + BANK_W + WORD_W;
  localparam int CHAIN_W = PLACE_W + L2_SLOT_W + DATA_W + L2_OPCODE_W + MASK_W + SCOPE_W;
  localparam int ENTRY_W = PLACE_W + DATA_W + L2_OPCODE_W + MASK_W + SCOPE_W + L2_ID_W;
  localparam int COLUMNS = BANKS / 2;
  localparam int HALF = BANKS / 2;
  localparam int WEST_END = COLUMNS / 2 - 1;

  logic                   room;
  logic [CHAIN_W-1:0]     head_payload [BANKS];
  logic [HALF-1:0]        west_request;
  logic [HALF-1:0]        east_request;
  logic [HALF-1:0]        west_grant;
  logic [HALF-1:0]        east_grant;
  logic                   west_ready;
  logic                   east_ready;
  logic [CHAIN_W-1:0]     west_merged;
  logic [CHAIN_W-1:0]     east_merged;
  logic [1:0]             half_valid;
  logic [CHAIN_W-1:0]     west_head;
  logic [CHAIN_W-1:0]     east_head;
  logic [1:0]             half_grant;
  logic [CHAIN_W-1:0]     selected;
  logic [PLACE_W-1:0]     place;
  logic [BANK_W-1:0]      bank;
  logic [L2_SLOT_W-1:0]   slot;
  logic [DATA_W-1:0]      data;
  logic [L2_OPCODE_W-1:0] opcode;
  logic [MASK_W-1:0]      mask;
  logic [SCOPE_W-1:0]     scope;
  logic                   expects;
  logic                   out_expects;
  logic [L2_ID_W-1:0]     id;
  logic [L2_OPCODE_W-1:0] push_opcode;
  logic [ENTRY_W-1:0]     out_data;
  logic [PLACE_W-1:0]     out_place;

  // Split the columns into a west and an east half, each with its own arbiter and buffer.
  // A bank always passes the same buffers, so its messages stay in order.
  for (genvar k = 0; k < HALF; k++) begin : g_half
    localparam int WEST_BANK = (k % 2) * COLUMNS + k / 2;
    localparam int EAST_BANK = WEST_BANK + COLUMNS / 2;

    assign west_request[k] = head_valid[WEST_BANK];
    assign east_request[k] = head_valid[EAST_BANK];
    assign grant[WEST_BANK] = west_grant[k];
    assign grant[EAST_BANK] = east_grant[k];
  end

  // Grant column heads into each half's buffer while it has room
  atc_round_robin #(
    .N(HALF)
  ) u_west_arbiter (
    .clk(clk),
    .rst_n(rst_n),
    .enable(west_ready),
    .request(west_request),
    .grant(west_grant)
  );

  atc_round_robin #(
    .N(HALF)
  ) u_east_arbiter (
    .clk(clk),
    .rst_n(rst_n),
    .enable(east_ready),
    .request(east_request),
    .grant(east_grant)
  );

  // Select along each half, with the bank number inserted in the address
  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      head_payload[b] = {head_line[b], BANK_W'(b), head_word[b], head_slot[b], head_data[b], head_opcode[b], head_mask[b], head_scope[b]};
    end
  end

  atc_merge_chain #(
    .WIDTH(CHAIN_W),
    .END_COLUMN(END_COLUMN),
    .WEST_END(WEST_END)
  ) u_chain (
    .grant(grant),
    .bank_data(head_payload),
    .merged(east_merged),
    .merged_west(west_merged)
  );

  atc_column_buffer #(
    .WIDTH(CHAIN_W)
  ) u_west_buffer (
    .clk(clk),
    .rst_n(rst_n),
    .in_valid(|west_grant),
    .in_ready(west_ready),
    .in_clocked(1'b1),
    .in_data(west_merged),
    .out_valid(half_valid[0]),
    .out_data(west_head),
    .out_take(half_grant[0])
  );

  atc_column_buffer #(
    .WIDTH(CHAIN_W)
  ) u_east_buffer (
    .clk(clk),
    .rst_n(rst_n),
    .in_valid(|east_grant),
    .in_ready(east_ready),
    .in_clocked(1'b1),
    .in_data(east_merged),
    .out_valid(half_valid[1]),
    .out_data(east_head),
    .out_take(half_grant[1])
  );

  assign busy = |half_valid;

  // Grant a half once the old responses have drained
  atc_round_robin #(
    .N(2)
  ) u_arbiter (
    .clk(clk),
    .rst_n(rst_n),
    .enable(room & !draining),
    .request(half_valid),
    .grant(half_grant)
  );

  assign selected = ({CHAIN_W{half_grant[0]}} & west_head) | ({CHAIN_W{half_grant[1]}} & east_head);

  assign {place, slot, data, opcode, mask, scope} = selected;
  assign bank = place[WORD_W +: BANK_W];

  // Give an id to commands that get a response
  function automatic logic response_expected(input logic [2:0] command);
    return command == L2_ACQ_LEASE || command == L2_ACQ_EXCL || command == L2_UPGRADE || command == L2_ATOMIC;
  endfunction

  assign expects = response_expected(opcode[L2_OPCODE_W-1 -: 3]);
  assign id = expects ? {epoch, bank, slot} : '0;

  // Send RELEASE_ALL once every old response is in, ahead of any bank message.
  // The drain flag is cleared on the free-running clock, so the push waits for a block clock edge.
  assign release_sent = draining & outstanding_zero & room & block_on;
  assign push_opcode = opcode | {L2_RELEASE_ALL & {3{release_sent}}, 5'd0};

  atc_output_fifo #(
    .WIDTH(ENTRY_W),
    .DEPTH(DEPTH)
  ) u_fifo (
    .clk(clk),
    .rst_n(rst_n),
    .push_valid(release_sent | (|half_grant)),
    .push_data({place, data, push_opcode, mask, scope, id}),
    .room(room),
    .out_valid(l2_req_valid),
    .out_data(out_data),
    .out_ready(l2_req_ready)
  );

  assign {out_place, l2_req_data, l2_req_opcode, l2_req_mask, l2_req_scope, l2_req_id} = out_data;
  assign l2_req_addr = {out_place, 4'd0};

  // Report each message sent with a response to come
  assign out_expects = response_expected(l2_req_opcode[L2_OPCODE_W-1 -: 3]);
  assign response_sent = l2_req_valid & l2_req_ready & out_expects;

endmodule
