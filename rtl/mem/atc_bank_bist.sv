// Bank memory BIST
module atc_bank_bist
  import atc_pkg::*;
(
  input  logic                             clk,
  input  logic                             rst_n,
  input  logic                             start,
  output logic                             done,
  output logic [BANK_MACROS-1:0]           fail,
  output logic [BANK_MACROS-1:0]           mem_sel,
  output logic                             mem_ce,
  output logic                             mem_we,
  output logic [7:0]                       mem_addr,
  output logic [DATA_W-1:0]                mem_wdata,
  input  logic [WAYS-1:0][TAG_ENTRY_W-1:0] tag_rdata,
  input  logic [1:0][DATA_W-1:0]           data_rdata,
  input  logic [63:0]                      pend_rdata
);

  localparam int TAG_ROWS = 32;
  localparam int DATA_ROWS = 256;
  localparam int PENDING_ROWS = 64;

  // March C- elements in order
  localparam logic [2:0] UP_W0 = 3'd0;
  localparam logic [2:0] UP_R0_W1 = 3'd1;
  localparam logic [2:0] UP_R1_W0 = 3'd2;
  localparam logic [2:0] DOWN_R0_W1 = 3'd3;
  localparam logic [2:0] DOWN_R1_W0 = 3'd4;
  localparam logic [2:0] UP_R0 = 3'd5;

  logic                   start_seen;
  logic                   running;
  logic                   done_q;
  logic [3:0]             phase;
  logic [7:1]             word;
  logic [2:0]             element;
  logic                   write_level;
  logic                   check;
  logic [BANK_MACROS-1:0] mismatch;

  logic       launch;
  logic       finish;
  logic       issue;
  logic       window_end;
  logic       paired;
  logic       descending;
  logic       access_write;
  logic       element_write_level;
  logic       expect_level;
  logic [7:0] offset;
  logic [8:0] word_next;
  logic [8:0] rows;
  logic       last_burst;

  // Take the start level also during reset, so that a reset never looks like a rising edge
  always_ff @(posedge clk) begin
    start_seen <= start;
  end

  assign launch = start && !start_seen && !running;

  // Decode the element
  assign paired = element != UP_W0 && element != UP_R0;
  assign descending = element == DOWN_R0_W1 || element == DOWN_R1_W0;
  assign element_write_level = element == UP_R0_W1 || element == DOWN_R0_W1;
  assign expect_level = element == UP_R1_W0 || element == DOWN_R1_W0;

  // Place accesses in the first four cycles of every 16
  assign issue = running && phase[3:2] == 2'd0;
  assign window_end = running && phase == 4'd15;

  // Visit one pair (read, write, read, write) or four words (all writes or all reads) per burst.
  // A descending element inverts the address, which counts down from the macro's last row.
  assign offset = paired ? {7'd0, phase[1]} : {6'd0, phase[1:0]};
  assign access_write = element == UP_W0 || (paired && phase[0]);

  // Step to the next burst
  assign word_next = {1'b0, word, 1'b0} + (paired ? 9'd2 : 9'd4);
  assign rows = mem_sel[6] ? 9'(PENDING_ROWS)
              : (mem_sel[5] || mem_sel[4]) ? 9'(DATA_ROWS)
              : 9'(TAG_ROWS);
  assign last_burst = word_next == rows;
  assign finish = window_end && last_burst && element == UP_R0 && mem_sel[BANK_MACROS-1];

  // Sequence the run
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      running <= 1'b0;
      done_q <= 1'b0;
      mem_sel <= '0;
    end else begin
      if (launch)
        running <= 1'b1;
      else if (finish)
        running <= 1'b0;
      if (launch || finish || !start)
        done_q <= finish;
      if (launch)
        mem_sel <= BANK_MACROS'(1);
      else if (window_end && last_burst && element == UP_R0)
        mem_sel <= mem_sel << 1;
    end
  end

  // Count cycles, bursts and elements
  always_ff @(posedge clk) begin
    if (launch || running)
      phase <= launch ? 4'd0 : phase + 4'd1;
    if (launch || (window_end && last_burst))
      word <= '0;
    else if (window_end)
      word <= word_next[7:1];
    if (launch || (window_end && last_burst && element == UP_R0))
      element <= UP_W0;
    else if (window_end && last_burst)
      element <= element + 3'd1;
  end

  // Drive the macro port
  always_ff @(posedge clk) begin
    if (!rst_n)
      mem_ce <= 1'b0;
    else
      mem_ce <= issue;
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      mem_we <= access_write;
      mem_addr <= ({word, 1'b0} | offset) ^ {8{descending}};
      write_level <= element_write_level;
    end
  end

  assign mem_wdata = {DATA_W{write_level}};

  // Compare in the cycle after a read
  always_ff @(posedge clk) begin
    if (!rst_n)
      check <= 1'b0;
    else
      check <= mem_ce && !mem_we;
  end

  // Check each macro against a solid background
  for (genvar way = 0; way < WAYS; way++) begin : g_tag
    assign mismatch[way] = expect_level ? !(&tag_rdata[way]) : |tag_rdata[way];
  end
  for (genvar array = 0; array < 2; array++) begin : g_data
    assign mismatch[WAYS + array] = expect_level ? !(&data_rdata[array]) : |data_rdata[array];
  end
  assign mismatch[6] = expect_level ? !(&pend_rdata) : |pend_rdata;

  // Keep fail flags until the next run
  always_ff @(posedge clk) begin
    if (!rst_n)
      fail <= '0;
    else if (launch)
      fail <= '0;
    else if (check)
      fail <= fail | (mem_sel & mismatch);
  end

  assign done = done_q;

endmodule
