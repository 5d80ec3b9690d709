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
  output logic [DEPTH-1:0]                   release_left,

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
  // Credits for the top's message and release buffers
  // ---------------------------------------------------------------------------

  // Four release credits cover the five-cycle loop from a send to its credit
  // after req_out, so one bank alone still releases every second cycle
  localparam logic [1:0] SNP_CREDITS = 2'd2;
  localparam logic [2:0] REL_CREDITS = 3'd4;

  logic [1:0] snp_credits;
  logic [2:0] rel_credits;
  logic       snp_send;
  logic       rel_send;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      snp_credits <= SNP_CREDITS;
      rel_credits <= REL_CREDITS;
    end else begin
      snp_credits <= snp_credits + 2'(snp_credit) - 2'(snp_send);
      rel_credits <= rel_credits + 3'(rel_credit) - 3'(rel_send);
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

  logic [DEPTH-1:0]      release_grant;
  logic [REQ_BITS-1:0]   release_selected;
  logic [ENTRY_BITS-1:0] release_entry_selected;

  sf_oldest #(
    .DEPTH (DEPTH)
  ) u_release_oldest (
    .request (release_ready),
    .older   (older),
    .grant   (release_grant)
  );

  assign rel_send     = |release_ready & rel_credits != 3'd0;
  assign release_sent = release_grant & {DEPTH{rel_credits != 3'd0}};

  always_comb begin
    release_selected       = '0;
    release_entry_selected = '0;
    for (int entry = 0; entry < DEPTH; entry++) begin
      if (release_grant[entry]) begin
        release_selected       = release_selected       | payload[entry];
        release_entry_selected = release_entry_selected | ENTRY_BITS'(entry);
      end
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

  // ---------------------------------------------------------------------------
  // Entries between the release port and req_out
  // ---------------------------------------------------------------------------

  // An entry stays live until its request has left req_out. The top returns
  // the credit at that transfer and keeps the bank's releases in order, so
  // each credit belongs to the oldest entry of this list.
  logic [3:0][ENTRY_BITS-1:0] outbound_entry;
  logic [1:0]                 outbound_write;
  logic [1:0]                 outbound_read;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      outbound_write <= '0;
      outbound_read  <= '0;
    end else begin
      outbound_write <= outbound_write + 2'(rel_send);
      outbound_read  <= outbound_read + 2'(rel_credit);
    end
  end

  always_ff @(posedge clk) begin
    if (rel_send)
      outbound_entry[outbound_write] <= release_entry_selected;
  end

  for (genvar entry = 0; entry < DEPTH; entry++) begin : g_left
    assign release_left[entry] = rel_credit && outbound_entry[outbound_read] == ENTRY_BITS'(entry);
  end

  // Assertions are checked once a reset has been seen, because netlist runs
  // start from random states. Only assertions read this flag.
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n)
      reset_seen <= 1'b1;
  end

  // Some entry is chosen whenever one asks
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen)
                   (|message_ready) == (|message_grant) && (|release_ready) == (|release_grant));

  // The top never returns more credits than it was given
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen)
                   snp_credits <= SNP_CREDITS && rel_credits <= REL_CREDITS
                   && !(rel_credit && rel_credits == REL_CREDITS));

endmodule
