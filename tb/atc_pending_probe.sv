// Pending-table occupancy probe
module atc_pending_probe
  import atc_pkg::*;
  import atc_tb_pkg::*;
(
  input logic rst_n,
  input logic [PENDING_ENTRIES-1:0] valid,
  input logic [$clog2(PENDING_ENTRIES):0] count,
  input logic resource_wait
);

  int bank = -1;

  // Take the bank number from the instance path
  initial begin
    string path = $sformatf("%m");
    for (int i = 0; i + 8 < path.len(); i++) begin
      if (path.substr(i, i + 6) == "g_bank[") bank = path.getc(i + 7) - "0";
    end
    if (bank < 0 || bank >= BANKS) fail($sformatf("pending-table probe in %s names no bank", path));
    else pending_probe_bound = 1;
  end

  // Follow every change, since the bank's clock may stop right after the last entry is written
  always @(count, valid) begin
    if (bank >= 0 && rst_n === 1'b1) begin
      if (int'(count) > pending_peak[bank]) pending_peak[bank] = int'(count);
      pending_used[bank] |= valid;
    end
  end

  // Follow the hold of new requests while a miss waits for a slot or a way
  always @(resource_wait, rst_n) begin
    if (bank >= 0) resource_waiting[bank] = rst_n === 1'b1 && resource_wait === 1'b1;
  end

endmodule

bind atc_bank_pending atc_pending_probe u_probe (.rst_n(rst_n), .valid(valid), .count(count),
  .resource_wait(resource_wait));
