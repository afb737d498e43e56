// Atomic ALU
module atc_alu
  import atc_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         in_valid,
  input  logic [4:0]   in_opcode,
  input  logic [3:0]   in_mask,
  input  logic [127:0] in_old,
  input  logic [127:0] in_operand,
  output logic         out_valid,
  output logic [127:0] out_new
);

  localparam int PASS_W = 32 * ALU_LANES;

  logic                       pass_load;
  logic                       finishing;
  logic [4:0]                 pass_opcode;
  logic [ALU_LANES-1:0]       pass_mask;
  logic [PASS_W-1:0]          pass_old;
  logic [PASS_W-1:0]          pass_operand;
  logic [127:0]               cas_operand;
  logic                       wide;
  logic                       signed_operation;
  logic [ALU_LANES-1:0][31:0] lane_swap;
  logic [ALU_LANES-1:0][31:0] lane_compare;
  logic [ALU_LANES-1:0]       lane_signed;
  logic [ALU_LANES-1:0]       carry_in;
  logic [ALU_LANES-1:0]       carry_out;
  logic [ALU_LANES-1:0]       less;
  logic [ALU_LANES-1:0]       equal;
  logic [ALU_LANES-1:0]       match;
  logic [ALU_LANES-1:0]       element_less;
  logic [ALU_LANES-1:0]       element_match;
  logic [PASS_W-1:0]          lane_result;
  logic [127:0]               word_result;

  // Sequence the passes
  if (ALU_PASSES == 1) begin : g_one_pass
    assign pass_load = in_valid;
    assign pass_opcode = in_opcode;
    assign pass_mask = in_mask;
    assign pass_old = in_old;
    assign pass_operand = in_operand;
    assign cas_operand = in_operand;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        finishing <= 1'b0;
      end else begin
        finishing <= in_valid;
      end
    end

    assign word_result = lane_result;
  end else begin : g_two_passes
    logic              second_pass;
    logic [4:0]        held_opcode;
    logic [1:0]        held_mask;
    logic [63:0]       held_old;
    logic [127:0]      held_operand;
    logic [63:0]       low_result;

    // Keep the upper elements and the whole operand for the second pass
    always_ff @(posedge clk) begin
      if (in_valid) begin
        held_opcode <= in_opcode;
        held_mask <= in_mask[3:2];
        held_old <= in_old[127:64];
        held_operand <= in_operand;
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        second_pass <= 1'b0;
        finishing <= 1'b0;
      end else begin
        second_pass <= in_valid;
        finishing <= second_pass;
      end
    end

    // Check the issue interval
    // A second pass owns the lanes, so a new operation must not arrive in that cycle.
    assert property (@(posedge clk) disable iff (rst_n !== 1'b1) in_valid |-> !second_pass);

    assign pass_load = in_valid || second_pass;
    assign pass_opcode = second_pass ? held_opcode : in_opcode;
    assign pass_mask = second_pass ? held_mask : in_mask[1:0];
    assign pass_old = second_pass ? held_old : in_old[63:0];
    assign pass_operand = second_pass ? held_operand[127:64] : in_operand[63:0];
    assign cas_operand = second_pass ? held_operand : in_operand;

    // Hold the lower elements until the upper ones are done
    always_ff @(posedge clk) begin
      if (second_pass) begin
        low_result <= lane_result;
      end
    end

    assign word_result = {lane_result, low_result};
  end

  // Decode
  assign wide = pass_opcode[OP_SIZE_BIT];
  assign signed_operation = (pass_opcode[3:0] == OP_SMIN[3:0]) || (pass_opcode[3:0] == OP_SMAX[3:0]);

  // Steer the lane inputs
  // A CAS takes its new value from operand[63:0] and its compare value from operand[127:64]
  // whichever element it selects.
  for (genvar lane = 0; lane < ALU_LANES; lane++) begin : g_steer
    localparam bit UPPER = lane % 2 == 1;

    if (UPPER) begin : g_upper
      logic unused_carry;

      assign lane_swap[lane] = wide ? cas_operand[63:32] : cas_operand[31:0];
      assign lane_compare[lane] = wide ? cas_operand[127:96] : cas_operand[95:64];
      assign lane_signed[lane] = signed_operation;
      assign carry_in[lane] = wide && carry_out[lane-1];
      assign unused_carry = carry_out[lane];
      assign element_less[lane] = wide ? less[lane] || (equal[lane] && less[lane-1]) : less[lane];
      assign element_match[lane] = wide ? match[lane] && match[lane-1] : match[lane];
    end else begin : g_lower
      logic unused_equal;

      assign lane_swap[lane] = cas_operand[31:0];
      assign lane_compare[lane] = cas_operand[95:64];
      assign lane_signed[lane] = signed_operation && !wide;
      assign carry_in[lane] = 1'b0;
      assign unused_equal = equal[lane];
      assign element_less[lane] = wide ? less[lane+1] || (equal[lane+1] && less[lane]) : less[lane];
      assign element_match[lane] = wide ? match[lane+1] && match[lane] : match[lane];
    end
  end

  // Lanes
  for (genvar lane = 0; lane < ALU_LANES; lane++) begin : g_lane
    atc_alu_lane u_lane (
      .clk(clk),
      .load(pass_load),
      .operation(pass_opcode[3:0]),
      .selected(pass_mask[lane]),
      .signed_compare(lane_signed[lane]),
      .old(pass_old[32*lane +: 32]),
      .operand(pass_operand[32*lane +: 32]),
      .swap_value(lane_swap[lane]),
      .compare_value(lane_compare[lane]),
      .carry_in(carry_in[lane]),
      .carry_out(carry_out[lane]),
      .less(less[lane]),
      .equal(equal[lane]),
      .match(match[lane]),
      .element_less(element_less[lane]),
      .element_match(element_match[lane]),
      .result(lane_result[32*lane +: 32])
    );
  end

  // Register the result
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= finishing;
    end
  end

  always_ff @(posedge clk) begin
    if (finishing) begin
      out_new <= word_result;
    end
  end

endmodule
