// -----------------------------------------------------------------------------
// sf_issue.sv : stage I, slot, replay register and stalls
// -----------------------------------------------------------------------------

module sf_issue
  import sf_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  ready,

  // Input queue head
  input  logic                  head_valid,
  input  logic [LA_BITS-1:0]    head_la,
  input  logic [3:0]            head_source,
  input  request_class_t        head_class,
  output logic                  queue_pop,

  // Tracker checks and allocation
  input  logic                  line_match,
  input  logic                  set_hold,
  input  logic                  free_two,
  input  logic                  free_three,
  input  logic [ENTRY_BITS-1:0] free_entry,
  output logic                  probe_load,
  output logic                  allocate_request,
  output logic                  allocate_parked,

  // Replay
  input  logic                  woken_valid,
  input  logic [ENTRY_BITS-1:0] woken_entry,
  input  logic [REQ_BITS-1:0]   woken_request,
  output logic                  replay_load,
  output logic                  replay_issue,
  output logic [ENTRY_BITS-1:0] replay_entry,
  output logic                  replay_valid,

  // Array read
  output logic                  read_enable,
  output logic [7:0]            read_set,

  // Stage R
  output logic                  lookup_valid,
  output logic [ENTRY_BITS-1:0] lookup_entry,
  output logic [LA_BITS-1:0]    lookup_la,
  output request_class_t        lookup_class,
  output logic [3:0]            lookup_source
);

  // ---------------------------------------------------------------------------
  // Slot, reads on even cycles and writes on odd ones
  // ---------------------------------------------------------------------------

  logic slot_odd;

  always_ff @(posedge clk) begin
    if (!rst_n)
      slot_odd <= 1'b0;
    else
      slot_odd <= ~slot_odd;
  end

  // ---------------------------------------------------------------------------
  // Replay register
  // ---------------------------------------------------------------------------

  logic [LA_BITS-1:0] replay_la;
  request_class_t     replay_class;
  logic [3:0]         replay_source;

  assign replay_load = ~replay_valid & woken_valid;

  always_ff @(posedge clk) begin
    if (!rst_n)
      replay_valid <= 1'b0;
    else if (replay_load)
      replay_valid <= 1'b1;
    else if (replay_issue)
      replay_valid <= 1'b0;
  end

  always_ff @(posedge clk) begin
    if (replay_load) begin
      replay_entry  <= woken_entry;
      replay_la     <= woken_request[REQ_LA_LSB +: LA_BITS];
      replay_class  <= classify(woken_request);
      replay_source <= woken_request[REQ_SOURCE_LSB +: 4];
    end
  end

  // ---------------------------------------------------------------------------
  // Candidate and checks
  // ---------------------------------------------------------------------------

  logic               candidate_valid;
  logic [LA_BITS-1:0] candidate_la;
  logic [7:0]         candidate_set;
  logic               last_valid;
  logic [7:0]         last_set;
  logic               same_set;
  logic               free_ok;
  logic               go;
  logic               issue_new;

  assign candidate_valid = ready & ~slot_odd & (replay_valid | head_valid);
  assign candidate_la    = replay_valid ? replay_la : head_la;
  assign candidate_set   = candidate_la[11:4];

  assign same_set = last_valid & last_set == candidate_set;
  assign free_ok  = replay_valid ? free_two : free_three;
  assign go       = candidate_valid & ~same_set & free_ok & (replay_valid | ~set_hold);

  assign issue_new    = go & ~replay_valid;
  assign replay_issue = go & replay_valid;
  assign queue_pop    = issue_new;

  assign allocate_request = issue_new;
  assign allocate_parked  = line_match;
  assign probe_load       = candidate_valid & ~replay_valid;

  // Read ahead of the set hold and line match, which only cancel the lookup
  assign read_enable = candidate_valid & ~same_set & free_ok;
  assign read_set    = candidate_set;

  // Set of the lookup issued in the previous slot
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last_valid <= 1'b0;
      last_set   <= '0;
    end else if (~slot_odd) begin
      last_valid <= replay_issue | (issue_new & ~line_match);
      last_set   <= candidate_set;
    end
  end

  // ---------------------------------------------------------------------------
  // Stage R registers
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n)
      lookup_valid <= 1'b0;
    else
      lookup_valid <= replay_issue | (issue_new & ~line_match);
  end

  always_ff @(posedge clk) begin
    if (go) begin
      lookup_entry  <= replay_valid ? replay_entry  : free_entry;
      lookup_la     <= candidate_la;
      lookup_class  <= replay_valid ? replay_class  : head_class;
      lookup_source <= replay_valid ? replay_source : head_source;
    end
  end

endmodule
