// -----------------------------------------------------------------------------
// xcheck_bad_bank.sv : bank stand-in with an unreset rel_valid
// -----------------------------------------------------------------------------

// Input of the reset check's failing case. It initializes like the bank, but
// rel_valid comes from a flop without reset, so it stays unknown after reset.
module sf_bank
  import sf_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        test_mode,
  input  logic                        scan_en,
  input  logic [BANK_CHAINS-1:0]      scan_in,
  output logic [BANK_CHAINS-1:0]      scan_out,
  input  logic [1:0]                  bank_id,
  input  logic                        req_valid,
  input  logic [REQ_BITS-1:0]         req_data,
  output logic                        req_credit,
  output logic                        rel_valid,
  output logic [REQ_BITS-1:0]         rel_data,
  input  logic                        rel_credit,
  output logic                        snp_valid,
  output logic [3:0]                  snp_opcode,
  output logic [LA_BITS-1:0]          snp_la,
  output logic [ENTRY_BITS-1:0]       snp_entry,
  output logic [HOSTS-1:0]            snp_mask,
  input  logic                        snp_credit,
  input  logic [HOSTS-1:0]            rsp_valid,
  input  logic [HOSTS*BITAG_BITS-1:0] rsp_tag,
  output logic [4:0]                  stray_count,
  output logic                        ecc_ce,
  output logic                        ecc_ded,
  output logic [2:0]                  ecc_ded_way,
  output logic [7:0]                  ecc_ded_set,
  output logic                        init_done,
  output logic                        idle,
  input  logic                        bist_mode,
  input  logic                        bist_clear,
  input  logic                        bist_write,
  input  logic                        bist_read,
  input  logic [7:0]                  bist_addr,
  input  logic                        bist_data,
  output logic [WAYS-1:0]             bist_fail
);

  logic [8:0] init_count;
  logic       release_pending;

  // Initialization count
  always_ff @(posedge clk) begin
    if (!rst_n)
      init_count <= '0;
    else if (!init_count[8])
      init_count <= init_count + 9'd1;
  end

  assign init_done = init_count[8];

  // Release flag without reset
  always_ff @(posedge clk) begin
    release_pending <= release_pending & ~rel_credit;
  end

  assign rel_valid   = release_pending;
  assign rel_data    = '0;
  assign req_credit  = 1'b0;
  assign snp_valid   = 1'b0;
  assign snp_opcode  = '0;
  assign snp_la      = '0;
  assign snp_entry   = '0;
  assign snp_mask    = '0;
  assign stray_count = '0;
  assign ecc_ce      = 1'b0;
  assign ecc_ded     = 1'b0;
  assign ecc_ded_way = '0;
  assign ecc_ded_set = '0;
  assign idle        = init_done;
  assign bist_fail   = '0;
  assign scan_out    = '0;

endmodule
