// Control unit of the top
module atc_control
  import atc_pkg::*;
(
  input  logic                   core_clk,
  input  logic                   fabric_clk,
  input  logic                   jtag_tck,
  input  logic                   core_rst_n,
  input  logic                   fabric_rst_n,
  input  logic                   jtag_trst_n,
  input  logic                   test_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic                   scan_en,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic                   ahb_hsel,
  input  logic [11:0]            ahb_haddr,
  input  logic [1:0]             ahb_htrans,
  input  logic                   ahb_hwrite,
  input  logic [2:0]             ahb_hsize,
  input  logic [31:0]            ahb_hwdata,
  input  logic                   ahb_hready,
  output logic [31:0]            ahb_hrdata,
  output logic                   ahb_hreadyout,
  output logic                   ahb_hresp,
  input  logic                   jtag_tms,
  input  logic                   jtag_tdi,
  output logic                   jtag_tdo,
  output logic                   core_rst_root_n,
  output logic                   core_rst_sync_n,
  output logic                   full_reset,
  output logic                   cfg_valid,
  output logic [LEASE_LEN_W-1:0] cfg_lease_len,
  output logic [1:0]             cfg_scope_policy,
  output logic [1:0]             cfg_gate_allow,
  output logic [7:0]             cfg_idle_delay,
  output logic [EXPIRY_W-1:0]    lease_now,
  output logic                   lease_tick,
  output logic                   bist_hold,
  input  logic                   bist_drained,
  output logic                   bist_run,
  input  logic [BANKS-1:0]       bank_bist_done,
  input  logic [BIST_FLAGS-1:0]  bank_bist_fail
);

  logic                   core_rst_n_early;
  logic                   core_rst_n_sync;
  logic                   fabric_rst_n_sync;
  logic                   fabric_rst_n_core;
  logic [LEASE_LEN_W-1:0] lease_len;
  logic [LEASE_DIV_W-1:0] lease_div;
  logic [1:0]             scope_policy;
  logic [1:0]             gate_allow;
  logic [7:0]             idle_delay;
  logic [LEASE_DIV_W-1:0] cfg_lease_div;
  logic                   ahb_bist_start;
  logic                   ahb_bist_outstanding;
  logic                   ahb_bist_busy;
  logic                   ahb_bist_done;
  logic [BIST_FLAGS:0]    ahb_bist_result;
  logic [1:0]             bist_request;
  logic [1:0]             bist_ack;
  logic [BIST_FLAGS-1:0]  bist_fail_flags;
  logic                   bist_fail_any;

  // Synchronize the core and fabric resets.
  // The core synchronizer's third stage is repeated near each group of loads, this unit's own
  // included, so that no single register drives the reset across the die.
  atc_reset_sync #(
    .STAGES(2)
  ) u_core_reset (
    .clk(core_clk),
    .rst_pin_n(core_rst_n),
    .test_mode(test_mode),
    .rst_n(core_rst_n_early)
  );

  atc_reset_stage u_core_reset_local (
    .clk(core_clk),
    .rst_in_n(core_rst_n_early),
    .test_mode(test_mode),
    .rst_n(core_rst_n_sync)
  );

  atc_reset_sync u_fabric_reset (
    .clk(fabric_clk),
    .rst_pin_n(fabric_rst_n),
    .test_mode(test_mode),
    .rst_n(fabric_rst_n_sync)
  );

  // Flag a reset of both core and fabric
  atc_sync u_fabric_reset_core (
    .clk(core_clk),
    .async_in(fabric_rst_n_sync),
    .sync_out(fabric_rst_n_core)
  );

  assign core_rst_root_n = core_rst_n_early;
  assign core_rst_sync_n = core_rst_n_sync;
  assign full_reset = ~core_rst_n_sync & ~fabric_rst_n_core;

  // Registers on the fabric clock
  atc_ahb_slave u_ahb_slave (
    .clk(fabric_clk),
    .rst_n(fabric_rst_n_sync),
    .hsel(ahb_hsel),
    .haddr(ahb_haddr),
    .htrans(ahb_htrans),
    .hwrite(ahb_hwrite),
    .hsize(ahb_hsize),
    .hwdata(ahb_hwdata),
    .hready(ahb_hready),
    .hrdata(ahb_hrdata),
    .hreadyout(ahb_hreadyout),
    .hresp(ahb_hresp),
    .lease_len(lease_len),
    .lease_div(lease_div),
    .scope_policy(scope_policy),
    .gate_allow(gate_allow),
    .idle_delay(idle_delay),
    .bist_start(ahb_bist_start),
    .bist_outstanding(ahb_bist_outstanding),
    .bist_busy(ahb_bist_busy),
    .bist_done(ahb_bist_done),
    .bist_fail(ahb_bist_result[BIST_FLAGS]),
    .bist_flags(ahb_bist_result[BIST_FLAGS-1:0])
  );

  // Carry the configuration to the core clock
  atc_config_sync u_config_sync (
    .fabric_clk(fabric_clk),
    .fabric_rst_n(fabric_rst_n_sync),
    .core_clk(core_clk),
    .core_rst_n(core_rst_n_sync),
    .lease_len(lease_len),
    .lease_div(lease_div),
    .scope_policy(scope_policy),
    .gate_allow(gate_allow),
    .idle_delay(idle_delay),
    .cfg_valid(cfg_valid),
    .cfg_lease_len(cfg_lease_len),
    .cfg_lease_div(cfg_lease_div),
    .cfg_scope_policy(cfg_scope_policy),
    .cfg_gate_allow(cfg_gate_allow),
    .cfg_idle_delay(cfg_idle_delay)
  );

  atc_lease_clock u_lease_clock (
    .clk(core_clk),
    .rst_n(core_rst_n_sync),
    .divisor(cfg_lease_div),
    .now(lease_now),
    .tick(lease_tick)
  );

  // Request BIST from the AHB slave
  atc_fourphase_requester #(
    .WIDTH(BIST_FLAGS + 1)
  ) u_ahb_requester (
    .clk(fabric_clk),
    .rst_n(fabric_rst_n_sync),
    .start(ahb_bist_start),
    .ack_async(bist_ack[0]),
    .busy_async(bist_hold),
    .result_async({bist_fail_any, bist_fail_flags}),
    .request(bist_request[0]),
    .outstanding(ahb_bist_outstanding),
    .busy(ahb_bist_busy),
    .done(ahb_bist_done),
    .result(ahb_bist_result)
  );

  // Request BIST from the TAP
  atc_tap u_tap (
    .tck(jtag_tck),
    .trst_n(jtag_trst_n),
    .tms(jtag_tms),
    .tdi(jtag_tdi),
    .tdo(jtag_tdo),
    .bist_request(bist_request[1]),
    .bist_ack(bist_ack[1]),
    .bist_busy(bist_hold),
    .bist_result({bist_fail_any, bist_fail_flags})
  );

  atc_bist_seq u_bist_seq (
    .clk(core_clk),
    .rst_n(core_rst_n_sync),
    .request_async(bist_request),
    .drained(bist_drained),
    .bank_done(bank_bist_done),
    .bank_fail(bank_bist_fail),
    .ack(bist_ack),
    .hold(bist_hold),
    .run(bist_run),
    .fail_flags(bist_fail_flags),
    .fail_any(bist_fail_any)
  );

endmodule
