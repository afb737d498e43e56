// Control unit testbench
`timescale 1ps / 1ps
module tb_control;
  import atc_pkg::*;

  localparam int CORE_PERIOD = 1176;
  localparam int FABRIC_PERIOD = 2500;
  localparam int TCK_PERIOD = 20000;
  localparam int CONFIG_LIMIT = 40 * CORE_PERIOD + 10 * FABRIC_PERIOD;
  localparam int BANK_RUN_CYCLES = 400;
  localparam int DRAIN_CYCLES = 20;

  logic core_clk = 1'b0;
  logic fabric_clk = 1'b0;
  logic jtag_tck = 1'b0;
  logic core_rst_n = 1'b0;
  logic fabric_rst_n = 1'b0;
  logic jtag_trst_n = 1'b0;

  // Start the clocks at unrelated phases
  initial begin
    #377;
    forever #(FABRIC_PERIOD / 2) fabric_clk = ~fabric_clk;
  end

  initial begin
    #(CORE_PERIOD / 2);
    forever #(CORE_PERIOD / 2) core_clk = ~core_clk;
  end

  initial begin
    #5123;
    forever #(TCK_PERIOD / 2) jtag_tck = ~jtag_tck;
  end

  logic                  ahb_hsel = 1'b0;
  logic [11:0]           ahb_haddr = '0;
  logic [1:0]            ahb_htrans = 2'b00;
  logic                  ahb_hwrite = 1'b0;
  logic [2:0]            ahb_hsize = 3'd2;
  logic [31:0]           ahb_hwdata = '0;
  logic [31:0]           ahb_hrdata;
  logic                  ahb_hreadyout;
  logic                  ahb_hresp;
  logic                  jtag_tms = 1'b1;
  logic                  jtag_tdi = 1'b0;
  logic                  jtag_tdo;
  logic                  core_rst_root_n;
  logic                  core_rst_sync_n;
  logic                  full_reset;
  logic                  cfg_valid;
  logic [6:0]            cfg_lease_len;
  logic [1:0]            cfg_scope_policy;
  logic [1:0]            cfg_gate_allow;
  logic [7:0]            cfg_idle_delay;
  logic [7:0]            lease_now;
  logic                  lease_tick;
  logic                  bist_hold;
  logic                  bist_drained = 1'b0;
  logic                  bist_run;
  logic [BANKS-1:0]      bank_bist_done = '0;
  logic [BIST_FLAGS-1:0] bank_bist_fail = '0;

  atc_control u_dut (
    .core_clk(core_clk),
    .fabric_clk(fabric_clk),
    .jtag_tck(jtag_tck),
    .core_rst_n(core_rst_n),
    .fabric_rst_n(fabric_rst_n),
    .jtag_trst_n(jtag_trst_n),
    .test_mode(1'b0),
    .scan_en(1'b0),
    .ahb_hsel(ahb_hsel),
    .ahb_haddr(ahb_haddr),
    .ahb_htrans(ahb_htrans),
    .ahb_hwrite(ahb_hwrite),
    .ahb_hsize(ahb_hsize),
    .ahb_hwdata(ahb_hwdata),
    .ahb_hready(ahb_hreadyout),
    .ahb_hrdata(ahb_hrdata),
    .ahb_hreadyout(ahb_hreadyout),
    .ahb_hresp(ahb_hresp),
    .jtag_tms(jtag_tms),
    .jtag_tdi(jtag_tdi),
    .jtag_tdo(jtag_tdo),
    .core_rst_root_n(core_rst_root_n),
    .core_rst_sync_n(core_rst_sync_n),
    .full_reset(full_reset),
    .cfg_valid(cfg_valid),
    .cfg_lease_len(cfg_lease_len),
    .cfg_scope_policy(cfg_scope_policy),
    .cfg_gate_allow(cfg_gate_allow),
    .cfg_idle_delay(cfg_idle_delay),
    .lease_now(lease_now),
    .lease_tick(lease_tick),
    .bist_hold(bist_hold),
    .bist_drained(bist_drained),
    .bist_run(bist_run),
    .bank_bist_done(bank_bist_done),
    .bank_bist_fail(bank_bist_fail)
  );

  int passed = 0;
  int failed = 0;

  task automatic check(input bit condition, input string name);
    if (condition) begin
      passed++;
    end else begin
      failed++;
      $display("FAIL  %s (at %0t ps)", name, $time);
    end
  endtask

  // Model the drain and the banks, which raise done one after another
  logic [BIST_FLAGS-1:0] fail_pattern = '0;
  int hold_cycles = 0;
  int run_cycles = 0;
  int runs = 0;
  int run_without_drain = 0;
  logic run_last = 1'b0;

  always @(posedge core_clk) begin
    hold_cycles <= bist_hold ? hold_cycles + 1 : 0;
    bist_drained <= bist_hold && hold_cycles >= DRAIN_CYCLES;
    run_cycles <= bist_run ? run_cycles + 1 : 0;
    run_last <= bist_run;
    if (bist_run && !run_last) begin
      runs <= runs + 1;
      if (!bist_drained || !bist_hold) begin
        run_without_drain <= run_without_drain + 1;
      end
    end
    for (int b = 0; b < BANKS; b++) begin
      if (bist_run && run_cycles >= BANK_RUN_CYCLES + 5 * b) begin
        bank_bist_done[b] <= 1'b1;
        bank_bist_fail[7 * b +: 7] <= fail_pattern[7 * b +: 7];
      end else if (!bist_run && bank_bist_done[b] && ($urandom % 4 != 0)) begin
        bank_bist_fail[7 * b +: 7] <= fail_pattern[7 * b +: 7];
      end else begin
        bank_bist_done[b] <= 1'b0;
        bank_bist_fail[7 * b +: 7] <= 7'($urandom);
      end
    end
  end

  // Count the acknowledges each requester takes
  int ahb_arrivals = 0;
  int tap_arrivals = 0;

  always @(posedge fabric_clk) begin
    if (u_dut.u_ahb_requester.arrive) begin
      ahb_arrivals <= ahb_arrivals + 1;
    end
  end

  always @(posedge jtag_tck) begin
    if (u_dut.u_tap.u_requester.arrive) begin
      tap_arrivals <= tap_arrivals + 1;
    end
  end

  // Run one AHB transfer and record its response cycle by cycle
  logic [31:0] read_data;
  bit          transfer_error;
  int          data_cycles;
  bit          first_ready;
  bit          first_resp;

  task automatic ahb_access(input bit write, input logic [11:0] addr, input logic [31:0] wdata, input logic [2:0] size);
    @(posedge fabric_clk);
    #100;
    ahb_hsel = 1'b1;
    ahb_haddr = addr;
    ahb_htrans = 2'b10;
    ahb_hwrite = write;
    ahb_hsize = size;
    forever begin
      @(negedge fabric_clk);
      if (ahb_hreadyout) begin
        break;
      end
    end
    @(posedge fabric_clk);
    #100;
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    ahb_hwdata = write ? wdata : 32'h0;
    transfer_error = 1'b0;
    data_cycles = 0;
    forever begin
      @(negedge fabric_clk);
      data_cycles++;
      if (data_cycles == 1) begin
        first_ready = ahb_hreadyout;
        first_resp = ahb_hresp;
      end
      transfer_error |= ahb_hresp;
      if (ahb_hreadyout) begin
        break;
      end
    end
    read_data = ahb_hrdata;
    @(posedge fabric_clk);
  endtask

  task automatic ahb_write(input logic [11:0] addr, input logic [31:0] wdata);
    ahb_access(1'b1, addr, wdata, 3'd2);
  endtask

  task automatic ahb_expect(input logic [11:0] addr, input logic [31:0] expected, input string name);
    ahb_access(1'b0, addr, 32'h0, 3'd2);
    check(read_data === expected && !transfer_error, name);
    if (read_data !== expected) begin
      $display("      read 0x%08h, expected 0x%08h", read_data, expected);
    end
  endtask

  // Drive TMS and TDI on the falling edge and take TDO on the rising edge
  task automatic jtag_step(input bit tms, input bit tdi, output bit tdo);
    @(negedge jtag_tck);
    jtag_tms = tms;
    jtag_tdi = tdi;
    @(posedge jtag_tck);
    tdo = jtag_tdo;
  endtask

  task automatic jtag_reset_by_tms();
    bit unused_tdo;
    for (int i = 0; i < 5; i++) begin
      jtag_step(1'b1, 1'b0, unused_tdo);
    end
    jtag_step(1'b0, 1'b0, unused_tdo);
  endtask

  task automatic jtag_shift_ir(input logic [3:0] code, output logic [3:0] captured);
    bit tdo;
    jtag_step(1'b1, 1'b0, tdo);
    jtag_step(1'b1, 1'b0, tdo);
    jtag_step(1'b0, 1'b0, tdo);
    jtag_step(1'b0, 1'b0, tdo);
    for (int i = 0; i < 4; i++) begin
      jtag_step(i == 3, code[i], tdo);
      captured[i] = tdo;
    end
    jtag_step(1'b1, 1'b0, tdo);
    jtag_step(1'b0, 1'b0, tdo);
  endtask

  task automatic jtag_shift_dr(input int length, input logic [63:0] data_in, output logic [63:0] data_out);
    bit tdo;
    data_out = '0;
    jtag_step(1'b1, 1'b0, tdo);
    jtag_step(1'b0, 1'b0, tdo);
    jtag_step(1'b0, 1'b0, tdo);
    for (int i = 0; i < length; i++) begin
      jtag_step(i == length - 1, data_in[i], tdo);
      data_out[i] = tdo;
    end
    jtag_step(1'b1, 1'b0, tdo);
    jtag_step(1'b0, 1'b0, tdo);
  endtask

  task automatic tap_start();
    logic [3:0]  ir;
    logic [63:0] dr;
    jtag_shift_ir(JTAG_BIST_START_IR, ir);
    jtag_shift_dr(1, 64'h1, dr);
  endtask

  logic [63:0] tap_status;

  task automatic tap_read_status();
    logic [3:0] ir;
    jtag_shift_ir(JTAG_BIST_STATUS_IR, ir);
    jtag_shift_dr(JTAG_STATUS_W, 64'h0, tap_status);
  endtask

  task automatic wait_core(input int cycles);
    repeat (cycles) @(posedge core_clk);
  endtask

  task automatic wait_bist_idle();
    int guard;
    guard = 0;
    repeat (2) @(posedge fabric_clk);
    while ((bist_hold || u_dut.u_ahb_requester.outstanding || u_dut.u_tap.u_requester.outstanding) && guard < 20000) begin
      @(posedge core_clk);
      guard++;
    end
    wait_core(200);
  endtask

  // Measure the configuration delay of one LEASE_LEN write
  int config_worst = 0;

  task automatic config_write(input logic [6:0] value);
    longint written;
    longint elapsed;
    ahb_write(REG_LEASE_LEN, {25'd0, value});
    written = $time - FABRIC_PERIOD;
    while (cfg_lease_len !== value && $time - written < 4 * CONFIG_LIMIT) begin
      @(posedge core_clk);
    end
    elapsed = $time - written;
    if (elapsed > config_worst) begin
      config_worst = int'(elapsed);
    end
    check(cfg_lease_len === value && elapsed <= CONFIG_LIMIT, $sformatf("configuration of %0d arrives in %0d ps", value, elapsed));
  endtask

  task automatic pulse_reset(input int which);
    case (which)
      0: begin
        core_rst_n = 1'b0;
        wait_core(6);
        core_rst_n = 1'b1;
      end
      1: begin
        fabric_rst_n = 1'b0;
        repeat (6) @(posedge fabric_clk);
        fabric_rst_n = 1'b1;
      end
      default: begin
        jtag_trst_n = 1'b0;
        repeat (6) @(posedge jtag_tck);
        jtag_trst_n = 1'b1;
      end
    endcase
  endtask

  // Run the cases in order
  logic [3:0]  ir_captured;
  logic [63:0] dr_out;
  int          runs_before;
  int          ahb_before;
  int          tap_before;
  longint      tick_time;
  logic [7:0]  now_before;
  bit          saw_ready_in_reset;
  logic [BIST_FLAGS-1:0] expected_flags;

  initial begin
    $display("reset of every domain");
    saw_ready_in_reset = 1'b0;
    fork
      begin
        repeat (8) @(posedge jtag_tck);
      end
      begin
        repeat (4) @(posedge fabric_clk);
        repeat (36) begin
          @(negedge fabric_clk);
          saw_ready_in_reset |= (ahb_hreadyout === 1'b1);
        end
      end
    join
    check(!saw_ready_in_reset, "hreadyout low during the fabric reset");
    check(full_reset === 1'b1, "full reset while both core and fabric are in reset");
    core_rst_n = 1'b1;
    fabric_rst_n = 1'b1;
    jtag_trst_n = 1'b1;
    wait_core(4);
    check(!cfg_valid, "configuration not valid straight after reset");
    wait_core(60);
    check(cfg_valid === 1'b1, "configuration valid after the first transfer");
    check(full_reset === 1'b0, "full reset released");
    check(cfg_lease_len == 7'd16 && cfg_scope_policy == 2'd0 && cfg_gate_allow == 2'b11 && cfg_idle_delay == 8'd8, "core configuration at reset values");
    check(!$isunknown({core_rst_sync_n, full_reset, cfg_valid, cfg_lease_len, cfg_scope_policy, cfg_gate_allow, cfg_idle_delay}), "no unknown configuration output after reset");
    check(!$isunknown({lease_now, lease_tick, bist_hold, bist_run, ahb_hreadyout, ahb_hresp, ahb_hrdata, jtag_tdo}), "no unknown control output after reset");

    $display("register reads and writes");
    ahb_expect(REG_ID, BLOCK_ID, "ID");
    ahb_expect(REG_LEASE_LEN, 32'd16, "LEASE_LEN reset");
    ahb_expect(REG_LEASE_DIV, 32'd1024, "LEASE_DIV reset");
    ahb_expect(REG_SCOPE_POLICY, 32'd0, "SCOPE_POLICY reset");
    ahb_expect(REG_POWER_CTRL, 32'h0803, "POWER_CTRL reset");
    ahb_expect(REG_BIST_CTRL, 32'd0, "BIST_CTRL reset");
    ahb_expect(REG_BIST_STATUS, 32'd0, "BIST_STATUS reset");
    ahb_expect(REG_BIST_FAIL_LO, 32'd0, "BIST_FAIL_LO reset");
    ahb_expect(REG_BIST_FAIL_HI, 32'd0, "BIST_FAIL_HI reset");
    ahb_write(REG_LEASE_LEN, 32'd0);
    ahb_expect(REG_LEASE_LEN, 32'd1, "LEASE_LEN write of 0 stores 1");
    ahb_write(REG_LEASE_LEN, 32'd65);
    ahb_expect(REG_LEASE_LEN, 32'd64, "LEASE_LEN write of 65 stores 64");
    ahb_write(REG_LEASE_LEN, 32'd64);
    ahb_expect(REG_LEASE_LEN, 32'd64, "LEASE_LEN write of 64");
    ahb_write(REG_LEASE_LEN, 32'd33);
    ahb_expect(REG_LEASE_LEN, 32'd33, "LEASE_LEN write of 33");
    ahb_write(REG_LEASE_DIV, 32'd63);
    ahb_expect(REG_LEASE_DIV, 32'd64, "LEASE_DIV write of 63 stores 64");
    ahb_write(REG_LEASE_DIV, 32'd0);
    ahb_expect(REG_LEASE_DIV, 32'd64, "LEASE_DIV write of 0 stores 64");
    ahb_write(REG_LEASE_DIV, 32'hFFFF);
    ahb_expect(REG_LEASE_DIV, 32'hFFFF, "LEASE_DIV write of 0xFFFF");
    ahb_write(REG_LEASE_DIV, 32'd2000);
    ahb_expect(REG_LEASE_DIV, 32'd2000, "LEASE_DIV write of 2000");
    ahb_write(REG_SCOPE_POLICY, 32'hFFFF_FFFE);
    ahb_expect(REG_SCOPE_POLICY, 32'd2, "SCOPE_POLICY keeps bits 1:0");
    ahb_write(REG_POWER_CTRL, 32'hFFFF_FFFD);
    ahb_expect(REG_POWER_CTRL, 32'h0000_FF01, "POWER_CTRL keeps bits 1:0 and 15:8");
    ahb_write(REG_ID, 32'h1234_5678);
    ahb_expect(REG_ID, BLOCK_ID, "write to ID ignored");
    ahb_write(REG_BIST_STATUS, 32'h7);
    ahb_expect(REG_BIST_STATUS, 32'd0, "write to BIST_STATUS ignored");
    ahb_write(12'h024, 32'hFFFF_FFFF);
    ahb_expect(12'h024, 32'd0, "unmapped offset reads 0");
    ahb_expect(12'hFFC, 32'd0, "last offset reads 0");

    $display("error response");
    ahb_access(1'b1, REG_LEASE_LEN, 32'd5, 3'd1);
    check(transfer_error && data_cycles == 2 && !first_ready && first_resp, "halfword write answered with a two-cycle ERROR");
    ahb_expect(REG_LEASE_LEN, 32'd33, "halfword write ignored");
    ahb_access(1'b0, REG_ID, 32'd0, 3'd0);
    check(transfer_error && data_cycles == 2, "byte read answered with ERROR");
    ahb_access(1'b0, REG_ID, 32'd0, 3'd2);
    check(!transfer_error && data_cycles == 1 && read_data == BLOCK_ID, "word read after an error is OKAY with no wait state");

    $display("configuration crossing");
    for (int i = 0; i < 24; i++) begin
      config_write(7'(1 + (i * 13) % 64));
      repeat ($urandom % 7) @(posedge fabric_clk);
    end
    $display("      worst configuration delay %0d ps, limit %0d ps", config_worst, CONFIG_LIMIT);
    check(cfg_scope_policy == 2'd2 && cfg_gate_allow == 2'b01 && cfg_idle_delay == 8'hFF, "every configuration field reaches the core");

    $display("lease clock");
    ahb_write(REG_LEASE_DIV, 32'd64);
    wait_core(4 * 1024);
    @(posedge core_clk iff lease_tick);
    tick_time = $time;
    now_before = lease_now;
    @(posedge core_clk iff lease_tick);
    check(($time - tick_time) == 64 * CORE_PERIOD, "lease tick every 64 core cycles");
    check(lease_now == 8'(now_before + 1), "lease clock advances by one");

    $display("BIST from the AHB slave");
    fail_pattern = 56'h00_0000_0000_0000;
    ahb_write(REG_BIST_CTRL, 32'h1);
    ahb_expect(REG_BIST_CTRL, 32'h1, "BIST_CTRL reads the request");
    wait_core(5);
    check(bist_hold === 1'b1, "hold raised by the start");
    ahb_expect(REG_BIST_STATUS, 32'h1, "busy during the run");
    wait_bist_idle();
    ahb_expect(REG_BIST_STATUS, 32'h2, "done and passed");
    ahb_expect(REG_BIST_CTRL, 32'h0, "request dropped after the run");
    check(runs == 1 && ahb_arrivals == 1 && tap_arrivals == 0, "one run, acknowledged to the AHB side only");

    fail_pattern = 56'h80_0001_0000_0003;
    expected_flags = fail_pattern;
    ahb_write(REG_BIST_CTRL, 32'h1);
    wait_bist_idle();
    ahb_expect(REG_BIST_STATUS, 32'h6, "done and failed");
    ahb_expect(REG_BIST_FAIL_LO, expected_flags[31:0], "fail flags 31 to 0");
    ahb_expect(REG_BIST_FAIL_HI, {8'd0, expected_flags[55:32]}, "fail flags 55 to 32");

    $display("JTAG identification and bypass");
    jtag_reset_by_tms();
    jtag_shift_dr(32, 64'h0, dr_out);
    check(dr_out[31:0] == JTAG_IDCODE, $sformatf("IDCODE after Test-Logic-Reset reads 0x%08h", dr_out[31:0]));
    jtag_shift_ir(JTAG_BYPASS_IR, ir_captured);
    check(ir_captured == 4'b0001, "Capture-IR loads 0001");
    jtag_shift_dr(9, 64'h0B5, dr_out);
    check(dr_out[8:0] == 9'h16A, "BYPASS delays TDI by one bit and captures 0");
    jtag_shift_ir(4'b0101, ir_captured);
    jtag_shift_dr(9, 64'h1C3, dr_out);
    check(dr_out[8:0] == 9'h186, "an unused code selects BYPASS");
    @(negedge jtag_tck);
    check(jtag_tdo === 1'b0, "TDO low outside the shift states");
    jtag_shift_ir(JTAG_IDCODE_IR, ir_captured);
    jtag_shift_dr(32, 64'h0, dr_out);
    check(dr_out[31:0] == JTAG_IDCODE, "IDCODE selected by its code");

    $display("BIST from the TAP");
    fail_pattern = 56'h01_2345_6789_ABCD;
    expected_flags = fail_pattern;
    runs_before = runs;
    tap_start();
    jtag_shift_dr(1, 64'h0, dr_out);
    check(dr_out[0] == 1'b1, "BIST_START captures the waiting request");
    tap_read_status();
    check(tap_status[0] == 1'b1 && tap_status[1] == 1'b0, "TAP sees busy");
    wait_bist_idle();
    tap_read_status();
    check(tap_status[2:0] == 3'b110, "TAP sees done and failed");
    check(tap_status[58:3] == expected_flags, "TAP reads the fail flags");
    check(runs == runs_before + 1 && tap_arrivals == 1, "one run from the TAP");
    ahb_expect(REG_BIST_STATUS, 32'h6, "AHB status unchanged by the TAP's run");

    $display("BIST from both at once");
    fail_pattern = 56'h0;
    runs_before = runs;
    ahb_before = ahb_arrivals;
    tap_before = tap_arrivals;
    fork
      tap_start();
      begin
        @(posedge jtag_tck iff u_dut.u_tap.state_q == 4'h5);
        ahb_write(REG_BIST_CTRL, 32'h1);
      end
    join
    wait_bist_idle();
    check(runs == runs_before + 1, "one run for both");
    check(ahb_arrivals == ahb_before + 1 && tap_arrivals == tap_before + 1, "both sides acknowledged");
    ahb_expect(REG_BIST_STATUS, 32'h2, "AHB done");
    tap_read_status();
    check(tap_status[2:0] == 3'b010, "TAP done");

    $display("start during a run");
    runs_before = runs;
    ahb_before = ahb_arrivals;
    tap_before = tap_arrivals;
    ahb_write(REG_BIST_CTRL, 32'h1);
    @(posedge core_clk iff bist_run);
    wait_core(50);
    tap_start();
    check(bist_run === 1'b1, "TAP start falls inside the run");
    wait_bist_idle();
    check(runs == runs_before + 1, "a start during a run joins it");
    check(ahb_arrivals == ahb_before + 1 && tap_arrivals == tap_before + 1, "both sides acknowledged for the joined run");

    $display("reset of one domain after a completed run");
    runs_before = runs;
    ahb_before = ahb_arrivals;
    tap_before = tap_arrivals;
    pulse_reset(0);
    wait_core(600);
    check(runs == runs_before && !bist_hold, "core reset alone starts no run");
    check(ahb_arrivals == ahb_before && tap_arrivals == tap_before, "core reset alone reports no done");
    ahb_expect(REG_BIST_STATUS, 32'h2, "AHB status kept through a core reset");
    pulse_reset(1);
    wait_core(600);
    check(runs == runs_before && !bist_hold, "fabric reset alone starts no run");
    check(ahb_arrivals == ahb_before && tap_arrivals == tap_before, "fabric reset alone reports no done");
    ahb_expect(REG_BIST_STATUS, 32'h0, "AHB status at reset value after a fabric reset");
    ahb_expect(REG_LEASE_LEN, 32'd16, "LEASE_LEN at reset value after a fabric reset");
    wait_core(100);
    check(cfg_lease_len == 7'd16, "core takes the reset configuration");
    pulse_reset(2);
    repeat (20) @(posedge jtag_tck);
    check(runs == runs_before && !bist_hold, "JTAG reset alone starts no run");
    check(ahb_arrivals == ahb_before && tap_arrivals == tap_before, "JTAG reset alone reports no done");
    tap_read_status();
    check(tap_status[2:0] == 3'b000, "TAP status at reset value after a JTAG reset");
    jtag_shift_dr(32, 64'h0, dr_out);
    check(dr_out[31:0] == 32'h0, "BIST_STATUS stays selected until Test-Logic-Reset");
    jtag_reset_by_tms();
    tap_read_status();
    check(runs == runs_before && tap_arrivals == tap_before, "Test-Logic-Reset starts no run");

    $display("core reset while the acknowledge to the TAP is under way");
    runs_before = runs;
    tap_before = tap_arrivals;
    tap_start();
    @(posedge core_clk iff u_dut.u_bist_seq.ack_q[1]);
    pulse_reset(0);
    wait_bist_idle();
    check(runs == runs_before + 1, "a core reset during the acknowledge starts no run");
    check(tap_arrivals == tap_before + 1 && !u_dut.u_tap.u_requester.outstanding, "the TAP is acknowledged once");

    $display("fabric reset during a run");
    runs_before = runs;
    ahb_write(REG_BIST_CTRL, 32'h1);
    @(posedge core_clk iff bist_run);
    pulse_reset(1);
    wait_bist_idle();
    check(runs == runs_before + 1, "the run completes");
    ahb_expect(REG_BIST_STATUS, 32'h0, "no done after the AHB side's reset");

    $display("core reset during a run");
    runs_before = runs;
    ahb_before = ahb_arrivals;
    ahb_write(REG_BIST_CTRL, 32'h1);
    @(posedge core_clk iff bist_run);
    wait_core(20);
    pulse_reset(0);
    wait_core(10);
    check(!bist_run && !bist_hold, "core reset ends the run");
    wait_bist_idle();
    check(runs == runs_before + 1, "no new run after the core reset");
    check(ahb_arrivals == ahb_before + 1, "the cut-short run is acknowledged");
    ahb_expect(REG_BIST_STATUS, 32'h6, "the cut-short run reads as failed");
    ahb_expect(REG_BIST_FAIL_LO, 32'hFFFF_FFFF, "the cut-short run sets every flag");

    check(run_without_drain == 0, "bist_run only after the drain");
    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $error("control unit bench failed");
    end
    $finish;
  end

  // Stop a hung run
  initial begin
    #50ms;
    $display("timeout");
    $display("%0d passed, %0d failed", passed, failed + 1);
    $error("timeout");
    $finish;
  end

endmodule
