// LSU port monitor
module atc_lsu_monitor
  import atc_pkg::*;
  import atc_ref_pkg::*;
  import atc_tb_pkg::*;
  import atc_scoreboard_pkg::*;
#(
  parameter int PORT = 0
) (
  input logic sample_strobe,
  input logic core_rst_n,
  input logic core_quiet,

  input logic req_valid,
  input logic req_ready,
  input logic [ADDR_W-1:0] req_addr,
  input logic [DATA_W-1:0] req_operand,
  input logic [OPCODE_W-1:0] req_opcode,
  input logic [MASK_W-1:0] req_mask,
  input logic [SCOPE_W-1:0] req_scope,
  input logic [REQ_TAG_W-1:0] req_tag,

  input logic rsp_valid,
  input logic rsp_ready,
  input logic [DATA_W-1:0] rsp_data,
  input logic [REQ_TAG_W-1:0] rsp_tag,
  input logic [STATUS_W-1:0] rsp_status
);

  // Latency of answered requests
  bit measure = 0;
  int latency_max = 0;
  int latency_min = 1 << 30;
  int latency_count = 0;
  int latency_histogram[int];

  longint first_valid = 0;
  bit waiting = 0;
  logic [DATA_W+REQ_TAG_W+STATUS_W-1:0] held_payload;
  longint offered_cycle = -1;
  int wait_max = 0;

  function automatic void clear_latency();
    latency_max = 0;
    latency_min = 1 << 30;
    latency_count = 0;
    latency_histogram.delete();
  endfunction

  always @(sample_strobe) begin : sample
    longint taken_cycle;
    int latency;

    if (checks_enabled) begin
      if ($isunknown({req_ready, rsp_valid}))
        fail($sformatf("port %0d: req_ready or rsp_valid unknown after reset", PORT));
      if (core_quiet && (req_ready || rsp_valid))
        fail($sformatf("port %0d: ready %0b or response valid %0b while the core domain is in reset", PORT,
                       req_ready, rsp_valid));

      // Hold of an offered response
      if (waiting && core_rst_n && !core_quiet) begin
        if (!rsp_valid) fail($sformatf("port %0d: response with tag %h withdrawn before it was taken", PORT,
                                       held_payload[STATUS_W +: REQ_TAG_W]));
        else if ({rsp_data, rsp_tag, rsp_status} != held_payload)
          fail($sformatf("port %0d: response payload changed before it was taken (tag %h to %h)", PORT,
                         held_payload[STATUS_W +: REQ_TAG_W], rsp_tag));
      end
      if (rsp_valid && !waiting) first_valid = core_cycle;
      waiting = rsp_valid && !rsp_ready && core_rst_n;
      held_payload = {rsp_data, rsp_tag, rsp_status};

      // Response
      if (verbose && rsp_valid && rsp_ready && core_rst_n)
        note($sformatf("port %0d response tag %h status %0d data %h", PORT, rsp_tag, rsp_status, rsp_data));
      if (rsp_valid && rsp_ready && core_rst_n) begin
        taken_cycle = scoreboard.answer(PORT, rsp_tag, rsp_data, rsp_status, core_cycle);
        if (measure && taken_cycle >= 0) begin
          latency = int'(first_valid - taken_cycle);
          if (latency > latency_max) latency_max = latency;
          if (latency < latency_min) latency_min = latency;
          latency_count++;
          if (latency_histogram.exists(latency)) latency_histogram[latency]++;
          else latency_histogram[latency] = 1;
        end
      end

      // Request
      if (req_valid && !req_ready && offered_cycle < 0) offered_cycle = core_cycle;
      if (verbose && req_valid && req_ready && core_rst_n)
        note($sformatf("port %0d took tag %h addr %h op %h mask %h scope %0d", PORT, req_tag, req_addr, req_opcode,
                       req_mask, req_scope));
      if (req_valid && req_ready && core_rst_n) begin
        scoreboard.take(PORT, req_addr, req_operand, req_opcode, req_mask, req_scope, req_tag, core_cycle);
        if (offered_cycle >= 0 && int'(core_cycle - offered_cycle) > wait_max)
          wait_max = int'(core_cycle - offered_cycle);
        offered_cycle = -1;
      end
      if (!req_valid || !core_rst_n) offered_cycle = -1;
    end
  end

endmodule
