// -----------------------------------------------------------------------------
// sf_bank.sv : snoop filter bank partition
// -----------------------------------------------------------------------------

module sf_bank
  import sf_pkg::REQ_BITS, sf_pkg::LA_BITS, sf_pkg::HOSTS, sf_pkg::WAYS, sf_pkg::ENTRY_BITS;
  import sf_pkg::BITAG_BITS, sf_pkg::BANK_CHAINS, sf_pkg::REQ_LA_LSB, sf_pkg::REQ_SOURCE_LSB;
  import sf_pkg::request_class_t;
#(
  parameter int TRACKER_DEPTH = sf_pkg::TRACKER_DEPTH
) (
  input  logic                            clk,
  input  logic                            rst_n,
  input  logic                            test_mode,
  input  logic                            scan_en,
  input  logic [BANK_CHAINS-1:0]          scan_in,
  output logic [BANK_CHAINS-1:0]          scan_out,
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

  localparam int DEPTH = TRACKER_DEPTH;

  // Scan chains are stitched in layout
  logic unused_scan;

  assign unused_scan = ^{scan_en, scan_in};
  assign scan_out    = '0;

  // ---------------------------------------------------------------------------
  // Input registers
  // ---------------------------------------------------------------------------

  logic                               rst_n_q;
  logic [1:0]                         bank_id_q;
  logic                               req_valid_q;
  logic [REQ_BITS-1:0]                req_data_q;
  logic                               rel_credit_q;
  logic                               snp_credit_q;
  logic [HOSTS-1:0]                   rsp_valid_q;
  logic [HOSTS-1:0][BITAG_BITS-1:0]   rsp_tag_q;
  logic                               bist_mode_q;
  logic                               bist_clear_q;
  logic                               bist_write_q;
  logic                               bist_read_q;
  logic [7:0]                         bist_addr_q;
  logic                               bist_data_q;

  always_ff @(posedge clk)
    rst_n_q <= rst_n;

  always_ff @(posedge clk) begin
    if (!rst_n_q) begin
      req_valid_q  <= 1'b0;
      rel_credit_q <= 1'b0;
      snp_credit_q <= 1'b0;
      rsp_valid_q  <= '0;
      bist_mode_q  <= 1'b0;
      bist_clear_q <= 1'b0;
      bist_write_q <= 1'b0;
      bist_read_q  <= 1'b0;
    end else begin
      req_valid_q  <= req_valid;
      rel_credit_q <= rel_credit;
      snp_credit_q <= snp_credit;
      rsp_valid_q  <= rsp_valid;
      bist_mode_q  <= bist_mode;
      bist_clear_q <= bist_clear;
      bist_write_q <= bist_write;
      bist_read_q  <= bist_read;
    end
  end

  always_ff @(posedge clk) begin
    bank_id_q   <= bank_id;
    req_data_q  <= req_data;
    rsp_tag_q   <= rsp_tag;
    bist_addr_q <= bist_addr;
    bist_data_q <= bist_data;
  end

  // ---------------------------------------------------------------------------
  // Input queue
  // ---------------------------------------------------------------------------

  logic                head_valid;
  logic [REQ_BITS-1:0] head_request;
  request_class_t      head_class;
  logic                queue_pop;
  logic                queue_empty;

  sf_input_queue u_input_queue (
    .clk          (clk),
    .rst_n        (rst_n_q),
    .push         (req_valid_q),
    .push_request (req_data_q),
    .pop          (queue_pop),
    .head_valid   (head_valid),
    .head_request (head_request),
    .head_class   (head_class),
    .empty        (queue_empty)
  );

  always_ff @(posedge clk) begin
    if (!rst_n_q)
      req_credit <= 1'b0;
    else
      req_credit <= queue_pop;
  end

  // ---------------------------------------------------------------------------
  // Stage I
  // ---------------------------------------------------------------------------

  logic                  ready;
  logic                  line_match;
  logic                  set_hold;
  logic                  free_two;
  logic                  free_three;
  logic [ENTRY_BITS-1:0] free_entry;
  logic                  probe_load;
  logic                  allocate_request;
  logic                  allocate_parked;
  logic                  woken_valid;
  logic [ENTRY_BITS-1:0] woken_entry;
  logic [REQ_BITS-1:0]   woken_request;
  logic                  replay_load;
  logic                  replay_issue;
  logic [ENTRY_BITS-1:0] replay_entry;
  logic                  replay_valid;
  logic                  read_enable;
  logic [7:0]            read_set;
  logic                  lookup_valid;
  logic [ENTRY_BITS-1:0] lookup_entry;
  logic [LA_BITS-1:0]    lookup_la;
  request_class_t        lookup_class;
  logic [3:0]            lookup_source;

  sf_issue u_issue (
    .clk              (clk),
    .rst_n            (rst_n_q),
    .ready            (ready),
    .head_valid       (head_valid),
    .head_la          (head_request[REQ_LA_LSB +: LA_BITS]),
    .head_source      (head_request[REQ_SOURCE_LSB +: 4]),
    .head_class       (head_class),
    .queue_pop        (queue_pop),
    .line_match       (line_match),
    .set_hold         (set_hold),
    .free_two         (free_two),
    .free_three       (free_three),
    .free_entry       (free_entry),
    .probe_load       (probe_load),
    .allocate_request (allocate_request),
    .allocate_parked  (allocate_parked),
    .woken_valid      (woken_valid),
    .woken_entry      (woken_entry),
    .woken_request    (woken_request),
    .replay_load      (replay_load),
    .replay_issue     (replay_issue),
    .replay_entry     (replay_entry),
    .replay_valid     (replay_valid),
    .read_enable      (read_enable),
    .read_set         (read_set),
    .lookup_valid     (lookup_valid),
    .lookup_entry     (lookup_entry),
    .lookup_la        (lookup_la),
    .lookup_class     (lookup_class),
    .lookup_source    (lookup_source)
  );

  // ---------------------------------------------------------------------------
  // Tracker
  // ---------------------------------------------------------------------------

  logic [WAYS-1:0]                  excluded;
  logic                             record_valid;
  logic [ENTRY_BITS-1:0]            record_entry;
  logic                             record_parked;
  logic                             record_wake;
  logic                             record_message;
  logic [1:0]                       record_opcode;
  logic [HOSTS-1:0]                 record_mask;
  logic                             record_hold;
  logic [2:0]                       record_way;
  logic                             record_pass;
  logic                             victim_valid;
  logic [LA_BITS-1:0]               victim_la;
  logic [HOSTS-1:0]                 victim_sharers;
  logic                             retire_valid;
  logic [7:0]                       retire_set;
  logic [DEPTH-1:0][HOSTS-1:0]      response_clear;
  logic [DEPTH-1:0]                 message_sent;
  logic [DEPTH-1:0]                 release_sent;
  logic [DEPTH-1:0]                 release_left;
  logic [DEPTH-1:0]                 message_ready;
  logic [DEPTH-1:0]                 release_ready;
  logic [DEPTH-1:0][1:0]            entry_opcode;
  logic [DEPTH-1:0][HOSTS-1:0]      entry_mask;
  logic [DEPTH-1:0][HOSTS-1:0]      entry_pending;
  logic [DEPTH-1:0][REQ_BITS-1:0]   entry_payload;
  logic [DEPTH-1:0][DEPTH-1:0]      entry_older;
  logic [DEPTH-1:0]                 entry_live;
  logic                             tracker_empty;

  sf_tracker #(
    .DEPTH (DEPTH)
  ) u_tracker (
    .clk              (clk),
    .rst_n            (rst_n_q),
    .test_mode        (test_mode),
    .probe_request    (head_request),
    .probe_load       (probe_load),
    .allocate_request (allocate_request),
    .allocate_parked  (allocate_parked),
    .line_match       (line_match),
    .set_hold         (set_hold),
    .free_two         (free_two),
    .free_three       (free_three),
    .free_entry       (free_entry),
    .replay_load      (replay_load),
    .replay_issue     (replay_issue),
    .replay_entry     (replay_entry),
    .woken_valid      (woken_valid),
    .woken_entry      (woken_entry),
    .woken_request    (woken_request),
    .lookup_set       (lookup_la[11:4]),
    .excluded         (excluded),
    .record_valid     (record_valid),
    .record_entry     (record_entry),
    .record_parked    (record_parked),
    .record_wake      (record_wake),
    .record_message   (record_message),
    .record_opcode    (record_opcode),
    .record_mask      (record_mask),
    .record_hold      (record_hold),
    .record_way       (record_way),
    .record_pass      (record_pass),
    .victim_valid     (victim_valid),
    .victim_la        (victim_la),
    .victim_sharers   (victim_sharers),
    .retire_valid     (retire_valid),
    .retire_set       (retire_set),
    .response_clear   (response_clear),
    .message_sent     (message_sent),
    .release_sent     (release_sent),
    .release_left     (release_left),
    .message_ready    (message_ready),
    .release_ready    (release_ready),
    .opcode           (entry_opcode),
    .mask             (entry_mask),
    .pending          (entry_pending),
    .payload          (entry_payload),
    .older            (entry_older),
    .live             (entry_live),
    .empty            (tracker_empty)
  );

  // ---------------------------------------------------------------------------
  // Way array
  // ---------------------------------------------------------------------------

  logic [WAYS-1:0]        ram_enable;
  logic [WAYS-1:0]        ram_write;
  logic [7:0]             ram_address;
  logic [WAYS-1:0][63:0]  ram_data;
  logic [WAYS-1:0][63:0]  read_data;

  for (genvar way = 0; way < 8; way++) begin : g_way
    sf_way_ram u_way_ram (
      .clk        (clk),
      .rst_n      (rst_n_q),
      .enable     (ram_enable[way]),
      .write      (ram_write[way]),
      .address    (ram_address),
      .write_data (ram_data[way]),
      .read_data  (read_data[way]),
      .bist_mode  (bist_mode_q),
      .bist_clear (bist_clear_q),
      .bist_write (bist_write_q),
      .bist_read  (bist_read_q),
      .bist_addr  (bist_addr_q),
      .bist_data  (bist_data_q),
      .bist_fail  (bist_fail[way])
    );
  end

  // ---------------------------------------------------------------------------
  // Stage R
  // ---------------------------------------------------------------------------

  logic                  decide_valid;
  logic [ENTRY_BITS-1:0] decide_entry;
  logic [LA_BITS-1:0]    decide_la;
  request_class_t        decide_class;
  logic [3:0]            decide_source;
  logic [WAYS-1:0][63:0] way_word;
  logic [WAYS-1:0]       way_hit;
  logic [WAYS-1:0][5:0]  way_key;
  logic [WAYS-1:0]       way_excluded;
  logic [WAYS-1:0]       way_corrected;
  logic [WAYS-1:0]       way_uncorrectable;
  logic                  retire_seen;

  sf_lookup u_lookup (
    .clk               (clk),
    .rst_n             (rst_n_q),
    .lookup_valid      (lookup_valid),
    .lookup_entry      (lookup_entry),
    .lookup_la         (lookup_la),
    .lookup_class      (lookup_class),
    .lookup_source     (lookup_source),
    .read_data         (read_data),
    .excluded          (excluded),
    .retire_valid      (retire_valid),
    .retire_set        (retire_set),
    .decide_valid      (decide_valid),
    .decide_entry      (decide_entry),
    .decide_la         (decide_la),
    .decide_class      (decide_class),
    .decide_source     (decide_source),
    .way_word          (way_word),
    .way_hit           (way_hit),
    .way_key           (way_key),
    .way_excluded      (way_excluded),
    .way_corrected     (way_corrected),
    .way_uncorrectable (way_uncorrectable),
    .retire_seen       (retire_seen)
  );

  // ---------------------------------------------------------------------------
  // Stage D
  // ---------------------------------------------------------------------------

  logic                  write_valid;
  logic [WAYS-1:0]       write_way;
  logic [WAYS-1:0]       write_new;
  logic [63:0]           write_word;
  logic [7:0]            write_set;

  sf_decide u_decide (
    .clk               (clk),
    .rst_n             (rst_n_q),
    .decide_valid      (decide_valid),
    .decide_entry      (decide_entry),
    .decide_la         (decide_la),
    .decide_class      (decide_class),
    .decide_source     (decide_source),
    .way_word          (way_word),
    .way_hit           (way_hit),
    .way_key           (way_key),
    .way_excluded      (way_excluded),
    .way_corrected     (way_corrected),
    .way_uncorrectable (way_uncorrectable),
    .retire_seen       (retire_seen),
    .retire_valid      (retire_valid),
    .retire_set        (retire_set),
    .record_valid      (record_valid),
    .record_entry      (record_entry),
    .record_parked     (record_parked),
    .record_wake       (record_wake),
    .record_message    (record_message),
    .record_opcode     (record_opcode),
    .record_mask       (record_mask),
    .record_hold       (record_hold),
    .record_way        (record_way),
    .record_pass       (record_pass),
    .write_valid       (write_valid),
    .write_way         (write_way),
    .write_new         (write_new),
    .write_word        (write_word),
    .write_set         (write_set),
    .victim_valid      (victim_valid),
    .victim_la         (victim_la),
    .victim_sharers    (victim_sharers),
    .ecc_ce            (ecc_ce),
    .ecc_ded           (ecc_ded),
    .ecc_ded_way       (ecc_ded_way),
    .ecc_ded_set       (ecc_ded_set)
  );

  // ---------------------------------------------------------------------------
  // Stage W and initialization
  // ---------------------------------------------------------------------------

  sf_write u_write (
    .clk          (clk),
    .rst_n        (rst_n_q),
    .bist_mode    (bist_mode_q),
    .ready        (ready),
    .read_enable  (read_enable),
    .read_set     (read_set),
    .write_valid  (write_valid),
    .write_way    (write_way),
    .write_new    (write_new),
    .write_word   (write_word),
    .write_set    (write_set),
    .rewrite_word (way_word),
    .ram_enable   (ram_enable),
    .ram_write    (ram_write),
    .ram_address  (ram_address),
    .ram_data     (ram_data)
  );

  assign init_done = ready;

  // ---------------------------------------------------------------------------
  // BIRsp
  // ---------------------------------------------------------------------------

  logic [DEPTH-1:0][1:0] entry_slice;

  for (genvar entry = 0; entry < DEPTH; entry++) begin : g_slice
    assign entry_slice[entry] = entry_payload[entry][REQ_LA_LSB +: 2];
  end

  sf_response #(
    .DEPTH (DEPTH)
  ) u_response (
    .clk            (clk),
    .rst_n          (rst_n_q),
    .enable         (ready),
    .bank_id        (bank_id_q),
    .response_valid (rsp_valid_q),
    .response_tag   (rsp_tag_q),
    .live           (entry_live),
    .pending        (entry_pending),
    .slice          (entry_slice),
    .clear          (response_clear),
    .stray_count    (stray_count)
  );

  // ---------------------------------------------------------------------------
  // BISnp and release ports
  // ---------------------------------------------------------------------------

  sf_bank_ports #(
    .DEPTH (DEPTH)
  ) u_ports (
    .clk            (clk),
    .rst_n          (rst_n_q),
    .older          (entry_older),
    .payload        (entry_payload),
    .message_ready  (message_ready),
    .message_opcode (entry_opcode),
    .message_mask   (entry_mask),
    .message_sent   (message_sent),
    .release_ready  (release_ready),
    .release_sent   (release_sent),
    .release_left   (release_left),
    .snp_valid      (snp_valid),
    .snp_opcode     (snp_opcode),
    .snp_la         (snp_la),
    .snp_entry      (snp_entry),
    .snp_mask       (snp_mask),
    .snp_credit     (snp_credit_q),
    .rel_valid      (rel_valid),
    .rel_data       (rel_data),
    .rel_credit     (rel_credit_q)
  );

  // ---------------------------------------------------------------------------
  // Idle
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n_q)
      idle <= 1'b0;
    else
      idle <= ~req_valid_q & queue_empty & tracker_empty & ~replay_valid
            & ~lookup_valid & ~decide_valid;
  end

endmodule
