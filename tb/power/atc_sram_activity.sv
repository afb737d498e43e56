// SRAM enable log
module atc_sram_activity
  import atc_pkg::*;
(
  input logic core_clk
);

  localparam int MACROS = BANKS * BANK_MACROS;

  logic [MACROS-1:0] enable;
  logic [MACROS-1:0] enable_last = '0;
  longint unsigned cycle = 0;
  longint unsigned enabled [MACROS];

  // Tap each macro's enable pins, numbered as the BIST fail flags
  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    assign enable[b*BANK_MACROS+0] = atc_tb.dut.g_bank[b].u_bank.u_tag_ram0.u_macro.ce_in;
    assign enable[b*BANK_MACROS+1] = atc_tb.dut.g_bank[b].u_bank.u_tag_ram1.u_macro.ce_in;
    assign enable[b*BANK_MACROS+2] = atc_tb.dut.g_bank[b].u_bank.u_tag_ram2.u_macro.ce_in;
    assign enable[b*BANK_MACROS+3] = atc_tb.dut.g_bank[b].u_bank.u_tag_ram3.u_macro.ce_in;
    assign enable[b*BANK_MACROS+4] = atc_tb.dut.g_bank[b].u_bank.u_data_ram0.u_macro.ce_in;
    assign enable[b*BANK_MACROS+5] = atc_tb.dut.g_bank[b].u_bank.u_data_ram1.u_macro.ce_in;
    assign enable[b*BANK_MACROS+6] = atc_tb.dut.g_bank[b].u_bank.u_pending_ram.u_macro.ren_in
                                   | atc_tb.dut.g_bank[b].u_bank.u_pending_ram.u_macro.wen_in;
  end

  // Count at every core clock edge and log each change of the enables
  always @(posedge core_clk) begin
    cycle <= cycle + 1;
    for (int m = 0; m < MACROS; m++) if (enable[m]) enabled[m] <= enabled[m] + 1;
    if (enable != enable_last) $display("SRAM_ENABLES %0d %h", cycle, enable);
    enable_last <= enable;
  end

  initial for (int m = 0; m < MACROS; m++) enabled[m] = 0;

  final begin
    for (int m = 0; m < MACROS; m++) $display("SRAM_COUNT %0d %0d", m, enabled[m]);
    $display("SRAM_CYCLES %0d", cycle);
  end

endmodule

bind atc_tb atc_sram_activity u_sram_activity (.core_clk(core_clk));
