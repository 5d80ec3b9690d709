// -----------------------------------------------------------------------------
// sf_tb_apb.sv : APB3 requester of the testbench
// -----------------------------------------------------------------------------

`timescale 1ns / 1ps

module sf_tb_apb (
  input  logic        pclk,
  input  logic        prst_n,
  output logic        apb_psel,
  output logic        apb_penable,
  output logic        apb_pwrite,
  output logic [11:0] apb_paddr,
  output logic [31:0] apb_pwdata,
  input  logic [31:0] apb_prdata,
  input  logic        apb_pready,
  input  logic        apb_pslverr
);

  import sf_check_pkg::*;

  localparam int WAIT_LIMIT = 400;

  // Last access, for the caller
  logic [31:0] read_data;
  logic        error;
  int          wait_states;
  bit          aborted;
  int          reset_cycles;

  initial begin
    apb_psel     = 1'b0;
    apb_penable  = 1'b0;
    apb_pwrite   = 1'b0;
    apb_paddr    = '0;
    apb_pwdata   = '0;
    read_data    = '0;
    error        = 1'b0;
    wait_states  = 0;
    aborted      = 1'b0;
    reset_cycles = 0;
  end

  // ---------------------------------------------------------------------------
  // pready stays low through prst_n
  // ---------------------------------------------------------------------------

  always @(negedge pclk) begin
    if (!prst_n)
      reset_cycles <= reset_cycles + 1;
    else
      reset_cycles <= 0;
  end

  always @(negedge pclk) begin
    #1;
    if (!prst_n && reset_cycles >= 2)
      check(apb_pready === 1'b0, "apb_pready high during prst_n");
  end

  // ---------------------------------------------------------------------------
  // One transfer at a time: callers post it, this process runs it
  // ---------------------------------------------------------------------------

  bit          command_pending;
  bit          command_write;
  logic [11:0] command_address;
  logic [31:0] command_data;
  bit          command_check;
  logic [31:0] command_mask;
  logic [31:0] command_value;
  string       command_what;

  initial begin
    command_pending = 1'b0;
    command_write   = 1'b0;
    command_address = '0;
    command_data    = '0;
    command_check   = 1'b0;
    command_mask    = '0;
    command_value   = '0;
    command_what    = "";
  end

  // Inputs change on the falling edge; pready is judged 1 ns later, so both a
  // registered and a combinational pready are taken at the next rising edge.
  always begin
    @(negedge pclk);
    if (command_pending) begin
      aborted     = 1'b0;
      wait_states = 0;
      apb_psel    = 1'b1;
      apb_penable = 1'b0;
      apb_pwrite  = command_write;
      apb_paddr   = command_address;
      apb_pwdata  = command_data;
      @(negedge pclk);
      apb_penable = 1'b1;
      forever begin
        #1;
        if (!prst_n) begin
          aborted = 1'b1;
          break;
        end
        if (apb_pready === 1'b1)
          break;
        if (apb_pready !== 1'b0)
          fail($sformatf("apb_pready unknown at address %03h", command_address));
        wait_states++;
        if (wait_states > WAIT_LIMIT) begin
          fail($sformatf("APB %s of %03h never completed", command_write ? "write" : "read", command_address));
          aborted = 1'b1;
          break;
        end
        @(negedge pclk);
      end
      read_data = apb_prdata;
      error     = apb_pslverr;
      if (!aborted && $isunknown(apb_pslverr))
        fail($sformatf("apb_pslverr unknown at address %03h", command_address));
      if (!aborted && !command_write && $isunknown(apb_prdata))
        fail($sformatf("apb_prdata unknown at address %03h", command_address));
      if (command_check) begin
        if (aborted)
          fail($sformatf("%s: read of %03h aborted", command_what, command_address));
        else if (error !== 1'b0)
          fail($sformatf("%s: read of %03h gave pslverr", command_what, command_address));
        else if ((read_data & command_mask) !== (command_value & command_mask))
          fail($sformatf("%s: read %03h = %08h, expected %08h under mask %08h", command_what, command_address, read_data, command_value, command_mask));
      end
      @(posedge pclk);
      #1;
      apb_psel        = 1'b0;
      apb_penable     = 1'b0;
      command_pending = 1'b0;
    end
  end

  task automatic transfer(input bit write, input logic [11:0] address, input logic [31:0] data);
    command_check   = 1'b0;
    command_write   = write;
    command_address = address;
    command_data    = data;
    command_pending = 1'b1;
    while (command_pending)
      @(posedge pclk);
  endtask

  task automatic read(input logic [11:0] address, output logic [31:0] data, output logic slave_error);
    transfer(1'b0, address, 32'h0);
    data        = read_data;
    slave_error = error;
  endtask

  task automatic write(input logic [11:0] address, input logic [31:0] data, output logic slave_error);
    transfer(1'b1, address, data);
    slave_error = error;
  endtask

  // A read that must succeed with the given value under the mask
  task automatic expect_read(input logic [11:0] address, input logic [31:0] mask, input logic [31:0] value, input string what);
    command_check   = 1'b1;
    command_mask    = mask;
    command_value   = value;
    command_what    = what;
    command_write   = 1'b0;
    command_address = address;
    command_data    = '0;
    command_pending = 1'b1;
    while (command_pending)
      @(posedge pclk);
  endtask

  // ---------------------------------------------------------------------------
  // Reads in a row, each with its own gap after it
  // ---------------------------------------------------------------------------

  int          cycles_taken [$];

  // gaps[n] rising edges of pclk see psel low after read n. With no gap the
  // next setup phase follows the completing edge at once, as APB allows, so
  // the next request meets the last acknowledge still high.
  task automatic expect_reads(input logic [11:0] addresses [$], input logic [31:0] values [$], input int gaps [$],
                              input int cycle_limit, input string what);
    while (command_pending)
      @(posedge pclk);
    cycles_taken.delete();
    @(negedge pclk);

    foreach (addresses[index]) begin
      apb_psel    = 1'b1;
      apb_penable = 1'b0;
      apb_pwrite  = 1'b0;
      apb_paddr   = addresses[index];
      apb_pwdata  = '0;
      @(posedge pclk);
      @(negedge pclk);
      apb_penable = 1'b1;
      wait_states = 0;
      forever begin
        #1;
        if (apb_pready === 1'b1)
          break;
        if (apb_pready !== 1'b0)
          fail($sformatf("%s: apb_pready unknown at address %03h", what, apb_paddr));
        wait_states++;
        if (wait_states > WAIT_LIMIT)
          break;
        @(negedge pclk);
      end

      read_data = apb_prdata;
      error     = apb_pslverr;
      if (apb_pready !== 1'b1)
        fail($sformatf("%s: read of %03h never completed", what, apb_paddr));
      else if (error !== 1'b0)
        fail($sformatf("%s: read of %03h gave pslverr", what, apb_paddr));
      else if (read_data !== values[index])
        fail($sformatf("%s: read %03h = %08h, expected %08h (read %0d, gap %0d before it)",
                       what, apb_paddr, read_data, values[index], index, index > 0 ? gaps[index - 1] : -1));
      cycles_taken.push_back(wait_states + 2);
      check(wait_states + 2 <= cycle_limit,
            $sformatf("%s: read of %03h took %0d pclk cycles, more than %0d", what, apb_paddr, wait_states + 2, cycle_limit));

      @(posedge pclk);
      #1;
      apb_penable = 1'b0;
      if (gaps[index] > 0) begin
        apb_psel = 1'b0;
        repeat (gaps[index]) @(posedge pclk);
        #1;
      end
    end

    apb_psel    = 1'b0;
    apb_penable = 1'b0;
  endtask

endmodule
