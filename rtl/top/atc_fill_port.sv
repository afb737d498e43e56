// L2 fill port
module atc_fill_port
  import atc_pkg::*;
(
  input  logic                   clk,
  input  logic                   block_clk,
  input  logic                   rst_n,
  input  logic                   block_on,
  input  logic                   epoch,
  input  logic                   draining,
  input  logic                   l2_fill_valid,
  output logic                   l2_fill_ready,
  input  logic [DATA_W-1:0]      l2_fill_data,
  input  logic [L2_ID_W-1:0]     l2_fill_id,
  input  logic [FILL_KIND_W-1:0] l2_fill_kind,
  input  logic                   l2_fill_last,
  output logic                   fill_last_taken,
  output logic                   pending,
  input  logic [BANKS-1:0]       bank_taken,
  output logic [BANKS-1:0]       bank_valid,
  output logic [BANKS-1:0]       bank_valid_next,
  output logic [DATA_W-1:0]      bank_data,
  output logic [L2_SLOT_W-1:0]   bank_slot,
  output logic [FILL_KIND_W-1:0] bank_kind,
  output logic                   bank_last
);

  localparam int WIDTH = DATA_W + L2_ID_W + FILL_KIND_W + 1;

  logic                   head_valid;
  logic [WIDTH-1:0]       head_data;
  logic                   head_take;
  logic [DATA_W-1:0]      head_beat;
  logic [L2_ID_W-1:0]     head_id;
  logic [FILL_KIND_W-1:0] head_kind;
  logic                   head_last;
  logic                   drop;
  logic                   taken;
  logic                   forward;
  logic [BANKS-1:0]       target;
  logic [1:0]             unused_count;
  logic [1:0]             unused_order;
  logic [WIDTH-1:0]       unused_newest;

  // Register the pins
  atc_input_skid #(
    .WIDTH(WIDTH)
  ) u_skid (
    .clk(clk),
    .rst_n(rst_n),
    .open(1'b1),
    .in_valid(l2_fill_valid),
    .in_ready(l2_fill_ready),
    .in_data({l2_fill_data, l2_fill_id, l2_fill_kind, l2_fill_last}),
    .in_order(2'd0),
    .order_step(1'b0),
    .count_next(unused_count),
    .head_valid(head_valid),
    .head_data(head_data),
    .head_order(unused_order),
    .newest_data(unused_newest),
    .head_take(head_take)
  );

  assign fill_last_taken = l2_fill_valid & l2_fill_ready & l2_fill_last;
  assign {head_beat, head_id, head_kind, head_last} = head_data;

  // Drop beats of another epoch, and every beat while old responses drain
  assign drop = draining | (head_id[L2_ID_W-1] != epoch);
  // A bank takes the offered beat one cycle before this port sees it, and its ready is low in between
  assign taken = |bank_taken;
  assign forward = head_valid & !drop & block_on & (!(|bank_valid) | taken);
  assign head_take = head_valid & (drop | forward);
  assign pending = head_valid | (|bank_valid);

  // Offer the beat to its bank only
  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      target[b] = head_id[L2_SLOT_W +: BANK_W] == BANK_W'(b);
    end
  end

  assign bank_valid_next = forward ? target : (taken ? '0 : bank_valid);

  always_ff @(posedge block_clk) begin
    if (!rst_n) begin
      bank_valid <= '0;
    end else if (forward | taken) begin
      bank_valid <= bank_valid_next;
    end
  end

  always_ff @(posedge block_clk) begin
    if (forward) begin
      bank_data <= head_beat;
      bank_slot <= head_id[L2_SLOT_W-1:0];
      bank_kind <= head_kind;
      bank_last <= head_last;
    end
  end

endmodule
