// -----------------------------------------------------------------------------
// sf_message_buffer.sv : two-slot BISnp message buffer of one bank
// -----------------------------------------------------------------------------

// A slot is freed in the cycle after the egress queues have taken its last
// target port, which keeps the freeing off the pickers' path. Slots may free
// out of order. Freed slots go back as snp_credit pulses, at most one a cycle,
// so a second slot freed in the same cycle waits a cycle.
module sf_message_buffer
  import sf_pkg::*;
#(
  parameter logic [1:0] BANK_ID = 2'd0
) (
  input  logic                    clk,
  input  logic                    rst_n,

  input  logic                    snp_valid,
  input  logic [3:0]              snp_opcode,
  input  logic [LA_BITS-1:0]      snp_la,
  input  logic [ENTRY_BITS-1:0]   snp_entry,
  input  logic [HOSTS-1:0]        snp_mask,
  output logic                    snp_credit,

  output logic [2*HOSTS-1:0]      slot_mask,
  output logic [2*BISNP_BITS-1:0] slot_word,
  output logic                    older,
  input  logic [2*HOSTS-1:0]      taken,
  output logic                    empty
);

  logic [1:0]            busy;
  logic [1:0]            busy_next;
  logic [1:0]            arrive;
  logic [1:0]            freed;
  logic [HOSTS-1:0]      mask [2];
  logic [HOSTS-1:0]      mask_next [2];
  logic [3:0]            opcode [2];
  logic [LA_BITS-1:0]    line [2];
  logic [ENTRY_BITS-1:0] entry [2];
  logic [1:0]            owed;
  logic [1:0]            owed_total;

  // ---------------------------------------------------------------------------
  // Slots
  // ---------------------------------------------------------------------------

  assign arrive[0] = snp_valid && !busy[0];
  assign arrive[1] = snp_valid && busy[0];

  for (genvar slot = 0; slot < 2; slot++) begin : g_slot
    assign mask_next[slot] = arrive[slot] ? snp_mask : mask[slot] & ~taken[slot*HOSTS +: HOSTS];
    assign freed[slot]     = busy[slot] && mask[slot] == '0;
    assign busy_next[slot] = arrive[slot] || (busy[slot] && !freed[slot]);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        busy[slot] <= 1'b0;
        mask[slot] <= '0;
      end else begin
        busy[slot] <= busy_next[slot];
        mask[slot] <= mask_next[slot];
      end
    end

    always_ff @(posedge clk) begin
      if (arrive[slot]) begin
        opcode[slot] <= snp_opcode;
        line[slot]   <= snp_la;
        entry[slot]  <= snp_entry;
      end
    end

    assign slot_mask[slot*HOSTS +: HOSTS] = mask[slot];

    // BISnp word with the bank added to the BI tag
    always_comb begin
      slot_word[slot*BISNP_BITS +: BISNP_BITS] = '0;
      slot_word[slot*BISNP_BITS + BISNP_OPCODE_LSB +: 4]                          = opcode[slot];
      slot_word[slot*BISNP_BITS + BISNP_TAG_LSB + BITAG_SLICE_LSB +: 2]           = line[slot][1:0];
      slot_word[slot*BISNP_BITS + BISNP_TAG_LSB + BITAG_BANK_LSB +: 2]            = BANK_ID;
      slot_word[slot*BISNP_BITS + BISNP_TAG_LSB + BITAG_ENTRY_LSB +: ENTRY_BITS]  = entry[slot];
      slot_word[slot*BISNP_BITS + BISNP_LA_LSB +: LA_BITS]                        = line[slot];
    end
  end

  // Age: the older slot is served first
  always_ff @(posedge clk) begin
    if (!rst_n)
      older <= 1'b0;
    else if (busy_next == 2'b11)
      older <= arrive[0] ? 1'b1 : (arrive[1] ? 1'b0 : older);
    else
      older <= busy_next[1];
  end

  // ---------------------------------------------------------------------------
  // Credit return
  // ---------------------------------------------------------------------------

  assign owed_total = owed + 2'(freed[0]) + 2'(freed[1]);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      owed       <= 2'd0;
      snp_credit <= 1'b0;
    end else begin
      owed       <= owed_total - 2'(owed_total != 2'd0);
      snp_credit <= owed_total != 2'd0;
    end
  end

  assign empty = busy == 2'b00 && owed == 2'd0;

endmodule
