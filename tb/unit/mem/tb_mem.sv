// Memory wrapper and BIST testbench
module tb_mem;
  import atc_pkg::*;

  localparam int MACROS = BANK_MACROS;
  localparam int TIMEOUT = 40000;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic start = 1'b0;

  always #5 clk = !clk;

  // Functional ports
  logic [WAYS-1:0]                   tag_ce = '0;
  logic [WAYS-1:0]                   tag_we = '0;
  logic [WAYS-1:0][4:0]              tag_addr = '0;
  logic [WAYS-1:0][TAG_ENTRY_W-1:0]  tag_wdata = '0;
  logic [WAYS-1:0][TAG_ENTRY_W-1:0]  tag_rdata;
  logic [1:0]                        data_ce = '0;
  logic [1:0]                        data_we = '0;
  logic [1:0][7:0]                   data_addr = '0;
  logic [1:0][DATA_W-1:0]            data_wdata = '0;
  logic [1:0][DATA_W-1:0]            data_rdata;
  logic                              pend_ren = 1'b0;
  logic [5:0]                        pend_raddr = '0;
  logic [63:0]                       pend_rdata;
  logic                              pend_wen = 1'b0;
  logic [5:0]                        pend_waddr = '0;
  logic [63:0]                       pend_wdata = '0;

  // BIST port
  logic                 done;
  logic [MACROS-1:0]    fail;
  logic [MACROS-1:0]    mem_sel;
  logic                 mem_ce;
  logic                 mem_we;
  logic [7:0]           mem_addr;
  logic [DATA_W-1:0]    mem_wdata;

  atc_bank_bist u_bist (
    .clk(clk),
    .rst_n(rst_n),
    .start(start),
    .done(done),
    .fail(fail),
    .mem_sel(mem_sel),
    .mem_ce(mem_ce),
    .mem_we(mem_we),
    .mem_addr(mem_addr),
    .mem_wdata(mem_wdata),
    .tag_rdata(tag_rdata),
    .data_rdata(data_rdata),
    .pend_rdata(pend_rdata)
  );

  for (genvar way = 0; way < WAYS; way++) begin : g_tag
    atc_tag_ram u_tag_ram (
      .clk(clk),
      .ce(tag_ce[way]),
      .we(tag_we[way]),
      .addr(tag_addr[way]),
      .wdata(tag_wdata[way]),
      .rdata(tag_rdata[way]),
      .bist_en(mem_sel[way]),
      .bist_ce(mem_ce),
      .bist_we(mem_we),
      .bist_addr(mem_addr),
      .bist_wdata(mem_wdata)
    );
  end

  atc_data_ram u_data_ram0 (
    .clk(clk),
    .ce(data_ce[0]),
    .we(data_we[0]),
    .addr(data_addr[0]),
    .wdata(data_wdata[0]),
    .rdata(data_rdata[0]),
    .bist_en(mem_sel[4]),
    .bist_ce(mem_ce),
    .bist_we(mem_we),
    .bist_addr(mem_addr),
    .bist_wdata(mem_wdata)
  );

  atc_data_ram u_data_ram1 (
    .clk(clk),
    .ce(data_ce[1]),
    .we(data_we[1]),
    .addr(data_addr[1]),
    .wdata(data_wdata[1]),
    .rdata(data_rdata[1]),
    .bist_en(mem_sel[5]),
    .bist_ce(mem_ce),
    .bist_we(mem_we),
    .bist_addr(mem_addr),
    .bist_wdata(mem_wdata)
  );

  atc_pending_ram u_pending_ram (
    .clk(clk),
    .ren(pend_ren),
    .raddr(pend_raddr),
    .rdata(pend_rdata),
    .wen(pend_wen),
    .waddr(pend_waddr),
    .wdata(pend_wdata),
    .bist_en(mem_sel[6]),
    .bist_ce(mem_ce),
    .bist_we(mem_we),
    .bist_addr(mem_addr),
    .bist_wdata(mem_wdata)
  );

  // Observe the macro pins
  logic [MACROS-1:0]      macro_en;
  logic [MACROS-1:0]      macro_write;
  logic [MACROS-1:0][7:0] macro_addr;
  logic [MACROS-1:0]      expected_en;
  int                     rows [MACROS];

  for (genvar way = 0; way < WAYS; way++) begin : g_tag_pins
    assign macro_en[way] = g_tag[way].u_tag_ram.u_macro.ce_in;
    assign macro_write[way] = g_tag[way].u_tag_ram.u_macro.we_in;
    assign macro_addr[way] = {3'd0, g_tag[way].u_tag_ram.u_macro.addr_in};
    assign expected_en[way] = tag_ce[way] || (mem_sel[way] && mem_ce);
    initial rows[way] = 32;
  end
  assign macro_en[4] = u_data_ram0.u_macro.ce_in;
  assign macro_write[4] = u_data_ram0.u_macro.we_in;
  assign macro_addr[4] = u_data_ram0.u_macro.addr_in;
  assign expected_en[4] = data_ce[0] || (mem_sel[4] && mem_ce);
  assign macro_en[5] = u_data_ram1.u_macro.ce_in;
  assign macro_write[5] = u_data_ram1.u_macro.we_in;
  assign macro_addr[5] = u_data_ram1.u_macro.addr_in;
  assign expected_en[5] = data_ce[1] || (mem_sel[5] && mem_ce);
  assign macro_en[6] = u_pending_ram.u_macro.ren_in || u_pending_ram.u_macro.wen_in;
  assign macro_write[6] = u_pending_ram.u_macro.wen_in;
  assign macro_addr[6] = {2'd0, u_pending_ram.u_macro.wen_in ? u_pending_ram.u_macro.waddr_in
                                                             : u_pending_ram.u_macro.raddr_in};
  assign expected_en[6] = pend_ren || pend_wen || (mem_sel[6] && mem_ce);
  initial begin
    rows[4] = 256;
    rows[5] = 256;
    rows[6] = 64;
  end

  int errors = 0;

  // Monitor counts, cleared errors_at_start each run
  logic [MACROS-1:0][14:0] history;
  logic [MACROS-1:0]       last_write;
  logic [MACROS-1:0]       last_en;
  int                      writes [MACROS][256];
  int                      reads [MACROS][256];
  int                      write_read [MACROS];
  int                      read_write [MACROS];
  int                      worst_window;
  int                      window;

  task automatic clear_counts();
    for (int m = 0; m < MACROS; m++) begin
      for (int a = 0; a < 256; a++) begin
        writes[m][a] = 0;
        reads[m][a] = 0;
      end
      write_read[m] = 0;
      read_write[m] = 0;
    end
    worst_window = 0;
  endtask

  // Check enables, duty and burst order on every edge.
  // The duty window holds only the cycles of a BIST run, because the functional test enables a
  // macro in every cycle.
  always @(posedge clk) begin
    if (rst_n) begin
      if (macro_en !== expected_en) begin
        $error("macro enables %b, expected %b", macro_en, expected_en);
        errors++;
      end
      if (!$onehot0(mem_sel)) begin
        $error("mem_sel %b is not one-hot", mem_sel);
        errors++;
      end
      for (int m = 0; m < MACROS; m++) begin
        window = $countones({history[m], macro_en[m] && start});
        if (window > worst_window)
          worst_window = window;
        if (window > 4) begin
          $error("macro %0d enabled in %0d cycles of 16", m, window);
          errors++;
        end
        if (macro_en[m]) begin
          if (macro_write[m])
            writes[m][macro_addr[m]]++;
          else
            reads[m][macro_addr[m]]++;
          if (last_en[m] && last_write[m] && !macro_write[m])
            write_read[m]++;
          if (last_en[m] && !last_write[m] && macro_write[m])
            read_write[m]++;
        end
      end
    end
    for (int m = 0; m < MACROS; m++)
      history[m] <= {history[m][13:0], macro_en[m] && start};
    last_en <= macro_en;
    last_write <= macro_write;
  end

  // Reference contents for the functional test
  logic [TAG_ENTRY_W-1:0] tag_ref [WAYS][32];
  logic [DATA_W-1:0]      data_ref [2][256];
  logic [63:0]            pend_ref [64];

  function automatic logic [DATA_W-1:0] random_word();
    return {$urandom(), $urandom(), $urandom(), $urandom()};
  endfunction

  // Drive one cycle of functional access from the falling edge
  task automatic idle_cycle();
    @(negedge clk);
    tag_ce = '0;
    tag_we = '0;
    data_ce = '0;
    data_we = '0;
    pend_ren = 1'b0;
    pend_wen = 1'b0;
  endtask

  task automatic tag_access(int way, bit write, int addr, logic [TAG_ENTRY_W-1:0] word);
    idle_cycle();
    tag_ce[way] = 1'b1;
    tag_we[way] = write;
    tag_addr[way] = 5'(addr);
    tag_wdata[way] = word;
    if (write)
      tag_ref[way][addr] = word;
  endtask

  task automatic data_access(int array, bit write, int addr, logic [DATA_W-1:0] word);
    idle_cycle();
    data_ce[array] = 1'b1;
    data_we[array] = write;
    data_addr[array] = 8'(addr);
    data_wdata[array] = word;
    if (write)
      data_ref[array][addr] = word;
  endtask

  task automatic pend_access(bit read, int raddr, bit write, int waddr, logic [63:0] word);
    idle_cycle();
    pend_ren = read;
    pend_raddr = 6'(raddr);
    pend_wen = write;
    pend_waddr = 6'(waddr);
    pend_wdata = word;
  endtask

  task automatic expect_word(string name, logic [DATA_W-1:0] actual, logic [DATA_W-1:0] expected);
    if (actual !== expected) begin
      $error("%s read %h, expected %h", name, actual, expected);
      errors++;
    end
  endtask

  // Exercise the functional ports
  task automatic functional_test();
    logic [TAG_ENTRY_W-1:0] tag_word;
    logic [DATA_W-1:0]      data_word;
    logic [63:0]            pend_word;
    int                     errors_at_start;

    errors_at_start = errors;
    $display("functional: tag ways");
    for (int way = 0; way < WAYS; way++) begin
      for (int a = 0; a < 32; a++)
        tag_access(way, 1'b1, a, TAG_ENTRY_W'(random_word()));
      tag_access(way, 1'b0, 0, '0);
      for (int a = 1; a < 32; a++) begin
        tag_access(way, 1'b0, a, '0);
        expect_word($sformatf("tag %0d row %0d", way, a - 1), DATA_W'(tag_rdata[way]), DATA_W'(tag_ref[way][a - 1]));
      end
      idle_cycle();
      expect_word($sformatf("tag %0d row 31", way), DATA_W'(tag_rdata[way]), DATA_W'(tag_ref[way][31]));

      // Overwrite with the complement, then read back to back
      tag_word = ~tag_ref[way][7];
      tag_access(way, 1'b1, 7, tag_word);
      tag_access(way, 1'b0, 7, '0);
      tag_access(way, 1'b1, 8, ~tag_word);
      expect_word($sformatf("tag %0d row 7 after overwrite", way), DATA_W'(tag_rdata[way]), DATA_W'(tag_word));
      idle_cycle();
      expect_word($sformatf("tag %0d held output", way), DATA_W'(tag_rdata[way]), DATA_W'(tag_word));
    end

    $display("functional: data arrays");
    for (int array = 0; array < 2; array++) begin
      for (int a = 0; a < 256; a++)
        data_access(array, 1'b1, a, random_word());
      data_access(array, 1'b0, 0, '0);
      for (int a = 1; a < 256; a++) begin
        data_access(array, 1'b0, a, '0);
        expect_word($sformatf("data %0d row %0d", array, a - 1), data_rdata[array], data_ref[array][a - 1]);
      end
      idle_cycle();
      expect_word($sformatf("data %0d row 255", array), data_rdata[array], data_ref[array][255]);

      data_word = data_ref[array][200];
      data_access(array, 1'b1, 200, ~data_word);
      data_access(array, 1'b0, 200, '0);
      data_access(array, 1'b1, 201, data_word);
      expect_word($sformatf("data %0d row 200 after overwrite", array), data_rdata[array], ~data_word);
      idle_cycle();
      expect_word($sformatf("data %0d held output", array), data_rdata[array], ~data_word);
    end

    $display("functional: pending table");
    for (int a = 0; a < 64; a++) begin
      pend_ref[a] = 64'(random_word());
      pend_access(1'b0, 0, 1'b1, a, pend_ref[a]);
    end
    pend_access(1'b1, 0, 1'b0, 0, '0);
    for (int a = 1; a < 64; a++) begin
      pend_access(1'b1, a, 1'b0, 0, '0);
      expect_word($sformatf("pending row %0d", a - 1), DATA_W'(pend_rdata), DATA_W'(pend_ref[a - 1]));
    end
    idle_cycle();
    expect_word("pending row 63", DATA_W'(pend_rdata), DATA_W'(pend_ref[63]));

    // Read and write one row in the same cycle
    pend_word = ~pend_ref[9];
    pend_access(1'b1, 9, 1'b1, 9, pend_word);
    pend_access(1'b1, 9, 1'b0, 0, '0);
    expect_word("pending row 9 during its write", DATA_W'(pend_rdata), DATA_W'(pend_ref[9]));
    idle_cycle();
    expect_word("pending row 9 after its write", DATA_W'(pend_rdata), DATA_W'(pend_word));
    pend_access(1'b0, 0, 1'b1, 10, ~pend_word);
    expect_word("pending held output", DATA_W'(pend_rdata), DATA_W'(pend_word));
    idle_cycle();

    if (errors == errors_at_start)
      $display("functional: passed");
  endtask

  // Run BIST once and check the result
  task automatic bist_run(logic [MACROS-1:0] expected_fail, output int cycles);
    int errors_at_start;

    errors_at_start = errors;
    clear_counts();
    @(negedge clk);
    start = 1'b1;
    cycles = 0;
    do begin
      @(posedge clk);
      cycles++;
      #1;
    end while (!done && cycles < TIMEOUT);

    if (!done) begin
      $error("BIST did not finish in %0d cycles", TIMEOUT);
      errors++;
    end
    $display("bist: done after %0d cycles, fail %b", cycles, fail);
    if (fail !== expected_fail) begin
      $error("fail flags %b, expected %b", fail, expected_fail);
      errors++;
    end

    // Check that done holds while start is high
    repeat (5) @(negedge clk);
    if (!done || fail !== expected_fail) begin
      $error("done or fail flags did not hold while start was high");
      errors++;
    end
    start = 1'b0;
    @(posedge clk);
    #1;
    if (done || mem_sel != '0) begin
      $error("engine did not return to idle when start fell");
      errors++;
    end

    // Check the March C- access counts of every macro
    for (int m = 0; m < MACROS; m++) begin
      for (int a = 0; a < rows[m]; a++)
        if (writes[m][a] != 5 || reads[m][a] != 5) begin
          $error("macro %0d row %0d saw %0d writes and %0d reads, expected 5 and 5", m, a, writes[m][a], reads[m][a]);
          errors++;
        end
      if (write_read[m] != 2 * rows[m] || read_write[m] != 4 * rows[m]) begin
        $error("macro %0d saw %0d write-read and %0d read-write pairs, expected %0d and %0d",
               m, write_read[m], read_write[m], 2 * rows[m], 4 * rows[m]);
        errors++;
      end
    end
    $display("bist: at most %0d enabled cycles in any 16 on one macro", worst_window);
    if (errors == errors_at_start)
      $display("bist: passed");
  endtask

  logic [MACROS-1:0] expected_fail;
  string             fault;
  int                first_cycles;
  int                second_cycles;

  initial begin
    if (!$value$plusargs("expect_fail=%h", expected_fail))
      expected_fail = '0;
    clear_counts();
    history = '0;

    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    repeat (2) @(negedge clk);

    // Check the ports only when the macros are fault-free
    if (!$value$plusargs("sram_fault=%s", fault))
      functional_test();

    $display("bist: first run, expecting fail %b", expected_fail);
    bist_run(expected_fail, first_cycles);
    repeat (3) @(negedge clk);
    $display("bist: second run");
    bist_run(expected_fail, second_cycles);
    if (second_cycles != first_cycles) begin
      $error("runs took %0d and %0d cycles", first_cycles, second_cycles);
      errors++;
    end

    if (errors == 0)
      $display("PASS");
    else
      $fatal(1, "FAIL with %0d errors", errors);
    $finish;
  end

endmodule
