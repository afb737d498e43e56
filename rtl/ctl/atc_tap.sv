// JTAG test access port
module atc_tap
  import atc_pkg::*;
(
  input  logic                tck,
  input  logic                trst_n,
  input  logic                tms,
  input  logic                tdi,
  output logic                tdo,
  output logic                bist_request,
  input  logic                bist_ack,
  input  logic                bist_busy,
  input  logic [BIST_FLAGS:0] bist_result
);

  typedef enum logic [3:0] {
    TEST_LOGIC_RESET = 4'hF,
    RUN_TEST_IDLE    = 4'hC,
    SELECT_DR_SCAN   = 4'h7,
    CAPTURE_DR       = 4'h6,
    SHIFT_DR         = 4'h2,
    EXIT1_DR         = 4'h1,
    PAUSE_DR         = 4'h3,
    EXIT2_DR         = 4'h0,
    UPDATE_DR        = 4'h5,
    SELECT_IR_SCAN   = 4'h4,
    CAPTURE_IR       = 4'hE,
    SHIFT_IR         = 4'hA,
    EXIT1_IR         = 4'h9,
    PAUSE_IR         = 4'hB,
    EXIT2_IR         = 4'h8,
    UPDATE_IR        = 4'hD
  } tap_state_t;

  tap_state_t               state_q;
  tap_state_t               state_next;
  logic [JTAG_IR_W-1:0]     ir_shift_q;
  logic [JTAG_IR_W-1:0]     ir_q;
  logic [JTAG_STATUS_W-1:0] dr_q;
  logic [JTAG_STATUS_W-1:0] dr_shifted;
  logic [JTAG_STATUS_W-1:0] dr_captured;
  logic                     select_idcode;
  logic                     select_start;
  logic                     select_status;
  logic                     start;
  logic                     tdo_q;
  logic                     bist_outstanding;
  logic                     status_busy;
  logic                     status_done;
  logic [BIST_FLAGS:0]      status_result;

  // Follow TMS through the IEEE 1149.1 state diagram
  always_comb begin
    case (state_q)
      TEST_LOGIC_RESET: state_next = tms ? TEST_LOGIC_RESET : RUN_TEST_IDLE;
      RUN_TEST_IDLE:    state_next = tms ? SELECT_DR_SCAN : RUN_TEST_IDLE;
      SELECT_DR_SCAN:   state_next = tms ? SELECT_IR_SCAN : CAPTURE_DR;
      CAPTURE_DR:       state_next = tms ? EXIT1_DR : SHIFT_DR;
      SHIFT_DR:         state_next = tms ? EXIT1_DR : SHIFT_DR;
      EXIT1_DR:         state_next = tms ? UPDATE_DR : PAUSE_DR;
      PAUSE_DR:         state_next = tms ? EXIT2_DR : PAUSE_DR;
      EXIT2_DR:         state_next = tms ? UPDATE_DR : SHIFT_DR;
      UPDATE_DR:        state_next = tms ? SELECT_DR_SCAN : RUN_TEST_IDLE;
      SELECT_IR_SCAN:   state_next = tms ? TEST_LOGIC_RESET : CAPTURE_IR;
      CAPTURE_IR:       state_next = tms ? EXIT1_IR : SHIFT_IR;
      SHIFT_IR:         state_next = tms ? EXIT1_IR : SHIFT_IR;
      EXIT1_IR:         state_next = tms ? UPDATE_IR : PAUSE_IR;
      PAUSE_IR:         state_next = tms ? EXIT2_IR : PAUSE_IR;
      EXIT2_IR:         state_next = tms ? UPDATE_IR : SHIFT_IR;
      UPDATE_IR:        state_next = tms ? SELECT_DR_SCAN : RUN_TEST_IDLE;
      default:          state_next = TEST_LOGIC_RESET;
    endcase
  end

  // Reset the controller, the instruction and the BIST requester straight from the pin, with or without TCK.
  // The host releases the pin with TMS high or TCK stopped, as IEEE 1149.1 expects, so no register
  // leaves its reset value at the release and the first TCK edge after it already counts.
  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      state_q <= TEST_LOGIC_RESET;
    end else begin
      state_q <= state_next;
    end
  end

  // Shift and update the instruction
  always_ff @(posedge tck) begin
    if (state_q == CAPTURE_IR) begin
      ir_shift_q <= JTAG_IDCODE_IR;
    end else if (state_q == SHIFT_IR) begin
      ir_shift_q <= {tdi, ir_shift_q[JTAG_IR_W-1:1]};
    end
  end

  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      ir_q <= JTAG_IDCODE_IR;
    end else if (state_next == TEST_LOGIC_RESET) begin
      ir_q <= JTAG_IDCODE_IR;
    end else if (state_q == UPDATE_IR) begin
      ir_q <= ir_shift_q;
    end
  end

  // Decode the instruction
  assign select_idcode = ir_q == JTAG_IDCODE_IR;
  assign select_start = ir_q == JTAG_BIST_START_IR;
  assign select_status = ir_q == JTAG_BIST_STATUS_IR;

  // BIST_START captures its own request level, so that the host can see a start that is still waiting.
  always_comb begin
    dr_captured = '0;
    if (select_idcode) begin
      dr_captured[31:0] = JTAG_IDCODE;
    end else if (select_start) begin
      dr_captured[0] = bist_outstanding;
    end else if (select_status) begin
      dr_captured = {status_result[BIST_FLAGS-1:0], status_result[BIST_FLAGS], status_done, status_busy};
    end
  end

  // Enter TDI at the last bit of the selected register
  always_comb begin
    dr_shifted = {1'b0, dr_q[JTAG_STATUS_W-1:1]};
    if (select_idcode) begin
      dr_shifted[31] = tdi;
    end else if (select_status) begin
      dr_shifted[JTAG_STATUS_W-1] = tdi;
    end else begin
      dr_shifted[0] = tdi;
    end
  end

  always_ff @(posedge tck) begin
    if (state_q == CAPTURE_DR) begin
      dr_q <= dr_captured;
    end else if (state_q == SHIFT_DR) begin
      dr_q <= dr_shifted;
    end
  end

  // Drive TDO from the falling edge, and 0 outside the shift states
  always_ff @(negedge tck) begin
    if (state_q == SHIFT_IR) begin
      tdo_q <= ir_shift_q[0];
    end else if (state_q == SHIFT_DR) begin
      tdo_q <= dr_q[0];
    end else begin
      tdo_q <= 1'b0;
    end
  end

  // Request a BIST run on Update-DR of BIST_START with a 1
  assign start = (state_q == UPDATE_DR) & select_start & dr_q[0];

  atc_fourphase_requester #(
    .WIDTH(BIST_FLAGS + 1),
    .ASYNC_RESET(1'b1)
  ) u_requester (
    .clk(tck),
    .rst_n(trst_n),
    .start(start),
    .ack_async(bist_ack),
    .busy_async(bist_busy),
    .result_async(bist_result),
    .request(bist_request),
    .outstanding(bist_outstanding),
    .busy(status_busy),
    .done(status_done),
    .result(status_result)
  );

  assign tdo = tdo_q;

endmodule
