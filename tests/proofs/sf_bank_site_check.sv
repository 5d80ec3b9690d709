// -----------------------------------------------------------------------------
// sf_bank_site_check.sv : one bank, a mutant's site against the original
// -----------------------------------------------------------------------------

// The mutant's value of the changed signal is formed beside the original in
// one copy of the bank, and the two must agree wherever the signal is read.
// Then the mutant bank runs through the same states as the original, so this
// stands for the miter of the two. KIND picks the mutant and ENTRY its entry.
// LEMMAS adds facts of the original bank to the property, which the solver
// then proves as well and may use.
//   1  predecessor bit 3 of ENTRY reads 0 in the wake-up compare (15)
//   2  hold_way of ENTRY loads retire_way in every cycle without a record (108)
//   3  the release port never grants ENTRY (20)
//   4  stage I issues without ready (95)
module sf_bank_site_check
  import sf_pkg::*;
#(
  parameter int RESET_STEPS  = 3,
  parameter bit REQUEST_RULE = 1,
  parameter bit RELEASE_RULE = 1,
  parameter bit MESSAGE_RULE = 1,
  parameter bit INIT_RULE    = 0,
  parameter int KIND         = 1,
  parameter int ENTRY        = 21,
  parameter bit LEMMAS       = 1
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

  localparam int DEPTH = TRACKER_DEPTH;

  logic req_credit;
  logic rel_valid;
  logic snp_valid;
  logic init_done;
  logic reset;

  // ---------------------------------------------------------------------------
  // Bank and the top's rules
  // ---------------------------------------------------------------------------

  sf_bank u_bank (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_mode   (1'b0),
    .scan_en     (1'b0),
    .scan_in     ('0),
    .scan_out    (),
    .bank_id     (bank_id),
    .req_valid   (req_valid),
    .req_data    (req_data),
    .req_credit  (req_credit),
    .rel_valid   (rel_valid),
    .rel_data    (),
    .rel_credit  (rel_credit),
    .snp_valid   (snp_valid),
    .snp_opcode  (),
    .snp_la      (),
    .snp_entry   (),
    .snp_mask    (),
    .snp_credit  (snp_credit),
    .rsp_valid   (rsp_valid),
    .rsp_tag     (rsp_tag),
    .stray_count (),
    .ecc_ce      (),
    .ecc_ded     (),
    .ecc_ded_way (),
    .ecc_ded_set (),
    .init_done   (init_done),
    .idle        (),
    .bist_mode   (bist_mode),
    .bist_clear  (bist_clear),
    .bist_write  (bist_write),
    .bist_read   (bist_read),
    .bist_addr   (bist_addr),
    .bist_data   (bist_data),
    .bist_fail   ()
  );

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
    .req_credit (req_credit),
    .rel_valid  (rel_valid),
    .snp_valid  (snp_valid),
    .init_done  (init_done)
  );

  // ---------------------------------------------------------------------------
  // Mutant values at the site
  // ---------------------------------------------------------------------------

  logic       site_equal;
  logic       wake_mutant;
  logic [2:0] pick_way_mutant;
  logic [2:0] retire_way_mutant;
  logic [2:0] hold_way_mutant;

  // Mutant 15 at ENTRY
  assign wake_mutant = u_bank.u_tracker.retire_valid
                     & u_bank.u_tracker.parked[ENTRY]
                     & ~u_bank.u_tracker.wake[ENTRY]
                     & (u_bank.u_tracker.set_waiter[ENTRY]
                        ? u_bank.u_tracker.entry_set[ENTRY] == u_bank.u_tracker.retire_set
                        : (u_bank.u_tracker.predecessor[ENTRY] & ~6'd8) == u_bank.u_tracker.retire_index);

  // Mutant 108 at ENTRY, with its own hold_way of ENTRY and the retire_way
  // that depends on it. The exclusion of held ways reads hold_way, and only
  // an inheritance reads retire_way.
  assign pick_way_mutant = u_bank.u_tracker.retire_pick[ENTRY] ? hold_way_mutant : u_bank.u_tracker.pick_way;

  always_ff @(posedge clk) begin
    retire_way_mutant <= pick_way_mutant;
    if (u_bank.u_tracker.record_onehot[ENTRY])
      hold_way_mutant <= u_bank.u_tracker.record_way;
    else
      hold_way_mutant <= retire_way_mutant;
  end

  always_comb begin
    case (KIND)
      1: site_equal = wake_mutant == u_bank.u_tracker.wake_event[ENTRY];
      2: site_equal = (!u_bank.u_tracker.holds_set[ENTRY] || hold_way_mutant == u_bank.u_tracker.hold_way[ENTRY])
                      && (!(|u_bank.u_tracker.inherit) || retire_way_mutant == u_bank.u_tracker.retire_way);
      3: site_equal = !u_bank.u_ports.release_grant[ENTRY];
      4: site_equal = u_bank.u_issue.ready
                      || !(!u_bank.u_issue.slot_odd && (u_bank.u_issue.replay_valid || u_bank.u_issue.head_valid));
      default: site_equal = 1'b0;
    endcase
  end

  // ---------------------------------------------------------------------------
  // Facts of the original bank
  // ---------------------------------------------------------------------------

  // Entry accounting
  logic accounting;

  assign accounting = u_bank.u_tracker.free_count == 6'(DEPTH - $countones(u_bank.u_tracker.live))
                    && (u_bank.u_tracker.retire_onehot & ~u_bank.u_tracker.live) == '0
                    && u_bank.u_tracker.retire_valid == |u_bank.u_tracker.retire_onehot
                    && (u_bank.u_tracker.retire_onehot & (u_bank.u_tracker.retire_onehot - DEPTH'(1))) == '0;

  // Releases sent and not yet credited back into the bank's count, oldest at
  // outbound_read
  logic [2:0]       outbound_count;
  logic [3:0]       in_window;
  logic [DEPTH-1:0] outbound;
  logic             window;

  assign outbound_count = 3'd4 - u_bank.u_ports.rel_credits;

  for (genvar slot = 0; slot < 4; slot++) begin : g_slot
    assign in_window[slot] = 3'(2'(slot - u_bank.u_ports.outbound_read)) < outbound_count;
  end

  always_comb begin
    outbound = '0;
    for (int slot = 0; slot < 4; slot++)
      if (in_window[slot])
        outbound[u_bank.u_ports.outbound_entry[slot]] = 1'b1;
  end

  always_comb begin
    window = u_bank.u_ports.rel_credits <= 3'd4
           && 2'(u_bank.u_ports.outbound_write - u_bank.u_ports.outbound_read) == outbound_count[1:0]
           && outbound_count == u_rules.releases_out + 3'(u_bank.rel_valid) + 3'(u_bank.rel_credit_q);
    for (int slot = 0; slot < 4; slot++)
      for (int other = slot + 1; other < 4; other++)
        if (in_window[slot] && in_window[other]
            && u_bank.u_ports.outbound_entry[slot] == u_bank.u_ports.outbound_entry[other])
          window = 1'b0;
  end

  // A request entry that is waiting, in the pipeline or ready to release is
  // live, no victim, not released and not on its way out; entries 20 and 21
  // hold victims only
  logic [DEPTH-1:0] unsent;
  logic             entries;

  for (genvar entry = 0; entry < DEPTH; entry++) begin : g_unsent
    assign unsent[entry] = u_bank.u_tracker.live[entry] && !u_bank.u_tracker.victim[entry]
                         && !u_bank.u_tracker.released[entry] && !outbound[entry];
  end

  always_comb begin
    entries = 1'b1;
    for (int entry = 0; entry < DEPTH; entry++) begin
      if (u_bank.u_tracker.parked[entry] && !unsent[entry])
        entries = 1'b0;
      if (u_bank.u_tracker.release_flag[entry] && !(unsent[entry] && !u_bank.u_tracker.parked[entry]))
        entries = 1'b0;
      if (outbound[entry] && !(u_bank.u_tracker.live[entry] && !u_bank.u_tracker.victim[entry]
                               && !u_bank.u_tracker.released[entry] && !u_bank.u_tracker.release_flag[entry]
                               && !u_bank.u_tracker.parked[entry]))
        entries = 1'b0;
      if (entry >= 20 && (u_bank.u_tracker.parked[entry] || u_bank.u_tracker.release_flag[entry]
                          || u_bank.u_tracker.hold_valid[entry] || u_bank.u_tracker.hold_pass[entry]
                          || (u_bank.u_tracker.live[entry] && !u_bank.u_tracker.victim[entry])))
        entries = 1'b0;
    end
  end

  // Lookups in flight and the replay register name such entries below 20,
  // and the slot keeps issue, record and victim allocation apart
  logic pipeline;

  logic [DEPTH-1:0] flowing;

  assign flowing = unsent & ~u_bank.u_tracker.release_flag & ~u_bank.u_tracker.parked;

  assign pipeline = (!u_bank.u_issue.replay_valid
                     || (flowing[u_bank.u_issue.replay_entry] && u_bank.u_issue.replay_entry < 6'd20))
                  && (!u_bank.lookup_valid
                      || (flowing[u_bank.lookup_entry] && u_bank.lookup_entry < 6'd20 && u_bank.u_issue.slot_odd))
                  && (!u_bank.decide_valid
                      || (flowing[u_bank.decide_entry] && u_bank.decide_entry < 6'd20 && !u_bank.u_issue.slot_odd))
                  && (!u_bank.victim_valid || u_bank.u_issue.slot_odd)
                  && !(u_bank.u_issue.replay_valid && u_bank.lookup_valid
                       && u_bank.u_issue.replay_entry == u_bank.lookup_entry)
                  && !(u_bank.u_issue.replay_valid && u_bank.decide_valid
                       && u_bank.u_issue.replay_entry == u_bank.decide_entry);

  // An entry on the retire bus is a victim or released. The age order is a
  // strict order over the live entries, so each port grants one entry.
  logic                                   order;
  logic [DEPTH-1:0][DEPTH-1:0][DEPTH-1:0] order_broken;

  for (genvar first = 0; first < DEPTH; first++) begin : g_first
    for (genvar second = 0; second < DEPTH; second++) begin : g_second
      for (genvar third = 0; third < DEPTH; third++) begin : g_third
        assign order_broken[first][second][third] = u_bank.u_tracker.live[first] && u_bank.u_tracker.live[second]
                                                  && u_bank.u_tracker.live[third]
                                                  && u_bank.entry_older[first][second]
                                                  && u_bank.entry_older[second][third]
                                                  && !u_bank.entry_older[first][third];
      end
    end
  end

  assign order = (u_bank.u_tracker.retire_onehot & ~(u_bank.u_tracker.victim | u_bank.u_tracker.released)) == '0
               && !(|order_broken);

  // Before the first request nothing waits in the bank, and after it the
  // bank stays initialized (mutant 95 only)
  logic initialized;

  assign initialized = (!u_bank.bist_mode_q || u_rules.bist_seen)
                     && u_bank.u_write.init_active == !u_bank.u_write.ready
                     && (!u_rules.fresh || (!u_bank.req_valid_q && u_bank.queue_empty && u_bank.tracker_empty
                                            && !u_bank.u_issue.replay_valid))
                     && (u_rules.fresh || (u_bank.u_write.ready && !u_bank.bist_mode_q && !u_rules.bist_seen));

  always @*
    if (!reset)
      assert (site_equal && (!LEMMAS || (KIND == 4 ? initialized
                                                   : accounting && window && entries && pipeline && order)));

endmodule
