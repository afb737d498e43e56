// Bank output queue
module atc_bank_out_queue #(
  parameter int WIDTH = 8,
  parameter int DEPTH = 2
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             push,
  input  logic [WIDTH-1:0] push_data,
  output logic             out_valid,
  output logic [WIDTH-1:0] out_data,
  input  logic             out_ready,
  output logic [$clog2(DEPTH+2)-1:0] count
);

  localparam int PTR_W = (DEPTH > 1) ? $clog2(DEPTH) : 1;

  logic [WIDTH-1:0] entry [DEPTH];
  logic [PTR_W-1:0] read_ptr;
  logic [PTR_W-1:0] write_ptr;
  logic [$clog2(DEPTH+1)-1:0] fill;
  logic fifo_empty;
  logic load_out;
  logic stored;
  logic popped;

  assign fifo_empty = (fill == '0);

  // The ready input only steers the output load and the pointers, because it arrives late
  assign load_out = !out_valid || out_ready;
  assign stored = push && !(fifo_empty && load_out);
  assign popped = load_out && !fifo_empty;

  // Store in the queue only what the output register cannot take
  always_ff @(posedge clk) begin
    if (stored) begin
      entry[write_ptr] <= push_data;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_ptr <= '0;
      write_ptr <= '0;
      fill <= '0;
    end else begin
      if (stored) begin
        write_ptr <= (write_ptr == PTR_W'(DEPTH - 1)) ? '0 : write_ptr + 1'b1;
      end
      if (popped) begin
        read_ptr <= (read_ptr == PTR_W'(DEPTH - 1)) ? '0 : read_ptr + 1'b1;
      end
      if (stored != popped) begin
        fill <= stored ? fill + 1'b1 : fill - 1'b1;
      end
    end
  end

  // Output register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else if (load_out) begin
      out_valid <= !fifo_empty || push;
    end
  end

  always_ff @(posedge clk) begin
    if (load_out && (!fifo_empty || push)) begin
      out_data <= fifo_empty ? push_data : entry[read_ptr];
    end
  end

  assign count = ($clog2(DEPTH+2))'(fill) + ($clog2(DEPTH+2))'(out_valid);

  // The producers reserve room ahead, so a push never meets a full queue
  a_no_overflow: assert property (@(posedge clk) disable iff (rst_n !== 1'b1) !(stored && !popped && (int'(fill) == DEPTH)));

endmodule
