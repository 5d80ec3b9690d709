// -----------------------------------------------------------------------------
// sf_bank_top_rules.sv : the top's side of the bank's ports, as assumptions
// -----------------------------------------------------------------------------

// Each rule is switched by a parameter. The counters start as the top's own
// after the reset steps, and rst_n stays high after them.
module sf_bank_top_rules
  import sf_pkg::*;
#(
  parameter int RESET_STEPS  = 3,
  parameter bit REQUEST_RULE = 1,
  parameter bit RELEASE_RULE = 1,
  parameter bit MESSAGE_RULE = 1,
  parameter bit INIT_RULE    = 0
) (
  input  logic clk,
  output logic reset,

  input  logic rst_n,
  input  logic req_valid,
  input  logic rel_credit,
  input  logic snp_credit,
  input  logic bist_mode,

  input  logic req_credit,
  input  logic rel_valid,
  input  logic snp_valid,
  input  logic init_done
);

  logic [2:0] steps = '0;
  logic [2:0] request_credits;
  logic [2:0] releases_out;
  logic [1:0] messages_out;
  logic       fresh;
  logic       bist_seen;

  always_ff @(posedge clk)
    if (steps != 3'd7)
      steps <= steps + 3'd1;

  assign reset = steps < 3'(RESET_STEPS);

  // Credits the top holds, and releases and messages it has not yet credited
  always_ff @(posedge clk) begin
    if (reset) begin
      request_credits <= 3'(INPUT_DEPTH);
      releases_out    <= '0;
      messages_out    <= '0;
    end else begin
      request_credits <= request_credits + 3'(req_credit) - 3'(req_valid);
      releases_out    <= releases_out + 3'(rel_valid) - 3'(rel_credit);
      messages_out    <= messages_out + 2'(snp_valid) - 2'(snp_credit);
    end
  end

  // No request yet since reset, and an MBIST run not yet followed by the
  // bank's initialization
  always_ff @(posedge clk) begin
    if (reset) begin
      fresh     <= 1'b1;
      bist_seen <= 1'b0;
    end else begin
      fresh     <= fresh & ~req_valid;
      bist_seen <= bist_mode | (bist_seen & init_done);
    end
  end

  always @* begin
    if (reset) begin
      assume (!rst_n && !req_valid && !rel_credit && !snp_credit && !bist_mode);
    end else begin
      assume (rst_n);
      if (REQUEST_RULE)
        assume (!req_valid || request_credits != '0);
      if (RELEASE_RULE)
        assume (!rel_credit || releases_out != '0);
      if (MESSAGE_RULE)
        assume (!snp_credit || messages_out != '0);
      if (INIT_RULE) begin
        assume (!bist_mode || (fresh && !req_valid));
        assume (!req_valid || (init_done && !bist_seen));
      end
    end
  end

endmodule
