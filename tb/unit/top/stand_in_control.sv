// Control stand-in
/* verilator lint_off DECLFILENAME */
/* verilator lint_off UNUSEDSIGNAL */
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
  input  logic                   scan_en,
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

  logic [2:0] core_sync;
  logic [2:0] fabric_sync;
  logic [5:0] divider;

  // Synchronize the resets, with the root two stages deep as in the real unit
  always_ff @(posedge core_clk) core_sync <= {core_sync[1:0], core_rst_n};
  always_ff @(posedge core_clk) fabric_sync <= {fabric_sync[1:0], fabric_rst_n};

  assign core_rst_root_n = test_mode ? core_rst_n : core_sync[1];
  assign core_rst_sync_n = test_mode ? core_rst_n : core_sync[2];
  assign full_reset = !core_rst_sync_n & !fabric_sync[2];

  // Tick the lease clock every 64 cycles
  always_ff @(posedge core_clk) begin
    if (!core_rst_sync_n) begin
      divider <= '0;
      lease_now <= '0;
      lease_tick <= 1'b0;
      cfg_valid <= 1'b0;
      bist_run <= 1'b0;
    end else begin
      divider <= divider + 1'b1;
      lease_tick <= divider == 6'd63;
      if (divider == 6'd63) lease_now <= lease_now + 1'b1;
      cfg_valid <= ahb_hsel;
      bist_run <= bist_hold & (bist_run | bist_drained);
    end
  end

  // Take the settings straight from the AHB pins
  assign bist_hold = ahb_hwrite;
  assign cfg_gate_allow = ahb_hwdata[1:0];
  assign cfg_idle_delay = ahb_hwdata[15:8];
  assign cfg_lease_len = LEASE_LEN_W'(LEASE_LEN_RESET);
  assign cfg_scope_policy = 2'd0;
  assign ahb_hrdata = '0;
  assign ahb_hreadyout = 1'b1;
  assign ahb_hresp = 1'b0;
  assign jtag_tdo = 1'b0;

endmodule
