// Lease scrubber
module atc_bank_scrub
  import atc_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic             tick,
  input  logic             flush_start,
  output logic             flushing,

  // Lookup port
  output logic             scrub_valid,
  output logic [SET_W-1:0] scrub_set,
  output logic             scrub_force,
  input  logic             scrub_advance,
  input  logic             scrub_set_valid,
  input  logic             scrub_result,
  input  logic             scrub_more,

  output logic             busy
);

  localparam int TICKS_W = $clog2(SETS + 1);

  logic [TICKS_W-1:0] ticks;
  logic in_flight;
  logic active;
  logic skip;
  logic set_done;
  logic tick_done;

  assign active = (ticks != '0) || flushing;
  assign scrub_valid = active && !in_flight && scrub_set_valid;
  assign scrub_force = flushing;

  // Move on once the set has no line left to retire
  assign skip = active && !in_flight && !scrub_set_valid;
  assign set_done = skip || (scrub_result && !scrub_more);
  assign tick_done = set_done && !flushing;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ticks <= '0;
      in_flight <= 1'b0;
      flushing <= 1'b0;
      scrub_set <= '0;
    end else begin
      if (scrub_advance) begin
        in_flight <= 1'b1;
      end else if (scrub_result) begin
        in_flight <= 1'b0;
      end

      // Owe up to one round of visits, so that the scrubber catches up after a held data stage
      if (tick && !tick_done && (ticks != TICKS_W'(SETS))) begin
        ticks <= ticks + 1'b1;
      end else if (!tick && tick_done) begin
        ticks <= ticks - 1'b1;
      end

      if (flush_start) begin
        flushing <= 1'b1;
        scrub_set <= '0;
      end else if (set_done) begin
        scrub_set <= scrub_set + 1'b1;
        if (flushing && (scrub_set == SET_W'(SETS - 1))) begin
          flushing <= 1'b0;
        end
      end
    end
  end

  assign busy = active || in_flight;

endmodule
