// JTAG driver with a TAP state follower
module atc_jtag_driver
  import atc_tb_pkg::*;
(
  input logic tck,
  output logic trst_n,
  output logic tms,
  output logic tdi,
  input logic tdo,

  // Signals taken on the edge that leaves Capture-DR
  input logic [1:0] watch
);

  timeunit 1ns;
  timeprecision 1ps;

  typedef enum int {
    TEST_LOGIC_RESET, RUN_TEST_IDLE,
    SELECT_DR, CAPTURE_DR, SHIFT_DR, EXIT1_DR, PAUSE_DR, EXIT2_DR, UPDATE_DR,
    SELECT_IR, CAPTURE_IR, SHIFT_IR, EXIT1_IR, PAUSE_IR, EXIT2_IR, UPDATE_IR,
    UNKNOWN
  } tap_state_t;

  tap_state_t state = UNKNOWN;
  bit busy = 0;
  int tdo_checks = 0;
  logic [1:0] capture_watch;
  longint capture_cycle;

  // Start the reset pin high and pull it low 0.1 ns later, ahead of every clock. A pin held low from time 0 has no
  // falling edge in a two-state simulator, which then never takes the TAP's asynchronous reset while TCK is stopped.
  bit powered = 0;

  initial begin
    trst_n = 1;
    tms = 1;
    tdi = 0;
    #0.1;
    trst_n = 0;
    powered = 1;
  end

  function automatic tap_state_t next_state(tap_state_t current, bit mode);
    case (current)
      TEST_LOGIC_RESET: return mode ? TEST_LOGIC_RESET : RUN_TEST_IDLE;
      RUN_TEST_IDLE: return mode ? SELECT_DR : RUN_TEST_IDLE;
      SELECT_DR: return mode ? SELECT_IR : CAPTURE_DR;
      CAPTURE_DR: return mode ? EXIT1_DR : SHIFT_DR;
      SHIFT_DR: return mode ? EXIT1_DR : SHIFT_DR;
      EXIT1_DR: return mode ? UPDATE_DR : PAUSE_DR;
      PAUSE_DR: return mode ? EXIT2_DR : PAUSE_DR;
      EXIT2_DR: return mode ? UPDATE_DR : SHIFT_DR;
      UPDATE_DR: return mode ? SELECT_DR : RUN_TEST_IDLE;
      SELECT_IR: return mode ? TEST_LOGIC_RESET : CAPTURE_IR;
      CAPTURE_IR: return mode ? EXIT1_IR : SHIFT_IR;
      SHIFT_IR: return mode ? EXIT1_IR : SHIFT_IR;
      EXIT1_IR: return mode ? UPDATE_IR : PAUSE_IR;
      PAUSE_IR: return mode ? EXIT2_IR : PAUSE_IR;
      EXIT2_IR: return mode ? UPDATE_IR : SHIFT_IR;
      UPDATE_IR: return mode ? SELECT_DR : RUN_TEST_IDLE;
      default: return UNKNOWN;
    endcase
  endfunction

  // One TCK cycle: inputs change after the falling edge, TDO is read just before the rising edge
  task automatic step(input bit mode, input bit data, output bit out);
    @(negedge tck);
    #1;
    tms = mode;
    tdi = data;
    #8;
    out = tdo;
    @(posedge tck);
    if (state == CAPTURE_DR) begin
      capture_watch = watch;
      capture_cycle = core_cycle;
    end
    if (trst_n && state != UNKNOWN && state != SHIFT_DR && state != SHIFT_IR) begin
      tdo_checks++;
      if (tdo !== 1'b0) fail($sformatf("TDO is %b outside Shift-DR and Shift-IR (state %s)", tdo, state.name()));
    end
    state = trst_n ? next_state(state, mode) : UNKNOWN;
  endtask

  // Operations are run by one process, so the state walk exists once
  typedef enum int {RESET_PIN, RESET_TMS, SHIFT_IR_OP, SHIFT_DR_OP} operation_t;

  operation_t operation;
  logic [63:0] operand;
  int length;
  int pause_at;
  int pause_cycles;
  logic [63:0] result;
  bit operation_valid = 0;

  task automatic run(operation_t kind, logic [63:0] data, int count, int pause_bit = -1, int pause_length = 0);
    while (operation_valid) @(posedge tck);
    operation = kind;
    operand = data;
    length = count;
    pause_at = pause_bit;
    pause_cycles = pause_length;
    operation_valid = 1;
    wait (!operation_valid);
  endtask

  initial begin : server
    bit out;
    forever begin
      wait (operation_valid);
      busy = 1;
      result = '0;
      case (operation)
        RESET_PIN: begin
          @(negedge tck);
          trst_n = 0;
          state = UNKNOWN;
          repeat (length) step(1, 0, out);
          @(negedge tck);
          trst_n = 1;
          repeat (4) step(1, 0, out);
          state = TEST_LOGIC_RESET;
          step(0, 0, out);
        end
        RESET_TMS: begin
          repeat (5) step(1, 0, out);
          state = TEST_LOGIC_RESET;
          step(0, 0, out);
        end
        SHIFT_IR_OP, SHIFT_DR_OP: begin
          if (state != RUN_TEST_IDLE) fail($sformatf("JTAG driver: shift from state %s", state.name()));
          step(1, 0, out);
          if (operation == SHIFT_IR_OP) step(1, 0, out);
          step(0, 0, out);

          // Go from Capture to Exit1 straight away when there is nothing to shift
          step(length == 0, 0, out);
          for (int i = 0; i < length; i++) begin
            step(i == length - 1 || i == pause_at - 1, operand[i], out);
            result[i] = out;

            // Wait in Pause after bit pause_at - 1, then go back to Shift through Exit2
            if (i == pause_at - 1) begin
              step(0, 0, out);
              repeat (pause_cycles) step(0, 0, out);
              step(1, 0, out);
              if (i < length - 1) step(0, 0, out);
            end
          end
          step(1, 0, out);
          step(0, 0, out);
        end
        default: ;
      endcase
      busy = 0;
      operation_valid = 0;
    end
  end

  // Reset by the pin, held over several TCK cycles, then go to Run-Test/Idle
  task automatic reset_by_pin(int low_cycles = 6);
    run(RESET_PIN, '0, low_cycles);
  endtask

  // Pulse the reset pin with TCK stopped, after which the TAP must be in Test-Logic-Reset
  task automatic pulse_reset(real low_ns);
    if (operation_valid) fail("JTAG driver: reset pulse during an operation");

    // Wait for the power-on fall, so that a pulse from time 0 keeps its edge
    wait (powered);
    trst_n = 0;
    #(low_ns);
    trst_n = 1;

    // Hold TMS low from here, so that TCK alone can never walk the TAP into Test-Logic-Reset
    tms = 0;
    state = TEST_LOGIC_RESET;
  endtask

  // Follow a TCK edge that the driver did not make, such as the first after TCK restarts
  function automatic void follow_edge();
    state = trst_n ? next_state(state, tms) : UNKNOWN;
  endfunction

  // Reset by five cycles with TMS high
  task automatic reset_by_tms();
    run(RESET_TMS, '0, 0);
  endtask

  // Shift the instruction register from Run-Test/Idle and return there
  task automatic shift_ir(input logic [3:0] instruction, output logic [3:0] captured);
    run(SHIFT_IR_OP, 64'(instruction), 4);
    captured = result[3:0];
  endtask

  // Shift a data register of up to 64 bits, LSB first
  task automatic shift_dr(input logic [63:0] data_in, input int length_bits, output logic [63:0] data_out);
    run(SHIFT_DR_OP, data_in, length_bits);
    data_out = result;
  endtask

  // Shift with a stay in Pause after pause_bit bits; with pause_bit equal to the length, leave through
  // Exit2 to Update. A length of 0 goes from Capture to Update with no shift.
  task automatic shift_ir_paused(input logic [3:0] instruction, input int pause_bit, input int pause_length,
                                 output logic [3:0] captured);
    run(SHIFT_IR_OP, 64'(instruction), 4, pause_bit, pause_length);
    captured = result[3:0];
  endtask

  task automatic shift_dr_paused(input logic [63:0] data_in, input int length_bits, input int pause_bit,
                                 input int pause_length, output logic [63:0] data_out);
    run(SHIFT_DR_OP, data_in, length_bits, pause_bit, pause_length);
    data_out = result;
  endtask

  task automatic skip_ir();
    run(SHIFT_IR_OP, '0, 0);
  endtask

  task automatic skip_dr();
    run(SHIFT_DR_OP, '0, 0);
  endtask

endmodule
