// Bank request queue
module atc_bank_queue #(
  parameter int WIDTH = 1,
  parameter int DEPTH = 4
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [1:0]       accept,
  input  logic [WIDTH-1:0] port0_data,
  input  logic [WIDTH-1:0] port1_data,
  output logic             room_one,
  output logic             room_two,
  output logic             out_valid,
  output logic [WIDTH-1:0] out_data,
  input  logic             out_ready,
  output logic             out_valid_next
);

  localparam int SLOTS = DEPTH - 1;
  localparam int COUNT_W = $clog2(DEPTH + 1);

  logic [WIDTH-1:0]   slot_data [SLOTS];
  logic [SLOTS-1:0]   read_ptr;
  logic [SLOTS-1:0]   write_ptr;
  logic [SLOTS-1:0]   write_ptr_second;
  logic [COUNT_W-1:0] stored;
  logic [COUNT_W-1:0] stored_next;
  logic [COUNT_W-1:0] total_next;
  logic               stored_any;
  logic               pop;
  logic               head_free;
  logic               refill;
  logic               direct;
  logic               push_first;
  logic               push_first_second_port;
  logic               push_second;
  logic [WIDTH-1:0]   read_data;
  logic [SLOTS-1:0]   slot_load;
  logic [SLOTS-1:0]   slot_second_port;

  assign stored_any = stored != '0;
  assign pop = out_valid & out_ready;
  assign head_free = !out_valid | pop;

  // Refill the output register from storage, or bypass an empty queue
  assign refill = head_free & stored_any;
  assign direct = head_free & !stored_any & (|accept);

  // Store the rest in arrival order, port 0 first
  assign push_first = direct ? (&accept) : (|accept);
  assign push_first_second_port = direct | !accept[0];
  assign push_second = !direct & (&accept);
  assign write_ptr_second = {write_ptr[SLOTS-2:0], write_ptr[SLOTS-1]};

  always_comb begin
    for (int e = 0; e < SLOTS; e++) begin
      slot_load[e] = (push_first & write_ptr[e]) | (push_second & write_ptr_second[e]);
      slot_second_port[e] = (push_second & write_ptr_second[e]) | (push_first_second_port & write_ptr[e]);
    end
  end

  always_comb begin
    read_data = '0;
    for (int e = 0; e < SLOTS; e++) begin
      read_data = read_data | ({WIDTH{read_ptr[e]}} & slot_data[e]);
    end
  end

  // Count entries
  assign stored_next = stored + COUNT_W'(push_first) + COUNT_W'(push_second) - COUNT_W'(refill);
  assign out_valid_next = refill | direct | (out_valid & !pop);
  assign total_next = stored_next + COUNT_W'(out_valid_next);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      stored <= '0;
      read_ptr <= SLOTS'(1);
      write_ptr <= SLOTS'(1);
      room_one <= 1'b1;
      room_two <= 1'b1;
    end else begin
      out_valid <= out_valid_next;
      stored <= stored_next;
      room_one <= total_next < COUNT_W'(DEPTH);
      room_two <= total_next < COUNT_W'(DEPTH - 1);
      if (refill) begin
        read_ptr <= {read_ptr[SLOTS-2:0], read_ptr[SLOTS-1]};
      end
      if (push_second) begin
        write_ptr <= {write_ptr[SLOTS-3:0], write_ptr[SLOTS-1:SLOTS-2]};
      end else if (push_first) begin
        write_ptr <= write_ptr_second;
      end
    end
  end

  // Load the output register
  always_ff @(posedge clk) begin
    if (refill) begin
      out_data <= read_data;
    end else if (direct) begin
      out_data <= accept[0] ? port0_data : port1_data;
    end
  end

  // Load the storage slots
  always_ff @(posedge clk) begin
    for (int e = 0; e < SLOTS; e++) begin
      if (slot_load[e]) begin
        slot_data[e] <= slot_second_port[e] ? port1_data : port0_data;
      end
    end
  end

endmodule
