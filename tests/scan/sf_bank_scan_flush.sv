// -----------------------------------------------------------------------------
// sf_bank_scan_flush.sv : scan shift through every chain of a bank
// -----------------------------------------------------------------------------

`timescale 1ns/1ps

module sf_bank_scan_flush;

  import sf_pkg::*;
  import sf_scan_flush_pkg::*;

  // ---------------------------------------------------------------------------
  // Ports of the bank
  // ---------------------------------------------------------------------------

  logic                        clk = 1'b0;
  logic                        rst_n = 1'b1;
  logic                        test_mode = 1'b1;
  logic                        scan_en = 1'b1;
  logic [BANK_CHAINS-1:0]      scan_in = '0;
  logic [BANK_CHAINS-1:0]      scan_out;
  logic [1:0]                  bank_id = 2'd0;
  logic                        req_valid = 1'b0;
  logic [REQ_BITS-1:0]         req_data = '0;
  logic                        req_credit;
  logic                        rel_valid;
  logic [REQ_BITS-1:0]         rel_data;
  logic                        rel_credit = 1'b0;
  logic                        snp_valid;
  logic [3:0]                  snp_opcode;
  logic [LA_BITS-1:0]          snp_la;
  logic [ENTRY_BITS-1:0]       snp_entry;
  logic [HOSTS-1:0]            snp_mask;
  logic                        snp_credit = 1'b0;
  logic [HOSTS-1:0]            rsp_valid = '0;
  logic [HOSTS*BITAG_BITS-1:0] rsp_tag = '0;
  logic [4:0]                  stray_count;
  logic                        ecc_ce;
  logic                        ecc_ded;
  logic [2:0]                  ecc_ded_way;
  logic [7:0]                  ecc_ded_set;
  logic                        init_done;
  logic                        idle;
  logic                        bist_mode = 1'b0;
  logic                        bist_clear = 1'b0;
  logic                        bist_write = 1'b0;
  logic                        bist_read = 1'b0;
  logic [7:0]                  bist_addr = '0;
  logic                        bist_data = 1'b0;
  logic [WAYS-1:0]             bist_fail;

  sf_bank dut (.*);

  // ---------------------------------------------------------------------------
  // Shift
  // ---------------------------------------------------------------------------

  logic [BANK_CHAINS-1:0] stimulus [CYCLES];
  int                     response;

  // One 10 ns shift cycle: new scan inputs, the scan outputs sampled, then
  // the rising and the falling clock edge. A falling-edge flop at the head of
  // a chain thus keeps one cycle a flop, like the rest.
  initial begin
    $readmemb(STIMULUS, stimulus);
    response = $fopen(RESPONSE, "w");
    #10;
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      scan_in = stimulus[cycle];
      #2.5 $fdisplay(response, "%b", scan_out);
      #2.5 clk = 1'b1;
      #2.5 clk = 1'b0;
      #2.5;
    end
    $fclose(response);
    $finish;
  end

endmodule
