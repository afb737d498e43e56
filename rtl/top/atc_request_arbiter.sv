// Bank queue admission
module atc_request_arbiter
  import atc_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   block_on,
  input  logic [1:0]             head_valid,
  input  logic [1:0][BANK_W-1:0] head_bank,
  input  logic [1:0]             head1_order,
  input  logic [BANK_W-1:0]      partner_bank,
  input  logic [BANKS-1:0]       room_one,
  input  logic [BANKS-1:0]       room_two,
  output logic [1:0][BANKS-1:0]  accept,
  output logic [1:0]             take
);

  logic [1:0][BANKS-1:0] want;
  logic [BANKS-1:0]      want1;
  logic                  follow;
  logic [BANKS-1:0]      contest;
  logic [BANKS-1:0]      turn;

  // Decode the bank of each port head
  always_comb begin
    for (int port = 0; port < 2; port++) begin
      for (int b = 0; b < BANKS; b++) begin
        want[port][b] = block_on & head_valid[port] & (head_bank[port] == BANK_W'(b));
      end
    end
  end

  // Hold port 1 behind a port 0 request to the same bank that was taken in the same cycle.
  // Once that request is the port 0 head, both may enter together when two entries are free.
  assign follow = (head1_order != 2'd0) & (partner_bank == head_bank[1]);

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      want1[b] = want[1][b] & !(follow & (head1_order[1] | !(want[0][b] & room_two[b])));
    end
  end

  // Admit both when two entries are free, else alternate on the last one
  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      accept[0][b] = want[0][b] & (room_two[b] | (room_one[b] & (!want1[b] | !turn[b])));
      accept[1][b] = want1[b] & (room_two[b] | (room_one[b] & (!want[0][b] | turn[b])));
      contest[b] = want[0][b] & want[1][b] & room_one[b] & !room_two[b];
    end
  end

  assign take[0] = |accept[0];
  assign take[1] = |accept[1];

  // Give the next contest to the port that lost this one, also when port 1 lost by the order rule
  always_ff @(posedge clk) begin
    for (int b = 0; b < BANKS; b++) begin
      if (!rst_n) begin
        turn[b] <= 1'b0;
      end else if (contest[b]) begin
        turn[b] <= accept[0][b];
      end
    end
  end

endmodule
