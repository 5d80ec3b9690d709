// -----------------------------------------------------------------------------
// sf_bank_rules_env.sv : one bank behind the top's port rules, as logic
// -----------------------------------------------------------------------------

// The top's side of the bank's ports (Haskovo-SF Specification, sections 2.8,
// 2.9 and 3.1) as gates on the inputs, so that an equivalence checker sees
// every input sequence that keeps the rules and no other. They are the rules
// of tests/proofs/sf_bank_top_rules.sv, written there as assumptions. The
// counters take the reset through one register, as the bank does, so that
// both restart at the same edge of a reset that comes at any time.
module sf_bank_rules_env
  import sf_pkg::*;
#(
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
  output logic                            req_credit,

  output logic                            rel_valid,
  output logic [REQ_BITS-1:0]             rel_data,
  input  logic                            rel_credit,

  output logic                            snp_valid,
  output logic [3:0]                      snp_opcode,
  output logic [LA_BITS-1:0]              snp_la,
  output logic [ENTRY_BITS-1:0]           snp_entry,
  output logic [HOSTS-1:0]                snp_mask,
  input  logic                            snp_credit,

  input  logic [HOSTS-1:0]                rsp_valid,
  input  logic [HOSTS*BITAG_BITS-1:0]     rsp_tag,
  output logic [4:0]                      stray_count,

  output logic                            ecc_ce,
  output logic                            ecc_ded,
  output logic [2:0]                      ecc_ded_way,
  output logic [7:0]                      ecc_ded_set,

  output logic                            init_done,
  output logic                            idle,

  input  logic                            bist_mode,
  input  logic                            bist_clear,
  input  logic                            bist_write,
  input  logic                            bist_read,
  input  logic [7:0]                      bist_addr,
  input  logic                            bist_data,
  output logic [WAYS-1:0]                 bist_fail
);

  logic       rst_q;
  logic [2:0] request_credits;
  logic [2:0] releases_out;
  logic [1:0] messages_out;
  logic       fresh;
  logic       bist_seen;

  logic       req_valid_ok;
  logic       rel_credit_ok;
  logic       snp_credit_ok;
  logic       bist_mode_ok;

  // Inputs that keep the rules
  assign req_valid_ok  = req_valid && (!REQUEST_RULE || request_credits != '0)
                       && (!INIT_RULE || (init_done && !bist_seen));
  assign rel_credit_ok = rel_credit && (!RELEASE_RULE || releases_out != '0);
  assign snp_credit_ok = snp_credit && (!MESSAGE_RULE || messages_out != '0);
  assign bist_mode_ok  = bist_mode && (!INIT_RULE || (fresh && !req_valid_ok));

  // Credits the top holds, and releases and messages not yet credited
  always_ff @(posedge clk)
    rst_q <= rst_n;

  always_ff @(posedge clk) begin
    if (!rst_q) begin
      request_credits <= 3'(INPUT_DEPTH);
      releases_out    <= '0;
      messages_out    <= '0;
      fresh           <= 1'b1;
      bist_seen       <= 1'b0;
    end else begin
      request_credits <= request_credits + 3'(req_credit) - 3'(req_valid_ok);
      releases_out    <= releases_out + 3'(rel_valid) - 3'(rel_credit_ok);
      messages_out    <= messages_out + 2'(snp_valid) - 2'(snp_credit_ok);
      fresh           <= fresh & ~req_valid_ok;
      bist_seen       <= bist_mode_ok | (bist_seen & init_done);
    end
  end

  sf_bank u_bank (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_mode   (1'b0),
    .scan_en     (1'b0),
    .scan_in     ('0),
    .scan_out    (),
    .bank_id     (bank_id),
    .req_valid   (req_valid_ok),
    .req_data    (req_data),
    .req_credit  (req_credit),
    .rel_valid   (rel_valid),
    .rel_data    (rel_data),
    .rel_credit  (rel_credit_ok),
    .snp_valid   (snp_valid),
    .snp_opcode  (snp_opcode),
    .snp_la      (snp_la),
    .snp_entry   (snp_entry),
    .snp_mask    (snp_mask),
    .snp_credit  (snp_credit_ok),
    .rsp_valid   (rsp_valid),
    .rsp_tag     (rsp_tag),
    .stray_count (stray_count),
    .ecc_ce      (ecc_ce),
    .ecc_ded     (ecc_ded),
    .ecc_ded_way (ecc_ded_way),
    .ecc_ded_set (ecc_ded_set),
    .init_done   (init_done),
    .idle        (idle),
    .bist_mode   (bist_mode_ok),
    .bist_clear  (bist_clear),
    .bist_write  (bist_write),
    .bist_read   (bist_read),
    .bist_addr   (bist_addr),
    .bist_data   (bist_data),
    .bist_fail   (bist_fail)
  );

endmodule
