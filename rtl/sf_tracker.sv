// -----------------------------------------------------------------------------
// sf_tracker.sv : in-flight invalidation tracker of one bank
// -----------------------------------------------------------------------------

module sf_tracker
  import sf_pkg::*;
#(
  parameter int DEPTH = TRACKER_DEPTH
) (
  input  logic                               clk,
  input  logic                               rst_n,
  input  logic                               test_mode,

  // Stage I
  input  logic [REQ_BITS-1:0]                probe_request,
  input  logic                               probe_load,
  input  logic                               allocate_request,
  input  logic                               allocate_parked,
  output logic                               line_match,
  output logic                               set_hold,
  output logic                               free_two,
  output logic                               free_three,
  output logic [ENTRY_BITS-1:0]              free_entry,

  // Replay
  input  logic                               replay_load,
  input  logic                               replay_issue,
  input  logic [ENTRY_BITS-1:0]              replay_entry,
  output logic                               woken_valid,
  output logic [ENTRY_BITS-1:0]              woken_entry,
  output logic [REQ_BITS-1:0]                woken_request,

  // Stage R
  input  logic [7:0]                         lookup_set,
  output logic [WAYS-1:0]                    excluded,

  // Stage D
  input  logic                               record_valid,
  input  logic [ENTRY_BITS-1:0]              record_entry,
  input  logic                               record_parked,
  input  logic                               record_wake,
  input  logic                               record_message,
  input  logic [1:0]                         record_opcode,
  input  logic [HOSTS-1:0]                   record_mask,
  input  logic                               record_hold,
  input  logic [2:0]                         record_way,
  input  logic                               record_pass,

  // Stage W
  input  logic                               victim_valid,
  input  logic [LA_BITS-1:0]                 victim_la,
  input  logic [HOSTS-1:0]                   victim_sharers,

  // Retirement
  output logic                               retire_valid,
  output logic [7:0]                         retire_set,

  // BIRsp
  input  logic [DEPTH-1:0][HOSTS-1:0]        response_clear,

  // Ports
  input  logic [DEPTH-1:0]                   message_sent,
  input  logic [DEPTH-1:0]                   release_sent,
  input  logic [DEPTH-1:0]                   release_left,
  output logic [DEPTH-1:0]                   message_ready,
  output logic [DEPTH-1:0]                   release_ready,
  output logic [DEPTH-1:0][1:0]              opcode,
  output logic [DEPTH-1:0][HOSTS-1:0]        mask,
  output logic [DEPTH-1:0][HOSTS-1:0]        pending,
  output logic [DEPTH-1:0][REQ_BITS-1:0]     payload,
  output logic [DEPTH-1:0][DEPTH-1:0]        older,
  output logic [DEPTH-1:0]                   live,
  output logic                               empty
);

  localparam int LINE_LSB  = REQ_LA_LSB + 4;
  localparam int LINE_BITS = LA_BITS - 4;
  localparam int SET_LSB   = REQ_LA_LSB + 4;

  function automatic logic [ENTRY_BITS-1:0] encode(input logic [DEPTH-1:0] onehot);
    logic [ENTRY_BITS-1:0] index;
    index = '0;
    for (int entry = 0; entry < DEPTH; entry++) begin
      if (onehot[entry])
        index = index | ENTRY_BITS'(entry);
    end
    return index;
  endfunction

  function automatic logic [DEPTH-1:0] decode(input logic [ENTRY_BITS-1:0] index);
    logic [DEPTH-1:0] onehot;
    for (int entry = 0; entry < DEPTH; entry++)
      onehot[entry] = index == ENTRY_BITS'(entry);
    return onehot;
  endfunction

  // ---------------------------------------------------------------------------
  // Entry state
  // ---------------------------------------------------------------------------

  logic [DEPTH-1:0]                 victim;
  logic [DEPTH-1:0]                 parked;
  logic [DEPTH-1:0]                 set_waiter;
  logic [DEPTH-1:0]                 wake;
  logic [DEPTH-1:0][ENTRY_BITS-1:0] predecessor;
  logic [DEPTH-1:0]                 has_successor;
  logic [DEPTH-1:0]                 hold_valid;
  logic [DEPTH-1:0]                 hold_pass;
  logic [DEPTH-1:0][2:0]            hold_way;
  logic [DEPTH-1:0]                 message;
  logic [DEPTH-1:0]                 release_flag;
  logic [DEPTH-1:0]                 released;

  logic [DEPTH-1:0][7:0]            entry_set;
  logic [DEPTH-1:0]                 pending_any;

  for (genvar entry = 0; entry < DEPTH; entry++) begin : g_fields
    assign entry_set[entry]   = payload[entry][SET_LSB +: 8];
    assign pending_any[entry] = |pending[entry];
  end

  // ---------------------------------------------------------------------------
  // Free entries
  // ---------------------------------------------------------------------------

  // Stage I allocates on even cycles and stage W on odd ones, so the two never
  // take the same entry.

  logic [DEPTH-1:0]      free_onehot;
  logic [DEPTH-1:0]      request_onehot;
  logic [DEPTH-1:0]      victim_onehot;
  logic [ENTRY_BITS-1:0] free_count;

  assign free_onehot    = ~live & (live + DEPTH'(1));
  assign free_entry     = encode(free_onehot);
  assign request_onehot = free_onehot & {DEPTH{allocate_request}};
  assign victim_onehot  = free_onehot & {DEPTH{victim_valid}};

  assign free_two   = free_count >= 2;
  assign free_three = free_count >= 3;

  sf_age_order #(
    .DEPTH (DEPTH)
  ) u_age_order (
    .clk      (clk),
    .allocate (request_onehot | victim_onehot),
    .older    (older)
  );

  // ---------------------------------------------------------------------------
  // Retirement, one entry a cycle through a registered bus
  // ---------------------------------------------------------------------------

  logic [DEPTH-1:0]      retirable;
  logic [DEPTH-1:0]      retire_pick;
  logic [DEPTH-1:0]      retire_onehot;
  logic [ENTRY_BITS-1:0] retire_index;
  logic [2:0]            retire_way;
  logic                  retire_pass;
  logic [7:0]            pick_set;
  logic [2:0]            pick_way;
  logic                  pick_pass;

  assign retirable   = live & ~parked & ~message & ~pending_any & (victim | released) & ~retire_onehot;
  assign retire_pick = retirable & ~(retirable - DEPTH'(1));

  always_comb begin
    pick_set  = '0;
    pick_way  = '0;
    pick_pass = 1'b0;
    for (int entry = 0; entry < DEPTH; entry++) begin
      if (retire_pick[entry]) begin
        pick_set  = pick_set | entry_set[entry];
        pick_way  = pick_way | hold_way[entry];
        pick_pass = pick_pass | hold_pass[entry];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      retire_valid  <= 1'b0;
      retire_onehot <= '0;
    end else begin
      retire_valid  <= |retire_pick;
      retire_onehot <= retire_pick;
    end
  end

  always_ff @(posedge clk) begin
    retire_index <= encode(retire_pick);
    retire_set   <= pick_set;
    retire_way   <= pick_way;
    retire_pass  <= pick_pass;
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      free_count <= ENTRY_BITS'(DEPTH);
    else
      free_count <= free_count - ENTRY_BITS'(|(request_onehot | victim_onehot)) + ENTRY_BITS'(retire_valid);
  end

  // ---------------------------------------------------------------------------
  // Line match and set hold against the queue head
  // ---------------------------------------------------------------------------

  logic [DEPTH-1:0]      match;
  logic [DEPTH-1:0]      tail;
  logic [DEPTH-1:0]      set_waiting;
  logic [ENTRY_BITS-1:0] tail_index;

  // An entry on the retire bus is already gone for the match; its successor,
  // if any, is the tail.
  for (genvar entry = 0; entry < DEPTH; entry++) begin : g_match
    assign match[entry] = live[entry]
                        & ~retire_onehot[entry]
                        & payload[entry][LINE_LSB +: LINE_BITS] == probe_request[LINE_LSB +: LINE_BITS];
    assign set_waiting[entry] = live[entry]
                              & set_waiter[entry]
                              & entry_set[entry] == probe_request[SET_LSB +: 8];
  end

  assign tail       = match & ~has_successor;
  assign tail_index = encode(tail);
  assign line_match = |match;
  assign set_hold   = |set_waiting;

  // ---------------------------------------------------------------------------
  // Exclusion of held ways for stage R
  // ---------------------------------------------------------------------------

  logic [DEPTH-1:0] holds_set;

  for (genvar entry = 0; entry < DEPTH; entry++) begin : g_hold
    assign holds_set[entry] = live[entry] & hold_valid[entry] & entry_set[entry] == lookup_set;
  end

  always_comb begin
    excluded = '0;
    for (int entry = 0; entry < DEPTH; entry++) begin
      if (holds_set[entry])
        excluded[hold_way[entry]] = 1'b1;
    end
  end

  // ---------------------------------------------------------------------------
  // Wake-up and replay choice
  // ---------------------------------------------------------------------------

  logic [DEPTH-1:0] wake_event;
  logic [DEPTH-1:0] inherit;
  logic [DEPTH-1:0] woken_grant;
  logic [DEPTH-1:0] replay_take;
  logic [DEPTH-1:0] replay_start;
  logic [DEPTH-1:0] record_onehot;
  logic [DEPTH-1:0] link;

  // A line waiter takes over its predecessor's way hold while that line stays
  // valid, so no victim choice can evict the line before the replay.
  for (genvar entry = 0; entry < DEPTH; entry++) begin : g_wake
    assign wake_event[entry] = retire_valid
                             & parked[entry]
                             & ~wake[entry]
                             & (set_waiter[entry] ? entry_set[entry] == retire_set
                                                  : predecessor[entry] == retire_index);
    assign inherit[entry] = wake_event[entry] & ~set_waiter[entry] & retire_pass;
  end

  sf_oldest #(
    .DEPTH (DEPTH)
  ) u_woken_oldest (
    .request (parked & wake),
    .older   (older),
    .grant   (woken_grant)
  );

  always_comb begin
    woken_request = '0;
    for (int entry = 0; entry < DEPTH; entry++) begin
      if (woken_grant[entry])
        woken_request = woken_request | payload[entry];
    end
  end

  assign woken_valid   = |woken_grant;
  assign woken_entry   = encode(woken_grant);
  assign replay_take   = woken_grant & {DEPTH{replay_load}};
  assign replay_start  = decode(replay_entry) & {DEPTH{replay_issue}};
  assign record_onehot = decode(record_entry) & {DEPTH{record_valid}};
  assign link          = tail & {DEPTH{allocate_request & allocate_parked}};

  // ---------------------------------------------------------------------------
  // Entry flags
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      live          <= '0;
      victim        <= '0;
      parked        <= '0;
      set_waiter    <= '0;
      wake          <= '0;
      has_successor <= '0;
      hold_valid    <= '0;
      hold_pass     <= '0;
      message       <= '0;
      pending       <= '0;
      release_flag  <= '0;
      released      <= '0;
    end else begin
      for (int entry = 0; entry < DEPTH; entry++) begin
        if (request_onehot[entry] | victim_onehot[entry]) begin
          live[entry]          <= 1'b1;
          victim[entry]        <= victim_onehot[entry];
          parked[entry]        <= request_onehot[entry] & allocate_parked;
          set_waiter[entry]    <= 1'b0;
          wake[entry]          <= 1'b0;
          has_successor[entry] <= 1'b0;
          hold_valid[entry]    <= 1'b0;
          hold_pass[entry]     <= 1'b0;
          message[entry]       <= victim_onehot[entry];
          pending[entry]       <= victim_onehot[entry] ? victim_sharers : '0;
          release_flag[entry]  <= 1'b0;
          released[entry]      <= 1'b0;
        end else if (record_onehot[entry]) begin
          parked[entry]       <= record_parked;
          set_waiter[entry]   <= record_parked;
          wake[entry]         <= record_parked & record_wake;
          hold_valid[entry]   <= record_hold;
          hold_pass[entry]    <= record_pass;
          message[entry]      <= record_message;
          pending[entry]      <= record_mask;
          release_flag[entry] <= ~record_parked;
        end else begin
          if (retire_onehot[entry])
            live[entry] <= 1'b0;
          if (wake_event[entry])
            wake[entry] <= 1'b1;
          if (inherit[entry]) begin
            hold_valid[entry] <= 1'b1;
            hold_pass[entry]  <= 1'b1;
          end
          if (replay_take[entry]) begin
            parked[entry] <= 1'b0;
            wake[entry]   <= 1'b0;
          end
          if (replay_start[entry])
            set_waiter[entry] <= 1'b0;
          if (message_sent[entry])
            message[entry] <= 1'b0;
          if (release_sent[entry])
            release_flag[entry] <= 1'b0;
          if (release_left[entry])
            released[entry] <= 1'b1;
          if (link[entry])
            has_successor[entry] <= 1'b1;
          pending[entry] <= pending[entry] & ~response_clear[entry];
        end
      end
    end
  end

  // Entry fields without reset
  always_ff @(posedge clk) begin
    for (int entry = 0; entry < DEPTH; entry++) begin
      if (request_onehot[entry])
        predecessor[entry] <= tail_index;

      if (victim_onehot[entry]) begin
        opcode[entry] <= BISNP_INV[1:0];
        mask[entry]   <= victim_sharers;
      end else if (record_onehot[entry]) begin
        opcode[entry] <= record_opcode;
        mask[entry]   <= record_mask;
      end

      if (record_onehot[entry])
        hold_way[entry] <= record_way;
      else if (inherit[entry])
        hold_way[entry] <= retire_way;
    end
  end

  // ---------------------------------------------------------------------------
  // Request payload, one clock gate per entry
  // ---------------------------------------------------------------------------

  // Stage I loads the head into the first free entry on every even cycle with a
  // new candidate, whether or not it issues. A free entry holds no state, so the
  // extra load is harmless and keeps the match out of the gate enable.
  logic [DEPTH-1:0]    payload_enable;
  logic [REQ_BITS-1:0] payload_data;

  assign payload_enable = free_onehot & {DEPTH{probe_load | victim_valid}};

  always_comb begin
    payload_data = probe_request;
    if (victim_valid) begin
      payload_data                        = '0;
      payload_data[REQ_LA_LSB +: LA_BITS] = victim_la;
    end
  end

  for (genvar entry = 0; entry < DEPTH; entry++) begin : g_payload
    logic                payload_clock;
    logic [REQ_BITS-1:0] request;

    sf_clock_gate u_clock_gate (
      .clk       (clk),
      .enable    (payload_enable[entry]),
      .test_mode (test_mode),
      .gated_clk (payload_clock)
    );

    always_ff @(posedge payload_clock)
      request <= payload_data;

    assign payload[entry] = request;
  end

  // ---------------------------------------------------------------------------
  // Port requests
  // ---------------------------------------------------------------------------

  assign message_ready = live & message;
  assign release_ready = live & release_flag & ~message & ~pending_any;
  assign empty         = ~|live;

  // ---------------------------------------------------------------------------
  // Assertions
  // ---------------------------------------------------------------------------

  // Assertions are checked once a reset has been seen, because netlist runs
  // start from random states. Only assertions read this flag.
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n)
      reset_seen <= 1'b1;
  end

  // The free-entry rule leaves a free entry for every victim
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen) !victim_valid || |free_onehot);

  // An entry is never allocated while live, and at most one a cycle
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen)
                   ((request_onehot | victim_onehot) & live) == '0
                   && !(allocate_request && victim_valid));

  // A new request allocates only with a free entry
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen) !allocate_request || |free_onehot);

  // Entries of one line form a single chain with one tail
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen) !allocate_request || (tail & (tail - DEPTH'(1))) == '0);

endmodule
