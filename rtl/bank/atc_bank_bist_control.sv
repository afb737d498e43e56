// Bank BIST sequence
module atc_bank_bist_control
  import atc_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   bist_run,
  input  logic                   work_idle,
  input  logic                   flushing,
  output logic                   flush_start,
  output logic                   stop,
  output logic                   engine_start,
  input  logic                   engine_done,
  input  logic [BANK_MACROS-1:0] engine_fail,
  output logic                   clear,
  output logic                   bist_done,
  output logic [BANK_MACROS-1:0] bist_fail
);

  typedef enum logic [2:0] {
    IDLE,
    DRAIN,
    FLUSH,
    SETTLE,
    RUN,
    DONE
  } state_e;

  state_e state;
  state_e state_next;

  always_comb begin
    state_next = state;
    case (state)
      IDLE: begin
        if (bist_run) begin
          state_next = DRAIN;
        end
      end
      DRAIN: begin
        if (work_idle) begin
          state_next = FLUSH;
        end
      end
      FLUSH: begin
        if (!flushing) begin
          state_next = SETTLE;
        end
      end
      SETTLE: begin
        if (work_idle) begin
          state_next = RUN;
        end
      end
      RUN: begin
        if (engine_done) begin
          state_next = DONE;
        end
      end
      default: begin
        state_next = state;
      end
    endcase
    if (!bist_run) begin
      state_next = IDLE;
    end
  end

  assign flush_start = (state == DRAIN) && (state_next == FLUSH);
  assign stop = state != IDLE;
  assign engine_start = state == RUN;

  // The arrays hold test patterns afterwards, so every line and pending entry is dropped. Decode the end of the run
  // from its own terms, because synthesis may otherwise route the drain's work_idle to every flop that clear resets.
  assign clear = (state == RUN) && (engine_done || !bist_run);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      bist_done <= 1'b0;
      bist_fail <= '0;
    end else begin
      state <= state_next;
      bist_done <= state_next == DONE;
      if ((state == RUN) && engine_done) begin
        bist_fail <= engine_fail;
      end
    end
  end

endmodule
