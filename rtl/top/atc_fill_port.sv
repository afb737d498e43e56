// L2 fill port
module atc_fill_port
  import atc_pkg::*;
(
  input  logic                   clk,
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
  output logic                   forward,
  output logic [BANKS-1:0]       target,
  output logic [DATA_W-1:0]      beat_data,
  output logic [L2_SLOT_W-1:0]   beat_slot,
  output logic [FILL_KIND_W-1:0] beat_kind,
  output logic                   beat_last
);

  localparam int WIDTH = DATA_W + L2_ID_W + FILL_KIND_W + 1;

  logic                   head_valid;
  logic [WIDTH-1:0]       head_data;
  logic                   head_take;
  logic [L2_ID_W-1:0]     head_id;
  logic                   drop;
  logic                   taken_seen;
  logic                   outstanding;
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
  assign {beat_data, head_id, beat_kind, beat_last} = head_data;
  assign beat_slot = head_id[L2_SLOT_W-1:0];

  // Learn of a bank's take through its column register and one more here, so that no wire crosses the strip twice
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      taken_seen <= 1'b0;
    end else begin
      taken_seen <= |bank_taken;
    end
  end

  // Drop beats of another epoch, and every beat while old responses drain
  assign drop = draining | (head_id[L2_ID_W-1] != epoch);

  // Keep one beat at a time between this port and the banks, loaded into its column stage only at a block clock edge
  assign forward = head_valid & !drop & block_on & (!outstanding | taken_seen);
  assign head_take = head_valid & (drop | forward);
  assign pending = head_valid | outstanding;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      outstanding <= 1'b0;
    end else if (forward) begin
      outstanding <= 1'b1;
    end else if (taken_seen) begin
      outstanding <= 1'b0;
    end
  end

  // Address the beat to its bank only
  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      target[b] = head_id[L2_SLOT_W +: BANK_W] == BANK_W'(b);
    end
  end

endmodule
