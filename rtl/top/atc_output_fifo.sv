// Output FIFO and port register
module atc_output_fifo #(
  parameter int WIDTH = 1,
  parameter int DEPTH = 4
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             push_valid,
  input  logic [WIDTH-1:0] push_data,
  output logic             room,
  output logic             out_valid,
  output logic [WIDTH-1:0] out_data,
  input  logic             out_ready
);

  localparam int COUNT_W = $clog2(DEPTH + 1);

  logic [WIDTH-1:0]   slot_data [DEPTH];
  logic [DEPTH-1:0]   read_ptr;
  logic [DEPTH-1:0]   write_ptr;
  logic [COUNT_W-1:0] stored;
  logic [COUNT_W-1:0] stored_next;
  logic               stored_any;
  logic               load;
  logic               take_stored;
  logic               take_push;
  logic               store_push;
  logic [WIDTH-1:0]   read_data;

  // Load the port register whenever it is empty or being taken
  assign load = !out_valid | out_ready;
  assign stored_any = stored != '0;
  assign take_stored = load & stored_any;
  assign take_push = load & !stored_any & push_valid;
  assign store_push = push_valid & !take_push;

  always_comb begin
    read_data = '0;
    for (int e = 0; e < DEPTH; e++) begin
      read_data = read_data | ({WIDTH{read_ptr[e]}} & slot_data[e]);
    end
  end

  assign stored_next = stored + COUNT_W'(store_push) - COUNT_W'(take_stored);

  // Track occupancy
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      stored <= '0;
      room <= 1'b1;
      read_ptr <= DEPTH'(1);
      write_ptr <= DEPTH'(1);
    end else begin
      if (load) begin
        out_valid <= stored_any | push_valid;
      end
      stored <= stored_next;
      room <= stored_next != COUNT_W'(DEPTH);
      if (take_stored) begin
        read_ptr <= {read_ptr[DEPTH-2:0], read_ptr[DEPTH-1]};
      end
      if (store_push) begin
        write_ptr <= {write_ptr[DEPTH-2:0], write_ptr[DEPTH-1]};
      end
    end
  end

  // Load the port register
  always_ff @(posedge clk) begin
    if (take_stored) begin
      out_data <= read_data;
    end else if (take_push) begin
      out_data <= push_data;
    end
  end

  // Store the rest
  always_ff @(posedge clk) begin
    for (int e = 0; e < DEPTH; e++) begin
      if (store_push & write_ptr[e]) begin
        slot_data[e] <= push_data;
      end
    end
  end

endmodule
