// BIST request handshake, requesting side
module atc_fourphase_requester #(
  parameter int WIDTH = 1,
  parameter bit ASYNC_RESET = 1'b0
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             start,
  input  logic             ack_async,
  input  logic             busy_async,
  input  logic [WIDTH-1:0] result_async,
  output logic             request,
  output logic             outstanding,
  output logic             busy,
  output logic             done,
  output logic [WIDTH-1:0] result
);

  logic             ack_sync;
  logic             busy_sync;
  logic             arrive;
  logic             outstanding_next;
  logic             outstanding_q;
  logic             request_q;
  logic             done_q;
  logic [WIDTH-1:0] result_q;

  // Synchronize the acknowledge and the sequencer state
  atc_sync #(
    .WIDTH(2)
  ) u_sync (
    .clk(clk),
    .async_in({busy_async, ack_async}),
    .sync_out({busy_sync, ack_sync})
  );

  // Count an acknowledge only while the request is up, so a reset here never reports a run done
  assign arrive = request_q & ack_sync;

  // Keep a start until its acknowledge arrives
  assign outstanding_next = start | (outstanding_q & ~arrive);

  // Clear the registers at once with ASYNC_RESET, for a clock that can be stopped during the reset
  if (ASYNC_RESET) begin : g_clear
    // Raise the request only after the previous acknowledge has fallen
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        outstanding_q <= 1'b0;
        request_q <= 1'b0;
      end else begin
        outstanding_q <= outstanding_next;
        request_q <= outstanding_next & ~ack_sync;
      end
    end

    // Set done on the acknowledge and clear it at the next start
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        done_q <= 1'b0;
      end else if (start) begin
        done_q <= 1'b0;
      end else if (arrive) begin
        done_q <= 1'b1;
      end
    end

    // Sample the results, which the sequencer holds still after the acknowledge
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        result_q <= '0;
      end else if (arrive) begin
        result_q <= result_async;
      end
    end
  end else begin : g_sample
    // Raise the request only after the previous acknowledge has fallen
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        outstanding_q <= 1'b0;
        request_q <= 1'b0;
      end else begin
        outstanding_q <= outstanding_next;
        request_q <= outstanding_next & ~ack_sync;
      end
    end

    // Set done on the acknowledge and clear it at the next start
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        done_q <= 1'b0;
      end else if (start) begin
        done_q <= 1'b0;
      end else if (arrive) begin
        done_q <= 1'b1;
      end
    end

    // Sample the results, which the sequencer holds still after the acknowledge
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        result_q <= '0;
      end else if (arrive) begin
        result_q <= result_async;
      end
    end
  end

  assign request = request_q;
  assign outstanding = outstanding_q;
  assign busy = outstanding_q | busy_sync;
  assign done = done_q;
  assign result = result_q;

endmodule
