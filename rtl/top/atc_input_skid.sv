// Input skid buffer
module atc_input_skid #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             open,
  input  logic             in_valid,
  output logic             in_ready,
  input  logic [WIDTH-1:0] in_data,
  input  logic [1:0]       in_order,
  input  logic             order_step,
  output logic [1:0]       count_next,
  output logic             head_valid,
  output logic [WIDTH-1:0] head_data,
  output logic [1:0]       head_order,
  output logic [WIDTH-1:0] newest_data,
  input  logic             head_take
);

  logic             pin_valid;
  logic [WIDTH-1:0] pin_data;
  logic [1:0]       pin_order;
  logic             spare_valid;
  logic [WIDTH-1:0] spare_data;
  logic [1:0]       spare_order;
  logic             arrive;
  logic             pin_taken;
  logic             spare_taken;
  logic             spare_load;
  logic             pin_next;
  logic             spare_next;
  logic [1:0]       pin_order_left;

  assign arrive = in_valid & in_ready;

  // Present the spare first, because it always holds the older entry
  assign head_valid = pin_valid | spare_valid;
  assign head_data = spare_valid ? spare_data : pin_data;
  assign head_order = spare_valid ? spare_order : pin_order;
  assign newest_data = pin_data;
  assign spare_taken = head_take & spare_valid;
  assign pin_taken = head_take & !spare_valid;

  // Move a waiting entry aside when a new one arrives
  assign spare_load = arrive & pin_valid & !pin_taken;
  assign spare_next = spare_load | (spare_valid & !spare_taken);
  assign pin_next = arrive | (pin_valid & !pin_taken);
  assign count_next = {1'b0, pin_next} + {1'b0, spare_next};

  // Track occupancy and ready
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pin_valid <= 1'b0;
      spare_valid <= 1'b0;
      in_ready <= 1'b0;
    end else begin
      pin_valid <= pin_next;
      spare_valid <= spare_next;
      in_ready <= open & !(pin_next & spare_next);
    end
  end

  // Count down the other port's entries that must leave first
  assign pin_order_left = pin_order - {1'b0, order_step && pin_order != 2'd0};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pin_order <= '0;
      spare_order <= '0;
    end else begin
      if (arrive) begin
        pin_order <= in_order;
      end else if (order_step && pin_order != 2'd0) begin
        pin_order <= pin_order_left;
      end
      if (spare_load) begin
        spare_order <= pin_order_left;
      end else if (order_step && spare_order != 2'd0) begin
        spare_order <= spare_order - 2'd1;
      end
    end
  end

  // Capture the pins
  always_ff @(posedge clk) begin
    if (arrive) begin
      pin_data <= in_data;
    end
  end

  always_ff @(posedge clk) begin
    if (spare_load) begin
      spare_data <= pin_data;
    end
  end

endmodule
