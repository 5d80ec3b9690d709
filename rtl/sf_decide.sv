// -----------------------------------------------------------------------------
// sf_decide.sv : stage D, action, victim choice and new entry
// -----------------------------------------------------------------------------

module sf_decide
  import sf_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,

  // Stage D
  input  logic                        decide_valid,
  input  logic [ENTRY_BITS-1:0]       decide_entry,
  input  logic [LA_BITS-1:0]          decide_la,
  input  request_class_t              decide_class,
  input  logic [3:0]                  decide_source,
  input  logic [WAYS-1:0][63:0]       way_word,
  input  logic [WAYS-1:0]             way_hit,
  input  logic [WAYS-1:0][5:0]        way_key,
  input  logic [WAYS-1:0]             way_excluded,
  input  logic [WAYS-1:0]             way_corrected,
  input  logic [WAYS-1:0]             way_uncorrectable,
  input  logic                        retire_seen,
  input  logic                        retire_valid,
  input  logic [7:0]                  retire_set,

  // Outcome into the lookup's own tracker entry
  output logic                        record_valid,
  output logic [ENTRY_BITS-1:0]       record_entry,
  output logic                        record_parked,
  output logic                        record_wake,
  output logic                        record_message,
  output logic [1:0]                  record_opcode,
  output logic [HOSTS-1:0]            record_mask,
  output logic                        record_hold,
  output logic [2:0]                  record_way,
  output logic                        record_pass,

  // Stage W registers
  output logic                        write_valid,
  output logic [WAYS-1:0]             write_way,
  output logic [WAYS-1:0]             write_new,
  output logic [63:0]                 write_word,
  output logic [7:0]                  write_set,
  output logic                        victim_valid,
  output logic [LA_BITS-1:0]          victim_la,
  output logic [HOSTS-1:0]            victim_sharers,

  // Error reports
  output logic                        ecc_ce,
  output logic                        ecc_ded,
  output logic [2:0]                  ecc_ded_way,
  output logic [7:0]                  ecc_ded_set
);

  logic [7:0]          set;
  logic [HOSTS-1:0]    requester;

  assign set       = decide_la[11:4];
  assign requester = HOSTS'(1) << decide_source;

  // ---------------------------------------------------------------------------
  // Hit way
  // ---------------------------------------------------------------------------

  logic                 hit;
  logic [63:0]          hit_word;
  logic [2:0]           hit_index;
  logic [1:0]           state;
  logic [HOSTS-1:0]     sharers;
  logic [HOSTS-1:0]     others;
  logic                 owned;

  always_comb begin
    hit_word  = '0;
    hit_index = '0;
    for (int way = 0; way < WAYS; way++) begin
      if (way_hit[way]) begin
        hit_word  = hit_word | way_word[way];
        hit_index = hit_index | 3'(way);
      end
    end
  end

  assign hit     = |way_hit;
  assign state   = hit_word[ENTRY_STATE_LSB +: 2];
  assign sharers = hit_word[ENTRY_SHARERS_LSB +: HOSTS];
  assign others  = sharers & ~requester;
  assign owned   = state[1];

  // ---------------------------------------------------------------------------
  // Victim choice: invalid first, then fewest sharers, then lowest way
  // ---------------------------------------------------------------------------

  logic [WAYS-1:0]      candidate;
  logic [WAYS-1:0]      chosen_victim;
  logic [2:0]           victim_index;
  logic [63:0]          victim_word;
  logic                 any_candidate;

  assign candidate     = ~way_excluded & ~way_uncorrectable;
  assign any_candidate = |candidate;

  for (genvar way = 0; way < WAYS; way++) begin : g_victim
    logic [WAYS-1:0] beaten_by;

    for (genvar other = 0; other < WAYS; other++) begin : g_other
      if (other < way) begin : g_lower
        assign beaten_by[other] = candidate[other] & way_key[other] <= way_key[way];
      end else if (other > way) begin : g_higher
        assign beaten_by[other] = candidate[other] & way_key[other] < way_key[way];
      end else begin : g_self
        assign beaten_by[other] = 1'b0;
      end
    end

    assign chosen_victim[way] = candidate[way] & ~|beaten_by;
  end

  always_comb begin
    victim_word  = '0;
    victim_index = '0;
    for (int way = 0; way < WAYS; way++) begin
      if (chosen_victim[way]) begin
        victim_word  = victim_word | way_word[way];
        victim_index = victim_index | 3'(way);
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Action table
  // ---------------------------------------------------------------------------

  logic             allocate;
  logic             park;
  logic             update;
  logic             message;
  logic [1:0]       opcode;
  logic [1:0]       new_state;
  logic [HOSTS-1:0] new_sharers;
  logic [HOSTS-1:0] remaining;

  assign remaining = sharers & ~requester;
  assign allocate  = ~hit & (decide_class == CLASS_RD_SHARED | decide_class == CLASS_RD_OWN);
  assign park      = allocate & ~any_candidate;

  always_comb begin
    update      = 1'b0;
    message     = 1'b0;
    opcode      = BISNP_INV[1:0];
    new_state   = state;
    new_sharers = sharers;

    unique case (decide_class)
      CLASS_RD_SHARED: begin
        update      = hit | any_candidate;
        message     = hit & owned & |others;
        opcode      = BISNP_DATA[1:0];
        new_state   = STATE_S;
        new_sharers = hit ? (sharers | requester) : requester;
      end
      CLASS_RD_OWN: begin
        update      = hit | any_candidate;
        message     = hit & |others;
        new_state   = STATE_M;
        new_sharers = requester;
      end
      CLASS_RD_CUR: begin
        message     = hit & owned & |others;
        opcode      = BISNP_CUR[1:0];
      end
      CLASS_INVALIDATE: begin
        update      = hit;
        message     = hit & |others;
        new_state   = STATE_I;
        new_sharers = '0;
      end
      CLASS_CLEAN_EVICT: begin
        update      = hit;
        new_state   = remaining == '0 ? STATE_I : state;
        new_sharers = remaining;
      end
      default: begin
      end
    endcase
  end

  // ---------------------------------------------------------------------------
  // Outcome
  // ---------------------------------------------------------------------------

  logic [WAYS-1:0] chosen;
  logic            victim_needed;

  assign chosen = hit ? way_hit : (allocate ? chosen_victim : '0);

  assign victim_needed = allocate
                       & any_candidate
                       & victim_word[ENTRY_STATE_LSB +: 2] != STATE_I
                       & |victim_word[ENTRY_SHARERS_LSB +: HOSTS];

  assign record_valid   = decide_valid;
  assign record_entry   = decide_entry;
  assign record_parked  = park;
  assign record_wake    = park & (retire_seen | (retire_valid & retire_set == set));
  assign record_message = message;
  assign record_opcode  = opcode;
  assign record_mask    = message ? others : '0;
  assign record_hold    = |chosen;
  assign record_way     = hit ? hit_index : victim_index;
  assign record_pass    = hit ? (~update | new_state != STATE_I) : (allocate & any_candidate);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_valid  <= 1'b0;
      victim_valid <= 1'b0;
    end else begin
      write_valid  <= decide_valid & (update | |way_corrected);
      victim_valid <= decide_valid & victim_needed;
    end
  end

  always_ff @(posedge clk) begin
    if (decide_valid) begin
      write_way      <= (chosen & {WAYS{update}}) | way_corrected;
      write_new      <= chosen & {WAYS{update}};
      write_word     <= secded_encode({new_sharers, new_state, decide_la[LA_BITS-1 -: TAG_BITS]});
      write_set      <= set;
      victim_la      <= {victim_word[TAG_BITS-1:0], set, decide_la[3:0]};
      victim_sharers <= victim_word[ENTRY_SHARERS_LSB +: HOSTS];
    end
  end

  // ---------------------------------------------------------------------------
  // Error reports
  // ---------------------------------------------------------------------------

  logic [2:0] ded_index;

  always_comb begin
    ded_index = '0;
    for (int way = WAYS - 1; way >= 0; way--) begin
      if (way_uncorrectable[way])
        ded_index = 3'(way);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ecc_ce      <= 1'b0;
      ecc_ded     <= 1'b0;
      ecc_ded_way <= '0;
      ecc_ded_set <= '0;
    end else begin
      ecc_ce  <= decide_valid & |way_corrected;
      ecc_ded <= decide_valid & |way_uncorrectable;
      if (decide_valid & |way_uncorrectable) begin
        ecc_ded_way <= ded_index;
        ecc_ded_set <= set;
      end
    end
  end

endmodule
