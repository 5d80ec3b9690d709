// -----------------------------------------------------------------------------
// sf_crossbar.sv : BISnp message buffers and egress write pickers
// -----------------------------------------------------------------------------

module sf_crossbar
  import sf_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,

  input  logic [BANKS-1:0]              snp_valid,
  input  logic [BANKS*4-1:0]            snp_opcode,
  input  logic [BANKS*LA_BITS-1:0]      snp_la,
  input  logic [BANKS*ENTRY_BITS-1:0]   snp_entry,
  input  logic [BANKS*HOSTS-1:0]        snp_mask,
  output logic [BANKS-1:0]              snp_credit,

  input  logic [HOSTS-1:0]              room,
  output logic [HOSTS/4-1:0]            write_valid,
  output logic [HOSTS/2-1:0]            write_port,
  output logic [HOSTS/4*BISNP_BITS-1:0] write_word,
  output logic                          empty
);

  localparam int EGRESS = HOSTS / 4;

  logic [2*HOSTS-1:0]            slot_mask [BANKS];
  logic [2*BISNP_BITS-1:0]       slot_word [BANKS];
  logic [BANKS-1:0]              older;
  logic [2*HOSTS-1:0]            taken [BANKS];
  logic [BANKS-1:0]              buffer_empty;
  logic [BANKS*2*4-1:0]          group_mask [EGRESS];
  logic [BANKS*2*BISNP_BITS-1:0] all_words;
  logic [BANKS*2*4-1:0]          group_taken [EGRESS];

  // ---------------------------------------------------------------------------
  // Message buffers
  // ---------------------------------------------------------------------------

  for (genvar bank = 0; bank < BANKS; bank++) begin : g_bank
    sf_message_buffer #(
      .BANK_ID (2'(bank))
    ) u_message_buffer (
      .clk        (clk),
      .rst_n      (rst_n),
      .snp_valid  (snp_valid[bank]),
      .snp_opcode (snp_opcode[bank*4 +: 4]),
      .snp_la     (snp_la[bank*LA_BITS +: LA_BITS]),
      .snp_entry  (snp_entry[bank*ENTRY_BITS +: ENTRY_BITS]),
      .snp_mask   (snp_mask[bank*HOSTS +: HOSTS]),
      .snp_credit (snp_credit[bank]),
      .slot_mask  (slot_mask[bank]),
      .slot_word  (slot_word[bank]),
      .older      (older[bank]),
      .taken      (taken[bank]),
      .empty      (buffer_empty[bank])
    );

    assign all_words[bank*2*BISNP_BITS +: 2*BISNP_BITS] = slot_word[bank];
  end

  // ---------------------------------------------------------------------------
  // Write pickers, one per egress SRAM
  // ---------------------------------------------------------------------------

  // Egress SRAM k sees bits 4k..4k+3 of every slot's target mask
  for (genvar egress = 0; egress < EGRESS; egress++) begin : g_egress
    for (genvar bank = 0; bank < BANKS; bank++) begin : g_source
      for (genvar slot = 0; slot < 2; slot++) begin : g_slot
        assign group_mask[egress][(2*bank+slot)*4 +: 4] = slot_mask[bank][slot*HOSTS + 4*egress +: 4];
      end
    end

    sf_egress_picker u_egress_picker (
      .clk         (clk),
      .rst_n       (rst_n),
      .slot_mask   (group_mask[egress]),
      .slot_word   (all_words),
      .older       (older),
      .room        (room[4*egress +: 4]),
      .taken       (group_taken[egress]),
      .write_valid (write_valid[egress]),
      .write_port  (write_port[2*egress +: 2]),
      .write_word  (write_word[egress*BISNP_BITS +: BISNP_BITS])
    );
  end

  // Mask bits taken by the four pickers
  for (genvar bank = 0; bank < BANKS; bank++) begin : g_taken
    for (genvar slot = 0; slot < 2; slot++) begin : g_slot
      for (genvar egress = 0; egress < EGRESS; egress++) begin : g_group
        assign taken[bank][slot*HOSTS + 4*egress +: 4] = group_taken[egress][(2*bank+slot)*4 +: 4];
      end
    end
  end

  assign empty = &buffer_empty;

endmodule
