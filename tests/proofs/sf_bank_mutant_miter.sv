// -----------------------------------------------------------------------------
// sf_bank_mutant_miter.sv : sf_bank against a mutant copy, formal miter
// -----------------------------------------------------------------------------

// Both copies take the same inputs and the same way SRAM read data, which is
// free, so the array ports of the two copies are compared with the outputs.
// The top's side of the bank's ports is given as assumptions.
module sf_bank_mutant_miter
  import sf_pkg::*;
#(
  parameter int RESET_STEPS  = 3,
  parameter bit REQUEST_RULE = 1,
  parameter bit RELEASE_RULE = 1,
  parameter bit MESSAGE_RULE = 1,
  parameter bit INIT_RULE    = 0
) (
  input  logic                            clk,
  input  logic                            rst_n,
  input  logic [1:0]                      bank_id,

  input  logic                            req_valid,
  input  logic [REQ_BITS-1:0]             req_data,
  input  logic                            rel_credit,
  input  logic                            snp_credit,
  input  logic [HOSTS-1:0]                rsp_valid,
  input  logic [HOSTS*BITAG_BITS-1:0]     rsp_tag,

  input  logic                            bist_mode,
  input  logic                            bist_clear,
  input  logic                            bist_write,
  input  logic                            bist_read,
  input  logic [7:0]                      bist_addr,
  input  logic                            bist_data
);

  localparam int OUTPUT_BITS = 1 + 1 + REQ_BITS + 1 + 4 + LA_BITS + ENTRY_BITS + HOSTS + 5 + 1 + 1 + 3 + 8
                             + 1 + 1 + WAYS;
  localparam int PORT_BITS   = WAYS + WAYS + 8 + WAYS * 64;

  logic [OUTPUT_BITS-1:0] golden;
  logic [OUTPUT_BITS-1:0] mutant;
  logic [PORT_BITS-1:0]   golden_port;
  logic [PORT_BITS-1:0]   mutant_port;

  // ---------------------------------------------------------------------------
  // Copies
  // ---------------------------------------------------------------------------

  logic                      golden_req_credit;
  logic                      golden_rel_valid;
  logic [REQ_BITS-1:0]       golden_rel_data;
  logic                      golden_snp_valid;
  logic [3:0]                golden_snp_opcode;
  logic [LA_BITS-1:0]        golden_snp_la;
  logic [ENTRY_BITS-1:0]     golden_snp_entry;
  logic [HOSTS-1:0]          golden_snp_mask;
  logic [4:0]                golden_stray_count;
  logic                      golden_ecc_ce;
  logic                      golden_ecc_ded;
  logic [2:0]                golden_ecc_ded_way;
  logic [7:0]                golden_ecc_ded_set;
  logic                      golden_init_done;
  logic                      golden_idle;
  logic [WAYS-1:0]           golden_bist_fail;

  logic                      mutant_req_credit;
  logic                      mutant_rel_valid;
  logic [REQ_BITS-1:0]       mutant_rel_data;
  logic                      mutant_snp_valid;
  logic [3:0]                mutant_snp_opcode;
  logic [LA_BITS-1:0]        mutant_snp_la;
  logic [ENTRY_BITS-1:0]     mutant_snp_entry;
  logic [HOSTS-1:0]          mutant_snp_mask;
  logic [4:0]                mutant_stray_count;
  logic                      mutant_ecc_ce;
  logic                      mutant_ecc_ded;
  logic [2:0]                mutant_ecc_ded_way;
  logic [7:0]                mutant_ecc_ded_set;
  logic                      mutant_init_done;
  logic                      mutant_idle;
  logic [WAYS-1:0]           mutant_bist_fail;

  sf_bank u_golden (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_mode   (1'b0),
    .scan_en     (1'b0),
    .scan_in     ('0),
    .scan_out    (),
    .bank_id     (bank_id),
    .req_valid   (req_valid),
    .req_data    (req_data),
    .req_credit  (golden_req_credit),
    .rel_valid   (golden_rel_valid),
    .rel_data    (golden_rel_data),
    .rel_credit  (rel_credit),
    .snp_valid   (golden_snp_valid),
    .snp_opcode  (golden_snp_opcode),
    .snp_la      (golden_snp_la),
    .snp_entry   (golden_snp_entry),
    .snp_mask    (golden_snp_mask),
    .snp_credit  (snp_credit),
    .rsp_valid   (rsp_valid),
    .rsp_tag     (rsp_tag),
    .stray_count (golden_stray_count),
    .ecc_ce      (golden_ecc_ce),
    .ecc_ded     (golden_ecc_ded),
    .ecc_ded_way (golden_ecc_ded_way),
    .ecc_ded_set (golden_ecc_ded_set),
    .init_done   (golden_init_done),
    .idle        (golden_idle),
    .bist_mode   (bist_mode),
    .bist_clear  (bist_clear),
    .bist_write  (bist_write),
    .bist_read   (bist_read),
    .bist_addr   (bist_addr),
    .bist_data   (bist_data),
    .bist_fail   (golden_bist_fail)
  );

  sf_bank_mutant u_mutant (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_mode   (1'b0),
    .scan_en     (1'b0),
    .scan_in     ('0),
    .scan_out    (),
    .bank_id     (bank_id),
    .req_valid   (req_valid),
    .req_data    (req_data),
    .req_credit  (mutant_req_credit),
    .rel_valid   (mutant_rel_valid),
    .rel_data    (mutant_rel_data),
    .rel_credit  (rel_credit),
    .snp_valid   (mutant_snp_valid),
    .snp_opcode  (mutant_snp_opcode),
    .snp_la      (mutant_snp_la),
    .snp_entry   (mutant_snp_entry),
    .snp_mask    (mutant_snp_mask),
    .snp_credit  (snp_credit),
    .rsp_valid   (rsp_valid),
    .rsp_tag     (rsp_tag),
    .stray_count (mutant_stray_count),
    .ecc_ce      (mutant_ecc_ce),
    .ecc_ded     (mutant_ecc_ded),
    .ecc_ded_way (mutant_ecc_ded_way),
    .ecc_ded_set (mutant_ecc_ded_set),
    .init_done   (mutant_init_done),
    .idle        (mutant_idle),
    .bist_mode   (bist_mode),
    .bist_clear  (bist_clear),
    .bist_write  (bist_write),
    .bist_read   (bist_read),
    .bist_addr   (bist_addr),
    .bist_data   (bist_data),
    .bist_fail   (mutant_bist_fail)
  );

  assign golden = {golden_req_credit, golden_rel_valid, golden_rel_data, golden_snp_valid, golden_snp_opcode,
                   golden_snp_la, golden_snp_entry, golden_snp_mask, golden_stray_count, golden_ecc_ce,
                   golden_ecc_ded, golden_ecc_ded_way, golden_ecc_ded_set, golden_init_done, golden_idle,
                   golden_bist_fail};
  assign mutant = {mutant_req_credit, mutant_rel_valid, mutant_rel_data, mutant_snp_valid, mutant_snp_opcode,
                   mutant_snp_la, mutant_snp_entry, mutant_snp_mask, mutant_stray_count, mutant_ecc_ce,
                   mutant_ecc_ded, mutant_ecc_ded_way, mutant_ecc_ded_set, mutant_init_done, mutant_idle,
                   mutant_bist_fail};

  // The script ties the mutant's read data to the golden's, so equal array
  // ports keep the two arrays equal
  assign golden_port = {u_golden.ram_enable, u_golden.ram_write, u_golden.ram_address, u_golden.ram_data};
  assign mutant_port = {u_mutant.ram_enable, u_mutant.ram_write, u_mutant.ram_address, u_mutant.ram_data};

  // ---------------------------------------------------------------------------
  // Top's side of the ports
  // ---------------------------------------------------------------------------

  logic reset;

  sf_bank_top_rules #(
    .RESET_STEPS  (RESET_STEPS),
    .REQUEST_RULE (REQUEST_RULE),
    .RELEASE_RULE (RELEASE_RULE),
    .MESSAGE_RULE (MESSAGE_RULE),
    .INIT_RULE    (INIT_RULE)
  ) u_rules (
    .clk        (clk),
    .reset      (reset),
    .rst_n      (rst_n),
    .req_valid  (req_valid),
    .rel_credit (rel_credit),
    .snp_credit (snp_credit),
    .bist_mode  (bist_mode),
    .req_credit (golden_req_credit),
    .rel_valid  (golden_rel_valid),
    .snp_valid  (golden_snp_valid),
    .init_done  (golden_init_done)
  );

  always @*
    if (!reset)
      assert (golden == mutant && golden_port == mutant_port);

endmodule
