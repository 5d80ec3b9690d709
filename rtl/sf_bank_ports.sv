// -----------------------------------------------------------------------------
// sf_bank_ports.sv : BISnp and release ports of one bank
// -----------------------------------------------------------------------------

module sf_bank_ports
  import sf_pkg::*;
#(
  parameter int DEPTH = TRACKER_DEPTH
) (
  input  logic                               clk,
  input  logic                               rst_n,

  input  logic [DEPTH-1:0][DEPTH-1:0]        older,
  input  logic [DEPTH-1:0][REQ_BITS-1:0]     payload,

  input  logic [DEPTH-1:0]                   message_ready,
  input  logic [DEPTH-1:0][1:0]              message_opcode,
  input  logic [DEPTH-1:0][HOSTS-1:0]        message_mask,
  output logic [DEPTH-1:0]                   message_sent,

  input  logic [DEPTH-1:0]                   release_ready,
  output logic [DEPTH-1:0]                   release_sent,

  output logic                               snp_valid,
  output logic [3:0]                         snp_opcode,
  output logic [LA_BITS-1:0]                 snp_la,
  output logic [ENTRY_BITS-1:0]              snp_entry,
  output logic [HOSTS-1:0]                   snp_mask,
  input  logic                               snp_credit,

  output logic                               rel_valid,
  output logic [REQ_BITS-1:0]                rel_data,
  input  logic                               rel_credit
);

  // ---------------------------------------------------------------------------
  // Credits for the top's two-entry buffers
  // ---------------------------------------------------------------------------

  logic [1:0] snp_credits;
  logic [1:0] rel_credits;
  logic       snp_send;
  logic       rel_send;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      snp_credits <= 2'd2;
      rel_credits <= 2'd2;
    end else begin
      snp_credits <= snp_credits + 2'(snp_credit) - 2'(snp_send);
      rel_credits <= rel_credits + 2'(rel_credit) - 2'(rel_send);
    end
  end

  // ---------------------------------------------------------------------------
  // BISnp port
  // ---------------------------------------------------------------------------

  logic [DEPTH-1:0] message_grant;

  sf_oldest #(
    .DEPTH (DEPTH)
  ) u_message_oldest (
    .request (message_ready),
    .older   (older),
    .grant   (message_grant)
  );

  // The send decision comes from the requests, in parallel with the choice
  assign snp_send     = |message_ready & snp_credits != 2'd0;
  assign message_sent = message_grant & {DEPTH{snp_credits != 2'd0}};

  logic [1:0]            message_opcode_selected;
  logic [LA_BITS-1:0]    message_la_selected;
  logic [ENTRY_BITS-1:0] message_entry_selected;
  logic [HOSTS-1:0]      message_mask_selected;

  always_comb begin
    message_opcode_selected = '0;
    message_la_selected     = '0;
    message_entry_selected  = '0;
    message_mask_selected   = '0;
    for (int entry = 0; entry < DEPTH; entry++) begin
      if (message_grant[entry]) begin
        message_opcode_selected = message_opcode_selected | message_opcode[entry];
        message_la_selected     = message_la_selected     | payload[entry][REQ_LA_LSB +: LA_BITS];
        message_entry_selected  = message_entry_selected  | ENTRY_BITS'(entry);
        message_mask_selected   = message_mask_selected   | message_mask[entry];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      snp_valid <= 1'b0;
    else
      snp_valid <= snp_send;
  end

  always_ff @(posedge clk) begin
    if (snp_send) begin
      snp_opcode <= {2'b00, message_opcode_selected};
      snp_la     <= message_la_selected;
      snp_entry  <= message_entry_selected;
      snp_mask   <= message_mask_selected;
    end
  end

  // ---------------------------------------------------------------------------
  // Release port
  // ---------------------------------------------------------------------------

  logic [DEPTH-1:0]    release_grant;
  logic [REQ_BITS-1:0] release_selected;

  sf_oldest #(
    .DEPTH (DEPTH)
  ) u_release_oldest (
    .request (release_ready),
    .older   (older),
    .grant   (release_grant)
  );

  assign rel_send     = |release_ready & rel_credits != 2'd0;
  assign release_sent = release_grant & {DEPTH{rel_credits != 2'd0}};

  always_comb begin
    release_selected = '0;
    for (int entry = 0; entry < DEPTH; entry++) begin
      if (release_grant[entry])
        release_selected = release_selected | payload[entry];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      rel_valid <= 1'b0;
    else
      rel_valid <= rel_send;
  end

  always_ff @(posedge clk) begin
    if (rel_send)
      rel_data <= release_selected;
  end

  // Some entry is chosen whenever one asks
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
                   (|message_ready) == (|message_grant) && (|release_ready) == (|release_grant));

  // The top never returns more credits than it was given
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) snp_credits <= 2'd2 && rel_credits <= 2'd2);

endmodule
