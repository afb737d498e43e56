// Pending table wrapper
module atc_pending_ram (
  input  logic         clk,
  input  logic         ren,
  input  logic [5:0]   raddr,
  output logic [63:0]  rdata,
  input  logic         wen,
  input  logic [5:0]   waddr,
  input  logic [63:0]  wdata,
  input  logic         bist_en,
  input  logic         bist_ce,
  input  logic         bist_we,
  // The macro takes only the low address and data bits
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0]   bist_addr,
  input  logic [127:0] bist_wdata
  /* verilator lint_on UNUSEDSIGNAL */
);

  logic        macro_ren;
  logic        macro_wen;
  logic [5:0]  macro_raddr;
  logic [5:0]  macro_waddr;
  logic [63:0] macro_wdata;

  // Select the BIST port, which drives both addresses
  assign macro_ren = bist_en ? bist_ce & !bist_we : ren;
  assign macro_wen = bist_en ? bist_ce & bist_we : wen;
  assign macro_raddr = bist_en ? bist_addr[5:0] : raddr;
  assign macro_waddr = bist_en ? bist_addr[5:0] : waddr;
  assign macro_wdata = bist_en ? bist_wdata[63:0] : wdata;

  fakeregfile_64x64 u_macro (
    .rclk(clk),
    .ren_in(macro_ren),
    .raddr_in(macro_raddr),
    .rdata_out(rdata),
    .wclk(clk),
    .wen_in(macro_wen),
    .waddr_in(macro_waddr),
    .wdata_in(macro_wdata),
    .wmask_in({64{1'b1}})
  );

  // A functional access during BIST would be lost
  a_no_access_in_bist: assert property (@(posedge clk) bist_en |-> !(ren || wen));
  a_known_read: assert property (@(posedge clk) macro_ren |-> !$isunknown(macro_raddr));
  a_known_write: assert property (@(posedge clk) macro_wen |-> !$isunknown(macro_waddr));

endmodule
