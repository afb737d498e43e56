// Block and bank clock gates
module atc_clock_ctrl
  import atc_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic [BANKS-1:0] bank_rst_n,
  input  logic             scan_en,
  input  logic [1:0]       gate_allow,
  input  logic [7:0]       idle_delay,
  input  logic             lease_tick,
  input  logic [BANKS-1:0] lease_live,
  input  logic [BANKS-1:0] bank_active,
  input  logic [BANKS-1:0] bank_offered,
  input  logic [BANKS-1:0] bank_offered_next,
  input  logic             bist_active,
  input  logic             request_waiting,
  input  logic             block_busy,
  input  logic             block_live,
  output logic             block_clk,
  output logic             block_on,
  output logic             block_quiet,
  output logic [BANKS-1:0] bank_clk,
  output logic [BANKS-1:0] bank_on,
  output logic [BANKS-1:0] bank_need
);

  // The busy and live terms reach this gate through two register levels, so an idle reading shows the
  // strip as it was two cycles before. The gate therefore waits for four idle readings in a row at least,
  // which covers work that entered the strip while its terms were on their way here.
  localparam logic [7:0] IDLE_MIN = 8'd4;

  logic       wake;
  logic       activity;
  logic [7:0] idle;
  logic [7:0] idle_next;
  logic [7:0] idle_limit;

  // Open at once for a waiting request or a tick that a bank with live lines must see
  assign wake = request_waiting | (lease_tick & block_live);
  assign activity = wake | block_busy;
  assign idle_next = activity ? 8'd0 : idle + {7'd0, idle != 8'hFF};
  assign idle_limit = (idle_delay > IDLE_MIN) ? idle_delay : IDLE_MIN;
  assign block_quiet = idle_next >= IDLE_MIN;

  // Close the block gate after the idle delay
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      idle <= '0;
      block_on <= 1'b1;
    end else begin
      if (idle_next != idle) begin
        idle <= idle_next;
      end
      block_on <= !gate_allow[0] | bist_active | activity | (idle_next < idle_limit);
    end
  end

  // Gate near the root, then one gate per bank under its column
  atc_clock_gate u_block_gate (
    .clk(clk),
    .enable(block_on),
    .test_enable(scan_en),
    .gated_clk(block_clk)
  );

  for (genvar b = 0; b < BANKS; b++) begin : g_bank_gate
    atc_bank_gate u_bank_gate (
      .clk(clk),
      .block_clk(block_clk),
      .rst_n(bank_rst_n[b]),
      .scan_en(scan_en),
      .force_on(!gate_allow[1] | bist_active),
      .lease_tick(lease_tick),
      .lease_live(lease_live[b]),
      .active(bank_active[b]),
      .offered(bank_offered[b]),
      .offered_next(bank_offered_next[b]),
      .bank_clk(bank_clk[b]),
      .bank_on(bank_on[b]),
      .need(bank_need[b])
    );
  end

endmodule
