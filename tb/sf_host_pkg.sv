// -----------------------------------------------------------------------------
// sf_host_pkg.sv : models of the sixteen host-port stacks
// -----------------------------------------------------------------------------

package sf_host_pkg;

  import sf_reference_model::*;
  import sf_check_pkg::*;

  localparam int BISNP_CREDITS       = 8;
  localparam int BIRSP_CREDITS       = 8;
  localparam int CREDIT_LATENCY_LOW  = 1;
  localparam int CREDIT_LATENCY_HIGH = 2;

  typedef struct {
    logic [11:0] tag;
    logic [3:0]  opcode;
    line_t       line;
    int          seq;
    longint      due;
  } inbox_item_t;

  // ---------------------------------------------------------------------------
  // Host state
  // ---------------------------------------------------------------------------

  inbox_item_t inbox            [HOSTS][$];
  logic [23:0] stray_queue      [HOSTS][$];
  longint      birsp_sent_cycle [HOSTS][$];
  int          slice_credits    [HOSTS];
  int          credits_owed     [HOSTS];
  int          birsp_credits    [HOSTS];
  int          credit_latency;

  // Behaviour knobs
  int delay_low     [HOSTS];
  int delay_high    [HOSTS];
  bit hold_credits  [HOSTS];
  bit hold_answers  [HOSTS];
  int answer_percent;

  // Lines whose BISnps stay unanswered; a host answers the others past them
  bit held_lines [line_t];

  // Statistics
  int     bisnp_total;
  int     birsp_total;
  int     strays_sent;
  longint last_snoop_cycle [HOSTS];
  int     snoops_at_port   [HOSTS];

  function automatic void hosts_reset();
    for (int port = 0; port < HOSTS; port++) begin
      inbox[port].delete();
      stray_queue[port].delete();
      birsp_sent_cycle[port].delete();
      slice_credits[port]    = BISNP_CREDITS;
      credits_owed[port]     = 0;
      birsp_credits[port]    = BIRSP_CREDITS;
      last_snoop_cycle[port] = -1;
    end
  endfunction

  function automatic void hosts_default_behaviour();
    for (int port = 0; port < HOSTS; port++) begin
      delay_low[port]    = 1;
      delay_high[port]   = 6;
      hold_credits[port] = 1'b0;
      hold_answers[port] = 1'b0;
    end
    answer_percent = 100;
    held_lines.delete();
  endfunction

  function automatic bit hosts_quiet();
    for (int port = 0; port < HOSTS; port++) begin
      if (inbox[port].size() != 0 || stray_queue[port].size() != 0 || credits_owed[port] != 0 || birsp_sent_cycle[port].size() != 0)
        return 1'b0;
    end
    return 1'b1;
  endfunction

  // ---------------------------------------------------------------------------
  // Observe the slice
  // ---------------------------------------------------------------------------

  function automatic void observe_bisnp(input int port, input logic [63:0] word);
    inbox_item_t item;
    line_t       line;
    bisnp_total++;
    snoops_at_port[port]++;
    last_snoop_cycle[port] = cycle;
    line = word[61:16];
    check(word[63:62] == 2'b00, $sformatf("BISnp port %0d bits [63:62] not zero (%016h)", port, word));
    if (slice_credits[port] <= 0)
      fail($sformatf("BISnp on port %0d without a credit", port));
    slice_credits[port]--;
    item.tag    = word[15:4];
    item.opcode = word[3:0];
    item.line   = line;
    item.seq    = snoop_arrived(port, line, word[3:0], word[15:4]);
    item.due    = cycle + random_range(delay_low[port], delay_high[port]);
    inbox[port].push_back(item);
  endfunction

  function automatic void observe_birsp_credits(input logic [15:0] pulses);
    for (int port = 0; port < HOSTS; port++) begin
      if (pulses[port]) begin
        if (birsp_sent_cycle[port].size() == 0) begin
          fail($sformatf("birsp_credit on port %0d with no BIRsp waiting for one", port));
        end else begin
          int latency;
          latency = int'(cycle - birsp_sent_cycle[port].pop_front());
          if (credit_latency < 0) begin
            credit_latency = latency;
            check(latency >= CREDIT_LATENCY_LOW && latency <= CREDIT_LATENCY_HIGH,
                  $sformatf("birsp_credit on port %0d %0d cycles after its BIRsp", port, latency));
          end else begin
            check(latency == credit_latency,
                  $sformatf("birsp_credit on port %0d %0d cycles after its BIRsp, earlier ones took %0d", port, latency, credit_latency));
          end
          birsp_credits[port]++;
          check(birsp_credits[port] <= BIRSP_CREDITS, $sformatf("BIRsp credits of port %0d above %0d", port, BIRSP_CREDITS));
        end
      end
      if (birsp_sent_cycle[port].size() != 0 && cycle - birsp_sent_cycle[port][0] > CREDIT_LATENCY_HIGH) begin
        fail($sformatf("no birsp_credit on port %0d for the BIRsp of cycle %0d", port, birsp_sent_cycle[port][0]));
        void'(birsp_sent_cycle[port].pop_front());
      end
    end
  endfunction

  // ---------------------------------------------------------------------------
  // Drive the slice
  // ---------------------------------------------------------------------------

  function automatic logic [3:0] answer_opcode(input inbox_item_t item);
    if (item.opcode == BISNP_INV)
      return 4'b0000;
    if (item.opcode == BISNP_DATA)
      return 4'b0001;
    return 4'(random_range(0, 2));
  endfunction

  // First BISnp of a port's inbox whose line is not held, or -1
  function automatic int answer_index(input int port);
    if (held_lines.num() == 0)
      return inbox[port].size() != 0 ? 0 : -1;
    foreach (inbox[port][index])
      if (!held_lines.exists(inbox[port][index].line))
        return index;
    return -1;
  endfunction

  function automatic void drive(output logic [15:0] birsp_valid, output logic [383:0] birsp_data, output logic [15:0] bisnp_credit);
    birsp_valid  = '0;
    birsp_data   = '0;
    bisnp_credit = '0;
    for (int port = 0; port < HOSTS; port++) begin
      logic [23:0] word;
      bit          send;
      int          next;
      send = 1'b0;
      next = answer_index(port);
      word = {8'(random32()), 16'h0};
      if (birsp_credits[port] > 0 && stray_queue[port].size() != 0) begin
        word = stray_queue[port].pop_front();
        send = 1'b1;
        strays_sent++;
      end else if (birsp_credits[port] > 0 && next >= 0 && !hold_answers[port] &&
                   inbox[port][next].due <= cycle && random_chance(answer_percent)) begin
        inbox_item_t item;
        item = inbox[port][next];
        inbox[port].delete(next);
        word[15:4] = item.tag;
        word[3:0]  = answer_opcode(item);
        send       = 1'b1;
        snoop_answered(item.seq, port, item.tag, item.line);
        credits_owed[port]++;
        birsp_total++;
      end
      if (send) begin
        birsp_valid[port]                = 1'b1;
        birsp_data[24 * port +: 24]      = word;
        birsp_credits[port]--;
        birsp_sent_cycle[port].push_back(cycle);
      end else begin
        birsp_data[24 * port +: 24] = {8'(random32()), 16'(random32())};
      end
      if (credits_owed[port] > 0 && !hold_credits[port]) begin
        bisnp_credit[port] = 1'b1;
        credits_owed[port]--;
        slice_credits[port]++;
      end
    end
  endfunction

endpackage
