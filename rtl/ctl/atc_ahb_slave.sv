// AHB-Lite register slave
module atc_ahb_slave
  import atc_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   hsel,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0]            haddr,
  input  logic [1:0]             htrans,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic                   hwrite,
  input  logic [2:0]             hsize,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0]            hwdata,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic                   hready,
  output logic [31:0]            hrdata,
  output logic                   hreadyout,
  output logic                   hresp,
  output logic [LEASE_LEN_W-1:0] lease_len,
  output logic [LEASE_DIV_W-1:0] lease_div,
  output logic [1:0]             scope_policy,
  output logic [1:0]             gate_allow,
  output logic [7:0]             idle_delay,
  output logic                   bist_start,
  input  logic                   bist_outstanding,
  input  logic                   bist_busy,
  input  logic                   bist_done,
  input  logic                   bist_fail,
  input  logic [BIST_FLAGS-1:0]  bist_flags
);

  logic                   accept;
  logic                   size_error;
  logic                   write_q;
  logic [11:2]            addr_q;
  logic                   hreadyout_q;
  logic                   hresp_q;
  logic                   error_first_q;
  logic                   write_lease_len;
  logic                   write_lease_div;
  logic                   write_scope_policy;
  logic                   write_power_ctrl;
  logic [LEASE_LEN_W-1:0] lease_len_written;
  logic [LEASE_DIV_W-1:0] lease_div_written;
  logic [LEASE_LEN_W-1:0] lease_len_q;
  logic [LEASE_DIV_W-1:0] lease_div_q;
  logic [1:0]             scope_policy_q;
  logic [1:0]             gate_allow_q;
  logic [7:0]             idle_delay_q;
  logic [31:0]            read_data;

  // Decode the address phase
  assign accept = hsel & hready & htrans[1];
  assign size_error = hsize != 3'd2;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_q <= 1'b0;
    end else begin
      write_q <= accept & hwrite & ~size_error;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      addr_q <= '0;
    end else if (accept) begin
      addr_q <= haddr[11:2];
    end
  end

  // Answer a wrong size with ERROR, holding the bus in the first of its two cycles
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hreadyout_q <= 1'b0;
      hresp_q <= 1'b0;
      error_first_q <= 1'b0;
    end else begin
      hreadyout_q <= ~(accept & size_error);
      hresp_q <= (accept & size_error) | error_first_q;
      error_first_q <= accept & size_error;
    end
  end

  // Select the register written in the data phase
  assign write_lease_len = write_q & (addr_q == REG_LEASE_LEN[11:2]);
  assign write_lease_div = write_q & (addr_q == REG_LEASE_DIV[11:2]);
  assign write_scope_policy = write_q & (addr_q == REG_SCOPE_POLICY[11:2]);
  assign write_power_ctrl = write_q & (addr_q == REG_POWER_CTRL[11:2]);
  assign bist_start = write_q & (addr_q == REG_BIST_CTRL[11:2]) & hwdata[0];

  // Clamp the lease length to 1 to 64 and the divisor to at least 64
  always_comb begin
    lease_len_written = hwdata[LEASE_LEN_W-1:0];
    if (hwdata[LEASE_LEN_W-1:0] == '0) begin
      lease_len_written = LEASE_LEN_W'(1);
    end else if (hwdata[LEASE_LEN_W-1:0] > LEASE_LEN_W'(LEASE_LEN_MAX)) begin
      lease_len_written = LEASE_LEN_W'(LEASE_LEN_MAX);
    end
  end

  always_comb begin
    lease_div_written = hwdata[LEASE_DIV_W-1:0];
    if (hwdata[LEASE_DIV_W-1:0] < LEASE_DIV_W'(LEASE_DIV_MIN)) begin
      lease_div_written = LEASE_DIV_W'(LEASE_DIV_MIN);
    end
  end

  // Write the configuration registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lease_len_q <= LEASE_LEN_W'(LEASE_LEN_RESET);
    end else if (write_lease_len) begin
      lease_len_q <= lease_len_written;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lease_div_q <= LEASE_DIV_W'(LEASE_DIV_RESET);
    end else if (write_lease_div) begin
      lease_div_q <= lease_div_written;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      scope_policy_q <= 2'b00;
    end else if (write_scope_policy) begin
      scope_policy_q <= hwdata[1:0];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      gate_allow_q <= 2'b11;
      idle_delay_q <= 8'(IDLE_DELAY_RESET);
    end else if (write_power_ctrl) begin
      gate_allow_q <= hwdata[1:0];
      idle_delay_q <= hwdata[15:8];
    end
  end

  // Read the register of the data phase
  always_comb begin
    read_data = '0;
    case (addr_q)
      REG_ID[11:2]: read_data = BLOCK_ID;
      REG_LEASE_LEN[11:2]: read_data[LEASE_LEN_W-1:0] = lease_len_q;
      REG_LEASE_DIV[11:2]: read_data[LEASE_DIV_W-1:0] = lease_div_q;
      REG_SCOPE_POLICY[11:2]: read_data[1:0] = scope_policy_q;
      REG_POWER_CTRL[11:2]: read_data = {16'd0, idle_delay_q, 6'd0, gate_allow_q};
      REG_BIST_CTRL[11:2]: read_data[0] = bist_outstanding;
      REG_BIST_STATUS[11:2]: read_data[2:0] = {bist_fail, bist_done, bist_busy};
      REG_BIST_FAIL_LO[11:2]: read_data = bist_flags[31:0];
      REG_BIST_FAIL_HI[11:2]: read_data[BIST_FLAGS-33:0] = bist_flags[BIST_FLAGS-1:32];
      default: read_data = '0;
    endcase
  end

  assign hrdata = read_data;
  assign hreadyout = hreadyout_q;
  assign hresp = hresp_q;
  assign lease_len = lease_len_q;
  assign lease_div = lease_div_q;
  assign scope_policy = scope_policy_q;
  assign gate_allow = gate_allow_q;
  assign idle_delay = idle_delay_q;

endmodule
