// Reset X check of the bank
module atc_reset_xcheck_bank;

  timeunit 1ns;
  timeprecision 1ps;

  import atc_pkg::*;

  localparam int CONTROLS = 7;
  localparam int HOLD_CYCLES = 8;
  localparam int IDLE_CYCLES = 400;

  // Clock and reset
  logic core_clk = 0;
  logic core_rst_n = 0;

  always #0.588 core_clk = ~core_clk;

  // Inputs at their idle values
  logic                     req_valid = 0;
  logic [LINE_ADDR_W-1:0]   req_line = '0;
  logic [WORD_W-1:0]        req_word = '0;
  logic [DATA_W-1:0]        req_operand = '0;
  logic [OPCODE_W-1:0]      req_opcode = '0;
  logic [MASK_W-1:0]        req_mask = '0;
  logic [SCOPE_W-1:0]       req_scope = '0;
  logic [REQ_TAG_W-1:0]     req_tag = '0;
  logic                     req_port = 0;
  logic                     rsp_ready = 1;
  logic                     l2_req_ready = 1;
  logic                     l2_fill_valid = 0;
  logic [DATA_W-1:0]        l2_fill_data = '0;
  logic [L2_SLOT_W-1:0]     l2_fill_slot = '0;
  logic [FILL_KIND_W-1:0]   l2_fill_kind = '0;
  logic                     l2_fill_last = 0;
  logic [LEASE_LEN_W-1:0]   cfg_lease_len = 7'(LEASE_LEN_RESET);
  logic [1:0]               cfg_scope_policy = '0;
  logic [EXPIRY_W-1:0]      cfg_lease_now = '0;
  logic                     bist_run = 0;
  logic                     scan_en = 0;
  logic                     test_mode = 0;
  logic [BANK_SCAN_CHAINS-1:0] scan_in = '0;

  // Outputs
  logic                     req_ready;
  logic                     rsp_valid;
  logic [DATA_W-1:0]        rsp_data;
  logic [REQ_TAG_W-1:0]     rsp_tag;
  logic [STATUS_W-1:0]      rsp_status;
  logic                     rsp_port;
  logic                     l2_req_valid;
  logic [LINE_ADDR_W-1:0]   l2_req_line;
  logic [WORD_W-1:0]        l2_req_word;
  logic [DATA_W-1:0]        l2_req_data;
  logic [L2_OPCODE_W-1:0]   l2_req_opcode;
  logic [MASK_W-1:0]        l2_req_mask;
  logic [SCOPE_W-1:0]       l2_req_scope;
  logic [L2_SLOT_W-1:0]     l2_req_slot;
  logic                     l2_fill_ready;
  logic                     bist_done;
  logic [BANK_MACROS-1:0]   bist_fail;
  logic                     busy;
  logic                     lease_live;
  logic [BANK_SCAN_CHAINS-1:0] scan_out;

  cache_bank dut (.*);

  // Control outputs under check
  wire [CONTROLS-1:0] controls = {req_ready, rsp_valid, l2_req_valid, l2_fill_ready, bist_done, busy, lease_live};
  string names [CONTROLS] = '{"req_ready", "rsp_valid", "l2_req_valid", "l2_fill_ready", "bist_done", "busy",
                              "lease_live"};

  bit checking = 0;
  int sampled = 0;
  int unknown_at_start = 0;
  int unknown_cycles [CONTROLS];
  realtime first_unknown [CONTROLS];

  // Sample every control output between clock edges once the reset is released
  always @(negedge core_clk) begin
    if (checking) begin
      sampled++;
      for (int k = 0; k < CONTROLS; k++) begin
        if ($isunknown(controls[CONTROLS-1-k])) begin
          if (unknown_cycles[k] == 0) first_unknown[k] = $realtime;
          unknown_cycles[k]++;
        end
      end
    end
  end

  initial begin
    automatic int failed = 0;

    // See that the run starts from X before any clock edge
    #0.3;
    for (int k = 0; k < CONTROLS; k++) if ($isunknown(controls[k])) unknown_at_start++;
    $display("start: %0d of %0d control outputs unknown", unknown_at_start, CONTROLS);

    // Hold the reset, then release it away from the clock edge
    $display("reset: holding the core reset for %0d cycles", HOLD_CYCLES);
    repeat (HOLD_CYCLES) @(posedge core_clk);
    @(negedge core_clk) core_rst_n = 1;
    $display("reset: released at %0.3f ns, checking %0d idle cycles", $realtime, IDLE_CYCLES);
    checking = 1;
    repeat (IDLE_CYCLES) @(posedge core_clk);
    checking = 0;

    // Report each control output
    for (int k = 0; k < CONTROLS; k++) begin
      if (unknown_cycles[k] != 0) begin
        $display("XCHECK %s unknown in %0d of %0d cycles, first at %0.3f ns", names[k], unknown_cycles[k], sampled,
                 first_unknown[k]);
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
