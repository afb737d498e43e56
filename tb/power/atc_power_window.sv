// Activity dump window
module atc_power_window (
  input logic core_clk
);

  longint unsigned first_cycle;
  longint unsigned window_cycles;
  longint unsigned cycle = 0;
  string file_name;

  always @(posedge core_clk) cycle <= cycle + 1;

  // Dump from the falling edge after the first cycle's rising edge, so the window holds whole cycles
  initial begin
    if (!$value$plusargs("power_first_cycle=%d", first_cycle) || !$value$plusargs("power_cycles=%d", window_cycles)
        || !$value$plusargs("power_dump=%s", file_name)) begin
      $display("POWER_WINDOW missing +power_first_cycle, +power_cycles or +power_dump");
      $finish;
    end
    wait (cycle == first_cycle + 1);
    @(negedge core_clk);
    $dumpfile(file_name);
    $dumpvars(0, atc_tb.dut);
    $display("POWER_WINDOW start %0.3f ns, cycle %0d", $realtime, cycle);
    wait (cycle == first_cycle + window_cycles + 1);
    @(negedge core_clk);
    $display("POWER_WINDOW end %0.3f ns, cycle %0d, errors %0d", $realtime, cycle, atc_tb_pkg::error_count);
    $finish;
  end

endmodule

bind atc_tb atc_power_window u_power_window (.core_clk(core_clk));
