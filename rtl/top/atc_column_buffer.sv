// Column skid buffer
module atc_column_buffer #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             in_valid,
  output logic             in_ready,
  input  logic             in_clocked,
  input  logic [WIDTH-1:0] in_data,
  output logic             out_valid,
  output logic [WIDTH-1:0] out_data,
  input  logic             out_take
);

  logic             push;
  logic             spare_valid;
  logic             spare_valid_next;
  logic [WIDTH-1:0] spare_data;
  logic             head_open;
  logic             spare_open;

  // Count a transfer only at an edge that also reached the bank
  assign push = in_valid & in_ready & in_clocked;

  // The data registers load whenever they may, so that no bank pin reaches their enables
  assign head_open = !out_valid | out_take;
  assign spare_open = out_valid & !out_take & !spare_valid;
  assign spare_valid_next = (spare_valid & !out_take) | (push & out_valid & !out_take);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      spare_valid <= 1'b0;
      in_ready <= 1'b1;
    end else begin
      out_valid <= spare_valid | push | (out_valid & !out_take);
      spare_valid <= spare_valid_next;
      in_ready <= !spare_valid_next;
    end
  end

  always_ff @(posedge clk) begin
    if (head_open) begin
      out_data <= spare_valid ? spare_data : in_data;
    end
  end

  always_ff @(posedge clk) begin
    if (spare_open) begin
      spare_data <= in_data;
    end
  end

  // A full buffer holds its ready low, so it never takes a third entry
  a_no_overflow: assert property (@(posedge clk) disable iff (rst_n !== 1'b1) !(spare_valid & push));

endmodule
