// Reset X check of the top
module atc_reset_xcheck_top;

  timeunit 1ns;
  timeprecision 1ps;

  import atc_pkg::*;

  localparam int CONTROLS = 9;
  localparam int TDO = CONTROLS - 1;
  localparam int HOLD_TCK_CYCLES = 10;
  localparam int POWER_ON_CORE_CYCLES = 20;
  localparam int POWER_ON_TCK_CYCLES = 6;
  localparam int IDLE_CORE_CYCLES = 400;

  // Clocks and resets
  logic core_clk = 0;
  logic fabric_clk = 0;
  logic jtag_tck = 0;
  logic core_rst_n = 0;
  logic fabric_rst_n = 0;
  logic jtag_trst_n = 0;

  always #0.588 core_clk = ~core_clk;
  always #1.25 fabric_clk = ~fabric_clk;
  always #10 jtag_tck = ~jtag_tck;

  // Inputs at their idle values
  logic                   lsu0_req_valid = 0;
  logic [ADDR_W-1:0]      lsu0_req_addr = '0;
  logic [DATA_W-1:0]      lsu0_req_operand = '0;
  logic [OPCODE_W-1:0]    lsu0_req_opcode = '0;
  logic [MASK_W-1:0]      lsu0_req_mask = '0;
  logic [SCOPE_W-1:0]     lsu0_req_scope = '0;
  logic [REQ_TAG_W-1:0]   lsu0_req_tag = '0;
  logic                   lsu0_rsp_ready = 1;
  logic                   lsu1_req_valid = 0;
  logic [ADDR_W-1:0]      lsu1_req_addr = '0;
  logic [DATA_W-1:0]      lsu1_req_operand = '0;
  logic [OPCODE_W-1:0]    lsu1_req_opcode = '0;
  logic [MASK_W-1:0]      lsu1_req_mask = '0;
  logic [SCOPE_W-1:0]     lsu1_req_scope = '0;
  logic [REQ_TAG_W-1:0]   lsu1_req_tag = '0;
  logic                   lsu1_rsp_ready = 1;
  logic                   l2_req_ready = 1;
  logic                   l2_fill_valid = 0;
  logic [DATA_W-1:0]      l2_fill_data = '0;
  logic [L2_ID_W-1:0]     l2_fill_id = '0;
  logic [FILL_KIND_W-1:0] l2_fill_kind = '0;
  logic                   l2_fill_last = 0;
  logic                   ahb_hsel = 0;
  logic [11:0]            ahb_haddr = '0;
  logic [1:0]             ahb_htrans = '0;
  logic                   ahb_hwrite = 0;
  logic [2:0]             ahb_hsize = 3'd2;
  logic [31:0]            ahb_hwdata = '0;
  logic                   ahb_hready = 1;
  logic                   jtag_tms = 1;
  logic                   jtag_tdi = 0;
  logic                   scan_en = 0;
  logic                   test_mode = 0;
  logic [SCAN_CHAINS-1:0] scan_in = '0;

  // Outputs
  logic                   lsu0_req_ready;
  logic                   lsu0_rsp_valid;
  logic [DATA_W-1:0]      lsu0_rsp_data;
  logic [REQ_TAG_W-1:0]   lsu0_rsp_tag;
  logic [STATUS_W-1:0]    lsu0_rsp_status;
  logic                   lsu1_req_ready;
  logic                   lsu1_rsp_valid;
  logic [DATA_W-1:0]      lsu1_rsp_data;
  logic [REQ_TAG_W-1:0]   lsu1_rsp_tag;
  logic [STATUS_W-1:0]    lsu1_rsp_status;
  logic                   l2_req_valid;
  logic [ADDR_W-1:0]      l2_req_addr;
  logic [DATA_W-1:0]      l2_req_data;
  logic [L2_OPCODE_W-1:0] l2_req_opcode;
  logic [MASK_W-1:0]      l2_req_mask;
  logic [SCOPE_W-1:0]     l2_req_scope;
  logic [L2_ID_W-1:0]     l2_req_id;
  logic                   l2_fill_ready;
  logic [31:0]            ahb_hrdata;
  logic                   ahb_hreadyout;
  logic                   ahb_hresp;
  logic                   jtag_tdo;
  logic [SCAN_CHAINS-1:0] scan_out;

  atomic_cache dut (.*);

  // Control outputs under check
  wire [CONTROLS-1:0] controls = {lsu0_req_ready, lsu1_req_ready, lsu0_rsp_valid, lsu1_rsp_valid, l2_req_valid,
                                  l2_fill_ready, ahb_hreadyout, ahb_hresp, jtag_tdo};
  string names [CONTROLS] = '{"lsu0_req_ready", "lsu1_req_ready", "lsu0_rsp_valid", "lsu1_rsp_valid",
                              "l2_req_valid", "l2_fill_ready", "ahb_hreadyout", "ahb_hresp", "jtag_tdo"};

  bit core_checking = 0;
  bit test_checking = 0;
  int unknown_at_start = 0;
  int sampled [CONTROLS];
  int unknown_cycles [CONTROLS];
  realtime first_unknown [CONTROLS];

  // Sample every control output between core clock edges once its own domain has left reset.
  // jtag_tdo waits for jtag_trst_n, because the TAP's reset is synchronous and lands only on
  // the fourth TCK edge with the pin low.
  always @(negedge core_clk) begin
    for (int k = 0; k < CONTROLS; k++) begin
      if (k == TDO ? test_checking : core_checking) begin
        sampled[k]++;
        if ($isunknown(controls[CONTROLS-1-k])) begin
          if (unknown_cycles[k] == 0) first_unknown[k] = $realtime;
          unknown_cycles[k]++;
        end
      end
    end
  end

  initial begin
    automatic int failed = 0;
    automatic string order;

    // See that the run starts from X before any clock edge
    #0.3;
    for (int k = 0; k < CONTROLS; k++) if ($isunknown(controls[k])) unknown_at_start++;
    $display("start: %0d of %0d control outputs unknown", unknown_at_start, CONTROLS);

    if (!$value$plusargs("order=%s", order)) order = "joint";
    $display("order: %s", order);
    case (order)

      // Hold every reset with all clocks running, then release each away from its clock edge
      "joint": begin
        $display("reset: holding core, fabric and test resets for %0d test clock cycles", HOLD_TCK_CYCLES);
        repeat (HOLD_TCK_CYCLES) @(posedge jtag_tck);
        fork
          @(negedge core_clk) core_rst_n = 1;
          @(negedge fabric_clk) fabric_rst_n = 1;
          @(negedge jtag_tck) jtag_trst_n = 1;
        join
        $display("reset: released at %0.3f ns, checking %0d idle core cycles", $realtime, IDLE_CORE_CYCLES);
        core_checking = 1;
        test_checking = 1;
      end

      // Release the core and fabric long before the test reset, as the testbench's power-on does
      "power_on": begin
        $display("reset: holding core and fabric resets for %0d core cycles, test reset for %0d test clock cycles",
                 POWER_ON_CORE_CYCLES, POWER_ON_TCK_CYCLES);
        fork
          begin
            repeat (POWER_ON_CORE_CYCLES) @(posedge core_clk);
            fork
              begin
                @(negedge core_clk) core_rst_n = 1;
                core_checking = 1;
                $display("reset: core released at %0.3f ns", $realtime);
              end
              begin
                @(negedge fabric_clk) fabric_rst_n = 1;
                $display("reset: fabric released at %0.3f ns", $realtime);
              end
            join
          end
          begin
            repeat (POWER_ON_TCK_CYCLES) @(posedge jtag_tck);
            @(negedge jtag_tck) jtag_trst_n = 1;
          end
        join
        $display("reset: test reset released at %0.3f ns, checking %0d more idle core cycles", $realtime,
                 IDLE_CORE_CYCLES);
        test_checking = 1;
      end

      default: $fatal(1, "unknown reset order %s", order);
    endcase

    repeat (IDLE_CORE_CYCLES) @(posedge core_clk);
    core_checking = 0;
    test_checking = 0;

    // Report each control output
    for (int k = 0; k < CONTROLS; k++) begin
      if (unknown_cycles[k] != 0) begin
        $display("XCHECK %s unknown in %0d of %0d cycles, first at %0.3f ns", names[k], unknown_cycles[k],
                 sampled[k], first_unknown[k]);
        failed++;
      end else begin
        $display("XCHECK %s defined", names[k]);
      end
    end
    if (unknown_at_start == 0) begin
      $error("no control output was unknown at the start, so the run did not start from X");
      failed++;
    end
    if (failed != 0) begin
      $error("%0d control outputs unknown after reset", failed);
      $display("XCHECK FAIL");
    end else begin
      $display("XCHECK PASS");
    end
    $finish;
  end

endmodule
