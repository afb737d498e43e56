// Configuration transfer to the core clock
module atc_config_sync
  import atc_pkg::*;
(
  input  logic                   fabric_clk,
  input  logic                   fabric_rst_n,
  input  logic                   core_clk,
  input  logic                   core_rst_n,
  input  logic [LEASE_LEN_W-1:0] lease_len,
  input  logic [LEASE_DIV_W-1:0] lease_div,
  input  logic [1:0]             scope_policy,
  input  logic [1:0]             gate_allow,
  input  logic [7:0]             idle_delay,
  output logic                   cfg_valid,
  output logic [LEASE_LEN_W-1:0] cfg_lease_len,
  output logic [LEASE_DIV_W-1:0] cfg_lease_div,
  output logic [1:0]             cfg_scope_policy,
  output logic [1:0]             cfg_gate_allow,
  output logic [7:0]             cfg_idle_delay
);

  localparam int CONFIG_W = LEASE_LEN_W + LEASE_DIV_W + 2 + 2 + 8;

  logic                   request_q;
  logic                   ack_sync;
  logic                   take;
  logic [CONFIG_W-1:0]    snapshot_q;
  logic                   request_sync;
  logic                   ack_q;
  logic                   load;
  logic                   valid_q;
  logic [LEASE_LEN_W-1:0] lease_len_q;
  logic [LEASE_DIV_W-1:0] lease_div_q;
  logic [1:0]             scope_policy_q;
  logic [1:0]             gate_allow_q;
  logic [7:0]             idle_delay_q;

  // Start a new transfer once the previous acknowledge has fallen
  assign take = ~request_q & ~ack_sync;

  always_ff @(posedge fabric_clk) begin
    if (!fabric_rst_n) begin
      request_q <= 1'b0;
    end else if (take) begin
      request_q <= 1'b1;
    end else if (ack_sync) begin
      request_q <= 1'b0;
    end
  end

  // Freeze the snapshot during a fabric reset.
  // The reset drops the request at once, and the core must see it low before the data may change.
  always_ff @(posedge fabric_clk) begin
    if (fabric_rst_n & take) begin
      snapshot_q <= {lease_len, lease_div, scope_policy, gate_allow, idle_delay};
    end
  end

  atc_sync u_request_sync (
    .clk(core_clk),
    .async_in(request_q),
    .sync_out(request_sync)
  );

  // Let the acknowledge follow the request also during a core reset, so that a reset never cuts a handshake short
  always_ff @(posedge core_clk) begin
    ack_q <= request_sync;
  end

  assign load = request_sync & ~ack_q;

  // Load the snapshot once per transfer
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      valid_q <= 1'b0;
      lease_len_q <= LEASE_LEN_W'(LEASE_LEN_RESET);
      lease_div_q <= LEASE_DIV_W'(LEASE_DIV_RESET);
      scope_policy_q <= 2'b00;
      gate_allow_q <= 2'b11;
      idle_delay_q <= 8'(IDLE_DELAY_RESET);
    end else if (load) begin
      valid_q <= 1'b1;
      {lease_len_q, lease_div_q, scope_policy_q, gate_allow_q, idle_delay_q} <= snapshot_q;
    end
  end

  atc_sync u_ack_sync (
    .clk(fabric_clk),
    .async_in(ack_q),
    .sync_out(ack_sync)
  );

  assign cfg_valid = valid_q;
  assign cfg_lease_len = lease_len_q;
  assign cfg_lease_div = lease_div_q;
  assign cfg_scope_policy = scope_policy_q;
  assign cfg_gate_allow = gate_allow_q;
  assign cfg_idle_delay = idle_delay_q;

endmodule
