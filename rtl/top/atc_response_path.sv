// LSU response path
module atc_response_path
  import atc_pkg::*;
#(
  parameter bit PORT = 1'b0,
  parameter int END_COLUMN = 0
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic [BANKS-1:0]     head_valid,
  input  logic [BANKS-1:0]     head_port,
  input  logic [DATA_W-1:0]    head_data [BANKS],
  input  logic [REQ_TAG_W-1:0] head_tag [BANKS],
  input  logic [STATUS_W-1:0]  head_status [BANKS],
  output logic [BANKS-1:0]     grant,
  output logic                 rsp_valid,
  input  logic                 rsp_ready,
  output logic [DATA_W-1:0]    rsp_data,
  output logic [REQ_TAG_W-1:0] rsp_tag,
  output logic [STATUS_W-1:0]  rsp_status
);

  localparam int WIDTH = DATA_W + REQ_TAG_W + STATUS_W;

  logic [BANKS-1:0] request;
  logic             room;
  logic [WIDTH-1:0] head_payload [BANKS];
  logic [WIDTH-1:0] selected;
  logic [WIDTH-1:0] unused_west;
  logic [WIDTH-1:0] out_data;

  // Grant one column head with a response for this port while the FIFO has room
  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      request[b] = head_valid[b] & (head_port[b] == PORT);
    end
  end

  atc_round_robin #(
    .N(BANKS)
  ) u_arbiter (
    .clk(clk),
    .rst_n(rst_n),
    .enable(room),
    .request(request),
    .grant(grant)
  );

  // Select along the strip
  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      head_payload[b] = {head_data[b], head_tag[b], head_status[b]};
    end
  end

  atc_merge_chain #(
    .WIDTH(WIDTH),
    .END_COLUMN(END_COLUMN)
  ) u_chain (
    .grant(grant),
    .bank_data(head_payload),
    .merged(selected),
    .merged_west(unused_west)
  );

  atc_output_fifo #(
    .WIDTH(WIDTH),
    .DEPTH(RSP_FIFO_DEPTH)
  ) u_fifo (
    .clk(clk),
    .rst_n(rst_n),
    .push_valid(|grant),
    .push_data(selected),
    .room(room),
    .out_valid(rsp_valid),
    .out_data(out_data),
    .out_ready(rsp_ready)
  );

  assign {rsp_data, rsp_tag, rsp_status} = out_data;

endmodule
