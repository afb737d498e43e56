// Column fill stage
module atc_fill_stage
  import atc_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   forward,
  input  logic [1:0]             target,
  input  logic [1:0]             taken,
  input  logic [DATA_W-1:0]      beat_data,
  input  logic [L2_SLOT_W-1:0]   beat_slot,
  input  logic [FILL_KIND_W-1:0] beat_kind,
  input  logic                   beat_last,
  output logic [1:0]             valid,
  output logic [1:0]             valid_next,
  output logic [DATA_W-1:0]      data,
  output logic [L2_SLOT_W-1:0]   slot,
  output logic [FILL_KIND_W-1:0] kind,
  output logic                   last
);

  logic load;

  // Hold the beat for the south or north bank until that bank takes it
  assign load = forward & (|target);
  assign valid_next = ({2{forward}} & target) | (valid & ~taken);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid <= '0;
    end else begin
      valid <= valid_next;
    end
  end

  always_ff @(posedge clk) begin
    if (load) begin
      data <= beat_data;
      slot <= beat_slot;
      kind <= beat_kind;
      last <= beat_last;
    end
  end

endmodule
