// -----------------------------------------------------------------------------
// sf_egress_picker.sv : picks one (message, port) pair per egress SRAM
// -----------------------------------------------------------------------------

module sf_egress_picker
  import sf_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,

  input  logic [BANKS*2*4-1:0]          slot_mask,
  input  logic [BANKS*2*BISNP_BITS-1:0] slot_word,
  input  logic [BANKS-1:0]              older,
  input  logic [3:0]                    room,

  output logic [BANKS*2*4-1:0]          taken,
  output logic                          write_valid,
  output logic [1:0]                    write_port,
  output logic [BISNP_BITS-1:0]         write_word
);

  logic [3:0]            eligible [BANKS][2];
  logic [BANKS-1:0]      chosen_slot;
  logic [3:0]            chosen_ports [BANKS];
  logic [BANKS-1:0]      bank_request;
  logic [BANKS-1:0]      grant;
  logic [3:0]            granted_ports;
  logic [3:0]            port_onehot;
  logic [BISNP_BITS-1:0] word [BANKS];

  // ---------------------------------------------------------------------------
  // Candidate of each bank
  // ---------------------------------------------------------------------------

  // Older slot first, target ports with room only
  for (genvar bank = 0; bank < BANKS; bank++) begin : g_bank
    assign eligible[bank][0] = slot_mask[(2*bank)*4 +: 4] & room;
    assign eligible[bank][1] = slot_mask[(2*bank+1)*4 +: 4] & room;

    assign chosen_slot[bank]  = eligible[bank][older[bank]] != 4'b0000 ? older[bank] : !older[bank];
    assign chosen_ports[bank] = eligible[bank][chosen_slot[bank]];
    assign bank_request[bank] = chosen_ports[bank] != 4'b0000;

    assign word[bank] = chosen_slot[bank] ? slot_word[(2*bank+1)*BISNP_BITS +: BISNP_BITS]
                                          : slot_word[(2*bank)*BISNP_BITS +: BISNP_BITS];
  end

  // ---------------------------------------------------------------------------
  // Bank round-robin and port choice
  // ---------------------------------------------------------------------------

  sf_round_robin u_round_robin (
    .clk     (clk),
    .rst_n   (rst_n),
    .request (bank_request),
    .advance (write_valid),
    .grant   (grant)
  );

  assign write_valid = bank_request != '0;

  always_comb begin
    granted_ports = 4'b0000;
    write_word    = '0;
    for (int bank = 0; bank < BANKS; bank++) begin
      granted_ports = granted_ports | (chosen_ports[bank] & {4{grant[bank]}});
      write_word    = write_word | (word[bank] & {BISNP_BITS{grant[bank]}});
    end
  end

  // Lowest port of the message
  always_comb begin
    port_onehot = 4'b0000;
    write_port  = 2'd0;
    for (int port = 3; port >= 0; port--) begin
      if (granted_ports[port]) begin
        port_onehot       = 4'b0000;
        port_onehot[port] = 1'b1;
        write_port        = 2'(port);
      end
    end
  end

  // Mask bits cleared in the chosen slot
  for (genvar bank = 0; bank < BANKS; bank++) begin : g_taken
    assign taken[(2*bank)*4 +: 4]   = (grant[bank] && !chosen_slot[bank]) ? port_onehot : 4'b0000;
    assign taken[(2*bank+1)*4 +: 4] = (grant[bank] && chosen_slot[bank])  ? port_onehot : 4'b0000;
  end

endmodule
