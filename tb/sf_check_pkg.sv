// -----------------------------------------------------------------------------
// sf_check_pkg.sv : request scoreboard, snoop matching and run state
// -----------------------------------------------------------------------------

package sf_check_pkg;

  import sf_reference_model::*;

  // ---------------------------------------------------------------------------
  // Run state and reporting
  // ---------------------------------------------------------------------------

  localparam int TRACKER_DEPTH = 22;
  localparam int ERROR_LIMIT   = 40;

  // A new request issues only with three entries free and takes the lowest
  // free one, so requests use entries 0 to 19 and the last two hold victims
  // alone
  localparam int REQUEST_ENTRIES = TRACKER_DEPTH - 2;

  longint cycle;
  int     error_count;
  string  test_name;

  // Set by a run that judges the tracker coverage, so that a run stopped by
  // the error limit still reports it at the end of simulation
  bit cover_judged;

  function automatic void fail(input string message);
    error_count++;
    if (error_count <= ERROR_LIMIT)
      $display("ERROR t=%0t cycle %0d: %s", $realtime, cycle, message);
    if (error_count == ERROR_LIMIT) begin
      $display("BENCH FAIL: %0d errors in test %s, run stopped", error_count, test_name);
      $finish;
    end
  endfunction

  function automatic void check(input bit condition, input string message);
    if (!condition)
      fail(message);
  endfunction

  // ---------------------------------------------------------------------------
  // Random numbers (xorshift64*, independent of the simulator)
  // ---------------------------------------------------------------------------

  longint unsigned random_state;

  function automatic void random_seed(input int seed);
    random_state = 64'h9e37_79b9_7f4a_7c15 ^ (64'(seed) * 64'hbf58_476d_1ce4_e5b9);
    if (random_state == 0)
      random_state = 64'h1;
  endfunction

  function automatic int unsigned random32();
    random_state ^= random_state >> 12;
    random_state ^= random_state << 25;
    random_state ^= random_state >> 27;
    return 32'((random_state * 64'h2545_f491_4f6c_dd1d) >> 32);
  endfunction

  // Uniform in low..high
  function automatic int random_range(input int low, input int high);
    if (high <= low)
      return low;
    return low + int'(random32() % 32'(high - low + 1));
  endfunction

  function automatic bit random_chance(input int percent);
    return int'(random32() % 100) < percent;
  endfunction

  // ---------------------------------------------------------------------------
  // Tracker coverage per bank and entry
  // ---------------------------------------------------------------------------

  typedef enum int {
    COVER_RELEASE,
    COVER_VICTIM,
    COVER_HELD_WAY,
    COVER_HANDOVER,
    COVER_PARKED_LOW,
    COVER_PARKED_HIGH,
    COVER_BINS
  } cover_bin_e;

  // Entry numbers come from BI tags; the bench never looks inside the slice
  int cover_hits [4][TRACKER_DEPTH][COVER_BINS];

  function automatic string cover_name(input cover_bin_e bin);
    case (bin)
      COVER_RELEASE:     return "released request";
      COVER_VICTIM:      return "victim";
      COVER_HELD_WAY:    return "held way";
      COVER_HANDOVER:    return "way handover";
      COVER_PARKED_LOW:  return "parked behind entry 0-10";
      COVER_PARKED_HIGH: return "parked behind entry 11-21";
      default:           return "unknown";
    endcase
  endfunction

  function automatic bit cover_reachable(input int entry, input cover_bin_e bin);
    return entry < REQUEST_ENTRIES || bin == COVER_VICTIM;
  endfunction

  function automatic void cover_reset();
    foreach (cover_hits[bank, entry, bin])
      cover_hits[bank][entry][bin] = 0;
  endfunction

  function automatic void cover_entry(input int bank, input int entry, input cover_bin_e bin);
    if (bank >= 0 && bank < 4 && entry >= 0 && entry < TRACKER_DEPTH)
      cover_hits[bank][entry][bin]++;
  endfunction

  // Past the error limit too, and once a run
  function automatic void cover_fail(input string message);
    error_count++;
    $display("ERROR t=%0t cycle %0d: %s", $realtime, cycle, message);
  endfunction

  // One line per bank and bin, and one error per bank and bin with a gap
  function automatic void cover_report(input string what);
    if (!cover_judged)
      return;
    cover_judged = 1'b0;
    for (int bank = 0; bank < 4; bank++) begin
      for (int bin = 0; bin < COVER_BINS; bin++) begin
        int    hit;
        int    reachable;
        int    instances;
        string missed;
        string beyond;
        hit       = 0;
        reachable = 0;
        instances = 0;
        missed    = "";
        beyond    = "";
        for (int entry = 0; entry < TRACKER_DEPTH; entry++) begin
          instances += cover_hits[bank][entry][bin];
          if (cover_reachable(entry, cover_bin_e'(bin))) begin
            reachable++;
            if (cover_hits[bank][entry][bin] != 0)
              hit++;
            else
              missed = {missed, $sformatf(" %0d", entry)};
          end else if (cover_hits[bank][entry][bin] != 0) begin
            beyond = {beyond, $sformatf(" %0d", entry)};
          end
        end
        $display("COVER %s: bank %0d, %s, %0d of %0d entries hit, %0d instances%s", what, bank,
                 cover_name(cover_bin_e'(bin)), hit, reachable, instances,
                 reachable == TRACKER_DEPTH ? "" : $sformatf(", entries %0d and %0d unreachable", REQUEST_ENTRIES, REQUEST_ENTRIES + 1));
        if (missed != "")
          cover_fail($sformatf("%s: bank %0d bin '%s' not hit at entries%s", what, bank, cover_name(cover_bin_e'(bin)), missed));
        if (beyond != "")
          cover_fail($sformatf("%s: bank %0d bin '%s' hit at entries%s, which hold victims alone", what, bank, cover_name(cover_bin_e'(bin)), beyond));
      end
    end
    $display("NOTE %s: entries %0d and %0d only hold victims, because a new request issues with three entries free and takes the lowest free entry; their other bins are unreachable",
             what, REQUEST_ENTRIES, REQUEST_ENTRIES + 1);
  endfunction

  // ---------------------------------------------------------------------------
  // Request words
  // ---------------------------------------------------------------------------

  logic [1:0] slice_id;

  function automatic line_t make_line(input int bank, input int set, input longint tag);
    return {34'(tag), 8'(set), 2'(bank), slice_id};
  endfunction

  // Encoding of a class, chosen at random among the legal ones
  function automatic logic [9:0] class_code(input request_class_e request_class);
    logic [3:0] opcode;
    logic [2:0] snp_type;
    logic [1:0] meta_value;
    case (request_class)
      RD_SHARED: begin
        opcode     = random_chance(50) ? MEM_RD : MEM_RD_DATA;
        snp_type   = SNP_DATA;
        meta_value = META_SHARED;
      end
      RD_OWN: begin
        opcode     = random_chance(50) ? MEM_RD : MEM_INV;
        snp_type   = SNP_INV;
        meta_value = META_ANY;
      end
      RD_CUR: begin
        opcode     = MEM_RD;
        snp_type   = SNP_CUR;
        meta_value = META_INVALID;
      end
      INVALIDATE: begin
        opcode     = random_chance(50) ? MEM_INV : MEM_INV_NT;
        snp_type   = SNP_INV;
        meta_value = META_INVALID;
      end
      CLEAN_EVICT: begin
        opcode     = MEM_CLN_EVCT;
        snp_type   = SNP_NO_OP;
        meta_value = META_INVALID;
      end
      default: begin
        opcode     = 4'(random32());
        snp_type   = 3'(random32());
        meta_value = 2'(random32());
      end
    endcase
    return {meta_value, 1'b0, snp_type, opcode};
  endfunction

  // Every field not named is random and must pass through unchanged
  function automatic logic [95:0] make_request(input request_class_e request_class, input line_t line, input int host);
    logic [95:0] word;
    logic [9:0]  code;
    word = {random32(), random32(), random32()};
    do begin
      code = class_code(request_class);
    end while (request_class == NO_OP && classify({86'b0, code}) != NO_OP);
    word[3:0]   = code[3:0];
    word[6:4]   = code[6:4];
    word[10:9]  = code[9:8];
    word[72:27] = line;
    word[76:73] = 4'(host);
    return word;
  endfunction

  function automatic string request_text(input logic [95:0] word);
    return $sformatf("%s host %0d line %012h", class_name(classify(word)), request_source(word), request_line(word));
  endfunction

  // ---------------------------------------------------------------------------
  // Scoreboard records
  // ---------------------------------------------------------------------------

  typedef struct {
    int             seq;
    logic [95:0]    word;
    line_t          line;
    int             host;
    request_class_e request_class;
    bit             exact;
    logic [3:0]     opcode;
    logic [15:0]    expected;
    logic [15:0]    received;
    logic [15:0]    answered;
    bit             tag_known;
    logic [11:0]    tag;
    bit             granted;
    bit             clouded;
    longint         accept_cycle;
  } record_t;

  typedef struct {
    line_t      line;
    logic [3:0] opcode;
    int         count;
  } live_tag_t;

  // Requests wait as descriptors; the word is made when it is first offered
  typedef struct {
    request_class_e request_class;
    line_t          line;
    int             host;
  } pending_request_t;

  record_t     records     [int];
  int          line_order  [line_t][$];
  live_tag_t   live_tags   [int];
  pending_request_t request_queue [$];

  typedef struct {
    longint      cycle;
    int          port;
    logic [3:0]  opcode;
    line_t       line;
    logic [11:0] tag;
  } snoop_event_t;

  snoop_event_t snoop_log [$];
  bit           log_snoops;

  // BIRsps and releases while BISnps are logged
  typedef struct {
    longint      cycle;
    int          port;
    logic [11:0] tag;
    line_t       line;
  } answer_event_t;

  typedef struct {
    longint cycle;
    line_t  line;
    int     host;
  } release_event_t;

  answer_event_t  answer_log  [$];
  release_event_t release_log [$];

  int     next_seq;
  int     accepted_count;
  longint last_accept_cycle;
  int     early_snoops;
  int     released_count;
  int     snoop_count;
  int     unmatched_snoops;
  longint last_release_cycle [int];

  // Last transfer of a request that can evict, per bank and set
  longint allocating_accept [int];

  // Driver and release knobs
  int in_valid_percent;
  int out_ready_percent;

  // Release order of each bank where a scenario fixes it; lines not listed
  // are free to leave at any time
  line_t release_script [4][$];

  function automatic void scoreboard_reset();
    records.delete();
    line_order.delete();
    live_tags.delete();
    request_queue.delete();
    last_release_cycle.delete();
    foreach (release_script[bank])
      release_script[bank].delete();
    directory_reset();
    copies_reset();
    occupancy_reset();
  endfunction

  function automatic int outstanding();
    return records.num();
  endfunction

  function automatic void push_request(input request_class_e request_class, input line_t line, input int host);
    request_queue.push_back('{request_class: request_class, line: line, host: host});
  endfunction

  // Records of a set that just turned loose lose their predictions
  function automatic void loosen_set(input int key);
    foreach (records[seq]) begin
      if (line_set_key(records[seq].line) == key && records[seq].exact) begin
        records[seq].exact    = 1'b0;
        records[seq].expected = records[seq].received;
      end
    end
  endfunction

  function automatic void accept(input logic [95:0] word);
    record_t record;
    action_t action;
    bit      exact;
    bit      turned_loose;
    action = apply_request(word, exact, turned_loose);
    if (turned_loose)
      loosen_set(line_set_key(request_line(word)));
    record.seq           = next_seq;
    record.word          = word;
    record.line          = request_line(word);
    record.host          = request_source(word);
    record.request_class = classify(word);
    record.exact         = exact;
    record.opcode        = action.opcode;
    record.expected      = exact ? action.targets : 16'h0;
    record.received      = '0;
    record.answered      = '0;
    record.tag_known     = 1'b0;
    record.tag           = '0;
    record.granted       = 1'b0;
    record.clouded       = 1'b0;
    record.accept_cycle  = cycle;
    records[next_seq]    = record;
    line_order[record.line].push_back(next_seq);
    next_seq++;
    accepted_count++;
    last_accept_cycle = cycle;
    if (record.request_class == RD_SHARED || record.request_class == RD_OWN)
      allocating_accept[line_set_key(record.line)] = cycle;
    occupied($sformatf("transfer on req_in of %s", request_text(word)));
  endfunction

  function automatic void grant_record(input int seq);
    string message;
    if (records[seq].granted)
      return;
    records[seq].granted = 1'b1;
    message = grant(records[seq].word, records[seq].clouded);
    if (message != "")
      fail(message);
  endfunction

  // ---------------------------------------------------------------------------
  // Release on req_out
  // ---------------------------------------------------------------------------

  function automatic void release_request(input logic [95:0] word);
    line_t line;
    int    seq;
    int    found;
    line  = request_line(word);
    found = -1;
    if (!line_order.exists(line) || line_order[line].size() == 0) begin
      fail($sformatf("req_out carries %s (%024h) with no such request outstanding", request_text(word), word));
      return;
    end
    for (int index = 0; index < line_order[line].size(); index++) begin
      if (found < 0 && records[line_order[line][index]].word == word)
        found = index;
    end
    if (found < 0) begin
      fail($sformatf("req_out word %024h does not match the oldest request of its line %024h", word, records[line_order[line][0]].word));
      found = 0;
    end else if (found != 0) begin
      fail($sformatf("req_out carries %s ahead of an earlier request to the same line (%s)", request_text(word), request_text(records[line_order[line][0]].word)));
    end
    seq = line_order[line][found];
    foreach (release_script[line_bank(line)][index]) begin
      if (release_script[line_bank(line)][index] == line) begin
        check(index == 0, $sformatf("bank %0d released %s while line %012h was older", line_bank(line), request_text(word), release_script[line_bank(line)][0]));
        release_script[line_bank(line)].delete(index);
        break;
      end
    end
    if (records[seq].exact) begin
      check(records[seq].received == records[seq].expected,
            $sformatf("%s released with BISnp targets %04h delivered of %04h expected", request_text(word), records[seq].received, records[seq].expected));
      check(records[seq].answered == records[seq].expected,
            $sformatf("%s released before BIRsps from %04h", request_text(word), records[seq].expected & ~records[seq].answered));
    end
    grant_record(seq);
    line_order[line].delete(found);
    if (line_order[line].size() == 0)
      line_order.delete(line);
    if (log_snoops)
      release_log.push_back('{cycle: cycle, line: line, host: records[seq].host});
    if (records[seq].tag_known)
      cover_entry(line_bank(line), int'(records[seq].tag[9:4]), COVER_RELEASE);
    records.delete(seq);
    released_count++;
    entry_ended(line_bank(line));
    occupied($sformatf("release on req_out of %s", request_text(word)));
  endfunction

  // ---------------------------------------------------------------------------
  // BISnp arrival and answer
  // ---------------------------------------------------------------------------

  // Returns the record the BISnp belongs to, or -1 for a victim or a loose line
  function automatic int snoop_arrived(input int port, input line_t line, input logic [3:0] opcode, input logic [11:0] tag);
    int          seq;
    int          position;
    int          key;
    logic [15:0] own;
    own = 16'(1) << port;
    snoop_count++;
    occupied($sformatf("BISnp to port %0d for line %012h (tag %03h)", port, line, tag));
    if (log_snoops)
      snoop_log.push_back('{cycle: cycle, port: port, opcode: opcode, line: line, tag: tag});

    // BI tag layout
    check(tag[1:0] == line[1:0], $sformatf("BISnp port %0d tag %03h: slice field %0d, line slice %0d", port, tag, tag[1:0], line[1:0]));
    check(tag[3:2] == line[3:2], $sformatf("BISnp port %0d tag %03h: bank field %0d, line bank %0d", port, tag, tag[3:2], line[3:2]));
    check(tag[11:10] == 2'b00, $sformatf("BISnp port %0d tag %03h: bits [11:10] not zero", port, tag));
    check(int'(tag[9:4]) < TRACKER_DEPTH, $sformatf("BISnp port %0d tag %03h: entry %0d beyond the tracker", port, tag, tag[9:4]));
    check(opcode == BISNP_CUR || opcode == BISNP_DATA || opcode == BISNP_INV, $sformatf("BISnp port %0d opcode %0h undefined", port, opcode));

    // An entry carries one message until every answer is back
    key = int'(tag[9:2]);
    if (live_tags.exists(key)) begin
      check(live_tags[key].line == line && live_tags[key].opcode == opcode,
            $sformatf("BISnp port %0d tag %03h reuses a live entry (%s %012h outstanding, now %s %012h)",
                      port, tag, snoop_name(live_tags[key].opcode), live_tags[key].line, snoop_name(opcode), line));
      live_tags[key].count++;
    end else begin
      live_tags[key] = '{line: line, opcode: opcode, count: 1};
    end

    // Earliest request of the line still expecting this port
    seq      = -1;
    position = -1;
    if (line_order.exists(line)) begin
      for (int index = 0; index < line_order[line].size(); index++) begin
        if (seq < 0 && records[line_order[line][index]].exact && (records[line_order[line][index]].expected & ~records[line_order[line][index]].received & own) != '0) begin
          seq      = line_order[line][index];
          position = index;
        end
      end
    end

    if (seq >= 0) begin
      records[seq].received |= own;
      check(opcode == records[seq].opcode,
            $sformatf("%s: port %0d got %s, expected %s", request_text(records[seq].word), port, snoop_name(opcode), snoop_name(records[seq].opcode)));
      if (records[seq].tag_known)
        check(records[seq].tag == tag, $sformatf("%s: BISnp tags differ between ports (%03h, %03h)", request_text(records[seq].word), records[seq].tag, tag));
      records[seq].tag_known = 1'b1;
      records[seq].tag       = tag;
      if (position > 0)
        early_snoops++;
      for (int index = 0; index < position; index++) begin
        int earlier;
        earlier = line_order[line][index];
        if (records[earlier].exact)
          fail($sformatf("BISnp for %s sent before the earlier %s had left req_out", request_text(records[seq].word), request_text(records[earlier].word)));
        grant_record(earlier);
      end
      snoop(line, port, opcode, 1'b0);
    end else begin
      unmatched_snoops++;
      victim_snoop(port, line, tag);

      // No request of the line is outstanding, so a victim entry sent it
      if (opcode == BISNP_INV && !line_order.exists(line))
        cover_entry(int'(tag[3:2]), int'(tag[9:4]), COVER_VICTIM);
      if (set_is_exact(line))
        fail($sformatf("unexpected %s to port %0d for line %012h (tag %03h)", snoop_name(opcode), port, line, tag));
      if (line_order.exists(line)) begin
        for (int index = 0; index < line_order[line].size(); index++) begin
          int other;
          other = line_order[line][index];
          if (records[other].host == port && !records[other].granted &&
              (records[other].request_class == RD_SHARED || records[other].request_class == RD_OWN))
            records[other].clouded = 1'b1;
        end
      end
      snoop(line, port, opcode, 1'b0);
    end
    return seq;
  endfunction

  function automatic void snoop_answered(input int seq, input int port, input logic [11:0] tag, input line_t line);
    int key;
    key = int'(tag[9:2]);
    if (log_snoops)
      answer_log.push_back('{cycle: cycle, port: port, tag: tag, line: line});
    if (live_tags.exists(key)) begin
      occupied($sformatf("BIRsp from port %0d for line %012h (tag %03h)", port, live_tags[key].line, tag));
      live_tags[key].count--;
      if (live_tags[key].count <= 0) begin
        live_tags.delete(key);

        // A victim's entry ends with its last BIRsp. Unpredicted BISnps of
        // a loose set count too, which can only skip the exact rise.
        if (!(seq >= 0 && records.exists(seq)))
          entry_ended(key % 4);
      end
    end
    if (seq >= 0 && records.exists(seq))
      records[seq].answered |= 16'(1) << port;
  endfunction

  // ---------------------------------------------------------------------------
  // Occupancy and the idle port
  // ---------------------------------------------------------------------------

  // A request is outstanding from its transfer on req_in through the last of
  // its transfer on req_out, each BISnp it or its victim causes and each BIRsp
  // that its entry or its victim's entry awaits. Cycles are numbered by the
  // falling edge inside them. With E the last outstanding cycle, idle rises
  // in E+7 if no two entries of one bank ended in one cycle, else by E+27.
  localparam int IDLE_RISE       = 7;
  localparam int IDLE_DELAY      = 27;
  localparam int IDLE_RESET_RISE = 6;

  longint last_inside_cycle;
  longint last_idle_cycle;
  string  last_leaving;
  logic   last_seen;

  // Statistics
  longint idle_cycles_judged;
  int     idle_rises_exact;
  int     idle_rises_bounded;
  int     idle_rise_worst;
  int     idle_rise_last;
  int     victim_waits;

  // Entries of one bank that end in one cycle share the retire bus, which
  // delays the rise; a flag per stretch of outstanding cycles
  int bank_ends [4];
  bit ends_together;

  // A victim's BISnp is not predicted in a loose set, so idle low with
  // nothing known outstanding is judged once the slice sends its next
  // unpredicted BISnp or raises idle
  longint unexplained_since;

  function automatic void occupancy_reset();
    last_inside_cycle = -1_000_000;
    last_idle_cycle   = -1;
    last_leaving      = "nothing since reset";
    unexplained_since = -1;
    ends_together     = 1'b0;
    last_seen         = 1'b1;
    allocating_accept.delete();
    foreach (bank_ends[bank])
      bank_ends[bank] = 0;
  endfunction

  function automatic bit slice_holds();
    return records.num() != 0 || live_tags.num() != 0;
  endfunction

  function automatic void occupied(input string what);
    last_inside_cycle = cycle;
    last_leaving      = what;
  endfunction

  function automatic string inside_text();
    string text;
    int    seq;
    int    key;
    text = "";
    if (records.num() != 0 && records.first(seq))
      text = $sformatf("%0d requests outstanding, the oldest %s accepted in cycle %0d", records.num(), request_text(records[seq].word), records[seq].accept_cycle);
    if (live_tags.num() != 0 && live_tags.first(key)) begin
      if (text != "")
        text = {text, ", "};
      text = {text, $sformatf("%0d entries await BIRsps, the first bank %0d entry %0d for %s line %012h",
                              live_tags.num(), key % 4, key / 4, snoop_name(live_tags[key].opcode), live_tags[key].line)};
    end
    if (text == "")
      text = $sformatf("nothing outstanding, the last event %s in cycle %0d", last_leaving, last_inside_cycle);
    return text;
  endfunction

  function automatic void idle_expect_high(input logic seen, input string rule);
    if (seen)
      return;
    if (set_loose.num() == 0)
      fail($sformatf("idle is 0 in cycle %0d, expected 1 (%s): nothing outstanding after cycle %0d, the last event %s",
                     cycle, rule, last_inside_cycle, last_leaving));
    else if (unexplained_since < 0)
      unexplained_since = cycle;
  endfunction

  // The port in this cycle against what was outstanding up to the last one
  function automatic void idle_check(input logic seen);
    longint gap;
    idle_cycles_judged++;
    if ($isunknown(seen)) begin
      fail($sformatf("idle is %b in cycle %0d, expected %0d: %s", seen, cycle, cycle - last_inside_cycle >= IDLE_DELAY, inside_text()));
      return;
    end
    gap = cycle - last_inside_cycle;
    if (gap == 1 && seen)
      fail($sformatf("idle is 1 in cycle %0d, expected 0: %s", cycle, inside_text()));
    else if (gap < IDLE_RISE && !ends_together && seen)
      fail($sformatf("idle is 1 in cycle %0d, expected 0 until cycle %0d: %s, and no two entries of one bank ended together",
                     cycle, last_inside_cycle + IDLE_RISE, inside_text()));
    else if (gap >= IDLE_RISE && !ends_together)
      idle_expect_high(seen, $sformatf("rise %0d cycles after the last event", IDLE_RISE));
    else if (gap >= IDLE_DELAY)
      idle_expect_high(seen, $sformatf("at most %0d cycles after the last event", IDLE_DELAY));
    if (seen) begin
      if (unexplained_since >= 0)
        fail($sformatf("idle is 1 in cycle %0d after 0 from cycle %0d, where 1 was expected: nothing outstanding after cycle %0d and no victim BISnp came",
                       cycle, unexplained_since, last_inside_cycle));
      if (!last_seen) begin
        if (ends_together)
          idle_rises_bounded++;
        else
          idle_rises_exact++;
        if (gap < 1_000_000) begin
          idle_rise_last  = int'(gap);
          idle_rise_worst = gap > idle_rise_worst ? int'(gap) : idle_rise_worst;
        end
      end
      unexplained_since = -1;
      last_idle_cycle   = cycle;
      ends_together     = 1'b0;
    end
    last_seen = seen;
  endfunction

  // During rst_n idle is 0; it rises at the sixth rising edge after release
  function automatic void idle_reset_check(input logic seen, input bit in_reset, input int since_release);
    bit expected;
    expected = !in_reset && since_release >= IDLE_RESET_RISE;
    idle_cycles_judged++;
    if (seen !== expected)
      fail($sformatf("idle is %b in cycle %0d, expected %0d: %s", seen, cycle, expected,
                     in_reset ? "rst_n low" : $sformatf("cycle %0d after the release of rst_n", since_release)));
  endfunction

  // Tracker entry ends of this cycle
  function automatic void entry_ended(input int bank);
    bank_ends[bank]++;
  endfunction

  // End of a cycle: what stays outstanding counts for the next one
  function automatic void occupancy_update();
    if (slice_holds())
      last_inside_cycle = cycle;
    foreach (bank_ends[bank]) begin
      if (bank_ends[bank] > 1)
        ends_together = 1'b1;
      bank_ends[bank] = 0;
    end
  endfunction

  // A BISnp that no request expects comes from a victim entry, allocated by
  // a request to the same set that could evict; idle must have stayed low
  // from that request's transfer on
  function automatic void victim_snoop(input int port, input line_t line, input logic [11:0] tag);
    int key;
    key = line_set_key(line);
    if (unexplained_since >= 0)
      victim_waits++;
    unexplained_since = -1;
    if (line_order.exists(line) || last_idle_cycle < 0)
      return;
    if (!allocating_accept.exists(key))
      fail($sformatf("idle was 1 in cycle %0d, expected 0: victim BISnp for line %012h (tag %03h) to port %0d in cycle %0d, and no request since reset could evict in its set",
                     last_idle_cycle, line, tag, port, cycle));
    else if (allocating_accept[key] < last_idle_cycle)
      fail($sformatf("idle was 1 in cycle %0d, expected 0: victim BISnp for line %012h (tag %03h) to port %0d in cycle %0d, and the last request that could evict in its set was accepted in cycle %0d",
                     last_idle_cycle, line, tag, port, cycle, allocating_accept[key]));
  endfunction

  // An idle low with nothing known outstanding must be resolved by now
  function automatic void occupancy_close(input string what);
    if (unexplained_since >= 0)
      fail($sformatf("%s: idle read 0 from cycle %0d to cycle %0d, where 1 was expected: nothing outstanding after cycle %0d and no victim BISnp came",
                     what, unexplained_since, cycle, last_inside_cycle));
    unexplained_since = -1;
  endfunction

endpackage
