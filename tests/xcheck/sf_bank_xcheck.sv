// -----------------------------------------------------------------------------
// sf_bank_xcheck.sv : four-state reset check of one bank
// -----------------------------------------------------------------------------

`timescale 1ns/1ps

module sf_bank_xcheck;

  import sf_pkg::*;

  localparam int RESET_CYCLES  = 20;
  localparam int SETTLE_CYCLES = 100;
  localparam int LIMIT_CYCLES  = 2000;

  // ---------------------------------------------------------------------------
  // Ports of the bank
  // ---------------------------------------------------------------------------

  logic                        clk = 1'b0;
  logic                        rst_n = 1'b0;
  logic                        test_mode = 1'b0;
  logic                        scan_en = 1'b0;
  logic [BANK_CHAINS-1:0]      scan_in = '0;
  logic [BANK_CHAINS-1:0]      scan_out;
  logic [1:0]                  bank_id = 2'd1;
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
  // Clock and sampling
  // ---------------------------------------------------------------------------

  // 1.111 ns in picosecond steps
  always begin
    #0.555 clk = 1'b1;
    #0.556 clk = 1'b0;
  end

  event  sample;
  event  report;
  bit    window = 1'b0;
  int    cycle = 0;
  string phase = "reset";
  int    init_cycles = -1;

  // Outputs are sampled mid-cycle, away from the clk edge
  always @(negedge clk) begin
    if (window) begin
      cycle++;
      -> sample;
    end
  end

  sf_xcheck_watch u_watch ();

  // ---------------------------------------------------------------------------
  // Sequence
  // ---------------------------------------------------------------------------

  // The bank's reset is synchronous, as it comes from the top's synchronizer
  initial begin
    repeat (RESET_CYCLES) @(posedge clk);
    rst_n <= 1'b1;
    @(posedge clk);
    window = 1'b1;
    phase  = "initialization";

    while (init_done !== 1'b1 && cycle < LIMIT_CYCLES)
      @(posedge clk);
    if (init_done === 1'b1) begin
      init_cycles = cycle;
      phase       = "ready";
      $display("Initialization: init_done rose %0d clk cycles after the reset release", cycle);
    end

    repeat (SETTLE_CYCLES) @(posedge clk);

    -> report;
    #1;
    $finish;
  end

endmodule
