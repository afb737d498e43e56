// Block and bank clock gates
module atc_clock_ctrl
  import atc_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic [1:0]       gate_allow,
  input  logic [7:0]       idle_delay,
  input  logic             lease_tick,
  input  logic [BANKS-1:0] lease_live,
  input  logic [BANKS-1:0] bank_active,
  input  logic [BANKS-1:0] bank_offered,
  input  logic [BANKS-1:0] bank_offered_next,
  input  logic             bist_active,
  input  logic             block_busy,
  output logic             block_clk,
  output logic             block_on,
  output logic [BANKS-1:0] bank_clk,
  output logic [BANKS-1:0] bank_on,
  output logic             bank_work
);

  // One cycle more than the bank's own two, because busy arrives here through a column register
  localparam int HOLD_CYCLES = 3;

  logic [1:0]       hold [BANKS];
  logic [BANKS-1:0] hold_start;
  logic [BANKS-1:0] bank_need;
  logic             activity;
  logic [7:0]       idle;
  logic [7:0]       idle_next;

  // Keep a bank clocked after a tick or a transfer until its registered busy can follow
  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      hold_start[b] = (lease_tick & lease_live[b]) | bank_offered[b];
      bank_need[b] = hold_start[b] | (hold[b] > 2'd1) | bank_offered_next[b] | bank_active[b];
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < BANKS; b++) begin
      if (!rst_n) begin
        hold[b] <= '0;
      end else if (hold_start[b]) begin
        hold[b] <= 2'(HOLD_CYCLES);
      end else if (hold[b] != '0) begin
        hold[b] <= hold[b] - 2'd1;
      end
    end
  end

  // Enable the bank gates one cycle ahead of use
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bank_on <= '1;
    end else begin
      bank_on <= bank_need | {BANKS{!gate_allow[1] | bist_active}};
    end
  end

  // Close the block gate after the idle delay
  assign bank_work = |bank_need;
  assign activity = block_busy | bank_work;
  assign idle_next = activity ? 8'd0 : idle + {7'd0, idle != 8'hFF};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      idle <= '0;
      block_on <= 1'b1;
    end else begin
      if (idle_next != idle) begin
        idle <= idle_next;
      end
      block_on <= !gate_allow[0] | bist_active | activity | (idle_next < idle_delay);
    end
  end

  // Gate near the root, then one gate per bank
  atc_clock_gate u_block_gate (
    .clk(clk),
    .enable(block_on),
    .test_enable(scan_en),
    .gated_clk(block_clk)
  );

  for (genvar b = 0; b < BANKS; b++) begin : g_bank_gate
    atc_clock_gate u_gate (
      .clk(block_clk),
      .enable(bank_on[b]),
      .test_enable(scan_en),
      .gated_clk(bank_clk[b])
    );
  end

endmodule
