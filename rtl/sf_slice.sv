// -----------------------------------------------------------------------------
// sf_slice.sv : snoop filter slice top level
// -----------------------------------------------------------------------------

module sf_slice
  import sf_pkg::*;
(
  // Clocks, resets and test
  input  logic                           clk,
  input  logic                           rst_n,
  input  logic                           pclk,
  input  logic                           prst_n,
  input  logic                           test_mode,
  input  logic                           scan_en,
  input  logic [SCAN_CHAINS-1:0]         scan_in,
  output logic [SCAN_CHAINS-1:0]         scan_out,

  // Request in
  input  logic                           req_in_valid,
  output logic                           req_in_ready,
  input  logic [REQ_BITS-1:0]            req_in_data,

  // Request out
  output logic                           req_out_valid,
  input  logic                           req_out_ready,
  output logic [REQ_BITS-1:0]            req_out_data,

  // BISnp
  output logic [HOSTS-1:0]               bisnp_valid,
  output logic [HOSTS*BISNP_BITS-1:0]    bisnp_data,
  input  logic [HOSTS-1:0]               bisnp_credit,

  // BIRsp
  input  logic [HOSTS-1:0]               birsp_valid,
  input  logic [HOSTS*BIRSP_BITS-1:0]    birsp_data,
  output logic [HOSTS-1:0]               birsp_credit,

  // APB
  input  logic                           apb_psel,
  input  logic                           apb_penable,
  input  logic                           apb_pwrite,
  input  logic [11:0]                    apb_paddr,
  input  logic [31:0]                    apb_pwdata,
  output logic [31:0]                    apb_prdata,
  output logic                           apb_pready,
  output logic                           apb_pslverr,
  output logic                           irq,
  output logic                           idle,

  // TAP
  input  logic                           tck,
  input  logic                           trst_n,
  input  logic                           tms,
  input  logic                           tdi,
  output logic                           tdo
);

  localparam int EGRESS = HOSTS / 4;

  // ---------------------------------------------------------------------------
  // Signals
  // ---------------------------------------------------------------------------

  logic                          rst_n_sync;
  logic [BANKS-1:0]              bank_rst_n;
  logic                          core_ready;
  logic                          request_accepted;
  logic                          router_empty;

  logic [BANKS-1:0]              bank_req_valid;
  logic [REQ_BITS-1:0]           bank_req_data;
  logic [BANKS-1:0]              bank_req_credit;

  logic [BANKS-1:0]              rel_valid;
  logic [BANKS*REQ_BITS-1:0]     rel_data;
  logic [BANKS-1:0]              rel_credit;

  logic [BANKS-1:0]              snp_valid;
  logic [BANKS*4-1:0]            snp_opcode;
  logic [BANKS*LA_BITS-1:0]      snp_la;
  logic [BANKS*ENTRY_BITS-1:0]   snp_entry;
  logic [BANKS*HOSTS-1:0]        snp_mask;
  logic [BANKS-1:0]              snp_credit;

  logic [HOSTS-1:0]              rsp_valid [BANKS];
  logic [HOSTS*BITAG_BITS-1:0]   rsp_tag;
  logic [BANKS-1:0]              port_rsp_valid [HOSTS];

  logic [BANKS-1:0]              bank_init_done;
  logic [BANKS-1:0]              bank_idle;
  logic [BANKS-1:0]              bank_ce;
  logic [BANKS-1:0]              bank_ded;
  logic [BANKS*3-1:0]            bank_ded_way;
  logic [BANKS*8-1:0]            bank_ded_set;
  logic [BANKS*5-1:0]            bank_stray;
  logic [BANKS*WAYS-1:0]         bank_bist_fail;

  logic                          bist_mode;
  logic                          bist_clear;
  logic                          bist_write;
  logic                          bist_read;
  logic [7:0]                    bist_addr;
  logic                          bist_data;
  logic [BANKS-1:0]              bank_bist_mode;
  logic [BANKS-1:0]              bank_bist_clear;
  logic [BANKS-1:0]              bank_bist_write;
  logic [BANKS-1:0]              bank_bist_read;
  logic [7:0]                    bank_bist_addr [BANKS];
  logic [BANKS-1:0]              bank_bist_data;

  logic [HOSTS-1:0]              room;
  logic [EGRESS-1:0]             write_valid;
  logic [EGRESS*2-1:0]           write_port;
  logic [EGRESS*BISNP_BITS-1:0]  write_word;
  logic                          crossbar_empty;
  logic [EGRESS-1:0]             egress_empty;
  logic [EGRESS-1:0]             egress_bist_fail;
  logic [HOSTS-1:0]              port_load;
  logic [HOSTS-1:0]              credit_return;
  logic [BISNP_BITS-1:0]         read_data [EGRESS];

  // ---------------------------------------------------------------------------
  // Reset and status
  // ---------------------------------------------------------------------------

  sf_reset_sync u_reset_sync (
    .clk        (clk),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .rst_n_sync (rst_n_sync)
  );

  // One reset copy placed near each bank
  for (genvar bank = 0; bank < BANKS; bank++) begin : g_bank_reset
    always_ff @(posedge clk) begin
      bank_rst_n[bank] <= rst_n_sync;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n_sync) begin
      core_ready <= 1'b0;
      idle       <= 1'b0;
    end else begin
      core_ready <= &bank_init_done;
      idle       <= router_empty && &bank_idle && crossbar_empty && &egress_empty;
    end
  end

  // ---------------------------------------------------------------------------
  // Request path
  // ---------------------------------------------------------------------------

  sf_request_router u_request_router (
    .clk              (clk),
    .rst_n            (rst_n_sync),
    .core_ready       (core_ready),
    .bist_mode        (bist_mode),
    .req_in_valid     (req_in_valid),
    .req_in_ready     (req_in_ready),
    .req_in_data      (req_in_data),
    .request_accepted (request_accepted),
    .bank_credit      (bank_req_credit),
    .bank_valid       (bank_req_valid),
    .bank_data        (bank_req_data),
    .empty            (router_empty)
  );

  sf_release_arbiter u_release_arbiter (
    .clk           (clk),
    .rst_n         (rst_n_sync),
    .rel_valid     (rel_valid),
    .rel_data      (rel_data),
    .rel_credit    (rel_credit),
    .req_out_valid (req_out_valid),
    .req_out_ready (req_out_ready),
    .req_out_data  (req_out_data)
  );

  // ---------------------------------------------------------------------------
  // Banks
  // ---------------------------------------------------------------------------

  for (genvar bank = 0; bank < BANKS; bank++) begin : g_bank_bist
    sf_bist_stage u_bist_stage (
      .clk           (clk),
      .rst_n         (rst_n_sync),
      .bist_mode_in  (bist_mode),
      .bist_clear_in (bist_clear),
      .bist_write_in (bist_write),
      .bist_read_in  (bist_read),
      .bist_addr_in  (bist_addr),
      .bist_data_in  (bist_data),
      .bist_mode     (bank_bist_mode[bank]),
      .bist_clear    (bank_bist_clear[bank]),
      .bist_write    (bank_bist_write[bank]),
      .bist_read     (bank_bist_read[bank]),
      .bist_addr     (bank_bist_addr[bank]),
      .bist_data     (bank_bist_data[bank])
    );
  end

  sf_bank u_bank0 (
    .clk         (clk),
    .rst_n       (bank_rst_n[0]),
    .test_mode   (test_mode),
    .scan_en     (scan_en),
    .scan_in     (scan_in[0*BANK_CHAINS +: BANK_CHAINS]),
    .scan_out    (scan_out[0*BANK_CHAINS +: BANK_CHAINS]),
    .bank_id     (2'd0),
    .req_valid   (bank_req_valid[0]),
    .req_data    (bank_req_data),
    .req_credit  (bank_req_credit[0]),
    .rel_valid   (rel_valid[0]),
    .rel_data    (rel_data[0*REQ_BITS +: REQ_BITS]),
    .rel_credit  (rel_credit[0]),
    .snp_valid   (snp_valid[0]),
    .snp_opcode  (snp_opcode[0*4 +: 4]),
    .snp_la      (snp_la[0*LA_BITS +: LA_BITS]),
    .snp_entry   (snp_entry[0*ENTRY_BITS +: ENTRY_BITS]),
    .snp_mask    (snp_mask[0*HOSTS +: HOSTS]),
    .snp_credit  (snp_credit[0]),
    .rsp_valid   (rsp_valid[0]),
    .rsp_tag     (rsp_tag),
    .stray_count (bank_stray[0*5 +: 5]),
    .ecc_ce      (bank_ce[0]),
    .ecc_ded     (bank_ded[0]),
    .ecc_ded_way (bank_ded_way[0*3 +: 3]),
    .ecc_ded_set (bank_ded_set[0*8 +: 8]),
    .init_done   (bank_init_done[0]),
    .idle        (bank_idle[0]),
    .bist_mode   (bank_bist_mode[0]),
    .bist_clear  (bank_bist_clear[0]),
    .bist_write  (bank_bist_write[0]),
    .bist_read   (bank_bist_read[0]),
    .bist_addr   (bank_bist_addr[0]),
    .bist_data   (bank_bist_data[0]),
    .bist_fail   (bank_bist_fail[0*WAYS +: WAYS])
  );

  sf_bank u_bank1 (
    .clk         (clk),
    .rst_n       (bank_rst_n[1]),
    .test_mode   (test_mode),
    .scan_en     (scan_en),
    .scan_in     (scan_in[1*BANK_CHAINS +: BANK_CHAINS]),
    .scan_out    (scan_out[1*BANK_CHAINS +: BANK_CHAINS]),
    .bank_id     (2'd1),
    .req_valid   (bank_req_valid[1]),
    .req_data    (bank_req_data),
    .req_credit  (bank_req_credit[1]),
    .rel_valid   (rel_valid[1]),
    .rel_data    (rel_data[1*REQ_BITS +: REQ_BITS]),
    .rel_credit  (rel_credit[1]),
    .snp_valid   (snp_valid[1]),
    .snp_opcode  (snp_opcode[1*4 +: 4]),
    .snp_la      (snp_la[1*LA_BITS +: LA_BITS]),
    .snp_entry   (snp_entry[1*ENTRY_BITS +: ENTRY_BITS]),
    .snp_mask    (snp_mask[1*HOSTS +: HOSTS]),
    .snp_credit  (snp_credit[1]),
    .rsp_valid   (rsp_valid[1]),
    .rsp_tag     (rsp_tag),
    .stray_count (bank_stray[1*5 +: 5]),
    .ecc_ce      (bank_ce[1]),
    .ecc_ded     (bank_ded[1]),
    .ecc_ded_way (bank_ded_way[1*3 +: 3]),
    .ecc_ded_set (bank_ded_set[1*8 +: 8]),
    .init_done   (bank_init_done[1]),
    .idle        (bank_idle[1]),
    .bist_mode   (bank_bist_mode[1]),
    .bist_clear  (bank_bist_clear[1]),
    .bist_write  (bank_bist_write[1]),
    .bist_read   (bank_bist_read[1]),
    .bist_addr   (bank_bist_addr[1]),
    .bist_data   (bank_bist_data[1]),
    .bist_fail   (bank_bist_fail[1*WAYS +: WAYS])
  );

  sf_bank u_bank2 (
    .clk         (clk),
    .rst_n       (bank_rst_n[2]),
    .test_mode   (test_mode),
    .scan_en     (scan_en),
    .scan_in     (scan_in[2*BANK_CHAINS +: BANK_CHAINS]),
    .scan_out    (scan_out[2*BANK_CHAINS +: BANK_CHAINS]),
    .bank_id     (2'd2),
    .req_valid   (bank_req_valid[2]),
    .req_data    (bank_req_data),
    .req_credit  (bank_req_credit[2]),
    .rel_valid   (rel_valid[2]),
    .rel_data    (rel_data[2*REQ_BITS +: REQ_BITS]),
    .rel_credit  (rel_credit[2]),
    .snp_valid   (snp_valid[2]),
    .snp_opcode  (snp_opcode[2*4 +: 4]),
    .snp_la      (snp_la[2*LA_BITS +: LA_BITS]),
    .snp_entry   (snp_entry[2*ENTRY_BITS +: ENTRY_BITS]),
    .snp_mask    (snp_mask[2*HOSTS +: HOSTS]),
    .snp_credit  (snp_credit[2]),
    .rsp_valid   (rsp_valid[2]),
    .rsp_tag     (rsp_tag),
    .stray_count (bank_stray[2*5 +: 5]),
    .ecc_ce      (bank_ce[2]),
    .ecc_ded     (bank_ded[2]),
    .ecc_ded_way (bank_ded_way[2*3 +: 3]),
    .ecc_ded_set (bank_ded_set[2*8 +: 8]),
    .init_done   (bank_init_done[2]),
    .idle        (bank_idle[2]),
    .bist_mode   (bank_bist_mode[2]),
    .bist_clear  (bank_bist_clear[2]),
    .bist_write  (bank_bist_write[2]),
    .bist_read   (bank_bist_read[2]),
    .bist_addr   (bank_bist_addr[2]),
    .bist_data   (bank_bist_data[2]),
    .bist_fail   (bank_bist_fail[2*WAYS +: WAYS])
  );

  sf_bank u_bank3 (
    .clk         (clk),
    .rst_n       (bank_rst_n[3]),
    .test_mode   (test_mode),
    .scan_en     (scan_en),
    .scan_in     (scan_in[3*BANK_CHAINS +: BANK_CHAINS]),
    .scan_out    (scan_out[3*BANK_CHAINS +: BANK_CHAINS]),
    .bank_id     (2'd3),
    .req_valid   (bank_req_valid[3]),
    .req_data    (bank_req_data),
    .req_credit  (bank_req_credit[3]),
    .rel_valid   (rel_valid[3]),
    .rel_data    (rel_data[3*REQ_BITS +: REQ_BITS]),
    .rel_credit  (rel_credit[3]),
    .snp_valid   (snp_valid[3]),
    .snp_opcode  (snp_opcode[3*4 +: 4]),
    .snp_la      (snp_la[3*LA_BITS +: LA_BITS]),
    .snp_entry   (snp_entry[3*ENTRY_BITS +: ENTRY_BITS]),
    .snp_mask    (snp_mask[3*HOSTS +: HOSTS]),
    .snp_credit  (snp_credit[3]),
    .rsp_valid   (rsp_valid[3]),
    .rsp_tag     (rsp_tag),
    .stray_count (bank_stray[3*5 +: 5]),
    .ecc_ce      (bank_ce[3]),
    .ecc_ded     (bank_ded[3]),
    .ecc_ded_way (bank_ded_way[3*3 +: 3]),
    .ecc_ded_set (bank_ded_set[3*8 +: 8]),
    .init_done   (bank_init_done[3]),
    .idle        (bank_idle[3]),
    .bist_mode   (bank_bist_mode[3]),
    .bist_clear  (bank_bist_clear[3]),
    .bist_write  (bank_bist_write[3]),
    .bist_read   (bank_bist_read[3]),
    .bist_addr   (bank_bist_addr[3]),
    .bist_data   (bank_bist_data[3]),
    .bist_fail   (bank_bist_fail[3*WAYS +: WAYS])
  );

  // ---------------------------------------------------------------------------
  // BISnp crossbar and egress
  // ---------------------------------------------------------------------------

  sf_crossbar u_crossbar (
    .clk         (clk),
    .rst_n       (rst_n_sync),
    .snp_valid   (snp_valid),
    .snp_opcode  (snp_opcode),
    .snp_la      (snp_la),
    .snp_entry   (snp_entry),
    .snp_mask    (snp_mask),
    .snp_credit  (snp_credit),
    .room        (room),
    .write_valid (write_valid),
    .write_port  (write_port),
    .write_word  (write_word),
    .empty       (crossbar_empty)
  );

  for (genvar egress = 0; egress < EGRESS; egress++) begin : g_egress
    logic                  ram_write_enable;
    logic [6:0]            ram_write_address;
    logic [BISNP_BITS-1:0] ram_write_data;
    logic                  ram_read_enable;
    logic [6:0]            ram_read_address;
    logic                  ram_bist_mode;
    logic                  ram_bist_clear;
    logic                  ram_bist_write;
    logic                  ram_bist_read;
    logic [7:0]            ram_bist_addr;
    logic                  ram_bist_data;

    sf_egress_queue u_egress_queue (
      .clk               (clk),
      .rst_n             (rst_n_sync),
      .write_valid       (write_valid[egress]),
      .write_port        (write_port[2*egress +: 2]),
      .write_word        (write_word[egress*BISNP_BITS +: BISNP_BITS]),
      .room              (room[4*egress +: 4]),
      .credit_return     (credit_return[4*egress +: 4]),
      .port_load         (port_load[4*egress +: 4]),
      .ram_write_enable  (ram_write_enable),
      .ram_write_address (ram_write_address),
      .ram_write_data    (ram_write_data),
      .ram_read_enable   (ram_read_enable),
      .ram_read_address  (ram_read_address),
      .empty             (egress_empty[egress])
    );

    sf_bist_stage u_bist_stage (
      .clk           (clk),
      .rst_n         (rst_n_sync),
      .bist_mode_in  (bist_mode),
      .bist_clear_in (bist_clear),
      .bist_write_in (bist_write),
      .bist_read_in  (bist_read),
      .bist_addr_in  (bist_addr),
      .bist_data_in  (bist_data),
      .bist_mode     (ram_bist_mode),
      .bist_clear    (ram_bist_clear),
      .bist_write    (ram_bist_write),
      .bist_read     (ram_bist_read),
      .bist_addr     (ram_bist_addr),
      .bist_data     (ram_bist_data)
    );

    sf_egress_ram u_egress_ram (
      .clk           (clk),
      .rst_n         (rst_n_sync),
      .write_enable  (ram_write_enable),
      .write_address (ram_write_address),
      .write_data    (ram_write_data),
      .read_enable   (ram_read_enable),
      .read_address  (ram_read_address),
      .read_data     (read_data[egress]),
      .bist_mode     (ram_bist_mode),
      .bist_clear    (ram_bist_clear),
      .bist_write    (ram_bist_write),
      .bist_read     (ram_bist_read),
      .bist_addr     (ram_bist_addr),
      .bist_data     (ram_bist_data),
      .bist_fail     (egress_bist_fail[egress])
    );
  end

  // ---------------------------------------------------------------------------
  // Host ports
  // ---------------------------------------------------------------------------

  for (genvar port = 0; port < HOSTS; port++) begin : g_port
    sf_bisnp_output u_bisnp_output (
      .clk           (clk),
      .rst_n         (rst_n_sync),
      .accept        (core_ready),
      .load          (port_load[port]),
      .read_data     (read_data[port/4]),
      .bisnp_valid   (bisnp_valid[port]),
      .bisnp_data    (bisnp_data[port*BISNP_BITS +: BISNP_BITS]),
      .bisnp_credit  (bisnp_credit[port]),
      .credit_return (credit_return[port])
    );

    sf_birsp_return u_birsp_return (
      .clk          (clk),
      .rst_n        (rst_n_sync),
      .accept       (core_ready),
      .birsp_valid  (birsp_valid[port]),
      .birsp_tag    (birsp_data[port*BIRSP_BITS + BIRSP_TAG_LSB +: BITAG_BITS]),
      .birsp_credit (birsp_credit[port]),
      .bank_valid   (port_rsp_valid[port]),
      .tag          (rsp_tag[port*BITAG_BITS +: BITAG_BITS])
    );

    for (genvar bank = 0; bank < BANKS; bank++) begin : g_bank
      assign rsp_valid[bank][port] = port_rsp_valid[port][bank];
    end
  end

  // Top chains are stitched in layout
  assign scan_out[SCAN_CHAINS-1:BANKS*BANK_CHAINS] = '0;

  // BIRsp opcode and reserved bits are not used
  logic unused_inputs;

  always_comb begin
    unused_inputs = ^scan_in[SCAN_CHAINS-1:BANKS*BANK_CHAINS];
    for (int port = 0; port < HOSTS; port++) begin
      unused_inputs = unused_inputs
                    ^ ^birsp_data[port*BIRSP_BITS +: BIRSP_TAG_LSB]
                    ^ ^birsp_data[port*BIRSP_BITS + BIRSP_TAG_LSB + BITAG_BITS +: BIRSP_BITS - BIRSP_TAG_LSB - BITAG_BITS];
    end
  end

  // ---------------------------------------------------------------------------
  // Control: APB registers, MBIST and TAP
  // ---------------------------------------------------------------------------

  sf_ctrl u_ctrl (
    .clk              (clk),
    .rst_n_sync       (rst_n_sync),
    .pclk             (pclk),
    .prst_n           (prst_n),
    .tck              (tck),
    .trst_n           (trst_n),
    .tms              (tms),
    .tdi              (tdi),
    .tdo              (tdo),
    .test_mode        (test_mode),
    .apb_psel         (apb_psel),
    .apb_penable      (apb_penable),
    .apb_pwrite       (apb_pwrite),
    .apb_paddr        (apb_paddr),
    .apb_pwdata       (apb_pwdata),
    .apb_prdata       (apb_prdata),
    .apb_pready       (apb_pready),
    .apb_pslverr      (apb_pslverr),
    .irq              (irq),
    .core_ready       (core_ready),
    .request_accepted (request_accepted),
    .idle             (idle),
    .bank_ce          (bank_ce),
    .bank_ded         (bank_ded),
    .bank_ded_way     (bank_ded_way),
    .bank_ded_set     (bank_ded_set),
    .bank_stray       (bank_stray),
    .bank_bist_fail   (bank_bist_fail),
    .egress_bist_fail (egress_bist_fail),
    .bist_mode        (bist_mode),
    .bist_clear       (bist_clear),
    .bist_write       (bist_write),
    .bist_read        (bist_read),
    .bist_addr        (bist_addr),
    .bist_data        (bist_data)
  );

  // ---------------------------------------------------------------------------
  // Ordering assertions
  // ---------------------------------------------------------------------------

  // Lines that each bank has released and that have not yet left req_out.
  // Only the assertions read this shadow, so synthesis removes it.
  logic [BANKS-1:0][3:0]              outbound_valid;
  logic [BANKS-1:0][3:0][LA_BITS-1:0] outbound_la;
  logic [BANKS-1:0][1:0]              outbound_write;
  logic [BANKS-1:0][1:0]              outbound_read;
  logic [LA_BITS-1:0]                 out_la;
  logic                               out_taken;

  assign out_la    = req_out_data[REQ_LA_LSB +: LA_BITS];
  assign out_taken = req_out_valid && req_out_ready;

  always_ff @(posedge clk) begin
    if (!rst_n_sync) begin
      outbound_valid <= '0;
      outbound_write <= '0;
      outbound_read  <= '0;
    end else begin
      for (int bank = 0; bank < BANKS; bank++) begin
        if (rel_valid[bank]) begin
          outbound_valid[bank][outbound_write[bank]] <= 1'b1;
          outbound_write[bank]                       <= outbound_write[bank] + 2'd1;
        end
        if (out_taken && out_la[3:2] == 2'(bank)) begin
          outbound_valid[bank][outbound_read[bank]] <= 1'b0;
          outbound_read[bank]                       <= outbound_read[bank] + 2'd1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int bank = 0; bank < BANKS; bank++) begin
      if (rel_valid[bank])
        outbound_la[bank][outbound_write[bank]] <= rel_data[bank*REQ_BITS + REQ_LA_LSB +: LA_BITS];
    end
  end

  for (genvar bank = 0; bank < BANKS; bank++) begin : g_order
    logic [3:0]         outbound_match;
    logic [LA_BITS-1:0] release_la;

    assign release_la = rel_data[bank*REQ_BITS + REQ_LA_LSB +: LA_BITS];

    for (genvar slot = 0; slot < 4; slot++) begin : g_slot
      assign outbound_match[slot] = outbound_valid[bank][slot]
                                  && outbound_la[bank][slot] == snp_la[bank*LA_BITS +: LA_BITS];
    end

    // A bank has at most four releases between its port and req_out
    assert property (@(posedge clk) disable iff (rst_n_sync !== 1'b1)
                     !rel_valid[bank] || !outbound_valid[bank][outbound_write[bank]]);

    // Releases of one bank leave req_out in the order the bank sent them
    assert property (@(posedge clk) disable iff (rst_n_sync !== 1'b1)
                     !(out_taken && out_la[3:2] == 2'(bank))
                     || (outbound_valid[bank][outbound_read[bank]]
                         && outbound_la[bank][outbound_read[bank]] == out_la));

    // No BISnp for a line while an earlier request for it is still on its
    // way from the bank to req_out
    assert property (@(posedge clk) disable iff (rst_n_sync !== 1'b1)
                     !snp_valid[bank]
                     || (outbound_match == '0
                         && !(rel_valid[bank] && release_la == snp_la[bank*LA_BITS +: LA_BITS])));
  end

endmodule
