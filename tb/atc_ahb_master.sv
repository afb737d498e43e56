// AHB-Lite master
module atc_ahb_master
  import atc_tb_pkg::*;
(
  input logic sample_strobe,
  input logic drive_strobe,

  output logic ahb_hsel,
  output logic [11:0] ahb_haddr,
  output logic [1:0] ahb_htrans,
  output logic ahb_hwrite,
  output logic [2:0] ahb_hsize,
  output logic [31:0] ahb_hwdata,
  input logic [31:0] ahb_hrdata,
  input logic ahb_hreadyout,
  input logic ahb_hresp,

  // Signals taken in the same strobe as each read's data
  input logic [1:0] watch
);

  localparam logic [1:0] IDLE = 2'b00;
  localparam logic [1:0] BUSY = 2'b01;
  localparam logic [1:0] NONSEQ = 2'b10;

  int transfers = 0;
  int wait_states = 0;
  logic [1:0] read_watch;
  longint read_cycle;

  initial begin
    ahb_hsel = 0;
    ahb_haddr = '0;
    ahb_htrans = IDLE;
    ahb_hwrite = 0;
    ahb_hsize = 3'd2;
    ahb_hwdata = '0;
  end

  // Wait for a drive point at which the bus is ready
  task automatic wait_bus_ready();
    bit ready;
    do begin
      @(sample_strobe);
      ready = ahb_hreadyout === 1'b1;
      @(drive_strobe);
    end while (!ready);
  endtask

  // Data phase: returns the read data and whether an ERROR response ended it
  task automatic data_phase(output logic [31:0] rdata, output bit error);
    error = 0;
    forever begin
      @(sample_strobe);
      if (ahb_hresp === 1'b1) begin
        if (ahb_hreadyout !== 1'b0) fail("AHB ERROR response without a low hreadyout in its first cycle");
        @(drive_strobe);
        @(sample_strobe);
        if (ahb_hresp !== 1'b1 || ahb_hreadyout !== 1'b1)
          fail($sformatf("AHB ERROR second cycle: hresp %b hreadyout %b", ahb_hresp, ahb_hreadyout));
        error = 1;
        break;
      end
      if (ahb_hreadyout === 1'b1) begin
        rdata = ahb_hrdata;
        read_watch = watch;
        read_cycle = core_cycle;
        break;
      end
      wait_states++;
      @(drive_strobe);
    end
  endtask

  // Commands are run by one process, so the transfer code exists once
  typedef struct {
    logic [11:0] addr;
    bit write;
    logic [31:0] wdata;
    logic [2:0] size;
    logic [1:0] trans;
    bit select;
    bit pipelined;
    logic [11:0] read_addr;
  } command_t;

  command_t command;
  bit command_valid = 0;
  logic [31:0] result_data;
  bit result_error;

  task automatic run(command_t request);
    while (command_valid) @(drive_strobe);
    command = request;
    command_valid = 1;
    wait (!command_valid);
  endtask

  initial begin : server
    logic [31:0] ignored;
    bit error;
    forever begin
      wait (command_valid);
      wait_bus_ready();
      ahb_hsel <= command.select;
      ahb_haddr <= command.addr;
      ahb_htrans <= command.trans;
      ahb_hwrite <= command.write;
      ahb_hsize <= command.size;
      @(drive_strobe);
      if (command.pipelined) begin
        ahb_haddr <= command.read_addr;
        ahb_hwrite <= 0;
      end else begin
        ahb_hsel <= 0;
        ahb_htrans <= IDLE;
        ahb_hwrite <= 0;
      end
      ahb_hwdata <= command.write ? command.wdata : 32'h0;
      data_phase(result_data, result_error);
      @(drive_strobe);
      if (command.pipelined) begin
        ahb_hsel <= 0;
        ahb_htrans <= IDLE;
        ahb_hwdata <= 32'h0;
        if (result_error) fail("AHB pipelined write answered with ERROR");
        data_phase(result_data, error);
        if (error) fail("AHB pipelined read answered with ERROR");
        @(drive_strobe);
        transfers++;
      end
      transfers++;
      command_valid = 0;
    end
  end

  // One transfer with every control field given
  task automatic transfer(input logic [11:0] addr, input bit write, input logic [31:0] wdata, input logic [2:0] size,
                          input logic [1:0] trans, input bit select, output logic [31:0] rdata, output bit error);
    run('{addr: addr, write: write, wdata: wdata, size: size, trans: trans, select: select, pipelined: 0,
          read_addr: 12'h0});
    rdata = result_data;
    error = result_error;
  endtask

  task automatic write(logic [11:0] addr, logic [31:0] data);
    run('{addr: addr, write: 1, wdata: data, size: 3'd2, trans: NONSEQ, select: 1, pipelined: 0, read_addr: 12'h0});
    if (result_error) fail($sformatf("AHB write to %h answered with ERROR", addr));
  endtask

  task automatic read(input logic [11:0] addr, output logic [31:0] data);
    run('{addr: addr, write: 0, wdata: 32'h0, size: 3'd2, trans: NONSEQ, select: 1, pipelined: 0, read_addr: 12'h0});
    if (result_error) fail($sformatf("AHB read of %h answered with ERROR", addr));
    data = result_data;
  endtask

  // Write followed by a read in the next cycle, the read's address phase over the write's data phase
  task automatic write_then_read(input logic [11:0] write_addr, input logic [31:0] data, input logic [11:0] read_addr,
                                 output logic [31:0] rdata);
    run('{addr: write_addr, write: 1, wdata: data, size: 3'd2, trans: NONSEQ, select: 1, pipelined: 1,
          read_addr: read_addr});
    rdata = result_data;
  endtask

endmodule
