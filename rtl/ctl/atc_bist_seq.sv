// BIST sequencer
module atc_bist_seq
  import atc_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic [1:0]            request_async,
  input  logic                  drained,
  input  logic [BANKS-1:0]      bank_done,
  input  logic [BIST_FLAGS-1:0] bank_fail,
  output logic [1:0]            ack,
  output logic                  hold,
  output logic                  run,
  output logic [BIST_FLAGS-1:0] fail_flags,
  output logic                  fail_any
);

  logic [1:0]            request_sync;
  logic [1:0]            request_last;
  logic [1:0]            rise;
  logic                  start;
  logic                  all_done;
  logic                  finish;
  logic                  hold_q;
  logic                  run_q;
  logic                  ending_q;
  logic                  recover_q;
  logic [1:0]            ack_q;
  logic [BIST_FLAGS-1:0] fail_flags_q;
  logic                  fail_any_q;

  // Synchronize the requests of the AHB slave (bit 0) and the TAP (bit 1)
  atc_sync #(
    .WIDTH(2)
  ) u_request_sync (
    .clk(clk),
    .async_in(request_async),
    .sync_out(request_sync)
  );

  // Take the request levels also during reset, so that a reset never looks like a rising edge
  always_ff @(posedge clk) begin
    request_last <= request_sync;
  end

  assign rise = request_sync & ~request_last;

  // Start a run on a rising request while idle, and let a later request join it
  assign start = ~hold_q & (|rise);
  assign all_done = &bank_done;
  assign finish = ending_q & ~(|bank_done);

  // Step through hold, run and the wait for the banks to drop done
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hold_q <= 1'b0;
      run_q <= 1'b0;
      ending_q <= 1'b0;
    end else begin
      if (start) begin
        hold_q <= 1'b1;
      end else if (finish) begin
        hold_q <= 1'b0;
      end
      if (hold_q & ~run_q & ~ending_q & drained) begin
        run_q <= 1'b1;
      end else if (run_q & all_done) begin
        run_q <= 1'b0;
      end
      if (run_q & all_done) begin
        ending_q <= 1'b1;
      end else if (finish) begin
        ending_q <= 1'b0;
      end
    end
  end

  // Capture the flags at the end of the run and hold them until the next end.
  // They reset to all ones because a run cut short by a core reset is reported as failed.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fail_flags_q <= '1;
      fail_any_q <= 1'b1;
    end else if (run_q & all_done) begin
      fail_flags_q <= bank_fail;
      fail_any_q <= |bank_fail;
    end
  end

  // Acknowledge every raised request at the end of a run, and drop it when the request falls.
  // The first cycle after a core reset also acknowledges, so a requester whose run was cut short is not left waiting.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      recover_q <= 1'b1;
      ack_q <= '0;
    end else begin
      recover_q <= 1'b0;
      ack_q <= request_sync & (ack_q | {2{finish | recover_q}});
    end
  end

  assign ack = ack_q;
  assign hold = hold_q;
  assign run = run_q;
  assign fail_flags = fail_flags_q;
  assign fail_any = fail_any_q;

endmodule
