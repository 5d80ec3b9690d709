// -----------------------------------------------------------------------------
// sf_tb.sv : self-checking top-level testbench of the slice
// -----------------------------------------------------------------------------

`timescale 1ns / 1ps

module sf_tb;

  import sf_reference_model::*;
  import sf_check_pkg::*;
  import sf_host_pkg::*;

  // ---------------------------------------------------------------------------
  // Register map and limits
  // ---------------------------------------------------------------------------

  localparam logic [11:0] ADDRESS_ID               = 12'h000;
  localparam logic [11:0] ADDRESS_CONFIG           = 12'h004;
  localparam logic [11:0] ADDRESS_CORE_STATUS      = 12'h008;
  localparam logic [11:0] ADDRESS_IRQ_STATUS       = 12'h00C;
  localparam logic [11:0] ADDRESS_IRQ_ENABLE       = 12'h010;
  localparam logic [11:0] ADDRESS_BIST_STATUS      = 12'h020;
  localparam logic [11:0] ADDRESS_BIST_CONTROL     = 12'h024;
  localparam logic [11:0] ADDRESS_BIST_FAIL_BANKS  = 12'h028;
  localparam logic [11:0] ADDRESS_BIST_FAIL_EGRESS = 12'h02C;
  localparam logic [11:0] ADDRESS_CE_COUNT         = 12'h030;
  localparam logic [11:0] ADDRESS_DED_COUNT        = 12'h034;
  localparam logic [11:0] ADDRESS_DED_LOCATION     = 12'h038;
  localparam logic [11:0] ADDRESS_STRAY_COUNT      = 12'h03C;

  localparam logic [31:0] ID_VALUE     = 32'h5346_0100;
  localparam logic [31:0] CONFIG_VALUE = 32'h0808_0416;
  localparam logic [31:0] IDCODE_VALUE = 32'h0534_6001;

  localparam logic [3:0] IR_EXTEST      = 4'b0000;
  localparam logic [3:0] IR_SAMPLE      = 4'b0001;
  localparam logic [3:0] IR_IDCODE      = 4'b0010;
  localparam logic [3:0] IR_BIST_START  = 4'b1000;
  localparam logic [3:0] IR_BIST_RESULT = 4'b1001;
  localparam logic [3:0] IR_BYPASS      = 4'b1111;

  localparam int BIST_STATUS_BUSY        = 0;
  localparam int BIST_STATUS_DONE        = 1;
  localparam int BIST_STATUS_FAIL        = 2;
  localparam int BIST_STATUS_OWNER       = 3;
  localparam int BIST_STATUS_FRESH       = 5;
  localparam int BIST_STATUS_APB_REFUSED = 6;
  localparam int BIST_STATUS_TAP_REFUSED = 7;
  localparam int BIST_STATUS_IDLE        = 8;

  // Array initialization is 256 cycles; a few more cover the reset pipeline
  localparam int INIT_CYCLES       = 256;
  localparam int INIT_SLACK        = 24;
  localparam int MARCH_CYCLES      = 10 * 256;
  localparam int BIST_SLACK        = 96;
  localparam int RESET_GRACE       = 3;
  localparam int LATENCY_IN_OFFSET  = 2;
  localparam int LATENCY_OUT_OFFSET = 4;
  localparam int BANK_LATENCY_LIMIT = 10;

  // A clk register access completes within 16 pclk cycles while clk runs
  localparam int ACCESS_CYCLES = 16;

  localparam int PHASE_RESET = 0;
  localparam int PHASE_INIT  = 1;
  localparam int PHASE_RUN   = 2;

  // Cycles of rst_n and of initialization in which ignored credits pulse
  localparam int IGNORED_CREDIT_RESET_AGE = 10;
  localparam int IGNORED_CREDIT_INIT_AGE  = 20;

  // ---------------------------------------------------------------------------
  // Clocks
  // ---------------------------------------------------------------------------

  real  period_ns;
  logic clk;
  logic pclk;
  logic tck;

  initial begin
    period_ns = 1.111;
    void'($value$plusargs("period_ns=%f", period_ns));
    clk  = 1'b0;
    pclk = 1'b0;
    tck  = 1'b0;
  end

  initial begin
    #0.2;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // A stretch delays the next rising edge of pclk once, which moves pclk
  // against clk
  real pclk_stretch_ns;

  initial begin
    pclk_stretch_ns = 0.0;
    #1.37;
    forever begin
      #5.0 pclk = ~pclk;
      if (!pclk && pclk_stretch_ns > 0.0) begin
        #(pclk_stretch_ns);
        pclk_stretch_ns = 0.0;
      end
    end
  end

  initial begin
    #3.71;
    forever #20.0 tck = ~tck;
  end

  // ---------------------------------------------------------------------------
  // Slice
  // ---------------------------------------------------------------------------

  logic           rst_n;
  logic           prst_n;
  logic           trst_n;
  logic           test_mode;
  logic           scan_en;
  logic [38:0]    scan_in;
  wire  [38:0]    scan_out;
  logic           req_in_valid;
  wire            req_in_ready;
  logic [95:0]    req_in_data;
  wire            req_out_valid;
  logic           req_out_ready;
  wire  [95:0]    req_out_data;
  wire  [15:0]    bisnp_valid;
  wire  [1023:0]  bisnp_data;
  logic [15:0]    bisnp_credit;
  logic [15:0]    birsp_valid;
  logic [383:0]   birsp_data;
  wire  [15:0]    birsp_credit;
  wire            apb_psel;
  wire            apb_penable;
  wire            apb_pwrite;
  wire  [11:0]    apb_paddr;
  wire  [31:0]    apb_pwdata;
  wire  [31:0]    apb_prdata;
  wire            apb_pready;
  wire            apb_pslverr;
  wire            irq;
  wire            idle;
  wire            tms;
  wire            tdi;
  wire            tdo;

  sf_slice dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .pclk          (pclk),
    .prst_n        (prst_n),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out),
    .req_in_valid  (req_in_valid),
    .req_in_ready  (req_in_ready),
    .req_in_data   (req_in_data),
    .req_out_valid (req_out_valid),
    .req_out_ready (req_out_ready),
    .req_out_data  (req_out_data),
    .bisnp_valid   (bisnp_valid),
    .bisnp_data    (bisnp_data),
    .bisnp_credit  (bisnp_credit),
    .birsp_valid   (birsp_valid),
    .birsp_data    (birsp_data),
    .birsp_credit  (birsp_credit),
    .apb_psel      (apb_psel),
    .apb_penable   (apb_penable),
    .apb_pwrite    (apb_pwrite),
    .apb_paddr     (apb_paddr),
    .apb_pwdata    (apb_pwdata),
    .apb_prdata    (apb_prdata),
    .apb_pready    (apb_pready),
    .apb_pslverr   (apb_pslverr),
    .irq           (irq),
    .idle          (idle),
    .tck           (tck),
    .trst_n        (trst_n),
    .tms           (tms),
    .tdi           (tdi),
    .tdo           (tdo)
  );

  sf_tb_apb u_apb (
    .pclk        (pclk),
    .prst_n      (prst_n),
    .apb_psel    (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite  (apb_pwrite),
    .apb_paddr   (apb_paddr),
    .apb_pwdata  (apb_pwdata),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr)
  );

  sf_tb_tap u_tap (
    .tck    (tck),
    .trst_n (trst_n),
    .tms    (tms),
    .tdi    (tdi),
    .tdo    (tdo)
  );

  // ---------------------------------------------------------------------------
  // Cycle engine state
  // ---------------------------------------------------------------------------

  bit          core_reset_request;
  int          phase;
  int          reset_age;
  int          init_age;
  int          init_length;
  bit          presenting;
  logic [95:0] presented_word;
  bit          out_waiting;
  logic [95:0] out_waiting_data;
  logic        last_ready;
  longint      ready_fall_cycle;
  bit          bist_running;
  int          bist_length;
  longint      offer_from;
  bit          junk_birsps;
  int          release_budget;
  int          release_parity;
  int          extra_credits [HOSTS];
  logic [15:0] reset_credits;
  logic [15:0] init_credits;
  logic [15:0] bist_init_credits;
  longint      bist_credit_cycle;
  longint      first_run_cycle;
  int          irq_expected;

  // Idle port of the last cycles, for BIST_STATUS reads
  localparam int IDLE_HISTORY = 4096;
  logic        idle_history [IDLE_HISTORY];

  // Test selection
  int          run_seed;
  bit          test_started;
  bit          test_finished;
  int          test_runs;

  // Counters the registers must match at the end of a run
  int expected_strays;
  int expected_ce;
  int expected_ded;

  // The resets rise for 10 ps first, so that every asynchronous reset sees a
  // falling edge whatever state the simulator starts from
  initial begin
    rst_n              = 1'b1;
    prst_n             = 1'b1;
    trst_n             = 1'b1;
    #0.01;
    rst_n              = 1'b0;
    prst_n             = 1'b0;
    trst_n             = 1'b0;
    test_mode          = 1'b0;
    scan_en            = 1'b0;
    scan_in            = '0;
    req_in_valid       = 1'b0;
    req_in_data        = '0;
    req_out_ready      = 1'b0;
    bisnp_credit       = '0;
    birsp_valid        = '0;
    birsp_data         = '0;
    core_reset_request = 1'b1;
    phase              = PHASE_RESET;
    reset_age          = 0;
    init_age           = 0;
    init_length        = 0;
    presenting         = 1'b0;
    presented_word     = '0;
    out_waiting        = 1'b0;
    out_waiting_data   = '0;
    last_ready         = 1'b0;
    ready_fall_cycle   = -1;
    bist_running       = 1'b0;
    bist_length        = 0;
    offer_from         = 0;
    junk_birsps        = 1'b0;
    release_budget     = -1;
    release_parity     = -1;
    first_run_cycle    = -1;
    irq_expected       = 0;
    run_seed           = 1;
    test_started       = 1'b0;
    test_finished      = 1'b0;
    test_runs          = 0;
    expected_strays    = 0;
    expected_ce        = 0;
    expected_ded       = 0;
    foreach (extra_credits[port])
      extra_credits[port] = 0;
    reset_credits      = '0;
    init_credits       = '0;
    bist_init_credits  = '0;
    bist_credit_cycle  = -1;
    cycle              = 0;
    error_count        = 0;
    idle_cycles_judged = 0;
    idle_rises_exact   = 0;
    idle_rises_bounded = 0;
    idle_rise_worst    = 0;
    idle_rise_last     = 0;
    victim_waits       = 0;
    next_seq           = 0;
    last_accept_cycle  = -1;
    accepted_count     = 0;
    released_count     = 0;
    snoop_count        = 0;
    unmatched_snoops   = 0;
    early_snoops       = 0;
    log_snoops         = 1'b0;
    bisnp_total        = 0;
    birsp_total        = 0;
    strays_sent        = 0;
    credit_latency     = -1;
    in_valid_percent   = 100;
    out_ready_percent  = 100;
    foreach (snoops_at_port[port])
      snoops_at_port[port] = 0;
    scoreboard_reset();
    hosts_reset();
    hosts_default_behaviour();
  end

  // ---------------------------------------------------------------------------
  // Cycle engine: sample on the falling edge, then drive for the next rising edge
  // ---------------------------------------------------------------------------

  // Every top output is registered, so the values seen at the falling edge are
  // the ones the next rising edge acts on.
  always @(negedge clk) begin
    logic        ready;
    logic        out_valid;
    logic [95:0] out_data;
    logic [15:0] snoop_valid;
    logic [15:0] credit_pulses;
    logic [15:0] drive_birsp_valid;
    logic [383:0] drive_birsp_data;
    logic [15:0] drive_bisnp_credit;
    bit          release_now;

    cycle++;
    ready         = req_in_ready;
    out_valid     = req_out_valid;
    out_data      = req_out_data;
    snoop_valid   = bisnp_valid;
    credit_pulses = birsp_credit;

    // Idle port against what the last cycle left outstanding
    if (phase == PHASE_RUN)
      idle_check(idle);
    else if (phase == PHASE_INIT)
      idle_reset_check(idle, 1'b0, init_age);
    else if (reset_age > 0)
      idle_reset_check(idle, 1'b1, 0);
    idle_history[cycle % IDLE_HISTORY] = idle;

    // Reset edges
    if (core_reset_request && rst_n) begin
      rst_n       = 1'b0;
      phase       = PHASE_RESET;
      reset_age   = 0;
      presenting  = 1'b0;
      out_waiting = 1'b0;
      occupancy_close("rst_n");
      sram_fault_pkg::march_disarm();
      scoreboard_reset();
      hosts_reset();
      foreach (extra_credits[port])
        extra_credits[port] = 0;
    end else if (!core_reset_request && !rst_n) begin
      rst_n    = 1'b1;
      phase    = PHASE_INIT;
      init_age = 0;
    end

    // Quiet ports during reset and initialization
    if (phase == PHASE_RESET) begin
      reset_age++;
    end else if (phase == PHASE_INIT) begin
      init_age++;
      if (ready === 1'b1) begin
        phase           = PHASE_RUN;
        init_length     = init_age;
        first_run_cycle = cycle;
        check(init_age >= INIT_CYCLES, $sformatf("req_in_ready rose %0d cycles after rst_n, before the array was initialized", init_age));
        check(init_age <= INIT_CYCLES + INIT_SLACK, $sformatf("req_in_ready rose only %0d cycles after rst_n", init_age));
      end
    end
    if (phase != PHASE_RUN && (phase == PHASE_INIT || reset_age > RESET_GRACE)) begin
      check(ready === 1'b0, "req_in_ready high during reset or initialization");
      check(out_valid === 1'b0, "req_out_valid high during reset or initialization");
      check(snoop_valid === 16'h0, $sformatf("bisnp_valid %04h during reset or initialization", snoop_valid));
      check(credit_pulses === 16'h0, $sformatf("birsp_credit %04h during reset or initialization", credit_pulses));
    end

    drive_birsp_valid  = '0;
    drive_birsp_data   = {12{32'(random32())}};
    drive_bisnp_credit = '0;

    if (phase == PHASE_RUN) begin
      check(!$isunknown(ready), "req_in_ready unknown");
      check(!$isunknown(out_valid), "req_out_valid unknown");
      check(!$isunknown(snoop_valid), "bisnp_valid unknown");
      check(!$isunknown(credit_pulses), "birsp_credit unknown");

      // Ready history, for MBIST
      if (last_ready === 1'b1 && ready === 1'b0)
        ready_fall_cycle = cycle;
      if (bist_running) begin
        check(out_valid === 1'b0, "req_out_valid high during MBIST");
        check(snoop_valid === 16'h0, "bisnp_valid high during MBIST");
        check(credit_pulses === 16'h0, "birsp_credit high during MBIST");
        if (ready === 1'b1) begin
          bist_running = 1'b0;
          bist_length  = int'(cycle - ready_fall_cycle);
        end
      end

      // BISnp and BIRsp credits
      for (int port = 0; port < HOSTS; port++) begin
        if (snoop_valid[port]) begin
          check(!$isunknown(bisnp_data[64 * port +: 64]), $sformatf("bisnp_data of port %0d unknown", port));
          observe_bisnp(port, bisnp_data[64 * port +: 64]);
        end
      end
      observe_birsp_credits(credit_pulses);

      // Release side: valid is held with its word until taken
      if (out_waiting)
        check(out_valid === 1'b1 && out_data === out_waiting_data, "req_out_valid or req_out_data changed before req_out_ready");
      req_out_ready = random_chance(out_ready_percent);
      if (release_budget == 0)
        req_out_ready = 1'b0;
      if (release_parity >= 0 && cycle % 2 != release_parity)
        req_out_ready = 1'b0;
      release_now   = out_valid && req_out_ready;
      if (release_now && release_budget > 0)
        release_budget--;
      if (out_valid)
        check(!$isunknown(out_data), "req_out_data unknown");
      if (release_now)
        release_request(out_data);
      out_waiting      = out_valid && !req_out_ready;
      out_waiting_data = out_data;

      drive(drive_birsp_valid, drive_birsp_data, drive_bisnp_credit);

      // Credit pulses for the slice to ignore after a run, unknown to the host models
      if (bist_running && bist_init_credits != '0) begin
        drive_bisnp_credit = drive_bisnp_credit | bist_init_credits;
        bist_init_credits  = '0;
        bist_credit_cycle  = cycle;
      end

      // Request side
      if (request_queue.size() != 0 && cycle >= offer_from && (presenting || random_chance(in_valid_percent))) begin
        if (!presenting)
          presented_word = make_request(request_queue[0].request_class, request_queue[0].line, request_queue[0].host);
        req_in_valid = 1'b1;
        req_in_data  = presented_word;
        if (ready) begin
          accept(presented_word);
          void'(request_queue.pop_front());
          presenting = 1'b0;
        end else begin
          presenting = 1'b1;
        end
      end else begin
        req_in_valid = 1'b0;
        req_in_data  = {random32(), random32(), random32()};
      end
    end else begin
      req_out_ready = random_chance(50);
      req_in_valid  = 1'b0;
      req_in_data   = {random32(), random32(), random32()};
      if (junk_birsps && (phase == PHASE_RESET || init_age < INIT_CYCLES - 32)) begin
        drive_birsp_valid = 16'(random32());
        drive_birsp_data  = {12{random32()}};
      end

      // Credit pulses for the slice to ignore, unknown to the host models
      if (phase == PHASE_RESET && reset_age == IGNORED_CREDIT_RESET_AGE) begin
        drive_bisnp_credit = reset_credits;
        reset_credits      = '0;
      end else if (phase == PHASE_INIT && init_age == IGNORED_CREDIT_INIT_AGE) begin
        drive_bisnp_credit = init_credits;
        init_credits       = '0;
      end
    end
    birsp_valid  = drive_birsp_valid;
    birsp_data   = drive_birsp_data;
    bisnp_credit = drive_bisnp_credit;
    last_ready   = ready;
    occupancy_update();
  end

  // ---------------------------------------------------------------------------
  // irq follows IRQ_STATUS and IRQ_ENABLE as the testbench set them
  // ---------------------------------------------------------------------------

  always @(negedge pclk) begin
    #2;
    if (prst_n === 1'b1 && irq_expected >= 0)
      check(irq === 1'(irq_expected), $sformatf("irq is %b, expected %0d", irq, irq_expected));
  end

  // ---------------------------------------------------------------------------
  // BIST_STATUS idle against the idle port
  // ---------------------------------------------------------------------------

  // The clk side answers a read with BIST_STATUS of one cycle of the access,
  // whose bit 8 is the idle port of the cycle before. The bit is judged
  // where the port held one value from a cycle before psel rose to the end.
  localparam int STATUS_IDLE_LAG = 1;

  longint status_read_start;
  int     status_reads_judged;

  initial begin
    status_read_start   = -1;
    status_reads_judged = 0;
  end

  always @(posedge apb_psel)
    status_read_start = cycle;

  always @(posedge pclk) begin
    longint first;
    int     ones;
    int     zeros;
    if (apb_psel === 1'b1 && apb_penable === 1'b1 && apb_pready === 1'b1 && apb_pwrite === 1'b0 &&
        apb_paddr === ADDRESS_BIST_STATUS && apb_pslverr === 1'b0 && status_read_start >= 0 && phase == PHASE_RUN) begin
      first = status_read_start - STATUS_IDLE_LAG;
      ones  = 0;
      zeros = 0;
      if (first >= first_run_cycle && cycle - first < IDLE_HISTORY) begin
        for (longint index = first; index <= cycle; index++) begin
          if (idle_history[index % IDLE_HISTORY] === 1'b1)
            ones++;
          else
            zeros++;
        end
        if (ones == 0 || zeros == 0) begin
          status_reads_judged++;
          check(apb_prdata[BIST_STATUS_IDLE] === (ones != 0),
                $sformatf("BIST_STATUS idle bit %b, expected %b: the idle port read %b in every cycle from %0d to %0d",
                          apb_prdata[BIST_STATUS_IDLE], ones != 0, ones != 0, first, cycle));
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Helpers for scenarios
  // ---------------------------------------------------------------------------

  task automatic wait_cycles(input int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic wait_pclk(input int count);
    repeat (count) @(posedge pclk);
  endtask

  function automatic bit traffic_quiet();
    return request_queue.size() == 0 && outstanding() == 0 && !presenting && hosts_quiet();
  endfunction

  task automatic show_outstanding();
    int shown;
    shown = 0;
    foreach (records[seq]) begin
      if (shown < 12)
        $display("  outstanding #%0d %s accepted cycle %0d expected %04h received %04h answered %04h",
                 seq, request_text(records[seq].word), records[seq].accept_cycle,
                 records[seq].expected, records[seq].received, records[seq].answered);
      shown++;
    end
    for (int port = 0; port < HOSTS; port++)
      if (inbox[port].size() != 0 || credits_owed[port] != 0)
        $display("  host %0d: %0d BISnps unanswered, %0d credits owed, slice credits %0d", port, inbox[port].size(), credits_owed[port], slice_credits[port]);
  endtask

  // Every accepted request out, every BISnp answered, every credit back; a
  // victim's BISnps can follow the release of the request that evicted it,
  // so the ports must stay quiet for a while. One process serves every caller.
  bit    drain_pending;
  int    drain_limit;
  string drain_what;

  initial begin
    drain_pending = 1'b0;
    drain_limit   = 0;
    drain_what    = "";
  end

  always begin
    int waited;
    int quiet;
    @(posedge clk);
    if (drain_pending) begin
      waited = 0;
      quiet  = 0;
      while (quiet < 48 && waited <= drain_limit) begin
        @(posedge clk);
        quiet = traffic_quiet() ? quiet + 1 : 0;
        waited++;
      end
      if (waited > drain_limit) begin
        fail($sformatf("%s: traffic not drained after %0d cycles (%0d requests outstanding, %0d queued)", drain_what, drain_limit, outstanding(), request_queue.size()));
        show_outstanding();
      end else begin
        for (int port = 0; port < HOSTS; port++)
          if (slice_credits[port] != BISNP_CREDITS + extra_credits[port])
            fail($sformatf("%s: port %0d ends with %0d BISnp credits at the slice, expected %0d", drain_what, port, slice_credits[port], BISNP_CREDITS + extra_credits[port]));
      end
      drain_pending = 1'b0;
    end
  end

  task automatic drain(input int limit, input string what);
    drain_limit   = limit;
    drain_what    = what;
    drain_pending = 1'b1;
    while (drain_pending)
      @(posedge clk);
  endtask

  task automatic wait_run(input int limit, input string what);
    int waited;
    waited = 0;
    while (phase != PHASE_RUN) begin
      @(posedge clk);
      waited++;
      if (waited > limit) begin
        fail($sformatf("%s: req_in_ready did not rise within %0d cycles", what, limit));
        return;
      end
    end
  endtask

  // Coherence-domain reset: the host stacks and memory side are reset with it
  task automatic core_reset(input int cycles);
    core_reset_request = 1'b1;
    wait_cycles(cycles);
    core_reset_request = 1'b0;
    wait_run(INIT_CYCLES + 200, "core reset");
    wait_core_ready("core reset");
  endtask

  // The ready flag reaches pclk through a synchronizer
  task automatic wait_core_ready(input string what);
    logic [31:0] status;
    logic        slave_error;
    for (int attempt = 0; attempt < 20; attempt++) begin
      u_apb.read(ADDRESS_CORE_STATUS, status, slave_error);
      if (status[0] === 1'b1)
        return;
    end
    fail($sformatf("%s: CORE_STATUS core_ready stayed low", what));
  endtask

  task automatic apb_read(input logic [11:0] address, output logic [31:0] data);
    logic slave_error;
    u_apb.read(address, data, slave_error);
    check(slave_error === 1'b0, $sformatf("read of %03h gave pslverr", address));
  endtask

  task automatic apb_write(input logic [11:0] address, input logic [31:0] data);
    logic slave_error;
    u_apb.write(address, data, slave_error);
    check(slave_error === 1'b0, $sformatf("write of %03h gave pslverr", address));
  endtask

  // Register counters against what the run caused
  task automatic check_counters(input string what);
    u_apb.expect_read(ADDRESS_STRAY_COUNT, 32'hffff_ffff, 32'(expected_strays), {what, ": STRAY_COUNT"});
    u_apb.expect_read(ADDRESS_CE_COUNT, 32'hffff_ffff, 32'(expected_ce), {what, ": CE_COUNT"});
    u_apb.expect_read(ADDRESS_DED_COUNT, 32'hffff_ffff, 32'(expected_ded), {what, ": DED_COUNT"});
  endtask

  // Every clk-domain register read in full against what the run caused
  task automatic check_core_registers(input logic [31:0] status, input logic [31:0] bank_fails, input logic [3:0] egress_fails,
                                      input logic [31:0] ded_location, input string what);
    u_apb.expect_read(ADDRESS_BIST_STATUS, 32'hffff_ffff, status, {what, ": BIST_STATUS"});
    u_apb.expect_read(ADDRESS_BIST_CONTROL, 32'hffff_ffff, 32'h0, {what, ": BIST_CONTROL"});
    u_apb.expect_read(ADDRESS_BIST_FAIL_BANKS, 32'hffff_ffff, bank_fails, {what, ": BIST_FAIL_BANKS"});
    u_apb.expect_read(ADDRESS_BIST_FAIL_EGRESS, 32'hffff_ffff, 32'(egress_fails), {what, ": BIST_FAIL_EGRESS"});
    u_apb.expect_read(ADDRESS_DED_LOCATION, 32'hffff_ffff, ded_location, {what, ": DED_LOCATION"});
    check_counters(what);
  endtask

  // Eight rounds, each one eighth of a clk period later against pclk, read
  // the eight registers in an order that flips index bit 2 from one read to
  // the next, with 0 to 3 idle pclk cycles after each read
  task automatic read_sweep(input logic [31:0] values [8], input string what);
    logic [11:0] addresses [$];
    logic [31:0] expected  [$];
    int          gaps      [$];
    int          index;
    int          gap_before;
    int          fewest [4];
    int          most   [4];

    fewest = '{99, 99, 99, 99};
    most   = '{0, 0, 0, 0};
    for (int low = 0; low < 4; low++)
      check(values[low] != values[low + 4],
            $sformatf("%s: registers %0d and %0d hold one value, so index bit 2 goes unseen", what, low, low + 4));

    for (int round = 0; round < 8; round++) begin
      pclk_stretch_ns = period_ns / 8.0;
      wait_pclk(2);
      addresses.delete();
      expected.delete();
      gaps.delete();
      for (int step = 0; step < 8; step++) begin
        index = (step % 2) * 4 + (step / 2 + round) % 4;
        addresses.push_back(ADDRESS_BIST_STATUS + 12'(4 * index));
        expected.push_back(values[index]);
        gaps.push_back((step + round) % 4);
      end
      u_apb.expect_reads(addresses, expected, gaps, ACCESS_CYCLES, $sformatf("%s, round %0d", what, round));
      foreach (u_apb.cycles_taken[read]) begin
        gap_before = read > 0 ? gaps[read - 1] : 3;
        if (u_apb.cycles_taken[read] < fewest[gap_before])
          fewest[gap_before] = u_apb.cycles_taken[read];
        if (u_apb.cycles_taken[read] > most[gap_before])
          most[gap_before] = u_apb.cycles_taken[read];
      end
    end
    for (int gap = 0; gap < 3; gap++)
      $display("NOTE %s: after %0d idle pclk cycles a read took %0d to %0d pclk cycles", what, gap, fewest[gap], most[gap]);
    $display("NOTE %s: after 3 or more idle pclk cycles a read took %0d to %0d pclk cycles", what, fewest[3], most[3]);
  endtask

  // Idle bit of BIST_STATUS once traffic is drained, and nothing busy
  task automatic check_idle(input string what);
    logic [31:0] status;
    apb_read(ADDRESS_BIST_STATUS, status);
    check(status[BIST_STATUS_IDLE] === 1'b1, $sformatf("%s: BIST_STATUS idle bit low with traffic drained (%08h)", what, status));
    check(status[BIST_STATUS_BUSY] === 1'b0, $sformatf("%s: BIST_STATUS busy (%08h)", what, status));
    check(status[31:9] === '0, $sformatf("%s: BIST_STATUS reserved bits set (%08h)", what, status));
  endtask

  function automatic line_t any_line(input int bank, input int set, input int tag);
    return make_line(bank, set, longint'(tag) * 64'h1_0001 + 7);
  endfunction

  // Queues one request
  task automatic send(input request_class_e request_class, input line_t line, input int host);
    push_request(request_class, line, host);
  endtask

  task automatic wait_accepted(input int limit);
    int waited;
    waited = 0;
    while (request_queue.size() != 0 || presenting) begin
      @(posedge clk);
      waited++;
      if (waited > limit) begin
        fail("requests not accepted in time");
        return;
      end
    end
  endtask

  task automatic snoop_log_clear();
    snoop_log.delete();
    answer_log.delete();
    release_log.delete();
    log_snoops = 1'b1;
  endtask

  // BISnps of the log for one line: ports and one opcode
  function automatic logic [15:0] logged_ports(input line_t line, input logic [3:0] opcode);
    logic [15:0] ports;
    ports = '0;
    foreach (snoop_log[index])
      if (snoop_log[index].line == line && snoop_log[index].opcode == opcode)
        ports |= 16'(1) << snoop_log[index].port;
    return ports;
  endfunction

  // ---------------------------------------------------------------------------
  // Random traffic
  // ---------------------------------------------------------------------------

  function automatic request_class_e random_class();
    int draw;
    draw = random_range(0, 99);
    if (draw < 34)
      return RD_SHARED;
    if (draw < 58)
      return RD_OWN;
    if (draw < 68)
      return RD_CUR;
    if (draw < 77)
      return INVALIDATE;
    if (draw < 93)
      return CLEAN_EVICT;
    return NO_OP;
  endfunction

  // Keeps the queue topped up with requests to the given lines
  task automatic random_traffic(input line_t lines [$], input int count, input int host_low, input int host_high, input int queue_limit);
    int sent;
    sent = 0;
    while (sent < count) begin
      if (request_queue.size() < queue_limit) begin
        send(random_class(), lines[random_range(0, lines.size() - 1)], random_range(host_low, host_high));
        sent++;
      end else begin
        @(posedge clk);
      end
    end
  endtask

  // Traffic beside a scenario; a reset of the coherence domain cuts it short
  bit background_busy;
  int background_generation;

  initial begin
    background_busy       = 1'b0;
    background_generation = 0;
  end

  task automatic background_traffic(input line_t lines [$], input int count);
    int generation;
    background_generation++;
    generation      = background_generation;
    background_busy = 1'b1;
    fork
      begin
        for (int sent = 0; sent < count && generation == background_generation; sent++) begin
          while (request_queue.size() >= 6 && generation == background_generation)
            @(posedge clk);
          if (generation == background_generation)
            send(random_class(), lines[random_range(0, lines.size() - 1)], random_range(0, 15));
        end
        if (generation == background_generation)
          background_busy = 1'b0;
      end
    join_none
  endtask

  task automatic stop_background();
    background_generation++;
    background_busy = 1'b0;
  endtask

  task automatic wait_background();
    while (background_busy)
      @(posedge clk);
  endtask

  // Lines in separate sets: no eviction, exact prediction
  function automatic void exact_lines(input int count, input int first_set, ref line_t lines [$]);
    for (int index = 0; index < count; index++)
      lines.push_back(any_line(index % 4, (first_set + index) % 256, 100 + index));
  endfunction

  // ---------------------------------------------------------------------------
  // Register map: values, read-only writes, unmapped addresses, RW1C
  // ---------------------------------------------------------------------------

  task automatic check_register_map();
    logic [31:0] data;
    logic        slave_error;
    logic [11:0] unmapped [$];
    unmapped = '{12'h014, 12'h018, 12'h01C, 12'h040, 12'h100, 12'h800, 12'hFFC};

    u_apb.expect_read(ADDRESS_ID, 32'hffff_ffff, ID_VALUE, "ID");
    u_apb.expect_read(ADDRESS_CONFIG, 32'hffff_ffff, CONFIG_VALUE, "CONFIG");
    u_apb.expect_read(ADDRESS_CORE_STATUS, 32'hffff_ffff, 32'h1, "CORE_STATUS");

    // Read-only registers ignore writes without an error
    apb_write(ADDRESS_ID, 32'h0);
    apb_write(ADDRESS_CONFIG, 32'h0);
    apb_write(ADDRESS_CORE_STATUS, 32'h0);
    apb_write(ADDRESS_STRAY_COUNT, 32'h1234);
    apb_write(ADDRESS_BIST_FAIL_BANKS, 32'hffff_ffff);
    u_apb.expect_read(ADDRESS_ID, 32'hffff_ffff, ID_VALUE, "ID after a write");
    u_apb.expect_read(ADDRESS_CONFIG, 32'hffff_ffff, CONFIG_VALUE, "CONFIG after a write");
    u_apb.expect_read(ADDRESS_CORE_STATUS, 32'hffff_ffff, 32'h1, "CORE_STATUS after a write");
    u_apb.expect_read(ADDRESS_STRAY_COUNT, 32'hffff_ffff, 32'h0, "STRAY_COUNT after a write");
    u_apb.expect_read(ADDRESS_BIST_FAIL_BANKS, 32'hffff_ffff, 32'h0, "BIST_FAIL_BANKS after a write");

    // Unmapped addresses answer with an error
    foreach (unmapped[index]) begin
      u_apb.read(unmapped[index], data, slave_error);
      check(slave_error === 1'b1, $sformatf("read of unmapped %03h gave no pslverr", unmapped[index]));
      u_apb.write(unmapped[index], 32'hffff_ffff, slave_error);
      check(slave_error === 1'b1, $sformatf("write of unmapped %03h gave no pslverr", unmapped[index]));
    end

    // IRQ_ENABLE holds three bits; IRQ_STATUS clears only where a 1 is written
    apb_write(ADDRESS_IRQ_ENABLE, 32'hffff_fff8);
    u_apb.expect_read(ADDRESS_IRQ_ENABLE, 32'hffff_ffff, 32'h0, "IRQ_ENABLE upper bits");
    apb_write(ADDRESS_IRQ_ENABLE, 32'h0000_0005);
    u_apb.expect_read(ADDRESS_IRQ_ENABLE, 32'hffff_ffff, 32'h5, "IRQ_ENABLE");
    apb_write(ADDRESS_IRQ_ENABLE, 32'h0000_0000);
    u_apb.expect_read(ADDRESS_IRQ_ENABLE, 32'hffff_ffff, 32'h0, "IRQ_ENABLE cleared");
    apb_write(ADDRESS_IRQ_STATUS, 32'hffff_ffff);
    u_apb.expect_read(ADDRESS_IRQ_STATUS, 32'hffff_ffff, 32'h0, "IRQ_STATUS");
  endtask

  // ---------------------------------------------------------------------------
  // flows: every class in every reachable state, then random traffic
  // ---------------------------------------------------------------------------

  task automatic test_flows();
    request_class_e classes [$];
    line_t          lines   [$];
    classes = '{RD_SHARED, RD_OWN, RD_CUR, INVALIDATE, CLEAN_EVICT, NO_OP};

    check_register_map();

    // Five starting points per class: miss, S without and with the requester,
    // M held by another host and M held by the requester
    for (int round = 0; round < 4; round++) begin
      for (int item = 0; item < classes.size() * 5; item++) begin
        line_t line;
        int    class_index;
        int    start;
        int    requester;
        int    other;
        int    probe;
        class_index = item / 5;
        start       = item % 5;
        line        = any_line(item % 4, 16 + item / 4, 9000 + item);
        requester   = item % 16;
        other       = (requester + 3) % 16;
        probe       = (requester + 7) % 16;
        case (round)
          0: begin
            if (start == 1) begin
              send(RD_SHARED, line, other);
              send(RD_SHARED, line, (other + 1) % 16);
            end else if (start == 2) begin
              send(RD_SHARED, line, other);
              send(RD_SHARED, line, requester);
            end else if (start == 3) begin
              send(RD_OWN, line, other);
            end else if (start == 4) begin
              send(RD_OWN, line, requester);
            end
          end
          1: send(classes[class_index], line, requester);
          2: send(RD_CUR, line, probe);
          default: send(RD_OWN, line, probe);
        endcase
      end
      drain(4000, $sformatf("flows round %0d", round));
    end
    $display("NOTE flows: %0d directed requests, %0d BISnps matched to predictions", accepted_count, snoop_count);

    // Random traffic on lines in separate sets, checked against the model
    exact_lines(20, 100, lines);
    for (int port = 0; port < HOSTS; port++) begin
      delay_low[port]  = 0;
      delay_high[port] = 12;
    end
    in_valid_percent  = 85;
    out_ready_percent = 90;
    random_traffic(lines, 3000, 0, 15, 8);
    drain(6000, "flows random");
    in_valid_percent  = 100;
    out_ready_percent = 100;
    check(unmatched_snoops == 0, $sformatf("flows: %0d BISnps matched no prediction", unmatched_snoops));
    check_counters("flows");
    check_idle("flows");
  endtask

  // ---------------------------------------------------------------------------
  // random: long traffic over few lines, some sets evicting
  // ---------------------------------------------------------------------------

  task automatic test_random(input int seed);
    line_t lines [$];
    exact_lines(10, 40, lines);
    for (int index = 0; index < 11; index++)
      lines.push_back(any_line(seed % 4, 200, 500 + index));
    for (int index = 0; index < 10; index++)
      lines.push_back(any_line((seed + 1) % 4, 201, 700 + index));
    for (int round = 0; round < 4; round++) begin
      for (int port = 0; port < HOSTS; port++) begin
        delay_low[port]  = random_range(0, 4);
        delay_high[port] = delay_low[port] + random_range(0, 40);
      end
      in_valid_percent  = random_range(40, 100);
      out_ready_percent = random_range(50, 100);
      answer_percent    = random_range(30, 100);
      random_traffic(lines, 2500, 0, 15, 10);
      drain(20000, $sformatf("random round %0d", round));
    end
    in_valid_percent  = 100;
    out_ready_percent = 100;
    answer_percent    = 100;
    $display("NOTE random: %0d requests, %0d BISnps, %0d victim or loose BISnps, %0d host copies left unjudged",
             accepted_count, snoop_count, unmatched_snoops, unknown_count);
    check_counters("random");
    check_idle("random");
  endtask

  // ---------------------------------------------------------------------------
  // collisions: one line, one set, victims and the starved set waiter
  // ---------------------------------------------------------------------------

  // A full set per bank: way 3 holds line X with one sharer, the others lines
  // with two sharers, so X is the first victim unless something holds it.
  localparam int HELD_SET     = 150;
  localparam int HANDOVER_SET = 152;
  localparam int PARKING_SET  = 170;

  // With owned set, host 1 owns X, so that a read of X snoops host 1 and its
  // entry shows in the BI tag
  task automatic fill_set(input int set, output line_t held [4], output line_t lowest [4], output logic [15:0] lowest_sharers [4],
                          input bit owned = 1'b0);
    for (int bank = 0; bank < 4; bank++) begin
      for (int way = 0; way < 8; way++) begin
        line_t line;
        line = make_line(bank, set, 64'h1000 + way);
        if (way == 3) begin
          send(owned ? RD_OWN : RD_SHARED, line, 1);
          held[bank] = line;
        end else begin
          send(RD_SHARED, line, 2);
          send(RD_SHARED, line, 3);
        end
        if (way == 0)
          lowest[bank] = line;
      end
      lowest_sharers[bank] = 16'h000c;
    end
    drain(4000, "collisions set fill");
  endtask

  // Way handover (counterexample C1 of the protocol models): A, B and C to X,
  // and a miss Y of the same set that can issue only once A retires, in the
  // slot before B replays. B must inherit A's way, so Y evicts the way-0 line.
  // Seventeen requests waiting for a host's BIRsps fill the tracker, seven of
  // them holding ways 0 to 6 of a second set; a miss there after A's
  // retirement must evict way 7, which no entry holds.
  task automatic handover_rounds();
    line_t       held           [4];
    line_t       lowest         [4];
    logic [15:0] lowest_sharers [4];
    line_t       parked_lines   [4][18];
    line_t       free_way_line  [4];
    logic [15:0] free_way_sharers [4];
    line_t       newcomer       [4];
    line_t       second_miss    [4];
    int          ahead;

    fill_set(HANDOVER_SET, held, lowest, lowest_sharers);
    for (int bank = 0; bank < 4; bank++) begin
      for (int index = 0; index < 18; index++) begin
        parked_lines[bank][index] = index < 8 ? make_line(bank, PARKING_SET, 64'h4000 + index)
                                              : make_line(bank, PARKING_SET + index, 64'h4000 + index);
        send(RD_OWN, parked_lines[bank][index], 8 + bank);
      end
      free_way_line[bank]    = parked_lines[bank][7];
      free_way_sharers[bank] = 16'h0100 << bank;
    end
    drain(4000, "collisions handover setup");

    for (int round = 0; round < 8; round++) begin
      snoop_log_clear();
      release_budget = 0;
      for (int bank = 0; bank < 4; bank++) begin
        hold_answers[8 + bank] = 1'b1;
        ahead = (round * 5 + bank * 4) % 18;
        for (int index = 0; index < 18; index++) begin
          if (index == ahead) begin
            send(RD_CUR, held[bank], 4);
            send(RD_CUR, held[bank], 5);
            send(RD_CUR, held[bank], 6);
          end
          if (index != 7)
            send(RD_CUR, parked_lines[bank][index], 12 + bank % 2);
        end
        newcomer[bank]    = make_line(bank, HANDOVER_SET, 64'h3100 + round);
        second_miss[bank] = make_line(bank, PARKING_SET, 64'h4100 + round);
        send(RD_SHARED, newcomer[bank], 7);
        send(RD_OWN, second_miss[bank], 3);
      end
      wait_cycles(200);

      // A of each bank leaves req_out, one transfer a cycle in turn
      while (cycle % 2 != round % 2)
        @(posedge clk);
      release_budget = 4;
      wait_cycles(120);
      release_budget = -1;
      wait_cycles(150);
      for (int bank = 0; bank < 4; bank++) begin
        check(logged_ports(held[bank], BISNP_INV) == '0,
              $sformatf("collisions: bank %0d evicted line %012h under its parked successor (round %0d)", bank, held[bank], round));
        check(logged_ports(lowest[bank], BISNP_INV) == lowest_sharers[bank],
              $sformatf("collisions: bank %0d handover victim BISnpInv to %04h, expected %04h (round %0d)",
                        bank, logged_ports(lowest[bank], BISNP_INV), lowest_sharers[bank], round));
        hold_answers[8 + bank] = 1'b0;
      end
      settle(4000, "collisions handover");

      // The held host takes its BISnps only once it answers and returns credits
      for (int bank = 0; bank < 4; bank++) begin
        check(logged_ports(parked_lines[bank][0], BISNP_INV) == '0,
              $sformatf("collisions: bank %0d evicted a line of the second set that an entry held (round %0d)", bank, round));
        check(logged_ports(free_way_line[bank], BISNP_INV) == free_way_sharers[bank],
              $sformatf("collisions: bank %0d victim of the second set got BISnpInv to %04h, expected %04h (round %0d)",
                        bank, logged_ports(free_way_line[bank], BISNP_INV), free_way_sharers[bank], round));
      end

      for (int bank = 0; bank < 4; bank++) begin
        send(RD_SHARED, newcomer[bank], 14);
        lowest[bank]           = newcomer[bank];
        lowest_sharers[bank]   = 16'h4080;
        free_way_line[bank]    = second_miss[bank];
        free_way_sharers[bank] = 16'h0008;
      end
      settle(2000, "collisions handover second sharer");
    end
    log_snoops = 1'b0;
    drain(4000, "collisions handover");
  endtask

  // Set waiters at entries 8 to 19, every bank at once. Entries 0 to 7 hold
  // the eight ways of one set while their BISnpCur waits, fillers take the
  // entries up to the waiter, and a miss in the set parks as a set waiter.
  // Once one holder retires, the waiter must take that holder's way at once:
  // it waits for no other entry and keeps no way of its own. The holders
  // retire in turn from entry 0, so the victim takes each of entries 0 to 7.
  localparam int WAITER_SET = 120;
  localparam int FILLER_SET = 130;
  localparam int FILLERS    = REQUEST_ENTRIES - 1;

  // Fillers are owned by hosts 11 to 15, so that no port gets more of their
  // BISnpCur than its credits and egress queue take while they wait
  task automatic make_fillers(output line_t fillers [4][FILLERS]);
    for (int bank = 0; bank < 4; bank++) begin
      for (int index = 0; index < FILLERS; index++) begin
        fillers[bank][index] = make_line(bank, FILLER_SET + index, 64'h7100 + index);
        send(RD_OWN, fillers[bank][index], 11 + index % 5);
      end
    end
  endtask

  task automatic hold_fillers(input bit hold);
    for (int host = 11; host <= 15; host++)
      hold_answers[host] = hold;
  endtask

  function automatic longint first_line_snoop(input line_t line, input logic [3:0] opcode);
    foreach (snoop_log[index])
      if (snoop_log[index].line == line && snoop_log[index].opcode == opcode)
        return snoop_log[index].cycle;
    return -1;
  endfunction

  // Entry of the first BISnp logged for a line, from its BI tag
  function automatic int logged_entry(input line_t line);
    foreach (snoop_log[index])
      if (snoop_log[index].line == line)
        return int'(snoop_log[index].tag[9:4]);
    return -1;
  endfunction

  task automatic set_waiter_rounds();
    line_t  held    [4][8];
    line_t  fillers [4][FILLERS];
    line_t  waiter  [4];
    int     freed;
    bit     parked;
    longint start_cycle;

    for (int bank = 0; bank < 4; bank++) begin
      for (int index = 0; index < 8; index++) begin
        held[bank][index] = make_line(bank, WAITER_SET, 64'h7000 + index);
        send(RD_OWN, held[bank][index], 1 + index);
      end
    end
    make_fillers(fillers);
    drain(4000, "collisions set waiter setup");

    for (int round = 0; round < REQUEST_ENTRIES - 8; round++) begin
      freed = round % 8;
      snoop_log_clear();
      for (int host = 1; host <= 8; host++)
        hold_answers[host] = 1'b1;
      hold_fillers(1'b1);
      for (int index = 0; index < 8; index++)
        for (int bank = 0; bank < 4; bank++)
          send(RD_CUR, held[bank][index], 0);
      for (int index = 0; index < round; index++)
        for (int bank = 0; bank < 4; bank++)
          send(RD_CUR, fillers[bank][index], 0);
      for (int bank = 0; bank < 4; bank++) begin
        waiter[bank] = make_line(bank, WAITER_SET, 64'h7200 + round);
        send(RD_SHARED, waiter[bank], 10);
      end
      wait_accepted(2000);
      wait_cycles(150);

      // Entries as planned, and every waiter parked
      for (int bank = 0; bank < 4; bank++) begin
        for (int index = 0; index < 8; index++)
          check(logged_entry(held[bank][index]) == index,
                $sformatf("collisions: bank %0d holder %0d in entry %0d, expected %0d (set waiter round %0d)",
                          bank, index, logged_entry(held[bank][index]), index, round));
        check(line_order.exists(waiter[bank]), $sformatf("collisions: bank %0d set waiter done while every way was held (round %0d)", bank, round));
      end

      hold_answers[1 + freed] = 1'b0;
      start_cycle = cycle;
      parked      = 1'b1;
      while (parked && cycle - start_cycle < 400) begin
        @(posedge clk);
        parked = 1'b0;
        for (int bank = 0; bank < 4; bank++)
          parked |= line_order.exists(waiter[bank]);
      end

      // The victim's BISnpInv can follow the waiter's release
      wait_cycles(100);
      for (int bank = 0; bank < 4; bank++) begin
        check(!line_order.exists(waiter[bank]),
              $sformatf("collisions: bank %0d set waiter in entry %0d still parked 400 cycles after the holder of entry %0d retired",
                        bank, 8 + round, freed));
        check(logged_ports(held[bank][freed], BISNP_INV) == 16'(1) << (1 + freed),
              $sformatf("collisions: bank %0d set waiter evicted %04h of the freed way's line, expected %04h (round %0d)",
                        bank, logged_ports(held[bank][freed], BISNP_INV), 16'(1) << (1 + freed), round));
      end
      for (int host = 1; host <= 8; host++)
        hold_answers[host] = 1'b0;
      hold_fillers(1'b0);
      settle(4000, "collisions set waiter");

      // The waiter's line takes the freed holder's place and owner
      for (int bank = 0; bank < 4; bank++) begin
        held[bank][freed] = waiter[bank];
        send(RD_OWN, waiter[bank], 1 + freed);
      end
      settle(2000, "collisions set waiter owner");
    end
    log_snoops = 1'b0;
    drain(4000, "collisions set waiters");
  endtask

  // A line waiter behind an INVALIDATE finds its line gone, so its replay is
  // a miss in a set that is full but for the way the line used. The waiter
  // must take that way and evict nothing. The INVALIDATE is placed at each of
  // entries 0 to 18 in turn.
  localparam int DROPPED_SET = 124;

  task automatic dropped_line_rounds();
    line_t  dropped [4];
    line_t  others  [4][7];
    line_t  fillers [4][FILLERS];

    for (int bank = 0; bank < 4; bank++) begin
      dropped[bank] = make_line(bank, DROPPED_SET, 64'h7300);
      send(RD_SHARED, dropped[bank], 3);
      send(RD_SHARED, dropped[bank], 4);
      for (int index = 0; index < 7; index++) begin
        others[bank][index] = make_line(bank, DROPPED_SET, 64'h7310 + index);
        send(RD_SHARED, others[bank][index], 5);
        send(RD_SHARED, others[bank][index], 6);
      end
    end
    make_fillers(fillers);
    drain(4000, "collisions dropped line setup");

    for (int first = 0; first < REQUEST_ENTRIES - 1; first++) begin
      snoop_log_clear();
      hold_answers[3] = 1'b1;
      hold_fillers(1'b1);
      for (int index = 0; index < first; index++)
        for (int bank = 0; bank < 4; bank++)
          send(RD_CUR, fillers[bank][index], 0);
      for (int bank = 0; bank < 4; bank++) begin
        send(INVALIDATE, dropped[bank], 4);
        send(RD_SHARED, dropped[bank], 4);
      end
      wait_accepted(2000);
      wait_cycles(100);
      for (int bank = 0; bank < 4; bank++)
        check(logged_entry(dropped[bank]) == first,
              $sformatf("collisions: bank %0d INVALIDATE in entry %0d, expected %0d", bank, logged_entry(dropped[bank]), first));

      hold_answers[3] = 1'b0;
      wait_cycles(300);
      for (int bank = 0; bank < 4; bank++) begin
        check(!line_order.exists(dropped[bank]),
              $sformatf("collisions: bank %0d waiter behind the INVALIDATE in entry %0d not done", bank, first));
        for (int index = 0; index < 7; index++)
          check(logged_ports(others[bank][index], BISNP_INV) == '0,
                $sformatf("collisions: bank %0d evicted %012h although the invalidated line's way was free (INVALIDATE in entry %0d)",
                          bank, others[bank][index], first));
      end
      hold_fillers(1'b0);
      settle(2000, "collisions dropped line");

      // Host 3 shares the line again for the next round
      for (int bank = 0; bank < 4; bank++)
        send(RD_SHARED, dropped[bank], 3);
      settle(2000, "collisions dropped line sharer");
    end
    log_snoops = 1'b0;
    drain(4000, "collisions dropped lines");
  endtask

  // ---------------------------------------------------------------------------
  // Tracker steering and the per-entry sweeps
  // ---------------------------------------------------------------------------

  // Fillers are lines owned by hosts that take no other BISnp in the sweeps.
  // A filler's BISnpCur stays unanswered while its line is held, which keeps
  // its entry live, and answering it frees that entry for the next request.
  // Entry numbers are always read back from the BI tags.
  localparam int STEER_SET     = 210;
  localparam int STEER_FILLERS = REQUEST_ENTRIES - 1;
  localparam int STEER_HOSTS   = 10;
  localparam int SWEEP_SET     = 154;
  localparam int SWEEP_LIMIT   = 3000;

  int    steer_hosts [STEER_HOSTS] = '{0, 4, 5, 8, 9, 10, 11, 12, 13, 15};
  line_t steer_lines [4][STEER_FILLERS];
  int    steer_used  [4];

  function automatic int steer_owner(input int bank, input int index);
    return steer_hosts[(bank * STEER_FILLERS + index) % STEER_HOSTS];
  endfunction

  task automatic steer_setup();
    for (int bank = 0; bank < 4; bank++) begin
      steer_used[bank] = 0;
      for (int index = 0; index < STEER_FILLERS; index++) begin
        steer_lines[bank][index] = make_line(bank, STEER_SET + index, 64'h7500 + index);
        send(RD_OWN, steer_lines[bank][index], steer_owner(bank, index));
      end
    end
    drain(4000, "collisions filler setup");
  endtask

  // Queues the next fillers of one bank, held
  task automatic steer_send(input int bank, input int count);
    for (int index = 0; index < count; index++) begin
      line_t line;
      line = steer_lines[bank][steer_used[bank]];
      held_lines[line] = 1'b1;
      send(RD_CUR, line, (steer_owner(bank, steer_used[bank]) + 1) % 16);
      steer_used[bank]++;
    end
  endtask

  // Entry of the first logged BISnp of a line with one opcode, skipping one
  // entry, from its BI tag
  function automatic int tag_entry(input line_t line, input logic [3:0] opcode, input int skip);
    foreach (snoop_log[index])
      if (snoop_log[index].line == line && snoop_log[index].opcode == opcode && int'(snoop_log[index].tag[9:4]) != skip)
        return int'(snoop_log[index].tag[9:4]);
    return -1;
  endfunction

  // First BISnp and last BIRsp of one entry for one line
  function automatic longint first_snoop_at(input line_t line, input int entry);
    foreach (snoop_log[index])
      if (snoop_log[index].line == line && int'(snoop_log[index].tag[9:4]) == entry)
        return snoop_log[index].cycle;
    return -1;
  endfunction

  function automatic longint last_answer_at(input line_t line, input int entry);
    longint last;
    last = -1;
    foreach (answer_log[index])
      if (answer_log[index].line == line && int'(answer_log[index].tag[9:4]) == entry)
        last = answer_log[index].cycle;
    return last;
  endfunction

  function automatic longint released_at(input line_t line, input int host);
    foreach (release_log[index])
      if (release_log[index].line == line && release_log[index].host == host)
        return release_log[index].cycle;
    return -1;
  endfunction

  function automatic bit steer_seen();
    for (int bank = 0; bank < 4; bank++)
      for (int index = 0; index < steer_used[bank]; index++)
        if (held_lines.exists(steer_lines[bank][index]) && tag_entry(steer_lines[bank][index], BISNP_CUR, -1) < 0)
          return 1'b0;
    return 1'b1;
  endfunction

  // Every held filler's BISnp delivered, so its entry is known
  task automatic steer_wait(input string what);
    int waited;
    waited = 0;
    while (!steer_seen() && waited < SWEEP_LIMIT) begin
      @(posedge clk);
      waited++;
    end
    check(steer_seen(), $sformatf("%s: fillers not all seen at the ports after %0d cycles", what, SWEEP_LIMIT));
  endtask

  // Answers the filler in one entry of a bank, so that entry comes free next
  function automatic line_t steer_free(input int bank, input int entry, input string what);
    for (int index = 0; index < steer_used[bank]; index++) begin
      if (held_lines.exists(steer_lines[bank][index]) && tag_entry(steer_lines[bank][index], BISNP_CUR, -1) == entry) begin
        held_lines.delete(steer_lines[bank][index]);
        return steer_lines[bank][index];
      end
    end
    fail($sformatf("%s: bank %0d has no filler in entry %0d", what, bank, entry));
    return '0;
  endfunction

  // Until the freed fillers have left req_out
  task automatic steer_wait_out(input line_t lines [4], input string what);
    bit out;
    int waited;
    out    = 1'b0;
    waited = 0;
    while (!out && waited < SWEEP_LIMIT) begin
      @(posedge clk);
      waited++;
      out = 1'b1;
      foreach (lines[bank])
        if (line_order.exists(lines[bank]))
          out = 1'b0;
    end
    check(out, $sformatf("%s: freed fillers still outstanding after %0d cycles", what, SWEEP_LIMIT));
  endtask

  task automatic steer_release_all();
    held_lines.delete();
    for (int bank = 0; bank < 4; bank++)
      steer_used[bank] = 0;
  endtask

  // Held way per entry: X of a full set is the fewest-sharer line, and its
  // holder H is placed in each of entries 0 to 19 in turn. A miss N of the
  // set while H is live must evict the way-0 line. For entry 19 the tracker
  // is full, so a filler below is answered to let N issue.
  task automatic held_way_rounds();
    line_t       held           [4];
    line_t       lowest         [4];
    logic [15:0] lowest_sharers [4];
    line_t       newcomer       [4];
    bit          done;
    int          waited;
    int          errors_before;

    fill_set(HELD_SET, held, lowest, lowest_sharers, 1'b1);
    for (int holder = 0; holder < REQUEST_ENTRIES; holder++) begin
      errors_before = error_count;
      snoop_log_clear();
      for (int bank = 0; bank < 4; bank++) begin
        held_lines[held[bank]] = 1'b1;
        steer_send(bank, holder);
        send(RD_CUR, held[bank], 5);
      end
      wait_accepted(2000);
      steer_wait("collisions held way");
      if (holder == REQUEST_ENTRIES - 1)
        for (int bank = 0; bank < 4; bank++)
          void'(steer_free(bank, 0, "collisions held way"));
      for (int bank = 0; bank < 4; bank++) begin
        newcomer[bank] = make_line(bank, HELD_SET, 64'h3000 + holder);
        send(RD_SHARED, newcomer[bank], 6);
      end

      // Until each bank's miss has chosen its victim
      done   = 1'b0;
      waited = 0;
      while (!done && waited < SWEEP_LIMIT) begin
        @(posedge clk);
        waited++;
        done = 1'b1;
        for (int bank = 0; bank < 4; bank++)
          if (logged_ports(held[bank], BISNP_INV) == '0 && logged_ports(lowest[bank], BISNP_INV) != lowest_sharers[bank])
            done = 1'b0;
      end
      check(done, $sformatf("collisions held way: no victim chosen %0d cycles after the miss (holder entry %0d)", SWEEP_LIMIT, holder));

      for (int bank = 0; bank < 4; bank++) begin
        int  entry;
        bit  kept;
        entry = tag_entry(held[bank], BISNP_CUR, -1);
        kept  = logged_ports(held[bank], BISNP_INV) == '0 && logged_ports(lowest[bank], BISNP_INV) == lowest_sharers[bank];
        check(logged_ports(held[bank], BISNP_INV) == '0,
              $sformatf("collisions held way: bank %0d evicted line %012h while entry %0d held it", bank, held[bank], entry));
        check(logged_ports(lowest[bank], BISNP_INV) == lowest_sharers[bank],
              $sformatf("collisions held way: bank %0d victim BISnpInv to %04h, expected %04h from the way-0 line (holder entry %0d)",
                        bank, logged_ports(lowest[bank], BISNP_INV), lowest_sharers[bank], entry));
        if (entry != holder)
          $display("NOTE collisions held way: bank %0d holder in entry %0d, %0d planned", bank, entry, holder);
        if (kept && entry >= 0)
          cover_entry(bank, entry, COVER_HELD_WAY);
      end
      steer_release_all();
      settle(4000, "collisions held way");

      // The newcomer gets a second sharer, so X stays the only one-sharer line
      for (int bank = 0; bank < 4; bank++) begin
        send(RD_SHARED, newcomer[bank], 7);
        lowest[bank]         = newcomer[bank];
        lowest_sharers[bank] = 16'h00c0;
      end
      settle(2000, "collisions held way second sharer");

      // Later rounds build on the set as this one left it
      if (error_count != errors_before) begin
        $display("NOTE collisions held way: stopped after the round of entry %0d", holder);
        break;
      end
    end
    log_snoops = 1'b0;
    drain(4000, "collisions held way");
  endtask

  // Way handover per entry (counterexample C1): A and B read X of a full set
  // and B parks behind A, with A in entry a and B in entry b. Fillers take
  // the other entries up to 19, so a miss Y of the set waits for A to
  // retire. A leaves req_out on a cycle of a chosen parity, and the round
  // runs for both parities of every a. In one of them Y issues in the slot
  // after A retires, ahead of B's replay, and must then find X's way handed
  // to B and evict the way-0 line. That round is known from the ports by
  // Y's victim BISnp coming ahead of B's BISnpCur. The pairs also place B
  // behind a holder in each half of the tracker, for every b.
  typedef struct {
    int holder;
    int successor;
  } sweep_pair_t;

  function automatic void sweep_pairs(ref sweep_pair_t pairs [$]);
    for (int successor = 0; successor < REQUEST_ENTRIES; successor++)
      pairs.push_back('{holder: successor <= 10 ? (successor + 1) % 11 : (successor - 6) % 11, successor: successor});
    for (int successor = 0; successor < REQUEST_ENTRIES; successor++)
      pairs.push_back('{holder: 11 + (successor <= 10 ? successor % 9 : (successor - 10) % 9), successor: successor});
    pairs.push_back('{holder: 3, successor: 12});
    pairs.push_back('{holder: 4, successor: 13});
  endfunction

  task automatic handover_sweep();
    line_t       held           [4];
    line_t       lowest         [4];
    logic [15:0] lowest_sharers [4];
    line_t       newcomer       [4];
    sweep_pair_t pairs          [$];
    int          parity_count   [REQUEST_ENTRIES];
    int          window_rounds;
    line_t       freed          [4];
    bit          done;
    int          waited;
    int          errors_before;

    foreach (parity_count[entry])
      parity_count[entry] = 0;
    window_rounds = 0;
    sweep_pairs(pairs);
    fill_set(SWEEP_SET, held, lowest, lowest_sharers, 1'b1);

    foreach (pairs[round]) begin
      int holder;
      int successor;
      int parity;
      holder    = pairs[round].holder;
      successor = pairs[round].successor;
      parity    = parity_count[holder] % 2;
      parity_count[holder]++;
      errors_before = error_count;
      snoop_log_clear();

      // A in entry a, B in entry b, fillers in the others up to 19
      for (int bank = 0; bank < 4; bank++) begin
        held_lines[held[bank]] = 1'b1;
        steer_send(bank, holder);
        send(RD_CUR, held[bank], 4);
        if (holder < successor) begin
          steer_send(bank, successor - holder - 1);
          send(RD_CUR, held[bank], 5);
          steer_send(bank, REQUEST_ENTRIES - 1 - successor);
        end else begin
          steer_send(bank, REQUEST_ENTRIES - 1 - holder);
        end
      end
      wait_accepted(2000);
      steer_wait("collisions handover sweep");
      if (holder > successor) begin
        for (int bank = 0; bank < 4; bank++) begin
          freed[bank] = steer_free(bank, successor, "collisions handover sweep");
          send(RD_CUR, held[bank], 5);
        end
        steer_wait_out(freed, "collisions handover sweep");
      end
      for (int bank = 0; bank < 4; bank++) begin
        newcomer[bank] = make_line(bank, SWEEP_SET, 64'h3200 + round);
        send(RD_SHARED, newcomer[bank], 7);
      end
      wait_accepted(2000);

      // A leaves req_out only on cycles of the round's parity
      release_parity = parity;
      for (int bank = 0; bank < 4; bank++)
        held_lines.delete(held[bank]);

      // Until each bank's Y has chosen its victim and B has looked up
      done   = 1'b0;
      waited = 0;
      while (!done && waited < SWEEP_LIMIT) begin
        @(posedge clk);
        waited++;
        done = 1'b1;
        for (int bank = 0; bank < 4; bank++) begin
          int a_entry;
          a_entry = tag_entry(held[bank], BISNP_CUR, -1);
          if (logged_ports(held[bank], BISNP_INV) == '0 &&
              (logged_ports(lowest[bank], BISNP_INV) != lowest_sharers[bank] || tag_entry(held[bank], BISNP_CUR, a_entry) < 0))
            done = 1'b0;
        end
      end
      check(done, $sformatf("collisions handover sweep: Y or B not seen %0d cycles after A's release (round %0d, A in entry %0d)",
                            SWEEP_LIMIT, round, holder));
      release_parity = -1;
      steer_release_all();
      settle(4000, "collisions handover sweep");

      for (int bank = 0; bank < 4; bank++) begin
        int     a_entry;
        int     b_entry;
        bit     kept;
        bit     window;
        longint b_first;
        longint a_last;
        longint a_out;
        longint b_out;
        a_entry = tag_entry(held[bank], BISNP_CUR, -1);
        b_entry = tag_entry(held[bank], BISNP_CUR, a_entry);
        kept    = logged_ports(held[bank], BISNP_INV) == '0 && logged_ports(lowest[bank], BISNP_INV) == lowest_sharers[bank];
        window  = kept && first_line_snoop(lowest[bank], BISNP_INV) < first_snoop_at(held[bank], b_entry);
        check(logged_ports(held[bank], BISNP_INV) == '0,
              $sformatf("collisions handover sweep: bank %0d evicted line %012h under its parked successor (round %0d, A in entry %0d, B in entry %0d)",
                        bank, held[bank], round, a_entry, b_entry));
        check(logged_ports(lowest[bank], BISNP_INV) == lowest_sharers[bank],
              $sformatf("collisions handover sweep: bank %0d victim BISnpInv to %04h, expected %04h (round %0d, A in entry %0d)",
                        bank, logged_ports(lowest[bank], BISNP_INV), lowest_sharers[bank], round, a_entry));
        if (a_entry != holder || b_entry != successor)
          $display("NOTE collisions handover sweep: bank %0d A in entry %0d and B in entry %0d, %0d and %0d planned",
                   bank, a_entry, b_entry, holder, successor);
        if (window && a_entry >= 0)
          cover_entry(bank, a_entry, COVER_HANDOVER);
        if (window)
          window_rounds++;

        // B's BISnps after A's BIRsps, and B out after A
        if (a_entry >= 0 && b_entry >= 0) begin
          b_first = first_snoop_at(held[bank], b_entry);
          a_last  = last_answer_at(held[bank], a_entry);
          a_out   = released_at(held[bank], 4);
          b_out   = released_at(held[bank], 5);
          check(a_last >= 0 && b_first > a_last,
                $sformatf("collisions handover sweep: bank %0d B in entry %0d sent a BISnp in cycle %0d, A in entry %0d answered in cycle %0d",
                          bank, b_entry, b_first, a_entry, a_last));
          check(a_out >= 0 && b_out > a_out,
                $sformatf("collisions handover sweep: bank %0d B in entry %0d left req_out in cycle %0d, A in entry %0d in cycle %0d",
                          bank, b_entry, b_out, a_entry, a_out));
          if (a_last >= 0 && b_first > a_last && a_out >= 0 && b_out > a_out)
            cover_entry(bank, b_entry, a_entry <= 10 ? COVER_PARKED_LOW : COVER_PARKED_HIGH);
        end
      end

      // The newcomer gets a second sharer, so X stays the only one-sharer line
      for (int bank = 0; bank < 4; bank++) begin
        send(RD_SHARED, newcomer[bank], 14);
        lowest[bank]         = newcomer[bank];
        lowest_sharers[bank] = 16'h4080;
      end
      settle(2000, "collisions handover sweep second sharer");

      // Later rounds build on the set as this one left it
      if (error_count != errors_before) begin
        $display("NOTE collisions handover sweep: stopped after round %0d", round);
        break;
      end
    end
    log_snoops = 1'b0;
    drain(4000, "collisions handover sweep");
    $display("NOTE collisions handover sweep: %0d rounds in four banks, %0d with Y ahead of B's replay", pairs.size(), window_rounds);
  endtask

  // Victims in entries 20 and 21: fillers in 0 to 17, then two misses of
  // full sets in back-to-back slots, each allocating a victim. The misses
  // take entries 18 and 19 and their victims the last two.
  task automatic victim_tail_round();
    line_t       first_set  [4];
    line_t       second_set [4];
    line_t       lowest     [4];
    logic [15:0] sharers    [4];
    bit          done;
    int          waited;

    fill_set(SWEEP_SET + 1, first_set, lowest, sharers, 1'b1);
    fill_set(SWEEP_SET + 2, second_set, lowest, sharers, 1'b1);
    snoop_log_clear();
    for (int bank = 0; bank < 4; bank++) begin
      steer_send(bank, REQUEST_ENTRIES - 2);
      send(RD_SHARED, make_line(bank, SWEEP_SET + 1, 64'h3400), 6);
      send(RD_SHARED, make_line(bank, SWEEP_SET + 2, 64'h3400), 6);
    end
    wait_accepted(2000);
    done   = 1'b0;
    waited = 0;
    while (!done && waited < SWEEP_LIMIT) begin
      @(posedge clk);
      waited++;
      done = 1'b1;
      for (int bank = 0; bank < 4; bank++)
        if (logged_ports(first_set[bank], BISNP_INV) != 16'h0002 || logged_ports(second_set[bank], BISNP_INV) != 16'h0002)
          done = 1'b0;
    end
    check(done, $sformatf("collisions victim tail: victims of the one-sharer lines not seen after %0d cycles", SWEEP_LIMIT));
    for (int bank = 0; bank < 4; bank++)
      $display("NOTE collisions victim tail: bank %0d victims in entries %0d and %0d", bank,
               tag_entry(first_set[bank], BISNP_INV, -1), tag_entry(second_set[bank], BISNP_INV, -1));
    steer_release_all();
    log_snoops = 1'b0;
    drain(4000, "collisions victim tail");
  endtask

  task automatic test_collisions();
    line_t       lines [$];
    line_t       set_lines [$];
    line_t       ninth;
    line_t       tenth;
    line_t       contended [$];
    line_t       starved;
    int          starved_seq;
    logic [15:0] mask;
    longint      start_cycle;

    cover_judged = 1'b1;

    // Bursts of six requests to one line, back to back
    for (int index = 0; index < 6; index++)
      lines.push_back(any_line(index % 4, 60 + index, 300 + index));
    for (int port = 0; port < HOSTS; port++) begin
      delay_low[port]  = 2;
      delay_high[port] = 30;
    end
    for (int round = 0; round < 30; round++) begin
      line_t line;
      line = lines[random_range(0, lines.size() - 1)];
      for (int index = 0; index < 6; index++)
        send(random_class(), line, random_range(0, 15));
      wait_cycles(random_range(0, 20));
    end
    drain(20000, "collisions same line");

    // A chain parked behind a slow BIRsp: A, B, C and D replay in order
    send(RD_OWN, lines[0], 14);
    drain(2000, "collisions chain setup");
    hold_answers[14] = 1'b1;
    send(RD_OWN, lines[0], 1);
    send(RD_SHARED, lines[0], 2);
    send(RD_OWN, lines[0], 3);
    send(RD_CUR, lines[0], 4);
    send(INVALIDATE, lines[0], 5);
    wait_cycles(400);
    check(outstanding() == 5, $sformatf("collisions chain: %0d of 5 requests outstanding while the first BIRsp is held", outstanding()));
    hold_answers[14] = 1'b0;
    drain(4000, "collisions chain");

    // Eight lines in one set with 2..9 sharers; the ninth evicts the fewest
    for (int index = 0; index < 8; index++) begin
      set_lines.push_back(any_line(1, 77, 400 + index));
      for (int host = 0; host < index + 2; host++)
        send(RD_SHARED, set_lines[index], (host + index) % 16);
    end
    drain(4000, "collisions set fill");
    snoop_log_clear();
    ninth = any_line(1, 77, 408);
    send(RD_SHARED, ninth, 0);
    drain(4000, "collisions ninth line");
    mask = 16'h0003;
    check(logged_ports(set_lines[0], BISNP_INV) == mask,
          $sformatf("collisions: victim BISnpInv of the fewest-sharer line went to %04h, expected %04h", logged_ports(set_lines[0], BISNP_INV), mask));
    check(snoop_log.size() == 2, $sformatf("collisions: %0d BISnps for one eviction of a 2-sharer line", snoop_log.size()));

    // The new line has one sharer now and is the next victim
    snoop_log_clear();
    tenth = any_line(1, 77, 409);
    send(RD_SHARED, tenth, 5);
    drain(4000, "collisions tenth line");
    check(logged_ports(ninth, BISNP_INV) == 16'h0001,
          $sformatf("collisions: second victim BISnpInv went to %04h for the one-sharer line, expected 0001", logged_ports(ninth, BISNP_INV)));

    // A request to a victim line while its BISnpInv is unanswered waits for it
    snoop_log_clear();
    hold_answers[5] = 1'b1;
    send(RD_SHARED, any_line(1, 77, 410), 6);
    wait_cycles(200);
    check(logged_ports(tenth, BISNP_INV) == 16'h0020, "collisions: the one-sharer line was not the victim");
    send(RD_OWN, tenth, 9);
    wait_cycles(300);
    check(outstanding() >= 1, "collisions: request to a victim line left before the victim's BIRsp");
    hold_answers[5] = 1'b0;
    drain(4000, "collisions victim line");
    log_snoops = 1'b0;

    // Set starvation: eight held ways, a ninth line R, and steady contention
    for (int index = 0; index < 8; index++) begin
      contended.push_back(any_line(2, 90, 600 + index));
      send(RD_OWN, contended[index], 15);
    end
    drain(4000, "collisions starvation setup");
    hold_answers[15] = 1'b1;
    for (int index = 0; index < 8; index++)
      send(RD_OWN, contended[index], 1 + index);
    start_cycle = cycle;
    while (inbox[15].size() < 8 && cycle - start_cycle < 2000)
      @(posedge clk);
    check(inbox[15].size() == 8, "collisions: the eight ways were not all held");
    starved     = any_line(2, 90, 700);
    starved_seq = next_seq;
    send(RD_SHARED, starved, 0);
    for (int port = 1; port < 15; port++) begin
      delay_low[port]  = 10;
      delay_high[port] = 60;
    end
    fork
      begin
        wait_cycles(300);
        hold_answers[15] = 1'b0;
      end
      begin
        int sent;
        sent = 0;
        while (starved_seq >= next_seq || records.exists(starved_seq) || sent < 100) begin
          if (request_queue.size() < 4) begin
            send(random_chance(70) ? RD_OWN : RD_SHARED, contended[random_range(0, 7)], random_range(1, 14));
            sent++;
          end
          @(posedge clk);
          if (cycle - start_cycle > 6000)
            break;
        end
        check(!records.exists(starved_seq) && starved_seq < next_seq,
              "collisions: the ninth line starved while its set was contended");
        $display("NOTE collisions: starved line done after %0d cycles, %0d contending requests sent", cycle - start_cycle, sent);
      end
    join
    drain(20000, "collisions starvation");
    steer_setup();
    held_way_rounds();
    handover_rounds();
    handover_sweep();
    victim_tail_round();
    set_waiter_rounds();
    dropped_line_rounds();
    check_counters("collisions");
    check_idle("collisions");
    cover_report("collisions");
  endtask

  // ---------------------------------------------------------------------------
  // backpressure: a host without BISnp credits, a stalled req_out
  // ---------------------------------------------------------------------------

  // Age order of the release port. Each pattern marks the entries that keep
  // an old request; the others are freed and taken again by younger requests,
  // so entries of high numbers end up older than entries of low numbers. All
  // become ready while the bank has no release credit, and must then leave
  // oldest first. A higher entry number older than a lower one is not reached
  // for 16 pairs among entries 12 to 19 (13 before 12, and pairs within 14 to
  // 19), and entries 20 and 21 hold victims only, so they are not reached.

  task automatic age_order_rounds();
    logic [REQUEST_ENTRIES-1:0] patterns [12];
    line_t                  owned    [4][REQUEST_ENTRIES];
    line_t                  missed   [4][REQUEST_ENTRIES];
    int                     fillers;
    int                     younger;
    int                     waited;
    patterns = '{20'haaaaa, 20'h55555, 20'hfff00, 20'hccccc, 20'h33333, 20'h0f0f0,
                 20'hf0f0f, 20'hf00ff, 20'h0c000, 20'h03fc0, 20'h30000, 20'hc0000};

    // Every line owned by one host per bank, which answers BISnpCur
    for (int bank = 0; bank < 4; bank++) begin
      for (int index = 0; index < REQUEST_ENTRIES; index++) begin
        owned[bank][index]  = make_line(bank, 220 + index, 64'h5000 + index);
        missed[bank][index] = make_line(bank, 220 + index, 64'h6000 + index);
        send(RD_OWN, owned[bank][index], 12 + bank);
      end
    end
    drain(4000, "age setup");

    foreach (patterns[round]) begin
      logic [REQUEST_ENTRIES-1:0] pattern;
      pattern = patterns[round];
      fillers = REQUEST_ENTRIES - $countones(pattern);

      // Old requests wait for BIRsps, fillers leave but for the last four
      release_budget = 0;
      for (int bank = 0; bank < 4; bank++)
        hold_answers[12 + bank] = 1'b1;
      for (int index = 0; index < REQUEST_ENTRIES; index++)
        for (int bank = 0; bank < 4; bank++)
          send(RD_CUR, pattern[index] ? owned[bank][index] : missed[bank][index], bank);
      wait_accepted(2000);
      wait_cycles(60);
      release_budget = 4 * (fillers - 4);
      waited = 0;
      while (release_budget != 0 && waited < 1000) begin
        @(posedge clk);
        waited++;
      end
      check(release_budget == 0, $sformatf("age pattern %05h: fillers did not leave", pattern));
      wait_cycles(30);

      // Younger requests take the freed entries, lowest number first
      for (int bank = 0; bank < 4; bank++) begin
        release_script[bank].delete();
        for (int index = 0; index < REQUEST_ENTRIES; index++)
          if (pattern[index])
            release_script[bank].push_back(owned[bank][index]);
      end
      younger = 0;
      for (int index = 0; index < REQUEST_ENTRIES && younger < fillers - 4; index++) begin
        if (!pattern[index]) begin
          for (int bank = 0; bank < 4; bank++) begin
            send(RD_CUR, owned[bank][index], bank);
            release_script[bank].push_back(owned[bank][index]);
          end
          younger++;
        end
      end
      wait_accepted(2000);
      wait_cycles(60);

      // All answers in while the four fillers hold every release credit
      for (int bank = 0; bank < 4; bank++)
        hold_answers[12 + bank] = 1'b0;
      wait_cycles(150);
      release_budget = -1;
      drain(4000, $sformatf("age pattern %05h", pattern));
      for (int bank = 0; bank < 4; bank++)
        check(release_script[bank].size() == 0, $sformatf("age pattern %05h: bank %0d kept %0d scripted requests", pattern, bank, release_script[bank].size()));
    end
  endtask

  // BISnp age order up to the victim entries. Host 11 keeps its credits
  // until its egress queue is full, so the messages of bank 0 wait in the
  // tracker: nineteen requests in entries 0 to 18, then a miss in entry 19
  // whose victim takes entry 20. They must reach host 11 oldest first.
  localparam int ORDER_SET = 100;

  task automatic message_order_round();
    line_t blocking [$];
    line_t ordered  [$];
    line_t full_set [8];
    line_t expected;
    int    position;

    for (int index = 0; index < 42; index++)
      blocking.push_back(make_line(1 + index % 3, 60 + index / 3, 64'h8000 + index));
    for (int index = 0; index < REQUEST_ENTRIES - 1; index++)
      ordered.push_back(make_line(0, 60 + index, 64'h8100 + index));
    for (int way = 0; way < 8; way++)
      full_set[way] = make_line(0, ORDER_SET, 64'h8200 + way);
    foreach (blocking[index])
      send(RD_SHARED, blocking[index], 11);
    foreach (ordered[index])
      send(RD_SHARED, ordered[index], 11);
    send(RD_SHARED, full_set[0], 11);
    for (int way = 1; way < 8; way++) begin
      send(RD_SHARED, full_set[way], 5);
      send(RD_SHARED, full_set[way], 6);
    end
    drain(4000, "backpressure message order setup");

    snoop_log_clear();
    hold_credits[11] = 1'b1;
    foreach (blocking[index])
      send(RD_OWN, blocking[index], 0);
    wait_accepted(2000);
    wait_cycles(200);
    foreach (ordered[index])
      send(RD_OWN, ordered[index], 0);
    send(RD_SHARED, make_line(0, ORDER_SET, 64'h8300), 0);
    wait_accepted(2000);
    wait_cycles(200);
    hold_credits[11] = 1'b0;
    drain(8000, "backpressure message order");

    position = 0;
    foreach (snoop_log[index]) begin
      if (snoop_log[index].port == 11 && line_bank(snoop_log[index].line) == 0) begin
        expected = position < ordered.size() ? ordered[position] : full_set[0];
        check(snoop_log[index].line == expected,
              $sformatf("backpressure: BISnp %0d of bank 0 to host 11 is for %012h (entry %0d), expected %012h",
                        position, snoop_log[index].line, snoop_log[index].tag[9:4], expected));
        position++;
      end
    end
    check(position == ordered.size() + 1, $sformatf("backpressure: %0d BISnps of bank 0 reached host 11, expected %0d", position, ordered.size() + 1));
    check(logged_entry(full_set[0]) == TRACKER_DEPTH - 2,
          $sformatf("backpressure: victim in entry %0d, expected %0d", logged_entry(full_set[0]), TRACKER_DEPTH - 2));
    log_snoops = 1'b0;
  endtask

  // The idle port must read 0 from the cycle after each transfer on req_in
  // for as long as the request, its messages or its victim's are inside.
  // The monitor in the cycle engine judges every cycle; this phase places
  // requests where a missing term of the flag would show.
  localparam int IDLE_SINGLE_SET = 180;
  localparam int IDLE_FULL_SET   = 196;
  localparam int IDLE_CREDIT_SET = 240;
  localparam int IDLE_VICTIM_SET = 250;
  localparam int IDLE_RETIRE_SET = 112;

  task automatic wait_idle(input string what);
    int waited;
    int high;
    waited = 0;
    high   = 0;
    while (high < 4 && waited < 4000) begin
      @(posedge clk);
      high = idle === 1'b1 && traffic_quiet() ? high + 1 : 0;
      waited++;
    end
    check(high >= 4, $sformatf("%s: idle did not rise with the slice empty", what));
  endtask

  task automatic wait_phase(input int phase_of_four);
    while (cycle % 4 != phase_of_four)
      @(posedge clk);
  endtask

  task automatic idle_rounds();
    line_t  shared   [$];
    line_t  victims  [8];
    line_t  owned    [8];
    line_t  newcomer;
    longint judged;
    longint start_cycle;
    int     snoops_before;
    int     held;

    judged = idle_cycles_judged;

    // One request into an empty slice, each bank in every phase of the slot
    // and the router: a miss, a hit that snoops a sharer, and a hit whose
    // BIRsp is held
    for (int bank = 0; bank < 4; bank++) begin
      for (int offset = 0; offset < 4; offset++) begin
        line_t line;
        line = make_line(bank, IDLE_SINGLE_SET + offset, 64'h9000 + bank);
        wait_idle("idle single");
        wait_phase(offset);
        send(RD_SHARED, line, bank);
        wait_idle("idle miss");
        wait_phase((offset + 1) % 4);
        send(RD_OWN, line, 8 + bank);
        wait_idle("idle snoop");
        wait_phase((offset + 2) % 4);
        hold_answers[8 + bank] = 1'b1;
        send(RD_SHARED, line, bank);
        wait_cycles(60);
        hold_answers[8 + bank] = 1'b0;
      end
    end
    wait_idle("idle single");

    // Back-to-back requests queue in one bank's input queue
    for (int index = 0; index < 12; index++)
      send(RD_SHARED, make_line(3, IDLE_SINGLE_SET + 4 + index, 64'h9400), index);
    wait_idle("idle queue");

    // Bank 0's tracker fills with requests waiting for host 1, its input
    // queue behind them, and the router holds the rest without a bank credit
    for (int index = 0; index < REQUEST_ENTRIES; index++) begin
      shared.push_back(make_line(0, IDLE_FULL_SET + index, 64'h9100));
      send(RD_SHARED, shared[index], 1);
    end
    drain(4000, "idle full bank setup");
    hold_answers[1] = 1'b1;
    foreach (shared[index])
      send(RD_OWN, shared[index], 2);
    for (int index = 0; index < 10; index++)
      send(RD_SHARED, make_line(0, IDLE_FULL_SET + index, 64'h9200), 3);
    send(RD_SHARED, make_line(1, IDLE_FULL_SET, 64'h9300), 3);
    start_cycle = cycle;
    while (!(presenting && last_ready === 1'b0) && cycle - start_cycle < 1000)
      @(posedge clk);
    check(presenting && last_ready === 1'b0, "idle: req_in_ready stayed high with bank 0's tracker full");
    wait_cycles(20);
    u_apb.expect_read(ADDRESS_BIST_STATUS, 32'h100, 32'h000, "idle: BIST_STATUS with the router holding a request");
    wait_cycles(20);
    check(presenting, "idle: the router took a request while bank 0 had no credit");
    hold_answers[1] = 1'b0;
    drain(4000, "idle full bank");
    wait_idle("idle full bank");

    // A victim's BISnpInv waits in the egress queue after the request that
    // evicted it has left: host 13, the victim's one sharer, has no credit
    for (int way = 0; way < 8; way++) begin
      victims[way] = make_line(1, IDLE_VICTIM_SET, 64'h9500 + way);
      if (way == 0) begin
        send(RD_SHARED, victims[way], 13);
      end else begin
        send(RD_SHARED, victims[way], 2);
        send(RD_SHARED, victims[way], 3);
      end
      owned[way] = make_line(2, IDLE_CREDIT_SET + way, 64'h9600);
      send(RD_OWN, owned[way], 13);
    end
    drain(4000, "idle victim setup");
    hold_credits[13] = 1'b1;
    foreach (owned[index])
      send(RD_CUR, owned[index], 0);
    start_cycle = cycle;
    while ((request_queue.size() != 0 || presenting || outstanding() != 0 || inbox[13].size() != 0) && cycle - start_cycle < 2000)
      @(posedge clk);
    wait_cycles(20);
    check(slice_credits[13] == 0, $sformatf("idle: host 13 left the slice %0d BISnp credits, expected none", slice_credits[13]));
    snoop_log_clear();
    snoops_before = snoops_at_port[13];
    newcomer = make_line(1, IDLE_VICTIM_SET, 64'h9508);
    send(RD_SHARED, newcomer, 4);
    wait_accepted(100);
    start_cycle = cycle;
    while (outstanding() != 0 && cycle - start_cycle < 500)
      @(posedge clk);
    check(outstanding() == 0, "idle: the evicting request was not released");
    for (int waited = 0; waited < 100; waited++) begin
      @(negedge clk);
      check(idle !== 1'b1, $sformatf("idle: idle read 1 in cycle %0d while the victim BISnpInv for line %012h waited for a credit of host 13", cycle, victims[0]));
      @(posedge clk);
    end
    u_apb.expect_read(ADDRESS_BIST_STATUS, 32'h100, 32'h000, "idle: BIST_STATUS with a victim's BISnp waiting for a credit");
    check(snoops_at_port[13] == snoops_before, "idle: a BISnp reached host 13 without a credit");
    hold_credits[13] = 1'b0;
    drain(4000, "idle victim");
    check(logged_ports(victims[0], BISNP_INV) == 16'h2000,
          $sformatf("idle: victim BISnpInv went to %04h, expected 2000 for the one-sharer line", logged_ports(victims[0], BISNP_INV)));
    log_snoops = 1'b0;
    wait_idle("idle victim");
    u_apb.expect_read(ADDRESS_BIST_STATUS, 32'h100, 32'h100, "idle: BIST_STATUS with the slice drained");

    // Fifteen victim entries of bank 0 get their one BIRsp each in the same
    // cycle and queue for the retire bus, so the rise comes late. Host 5 is
    // left out, because a later phase counts every BISnp it receives.
    for (int host = 0; host < HOSTS; host++) begin
      if (host == 5)
        continue;
      for (int way = 0; way < 8; way++) begin
        line_t line;
        line = make_line(0, IDLE_RETIRE_SET + host, 64'h9700 + way);
        if (way == 0) begin
          send(RD_SHARED, line, host);
        end else begin
          send(RD_SHARED, line, (host + 1) % HOSTS);
          send(RD_SHARED, line, (host + 2) % HOSTS);
        end
      end
    end
    drain(8000, "idle retire setup");
    for (int host = 0; host < HOSTS; host++)
      hold_answers[host] = 1'b1;
    for (int host = 0; host < HOSTS; host++)
      if (host != 5)
        send(RD_SHARED, make_line(0, IDLE_RETIRE_SET + host, 64'h9708), host);
    start_cycle = cycle;
    held        = 0;
    while ((outstanding() != 0 || request_queue.size() != 0 || presenting || held < HOSTS - 1) && cycle - start_cycle < 2000) begin
      @(posedge clk);
      held = 0;
      for (int host = 0; host < HOSTS; host++)
        held += inbox[host].size();
    end
    check(held == HOSTS - 1, $sformatf("idle: %0d of 15 victim BISnps held at the hosts", held));
    wait_cycles(20);
    for (int host = 0; host < HOSTS; host++) begin
      delay_low[host]    = 0;
      delay_high[host]   = 0;
      hold_answers[host] = 1'b0;
    end
    drain(4000, "idle retire");
    hosts_default_behaviour();
    $display("NOTE idle: fifteen victim entries ending together, idle rose %0d cycles after the last event", idle_rise_last);
    check(idle_rise_last > IDLE_RISE, $sformatf("idle: fifteen victim entries ending together, idle rose %0d cycles after the last event", idle_rise_last));
    $display("NOTE idle: port judged in %0d cycles of the directed phase", idle_cycles_judged - judged);
  endtask

  task automatic test_backpressure();
    line_t  shared_lines [$];
    line_t  free_lines   [$];
    int     released_before;
    int     stuck;
    longint start_cycle;

    idle_rounds();
    age_order_rounds();
    message_order_round();

    for (int index = 0; index < 40; index++)
      shared_lines.push_back(any_line(index % 4, 10 + index, 800 + index));
    exact_lines(16, 150, free_lines);

    // Host 5 shares every line of the first group
    foreach (shared_lines[index])
      send(RD_SHARED, shared_lines[index], 5);
    drain(4000, "backpressure setup");

    // Host 5 keeps its credits: 8 BISnps reach it, the rest queue in egress
    hold_credits[5] = 1'b1;
    stuck = 0;
    foreach (shared_lines[index]) begin
      if (index < 38) begin
        send(RD_OWN, shared_lines[index], 6 + index % 8);
        stuck++;
      end
    end
    wait_cycles(200);
    check(snoops_at_port[5] == 8, $sformatf("backpressure: %0d BISnps reached host 5 on eight credits", snoops_at_port[5]));
    released_before = released_count;
    start_cycle     = cycle;
    random_traffic(free_lines, 1500, 0, 4, 6);
    while (cycle - start_cycle < 3000)
      @(posedge clk);
    check(released_count - released_before >= 1200,
          $sformatf("backpressure: only %0d other requests completed while host 5 held its credits", released_count - released_before));
    check(snoops_at_port[5] == 8, $sformatf("backpressure: %0d BISnps reached host 5 without new credits", snoops_at_port[5]));
    hold_credits[5] = 1'b0;
    drain(8000, "backpressure credits");
    check(snoops_at_port[5] == stuck, $sformatf("backpressure: host 5 got %0d BISnps, expected %0d", snoops_at_port[5], stuck));

    // req_out held low: the slice fills up, stops taking requests, loses nothing
    out_ready_percent = 0;
    start_cycle       = cycle;
    background_traffic(free_lines, 400);
    wait_cycles(3000);
    check(request_queue.size() != 0 || presenting, "backpressure: req_in kept accepting with req_out stalled for 3000 cycles");
    $display("NOTE backpressure: %0d requests taken while req_out was stalled", accepted_count);
    out_ready_percent = 100;
    wait_background();
    drain(8000, "backpressure release");
    out_ready_percent = 100;
    $display("NOTE backpressure: BISnp sent while an earlier request of its line waited for req_out: %0d times", early_snoops);
    check_counters("backpressure");
    check_idle("backpressure");
  endtask

  // ---------------------------------------------------------------------------
  // stray: BIRsps that match nothing are dropped, counted and credited
  // ---------------------------------------------------------------------------

  task automatic test_stray();
    line_t       line;
    logic [11:0] tag;
    logic [11:0] stray_tag;
    line_t       lines [$];

    // Random traffic first: every BISnp's tag is checked
    exact_lines(24, 20, lines);
    random_traffic(lines, 800, 0, 15, 6);
    drain(8000, "stray warm-up");

    line = any_line(2, 33, 1234);
    send(RD_OWN, line, 4);
    drain(2000, "stray setup");
    hold_answers[4] = 1'b1;
    send(RD_OWN, line, 9);
    while (inbox[4].size() == 0)
      @(posedge clk);
    tag = inbox[4][0].tag;
    wait_cycles(20);

    // Wrong slice, reserved bits, entry beyond the tracker, wrong port, wrong bank, idle entry
    stray_tag = tag;
    stray_tag[1:0] = tag[1:0] ^ 2'b01;
    stray_queue[4].push_back({8'h00, stray_tag, 4'h0});
    stray_tag = tag;
    stray_tag[11:10] = 2'b01;
    stray_queue[4].push_back({8'h00, stray_tag, 4'h0});
    stray_tag = tag;
    stray_tag[11:10] = 2'b10;
    stray_queue[4].push_back({8'h00, stray_tag, 4'h0});
    stray_tag = tag;
    stray_tag[9:4] = 6'd40;
    stray_queue[4].push_back({8'h00, stray_tag, 4'h0});
    stray_queue[6].push_back({8'h5a, tag, 4'h0});
    stray_tag = tag;
    stray_tag[3:2] = tag[3:2] ^ 2'b11;
    stray_queue[4].push_back({8'h00, stray_tag, 4'h0});
    stray_tag = tag;
    stray_tag[9:4] = tag[9:4] ^ 6'd1;
    stray_queue[4].push_back({8'h00, stray_tag, 4'h1});
    expected_strays += 7;
    wait_cycles(40);
    check(outstanding() == 1, "stray: a dropped BIRsp released the request");

    // Sixteen at once, one per port
    for (int port = 0; port < HOSTS; port++) begin
      stray_tag = tag;
      stray_tag[1:0] = tag[1:0] ^ 2'b10;
      stray_queue[port].push_back({8'(port), stray_tag, 4'(port)});
    end
    expected_strays += 16;
    wait_cycles(40);
    check(outstanding() == 1, "stray: sixteen dropped BIRsps released the request");

    // Every port into every bank in one cycle, four kinds of miss; the count
    // is read after each bank so that one lost port shows
    for (int bank = 0; bank < 4; bank++) begin
      for (int port = 0; port < HOSTS; port++) begin
        stray_tag = {2'b00, 6'd21, 2'(bank), tag[1:0]};
        case ((port + bank) % 4)
          0: stray_tag[9:4] = 6'(22 + port);
          1: stray_tag[11:10] = 2'(1 + port % 3);
          2: stray_tag[1:0] = tag[1:0] ^ 2'(1 + port % 3);
          default: ;
        endcase
        stray_queue[port].push_back({8'(bank), stray_tag, 4'(port)});
      end
      expected_strays += 16;
      wait_cycles(12);
      u_apb.expect_read(ADDRESS_STRAY_COUNT, 32'hffff_ffff, 32'(expected_strays), $sformatf("stray: STRAY_COUNT after sixteen strays into bank %0d", bank));
    end
    check(outstanding() == 1, "stray: strays into every bank released the request");
    u_apb.expect_read(ADDRESS_STRAY_COUNT, 32'hffff_ffff, 32'(expected_strays), "stray: STRAY_COUNT while held");
    u_apb.expect_read(ADDRESS_BIST_STATUS, 32'h100, 32'h000, "stray: BIST_STATUS idle with a request in the tracker");

    // The genuine answer, then the same answer again
    hold_answers[4] = 1'b0;
    drain(2000, "stray release");
    stray_queue[4].push_back({8'hff, tag, 4'h2});
    expected_strays += 1;
    wait_cycles(20);
    drain(2000, "stray duplicate");
    check_counters("stray");
    check_idle("stray");
  endtask

  // ---------------------------------------------------------------------------
  // resets: each reset alone in mid-traffic
  // ---------------------------------------------------------------------------

  // One host shares nine lines and another takes each of them, while the
  // sharer answers every BISnpInv but holds its credits. A slice that ignored
  // the pulses given before holds eight credits, so the ninth BISnp waits.
  task automatic ignored_credit_check(input line_t lines [$], input int host, input int owner, input string what,
                                      input string pulses);
    int snoops_before;

    for (int index = 0; index < 9; index++) begin
      send(RD_SHARED, lines[index], host);
      drain(1000, $sformatf("%s ignored credits, line %0d shared", what, index));
    end
    hold_credits[host] = 1'b1;
    snoops_before      = snoops_at_port[host];
    for (int index = 0; index < 9; index++)
      send(RD_OWN, lines[index], owner);
    wait_cycles(300);
    check(snoops_at_port[host] - snoops_before == 8,
          $sformatf("%s: %0d BISnps reached host %0d on eight credits after %s",
                    what, snoops_at_port[host] - snoops_before, host, pulses));
    check(outstanding() == 1 && credits_owed[host] == 8,
          $sformatf("%s: %0d requests outstanding and %0d credits owed by host %0d, expected 1 and 8",
                    what, outstanding(), credits_owed[host], host));

    // The sharer returns credits for one cycle, so exactly one pulse goes out
    hold_credits[host] = 1'b0;
    wait_cycles(1);
    hold_credits[host] = 1'b1;
    wait_cycles(100);
    check(snoops_at_port[host] - snoops_before == 9,
          $sformatf("%s: %0d BISnps reached host %0d after one credit returned, expected 9",
                    what, snoops_at_port[host] - snoops_before, host));
    hold_credits[host] = 1'b0;
    drain(2000, {what, " ignored credits"});
    check_counters({what, " ignored credits"});
  endtask

  task automatic test_resets();
    line_t       lines [$];
    logic [31:0] data;
    logic        slave_error;
    line_t       probe;
    logic [63:0] captured;
    logic [3:0]  ir_captured;
    int          snoops_before;

    exact_lines(16, 30, lines);
    for (int port = 0; port < HOSTS; port++) begin
      delay_low[port]  = 2;
      delay_high[port] = 40;
    end

    // rst_n mid-traffic, with an APB access cut by it
    for (int round = 0; round < 3; round++) begin
      background_traffic(lines, 400);
      wait_cycles(random_range(150, 400));
      fork
        begin
          u_apb.read(ADDRESS_CE_COUNT, data, slave_error);
          check(!u_apb.aborted, "resets: APB read cut by rst_n did not complete");
          if (slave_error)
            check(data === 32'h0, "resets: APB error response with nonzero prdata");
        end
        begin
          wait_pclk(2);
          core_reset_request = 1'b1;
        end
      join
      stop_background();
      request_queue.delete();
      wait_cycles(10);
      junk_birsps = 1'b1;

      // Clock-domain registers answer at once with an error
      u_apb.read(ADDRESS_BIST_STATUS, data, slave_error);
      check(slave_error === 1'b1 && data === 32'h0 && u_apb.wait_states == 0,
            $sformatf("resets: BIST_STATUS during rst_n gave error %b data %08h after %0d wait states", slave_error, data, u_apb.wait_states));
      u_apb.expect_read(ADDRESS_CORE_STATUS, 32'h1, 32'h0, "resets: CORE_STATUS during rst_n");
      u_apb.expect_read(ADDRESS_ID, 32'hffff_ffff, ID_VALUE, "resets: ID during rst_n");
      core_reset_request = 1'b0;
      wait_cycles(60);
      u_apb.read(ADDRESS_STRAY_COUNT, data, slave_error);
      check(slave_error === 1'b1 && data === 32'h0 && u_apb.wait_states == 0,
            $sformatf("resets: STRAY_COUNT during initialization gave error %b data %08h after %0d wait states", slave_error, data, u_apb.wait_states));

      // Request, BIRsp and credit all in the first cycle after initialization
      probe = lines[round];
      send(RD_OWN, probe, 3);
      stray_queue[7].push_back({8'h00, 2'b00, 6'd3, probe[3:2], probe[1:0], 4'h0});
      credits_owed[0]  = 1;
      extra_credits[0] = 1;
      while (phase != PHASE_RUN)
        @(posedge clk);
      junk_birsps = 1'b0;
      check(last_accept_cycle == first_run_cycle, "resets: request in the first cycle after initialization not taken");

      // APB access in the first pclk cycle after initialization
      u_apb.read(ADDRESS_STRAY_COUNT, data, slave_error);
      check(!u_apb.aborted, "resets: first APB access after initialization did not complete");
      if (slave_error)
        check(data === 32'h0, "resets: APB error response with nonzero prdata");
      expected_strays = 1;
      expected_ce     = 0;
      expected_ded    = 0;
      drain(2000, "resets first cycle");

      // The extra credit counts: nine BISnps reach host 0 while it holds them all
      hold_credits[0] = 1'b1;
      snoops_before   = snoops_at_port[0];
      for (int index = 0; index < 10; index++) begin
        send(RD_SHARED, lines[6 + index], 0);
        send(RD_OWN, lines[6 + index], 1);
      end
      wait_cycles(300);
      check(snoops_at_port[0] - snoops_before == 9,
            $sformatf("resets: %0d BISnps reached host 0 on eight credits and the one returned in the first cycle", snoops_at_port[0] - snoops_before));
      hold_credits[0] = 1'b0;
      drain(4000, "resets credits");
      check_counters("resets rst_n");
    end

    // The slice ignores both bisnp_credit[5] pulses and sends eight BISnpInvs
    // to host 5, the ninth only after a credit returned in traffic
    reset_credits = 16'h0020;
    init_credits  = 16'h0020;
    core_reset(20);
    check(reset_credits == '0 && init_credits == '0,
          $sformatf("resets: bisnp_credit pulses not given (rst_n %04h, initialization %04h left)", reset_credits, init_credits));
    expected_strays = 0;
    ignored_credit_check(lines, 5, 6, "resets", "pulses during rst_n and initialization");

    // prst_n mid-handshake while traffic runs on
    background_traffic(lines, 600);
    apb_write(ADDRESS_IRQ_ENABLE, 32'h0000_0007);
    u_apb.expect_read(ADDRESS_IRQ_ENABLE, 32'hffff_ffff, 32'h7, "resets: IRQ_ENABLE");
    fork
      u_apb.read(ADDRESS_STRAY_COUNT, data, slave_error);
      begin
        @(posedge apb_penable);
        @(negedge pclk);
        prst_n = 1'b0;
      end
    join
    check(u_apb.aborted, "resets: APB access completed although prst_n cut it");
    wait_pclk(6);
    @(negedge pclk);
    prst_n = 1'b1;
    u_apb.expect_read(ADDRESS_ID, 32'hffff_ffff, ID_VALUE, "resets: first access after prst_n");
    u_apb.expect_read(ADDRESS_IRQ_ENABLE, 32'hffff_ffff, 32'h0, "resets: IRQ_ENABLE after prst_n");
    u_apb.expect_read(ADDRESS_IRQ_STATUS, 32'hffff_ffff, 32'h0, "resets: IRQ_STATUS after prst_n");
    u_apb.expect_read(ADDRESS_STRAY_COUNT, 32'hffff_ffff, 32'(expected_strays), "resets: clk register after prst_n");
    wait_background();
    drain(8000, "resets prst_n");

    // trst_n mid-shift: the TAP restarts with IDCODE, traffic is untouched
    background_traffic(lines, 400);
    u_tap.shift_ir(IR_BYPASS, ir_captured);

    // Shift-DR, twelve bits in, then trst_n between two edges
    u_tap.walk(15, 64'h0001, 64'h7ff8, captured);
    @(negedge tck);
    #7;
    trst_n = 1'b0;
    repeat (2) @(posedge tck);
    #9;
    trst_n = 1'b1;
    u_tap.shift_dr_from_reset(32, captured);
    check(captured[31:0] === IDCODE_VALUE, $sformatf("resets: IDCODE after trst_n reads %08h", captured[31:0]));
    wait_background();
    drain(8000, "resets trst_n");
    check_counters("resets");
    check_idle("resets");
  endtask

  // ---------------------------------------------------------------------------
  // ecc: single-bit errors corrected and rewritten, double-bit errors excluded
  // ---------------------------------------------------------------------------

  function automatic string way_key(input int bank, input int way);
    return $sformatf("u_bank%0d.g_way[%0d].u_way_ram.u_macro", bank, way);
  endfunction

  task automatic irq_wait(input bit level, input string what);
    int waited;
    irq_expected = -1;
    waited = 0;
    while (irq !== level && waited < 200) begin
      @(posedge pclk);
      waited++;
    end
    check(irq === level, $sformatf("%s: irq did not go %0d", what, level));
    irq_expected = int'(level);
  endtask

  // Quiet ports, without the credit check of a drain
  task automatic settle(input int limit, input string what);
    int waited;
    int quiet;
    waited = 0;
    quiet  = 0;
    while (quiet < 4 && waited <= limit) begin
      @(posedge clk);
      quiet = traffic_quiet() ? quiet + 1 : 0;
      waited++;
    end
    check(waited <= limit, $sformatf("%s: traffic not settled after %0d cycles", what, limit));
  endtask

  // Every bit of the word flipped in every way of every bank: shared lines in
  // one set, owned lines with the complement tags in the next, so that each
  // way's decoder corrects both polarities of each bit. A wrong correction is
  // written back and shows in the BISnp targets of the closing requests.
  // State bit 34 is 1 in every valid entry, so its 0-to-1 correction is not
  // exercised; on an invalid entry it would change nothing at the ports.
  localparam int SWEEP_SHARED_SET = 200;
  localparam int SWEEP_OWNED_SET  = 201;
  localparam int SWEEP_BITS       = 59;

  task automatic ecc_sweep();
    line_t shared_lines [4][8];
    line_t owned_lines  [4][8];
    int    owner        [4][8];

    for (int bank = 0; bank < 4; bank++) begin
      for (int way = 0; way < 8; way++) begin
        longint tag;
        tag                     = 64'h2_d3c5_a6b1 ^ (64'(way) * 64'h0_1111_1111);
        owner[bank][way]        = (2 * way + bank) % HOSTS;
        shared_lines[bank][way] = make_line(bank, SWEEP_SHARED_SET, tag);
        owned_lines[bank][way]  = make_line(bank, SWEEP_OWNED_SET, ~tag & 64'h3_ffff_ffff);
        send(RD_OWN, owned_lines[bank][way], owner[bank][way]);
        for (int host = 0; host < HOSTS; host++)
          if (host != owner[bank][way])
            send(RD_SHARED, shared_lines[bank][way], host);
      end
    end
    drain(8000, "ecc sweep setup");

    // One bit position a round; a line of another tag looks up each set once
    for (int position = 0; position < SWEEP_BITS; position++) begin
      for (int bank = 0; bank < 4; bank++) begin
        for (int way = 0; way < 8; way++) begin
          sram_fault_pkg::plant(way_key(bank, way), SWEEP_SHARED_SET, 64'h1 << position);
          sram_fault_pkg::plant(way_key(bank, way), SWEEP_OWNED_SET, 64'h1 << position);
        end
      end
      wait_cycles(2);
      for (int bank = 0; bank < 4; bank++) begin
        send(RD_CUR, make_line(bank, SWEEP_SHARED_SET, 64'h3_0000_0000 + position), bank);
        send(RD_CUR, make_line(bank, SWEEP_OWNED_SET, 64'h3_0000_0000 + position), bank);
      end
      expected_ce += 8;
      settle(1000, $sformatf("ecc sweep bit %0d", position));
    end

    // Each state, then each tag and sharer mask, seen through BISnp targets
    for (int bank = 0; bank < 4; bank++) begin
      for (int way = 0; way < 8; way++) begin
        send(RD_CUR, shared_lines[bank][way], (owner[bank][way] + 1) % HOSTS);
        send(RD_CUR, owned_lines[bank][way], (owner[bank][way] + 1) % HOSTS);
      end
    end
    drain(4000, "ecc sweep states");
    for (int bank = 0; bank < 4; bank++) begin
      for (int way = 0; way < 8; way++) begin
        send(RD_OWN, shared_lines[bank][way], owner[bank][way]);
        send(RD_OWN, owned_lines[bank][way], (owner[bank][way] + 1) % HOSTS);
      end
    end
    drain(4000, "ecc sweep masks");
    check_counters("ecc sweep");
  endtask

  task automatic test_ecc();
    line_t       line;
    line_t       held;
    line_t       fillers [$];
    int          set;

    u_apb.expect_read(ADDRESS_IRQ_STATUS, 32'hffff_ffff, 32'h0, "ecc: IRQ_STATUS at the start");
    apb_write(ADDRESS_IRQ_ENABLE, 32'h0000_0001);

    // One corrected bit in every way of the set: the sharers survive
    line = any_line(1, 33, 2000);
    send(RD_SHARED, line, 1);
    send(RD_SHARED, line, 5);
    drain(2000, "ecc setup");
    sram_fault_pkg::plant(way_key(1, 0), 33, 64'h1 << 37);
    for (int way = 1; way < 8; way++)
      sram_fault_pkg::plant(way_key(1, way), 33, 64'h1 << (way * 7 + 3));
    wait_cycles(4);
    send(RD_OWN, line, 9);
    drain(2000, "ecc corrected lookup");
    expected_ce = 1;
    u_apb.expect_read(ADDRESS_CE_COUNT, 32'hffff_ffff, 32'h1, "ecc: CE_COUNT after one corrected lookup");
    u_apb.expect_read(ADDRESS_IRQ_STATUS, 32'h7, 32'h4, "ecc: IRQ_STATUS ce");
    check(irq === 1'b0, "ecc: irq high for a ce that is not enabled");
    irq_expected = -1;
    apb_write(ADDRESS_IRQ_ENABLE, 32'h0000_0004);
    irq_wait(1'b1, "ecc: ce enabled");
    irq_expected = -1;
    apb_write(ADDRESS_IRQ_STATUS, 32'h0000_0004);
    irq_wait(1'b0, "ecc: ce cleared");
    u_apb.expect_read(ADDRESS_IRQ_STATUS, 32'h7, 32'h0, "ecc: IRQ_STATUS after clear");
    apb_write(ADDRESS_IRQ_ENABLE, 32'h0000_0001);

    // The rewrite removed every error: the next lookup of the set is clean
    send(RD_CUR, line, 2);
    send(RD_SHARED, any_line(1, 33, 2001), 3);
    drain(2000, "ecc rewritten");
    check_counters("ecc after rewrite");

    // A check bit and a data bit of an invalid word
    sram_fault_pkg::plant(way_key(3, 4), 140, 64'h1 << 55);
    sram_fault_pkg::plant(way_key(3, 6), 140, 64'h1 << 34);
    wait_cycles(4);
    send(RD_SHARED, any_line(3, 140, 2002), 3);
    drain(2000, "ecc check bit");
    expected_ce = 2;
    check_counters("ecc check bit");

    // Double-bit error in the way that holds an owned line: it misses
    set  = 66;
    held = any_line(2, set, 3000);
    send(RD_OWN, held, 7);
    drain(2000, "ecc owned line");
    sram_fault_pkg::plant(way_key(2, 0), set, (64'h1 << 40) | (64'h1 << 41));
    wait_cycles(4);
    make_loose(held);
    forget_line(held);
    snoop_log_clear();
    irq_expected = -1;
    send(RD_OWN, held, 3);
    drain(2000, "ecc uncorrectable lookup");
    expected_ded = 1;
    check(snoop_log.size() == 0, $sformatf("ecc: %0d BISnps sent for a line whose way has a double-bit error", snoop_log.size()));
    check_counters("ecc uncorrectable");
    u_apb.expect_read(ADDRESS_DED_LOCATION, 32'h8000_37ff, 32'h8000_0000 | (32'd2 << 12) | (32'd0 << 8) | 32'(set), "ecc: DED_LOCATION");
    irq_wait(1'b1, "ecc: ded enabled");
    u_apb.expect_read(ADDRESS_IRQ_STATUS, 32'h1, 32'h1, "ecc: IRQ_STATUS ded");
    irq_expected = -1;
    apb_write(ADDRESS_IRQ_STATUS, 32'h0000_0001);
    irq_wait(1'b0, "ecc: ded cleared");

    // Every later lookup of the set raises ded again
    irq_expected = -1;

    // The bad way is never rewritten or chosen: every lookup of the set sees it
    send(RD_CUR, held, 4);
    drain(2000, "ecc second lookup");
    check(logged_ports(held, BISNP_CUR) == 16'h0008, $sformatf("ecc: BISnpCur after the reallocation went to %04h, expected 0008", logged_ports(held, BISNP_CUR)));
    expected_ded = 2;
    for (int index = 0; index < 6; index++) begin
      fillers.push_back(any_line(2, set, 3100 + index));
      send(RD_SHARED, fillers[index], 10);
      send(RD_SHARED, fillers[index], 11);
      drain(2000, "ecc fill");
      expected_ded += 2;
    end
    snoop_log_clear();
    send(RD_SHARED, any_line(2, set, 3200), 12);
    drain(2000, "ecc eviction beside the bad way");
    expected_ded += 1;
    check(logged_ports(held, BISNP_INV) == 16'h0008,
          $sformatf("ecc: the one-sharer line was not evicted beside the excluded way (BISnpInv to %04h)", logged_ports(held, BISNP_INV)));
    check_counters("ecc exclusion");
    log_snoops = 1'b0;

    // A double-bit error in an invalid way: never chosen, so it stays and
    // every later lookup of the set reports it again
    sram_fault_pkg::plant(way_key(0, 0), 77, 64'h3);
    wait_cycles(4);
    for (int index = 0; index < 3; index++) begin
      line_t line_in_set;
      line_in_set = any_line(0, 77, 3300 + index);
      send(RD_SHARED, line_in_set, 2 + index);
      drain(2000, "ecc invalid way");
      expected_ded++;
    end
    check_counters("ecc exclusion of an invalid way");
    u_apb.expect_read(ADDRESS_DED_LOCATION, 32'h8000_37ff, 32'h8000_0000 | 32'd77, "ecc: DED_LOCATION of the invalid way");

    ecc_sweep();
    for (int index = 0; index < 5; index++)
      stray_queue[3 * index].push_back({8'h00, 2'b00, 6'd31, 2'(index % 4), slice_id, 4'h0});
    expected_strays += 5;
    wait_cycles(20);
    check_core_registers(32'h100, 32'h0, 4'h0, 32'h8000_0000 | 32'd77, "ecc: registers after the sweep");
    read_sweep('{32'h100, 32'h0, 32'h0, 32'h0, 32'(expected_ce), 32'(expected_ded), 32'h8000_0000 | 32'd77,
                 32'(expected_strays)}, "ecc: reads at every gap and phase");

    // Recovery is a reset of the coherence domain
    core_reset(20);
    expected_ce     = 0;
    expected_ded    = 0;
    expected_strays = 0;
    check_counters("ecc after rst_n");
    u_apb.expect_read(ADDRESS_DED_LOCATION, 32'h8000_0000, 32'h0, "ecc: DED_LOCATION after rst_n");
    apb_write(ADDRESS_IRQ_ENABLE, 32'h0);
    apb_write(ADDRESS_IRQ_STATUS, 32'h7);
    irq_wait(1'b0, "ecc: end");
    u_apb.expect_read(ADDRESS_IRQ_STATUS, 32'h7, 32'h0, "ecc: IRQ_STATUS at the end");
    send(RD_OWN, held, 2);
    send(RD_SHARED, held, 6);
    drain(2000, "ecc after reset");
    check_idle("ecc");
  endtask

  // ---------------------------------------------------------------------------
  // mbist
  // ---------------------------------------------------------------------------

  function automatic string egress_key(input int index);
    return $sformatf("g_egress[%0d].u_egress_ram.u_macro", index);
  endfunction

  localparam logic [31:0] FIRST_BANK_FAULTS   = 32'haa55_aa55;
  localparam logic [3:0]  FIRST_EGRESS_FAULTS = 4'b0101;

  task automatic bist_status(output logic [31:0] status);
    apb_read(ADDRESS_BIST_STATUS, status);
  endtask

  function automatic logic [31:0] status_value(input bit busy, input bit done, input bit failed, input int owner,
                                               input bit fresh, input bit apb_refused, input bit tap_refused, input bit idle);
    logic [31:0] value;
    value = '0;
    value[BIST_STATUS_BUSY]        = busy;
    value[BIST_STATUS_DONE]        = done;
    value[BIST_STATUS_FAIL]        = failed;
    value[BIST_STATUS_OWNER +: 2]  = 2'(owner);
    value[BIST_STATUS_FRESH]       = fresh;
    value[BIST_STATUS_APB_REFUSED] = apb_refused;
    value[BIST_STATUS_TAP_REFUSED] = tap_refused;
    value[BIST_STATUS_IDLE]        = idle;
    return value;
  endfunction

  // Wait for req_in_ready to fall after a start, then for the end of the run.
  // Faults go in during up(r0,w1), so a later element reads them.
  task automatic bist_run(input longint start_wait, input logic [31:0] bank_faults, input logic [3:0] egress_faults, input string what);
    check(sram_fault_pkg::march_armed, $sformatf("%s: the march check was not armed before the start", what));
    while (ready_fall_cycle < start_wait && cycle - start_wait < 2000)
      @(posedge clk);
    check(ready_fall_cycle >= start_wait, $sformatf("%s: req_in_ready did not fall after the start", what));
    bist_running = 1'b1;
    if (bank_faults != '0 || egress_faults != '0) begin
      while (cycle < ready_fall_cycle + 600)
        @(posedge clk);
      for (int index = 0; index < 32; index++)
        if (bank_faults[index])
          sram_fault_pkg::plant(way_key(index / 8, index % 8), (37 * index + 11) % 256, 64'h1 << ((7 * index + 3) % 64));
      for (int index = 0; index < 4; index++)
        if (egress_faults[index])
          sram_fault_pkg::plant(egress_key(index), (29 * index + 5) % 128, 64'h1 << ((13 * index + 40) % 64));
    end
    while (bist_running && cycle - start_wait < MARCH_CYCLES + INIT_CYCLES + 2000)
      @(posedge clk);
    check(!bist_running, $sformatf("%s: MBIST did not end", what));
    wait_core_ready(what);
    check(bist_length >= MARCH_CYCLES + INIT_CYCLES,
          $sformatf("%s: req_in_ready low for %0d cycles, March C- and initialization need %0d", what, bist_length, MARCH_CYCLES + INIT_CYCLES));
    check(bist_length <= MARCH_CYCLES + INIT_CYCLES + BIST_SLACK,
          $sformatf("%s: req_in_ready low for %0d cycles", what, bist_length));
    $display("NOTE %s: req_in_ready low for %0d cycles", what, bist_length);
    march_check(what);
  endtask

  // Every SRAM model saw March C- at its pins, and the way SRAMs then the
  // zero writes of the initialization
  localparam int SRAMS                = 36;
  localparam int MARCH_FAILURES_SHOWN = 4;

  int march_checks;

  initial march_checks = 0;

  task automatic march_check(input string what);
    int failures;
    sram_fault_pkg::march_close();
    failures = sram_fault_pkg::march_failures.size();
    check(sram_fault_pkg::march_path.size() == SRAMS,
          $sformatf("%s: %0d SRAM models take part in the march check, expected %0d", what, sram_fault_pkg::march_path.size(), SRAMS));
    for (int index = 0; index < failures && index < MARCH_FAILURES_SHOWN; index++)
      fail($sformatf("%s: March C- not run exactly at %s", what, sram_fault_pkg::march_failures[index]));
    if (failures > MARCH_FAILURES_SHOWN)
      fail($sformatf("%s: March C- not run exactly at %0d more SRAMs", what, failures - MARCH_FAILURES_SHOWN));
    march_checks++;
  endtask

  // A start is accepted in cycle T. req_in_ready is registered after the
  // controller's busy flag, so it is still high in T+1 and reads low from T+2.
  function automatic longint start_cycle();
    return ready_fall_cycle - 2;
  endfunction

  // Launch of a start into clk: the clk cycle opened by the first rising edge
  // of clk after the pclk edge of the write's setup phase, or after the tck
  // edge that follows Update-DR. The start reaches the controller a fixed
  // number of cycles later, which the first runs measure.
  longint apb_launch_cycle;
  longint tap_launch_cycle;
  int     apb_start_latency;
  int     tap_start_latency;

  initial begin
    apb_launch_cycle  = -1;
    tap_launch_cycle  = -1;
    apb_start_latency = -1;
    tap_start_latency = -1;
  end

  always @(posedge pclk) begin
    if (apb_psel === 1'b1 && apb_penable === 1'b0 && apb_pwrite === 1'b1 && apb_paddr === ADDRESS_BIST_CONTROL && apb_pwdata[0] === 1'b1) begin
      @(posedge clk);
      apb_launch_cycle = cycle + 1;
    end
  end

  always @(u_tap.update_dr_count) begin
    @(posedge tck);
    @(posedge clk);
    tap_launch_cycle = cycle + 1;
  end

  task automatic tap_bist_result(output logic [44:0] result);
    logic [3:0]  ir_captured;
    logic [63:0] captured;
    u_tap.shift_ir(IR_BIST_RESULT, ir_captured);
    u_tap.shift_dr(45, 64'h0, captured);
    result = captured[44:0];
  endtask

  task automatic tap_start();
    logic [3:0]  ir_captured;
    logic [63:0] captured;
    u_tap.shift_ir(IR_BIST_START, ir_captured);
    u_tap.shift_dr(1, 64'h1, captured);
  endtask

  // Fail bits read as set through APB
  task automatic apb_fails_seen(inout logic [35:0] seen);
    logic [31:0] banks;
    logic [31:0] egress;
    apb_read(ADDRESS_BIST_FAIL_BANKS, banks);
    apb_read(ADDRESS_BIST_FAIL_EGRESS, egress);
    seen |= {egress[3:0], banks};
  endtask

  // A start accepted in the cycle of a transfer on req_in, or in the cycle
  // before it, runs with that request in the router's input registers; a
  // transfer in the cycle before the accepting one spoils the start. The
  // request is offered from the cycle that the launch of the start predicts,
  // so that its transfer lands 'delay' cycles after the accepting cycle.
  task automatic held_request_case(input bit by_tap, input int delay, input int bank);
    string       what;
    line_t       line;
    longint      mark;
    longint      planned;
    int          owner;
    int          accepted_before;

    what  = $sformatf("mbist %s start, request %0d cycles after the accepting cycle", by_tap ? "TAP" : "APB", delay);
    owner = by_tap ? 2 : 1;
    line  = any_line(bank, 40 + bank, 900 + delay);
    core_reset(20);
    check(apb_start_latency >= 0 && tap_start_latency >= 0, {what, ": start latencies not measured"});

    // The request waits in the testbench until the planned cycle
    offer_from      = 64'h7fff_ffff_ffff_ffff;
    accepted_before = accepted_count;
    send(RD_SHARED, line, 5);
    wait_pclk(4);
    apb_launch_cycle = -1;
    tap_launch_cycle = -1;
    if (delay >= 0)
      sram_fault_pkg::march_arm();
    mark = cycle;

    // Start, and the request's cycle from the start's launch
    fork
      begin
        if (by_tap)
          tap_start();
        else
          apb_write(ADDRESS_BIST_CONTROL, 32'h1);
      end
      begin
        if (by_tap) begin
          wait (tap_launch_cycle >= 0);
          planned = tap_launch_cycle + tap_start_latency + delay;
        end else begin
          wait (apb_launch_cycle >= 0);
          planned = apb_launch_cycle + apb_start_latency + delay;
        end
        offer_from = planned;
      end
    join

    // A transfer in the cycle before the accepting one spoils the start
    if (delay < 0) begin
      wait_cycles(400);
      offer_from = 0;
      check(accepted_count == accepted_before + 1 && last_accept_cycle == planned,
            $sformatf("%s: %0d transfers on req_in, the last in cycle %0d, expected one in cycle %0d", what, accepted_count - accepted_before, last_accept_cycle, planned));
      check(ready_fall_cycle < mark, {what, ": the start was not refused"});
      drain(2000, what);
      u_apb.expect_read(ADDRESS_BIST_STATUS, 32'h1ff, status_value(0, 0, 0, 0, 0, !by_tap, by_tap, 1), {what, ": status after the refused start"});
      return;
    end

    // BIST_STATUS idle is judged against the port by its own monitor
    fork
      bist_run(mark, 32'h0, 4'h0, what);
      begin
        wait_cycles(400);
        u_apb.expect_read(ADDRESS_BIST_STATUS, 32'h1ff, status_value(1, 0, 0, owner, 0, 0, 0, 0), {what, ": status during the run"});
      end
    join
    offer_from = 0;
    check(accepted_count == accepted_before + 1 && last_accept_cycle == start_cycle() + delay,
          $sformatf("%s: %0d transfers on req_in, the last in cycle %0d, expected one in cycle %0d (start accepted in cycle %0d)",
                    what, accepted_count - accepted_before, last_accept_cycle, start_cycle() + delay, start_cycle()));
    u_apb.expect_read(ADDRESS_BIST_STATUS, 32'h0ff, status_value(0, 1, 0, owner, 0, 0, 0, 0), {what, ": status after the run"});

    // The held request must have written the directory after the
    // initialization, so an owning read of its line snoops its host
    drain(2000, what);
    send(RD_OWN, line, 9);
    drain(2000, what);

    // A later start is refused, because a request was accepted
    mark = ready_fall_cycle;
    if (by_tap)
      tap_start();
    else
      apb_write(ADDRESS_BIST_CONTROL, 32'h1);
    wait_cycles(400);
    check(ready_fall_cycle == mark, {what, ": a later start lowered req_in_ready"});
    u_apb.expect_read(ADDRESS_BIST_STATUS, 32'h1ff, status_value(0, 1, 0, owner, 0, !by_tap, by_tap, 1), {what, ": status after a later start"});
  endtask

  task automatic test_mbist();
    logic [44:0] result;
    logic        slave_error;
    line_t       lines [$];
    longint      mark;
    logic [35:0] apb_seen;
    logic [35:0] tap_seen;
    logic [31:0] irq_status;

    apb_seen = '0;
    tap_seen = '0;

    exact_lines(12, 70, lines);

    // Strays leave the slice fresh and give STRAY_COUNT a value of its own
    for (int index = 0; index < 3; index++)
      stray_queue[4 * index + 3].push_back({8'h00, 2'b00, 6'd30, 2'(index), slice_id, 4'h0});
    expected_strays = 3;
    wait_cycles(20);

    // Three APB runs back to back on a fresh slice: faults in half of the
    // SRAMs, then in the other half, then none; each start clears the result
    u_apb.expect_read(ADDRESS_BIST_STATUS, 32'h1ff, status_value(0, 0, 0, 0, 1, 0, 0, 1), "mbist: status after reset");

    // The handshake of the last read must have settled, so that the write
    // launches its start in its setup phase
    wait_pclk(4);
    apb_launch_cycle = -1;
    sram_fault_pkg::march_arm();
    mark = cycle;
    apb_write(ADDRESS_BIST_CONTROL, 32'h1);
    bist_run(mark, FIRST_BANK_FAULTS, FIRST_EGRESS_FAULTS, "mbist APB");
    check(apb_launch_cycle >= 0, "mbist: no launch of the APB start seen");
    apb_start_latency = int'(start_cycle() - apb_launch_cycle);
    check_core_registers(status_value(0, 1, 1, 1, 1, 0, 0, 1), FIRST_BANK_FAULTS, FIRST_EGRESS_FAULTS, 32'h0, "mbist: after the first run");
    apb_fails_seen(apb_seen);
    u_apb.expect_read(ADDRESS_IRQ_STATUS, 32'h7, 32'h2, "mbist: IRQ_STATUS bist_done");
    tap_bist_result(result);
    tap_seen |= result[44:9];
    check(result === {FIRST_EGRESS_FAULTS, FIRST_BANK_FAULTS, 9'(status_value(0, 1, 1, 1, 1, 0, 0, 1))},
          $sformatf("mbist: BIST_RESULT %012h after the APB run", result));
    tap_bist_result(result);
    check(result === {FIRST_EGRESS_FAULTS, FIRST_BANK_FAULTS, 9'(status_value(0, 1, 1, 1, 1, 0, 0, 1))},
          $sformatf("mbist: BIST_RESULT %012h when read a second time after the APB run", result));

    sram_fault_pkg::march_arm();
    mark = cycle;
    apb_write(ADDRESS_BIST_CONTROL, 32'h1);
    bist_run(mark, ~FIRST_BANK_FAULTS, ~FIRST_EGRESS_FAULTS, "mbist APB second");
    check_core_registers(status_value(0, 1, 1, 1, 1, 0, 0, 1), ~FIRST_BANK_FAULTS, ~FIRST_EGRESS_FAULTS, 32'h0, "mbist: after the second run");
    apb_fails_seen(apb_seen);
    tap_bist_result(result);
    tap_seen |= result[44:9];
    check(result === {~FIRST_EGRESS_FAULTS, ~FIRST_BANK_FAULTS, 9'(status_value(0, 1, 1, 1, 1, 0, 0, 1))},
          $sformatf("mbist: BIST_RESULT %012h after the second APB run", result));

    // Each fail bit must have been read as set through both paths
    $display("NOTE mbist: fail bits seen set through APB %0d of 36, through the TAP %0d of 36", $countones(apb_seen), $countones(tap_seen));
    check(apb_seen === '1, $sformatf("mbist: fail bits %09h never read as set through APB", ~apb_seen));
    check(tap_seen === '1, $sformatf("mbist: fail bits %09h never read as set through the TAP", ~tap_seen));

    // The third run, with a bisnp_credit[5] pulse in the initialization after
    // it. BIST_STATUS answers with an error then, so the end of the run is
    // seen in IRQ_STATUS bist_done.
    apb_write(ADDRESS_IRQ_STATUS, 32'h2);
    sram_fault_pkg::march_arm();
    mark = cycle;
    apb_write(ADDRESS_BIST_CONTROL, 32'h1);
    fork
      bist_run(mark, 32'h0, 4'h0, "mbist APB third");
      begin
        wait (bist_running);
        irq_status = '0;
        while (irq_status[1] !== 1'b1 && bist_running)
          apb_read(ADDRESS_IRQ_STATUS, irq_status);
        bist_init_credits = 16'h0020;
      end
    join
    check(bist_init_credits == '0, "mbist: no bisnp_credit pulse given between the end of the run and req_in_ready");
    bist_init_credits = '0;
    $display("NOTE mbist: bisnp_credit[5] pulsed %0d cycles after req_in_ready fell, %0d before it rose",
             bist_credit_cycle - ready_fall_cycle, ready_fall_cycle + bist_length - bist_credit_cycle);
    check_core_registers(status_value(0, 1, 0, 1, 1, 0, 0, 1), 32'h0, 4'h0, 32'h0, "mbist: after the third run");
    tap_bist_result(result);
    check(result === {4'h0, 32'h0, 9'(status_value(0, 1, 0, 1, 1, 0, 0, 1))},
          $sformatf("mbist: BIST_RESULT %012h after the passing run", result));

    // Nine BISnpInvs to host 5 on eight credits
    ignored_credit_check(lines, 5, 6, "mbist", "a pulse during the initialization after the run");

    // Traffic after the run, then a start that must be refused
    for (int index = 0; index < 12; index++) begin
      send(RD_OWN, lines[index], index);
      send(RD_SHARED, lines[index], index + 1);
    end
    drain(4000, "mbist traffic after run");
    mark = ready_fall_cycle;
    apb_write(ADDRESS_BIST_CONTROL, 32'h1);
    tap_start();
    wait_cycles(400);
    check(ready_fall_cycle == mark, "mbist: a refused start lowered req_in_ready");
    u_apb.expect_read(ADDRESS_BIST_STATUS, 32'h1ff, status_value(0, 1, 0, 1, 0, 1, 1, 1), "mbist: status after refused starts");
    send(RD_CUR, lines[0], 3);
    drain(2000, "mbist traffic after refusal");

    // rst_n clears the result; a TAP start runs through trst_n; APB is refused meanwhile
    core_reset(20);
    expected_strays = 0;
    u_apb.expect_read(ADDRESS_BIST_STATUS, 32'h1ff, status_value(0, 0, 0, 0, 1, 0, 0, 1), "mbist: status after rst_n");
    u_apb.expect_read(ADDRESS_BIST_FAIL_BANKS, 32'hffff_ffff, 32'h0, "mbist: BIST_FAIL_BANKS after rst_n");
    tap_launch_cycle = -1;
    sram_fault_pkg::march_arm();
    mark = cycle;
    tap_start();
    fork
      bist_run(mark, 32'h0, 4'h0, "mbist TAP");
      begin
        wait_cycles(400);
        apb_write(ADDRESS_BIST_CONTROL, 32'h1);
        u_apb.expect_read(ADDRESS_BIST_STATUS, 32'h1ff, status_value(1, 0, 0, 2, 1, 1, 0, 1), "mbist: status during the TAP run");
        @(negedge tck);
        trst_n = 1'b0;
        @(negedge tck);
        trst_n = 1'b1;
      end
    join
    check(tap_launch_cycle >= 0, "mbist: no launch of the TAP start seen");
    tap_start_latency = int'(start_cycle() - tap_launch_cycle);
    $display("NOTE mbist: starts accepted %0d cycles after the APB launch, %0d after the TAP launch", apb_start_latency, tap_start_latency);
    u_apb.expect_read(ADDRESS_BIST_STATUS, 32'h1ff, status_value(0, 1, 0, 2, 1, 1, 0, 1), "mbist: status after the TAP run");
    tap_bist_result(result);
    check(result === {4'h0, 32'h0, 9'(status_value(0, 1, 0, 2, 1, 1, 0, 1))}, $sformatf("mbist: BIST_RESULT %012h after the TAP run", result));

    // APB and TAP starts together: APB owns the run
    core_reset(20);
    begin
      logic [3:0]  ir_captured;
      logic [63:0] captured;
      u_tap.shift_ir(IR_BIST_START, ir_captured);

      // Shift a 1 and wait in Pause-DR; Update-DR follows the APB start
      u_tap.walk(5, 64'b01001, 64'b01000, captured);
      sram_fault_pkg::march_arm();
      mark = cycle;
      fork
        u_apb.write(ADDRESS_BIST_CONTROL, 32'h1, slave_error);
        begin
          @(posedge apb_penable);
          u_tap.walk(3, 64'b011, 64'b000, captured);
        end
      join
    end
    bist_run(mark, 32'h0, 4'h0, "mbist APB with TAP");
    u_apb.expect_read(ADDRESS_BIST_STATUS, 32'h1ff, status_value(0, 1, 0, 1, 1, 0, 1, 1), "mbist: status after simultaneous starts");

    // Traffic after the run sees initialized ways
    for (int index = 0; index < 12; index++) begin
      send(RD_SHARED, lines[index], index);
      send(RD_OWN, lines[index], 15 - index);
    end
    drain(4000, "mbist traffic at the end");
    u_apb.expect_read(ADDRESS_BIST_STATUS, 32'h1ff, status_value(0, 1, 0, 1, 0, 0, 1, 1), "mbist: status at the end");
    check_counters("mbist");

    // Starts around a transfer on req_in, from each requester
    for (int delay = -1; delay <= 1; delay++) begin
      held_request_case(1'b0, delay, delay + 1);
      held_request_case(1'b1, delay, 3 - delay);
    end
    check_counters("mbist held requests");
    $display("NOTE mbist: March C- checked at every SRAM model in %0d runs", march_checks);
  endtask

  // ---------------------------------------------------------------------------
  // tap: IDCODE, BYPASS, IR capture, BIST_RESULT
  // ---------------------------------------------------------------------------

  task automatic test_tap();
    logic [63:0] captured;
    logic [3:0]  ir_captured;
    logic [63:0] pattern;
    logic [3:0]  bypass_codes [6];
    logic [31:0] status;
    bypass_codes = '{IR_EXTEST, IR_SAMPLE, IR_BYPASS, 4'b0101, 4'b1110, 4'b0011};
    pattern      = 64'hd3a5_96c3_5a0f_e117;

    // IDCODE straight after Test-Logic-Reset, 32 bits long
    u_tap.shift_dr_from_reset(40, captured);
    check(captured[31:0] === IDCODE_VALUE, $sformatf("tap: IDCODE after reset reads %08h", captured[31:0]));
    u_tap.shift_dr(40, pattern, captured);
    check(captured[31:0] === IDCODE_VALUE, $sformatf("tap: IDCODE after a shift reads %08h", captured[31:0]));
    check(captured[39:32] === pattern[7:0], $sformatf("tap: IDCODE register is not 32 bits long (%02h after it)", captured[39:32]));

    // Every bypass instruction: capture 0001, one-bit register
    foreach (bypass_codes[index]) begin
      u_tap.shift_ir(bypass_codes[index], ir_captured);
      check(ir_captured === 4'b0001, $sformatf("tap: IR captured %04b", ir_captured));
      u_tap.shift_dr(16, pattern >> index, captured);
      check(captured[0] === 1'b0, $sformatf("tap: bypass register of IR %04b captured 1", bypass_codes[index]));
      check(captured[15:1] === 15'(pattern >> index), $sformatf("tap: IR %04b is not a one-bit bypass (%04h)", bypass_codes[index], captured[15:0]));
    end

    // IDCODE by instruction, then Test-Logic-Reset by TMS restores it
    u_tap.shift_ir(IR_IDCODE, ir_captured);
    u_tap.shift_dr(32, 64'h0, captured);
    check(captured[31:0] === IDCODE_VALUE, $sformatf("tap: IDCODE instruction reads %08h", captured[31:0]));
    u_tap.shift_ir(IR_BYPASS, ir_captured);
    u_tap.reset_by_tms();
    u_tap.shift_dr(32, 64'h0, captured);
    check(captured[31:0] === IDCODE_VALUE, $sformatf("tap: IDCODE after a TMS reset reads %08h", captured[31:0]));

    // BIST_RESULT matches the APB view; 45 bits long
    apb_read(ADDRESS_BIST_STATUS, status);
    u_tap.shift_ir(IR_BIST_RESULT, ir_captured);
    u_tap.shift_dr(53, pattern, captured);
    check(captured[44:0] === {4'h0, 32'h0, status[8:0]}, $sformatf("tap: BIST_RESULT %012h, APB status %03h", captured[44:0], status[8:0]));
    check(captured[52:45] === pattern[7:0], "tap: BIST_RESULT register is not 45 bits long");
    check(status[8:0] === status_value(0, 0, 0, 0, 1, 0, 0, 1), $sformatf("tap: BIST_STATUS %03h after reset", status[8:0]));

    // BIST_START shifted with 0 starts nothing; its register is one bit
    u_tap.shift_ir(IR_BIST_START, ir_captured);
    u_tap.shift_dr(9, 64'h0f0, captured);
    check(captured[8:1] === 8'hf0, $sformatf("tap: BIST_START register is not one bit long (%03h)", captured[8:0]));
    wait_cycles(200);
    u_apb.expect_read(ADDRESS_BIST_STATUS, 32'h1ff, status_value(0, 0, 0, 0, 1, 0, 0, 1), "tap: BIST_START with 0");
    check(ready_fall_cycle < 0, "tap: req_in_ready fell after BIST_START with 0");
    u_tap.reset_by_tms();
    check_counters("tap");
  endtask

  // ---------------------------------------------------------------------------
  // latency: req_in to BISnp at the ports, less the top's fixed stages
  // ---------------------------------------------------------------------------

  task automatic measure_snoop(input request_class_e request_class, input line_t line, input int host, output int total);
    longint accepted;
    longint seen;
    int     previous;
    previous = bisnp_total;
    send(request_class, line, host);
    wait_accepted(100);
    accepted = last_accept_cycle;
    while (bisnp_total == previous && cycle - accepted < 200)
      @(posedge clk);
    check(bisnp_total != previous, $sformatf("latency: no BISnp for %s", class_name(request_class)));
    seen = cycle;
    for (int port = 0; port < HOSTS; port++)
      if (last_snoop_cycle[port] > accepted && last_snoop_cycle[port] < seen)
        seen = last_snoop_cycle[port];
    total = int'(seen - accepted - 1);
    drain(2000, "latency");
  endtask

  task automatic test_latency();
    int total;
    int worst;
    worst = 0;
    for (int bank = 0; bank < 4; bank++) begin
      line_t line;
      line = any_line(bank, 20 + bank, 4000 + bank);
      send(RD_SHARED, line, 1);
      send(RD_SHARED, line, 2);
      drain(2000, "latency setup");
      wait_cycles(bank);
      measure_snoop(RD_OWN, line, 3, total);
      worst = total > worst ? total : worst;
      measure_snoop(RD_CUR, line, 5, total);
      worst = total > worst ? total : worst;
      measure_snoop(RD_SHARED, line, 4, total);
      worst = total > worst ? total : worst;
    end
    $display("FIGURE latency_top_cycles %0d", worst);
    $display("FIGURE latency_bank_cycles %0d", worst - LATENCY_IN_OFFSET - LATENCY_OUT_OFFSET);
    check(worst - LATENCY_IN_OFFSET - LATENCY_OUT_OFFSET <= BANK_LATENCY_LIMIT,
          $sformatf("latency: %0d cycles from the partition input register to snp_valid, limit %0d", worst - LATENCY_IN_OFFSET - LATENCY_OUT_OFFSET, BANK_LATENCY_LIMIT));
    check_counters("latency");
  endtask

  // ---------------------------------------------------------------------------
  // workload: throughput, bank saturation and peak windows
  // ---------------------------------------------------------------------------

  task automatic test_workload();
    int     previous;
    longint start_cycle;
    int     rate;
    int     sets_per_bank;
    int     snoops_before;
    int     peak_cycles;

    // Throughput: one request per cycle over four banks, no back-invalidation
    for (int index = 0; index < 1200; index++)
      send(RD_SHARED, any_line(index % 4, (index / 4) % 256, 5000 + index / 1024), index % 16);
    wait_cycles(100);
    previous      = accepted_count;
    start_cycle = cycle;
    wait_cycles(1000);
    rate = accepted_count - previous;
    $display("FIGURE req_per_kcycle %0d", rate);
    check(rate >= 950, $sformatf("workload: %0d requests per 1000 cycles, at least 950 required", rate));
    drain(4000, "workload throughput");

    // Bank 0 alone: one lookup every second cycle
    for (int index = 0; index < 1200; index++)
      send(RD_CUR, any_line(0, index % 256, 6000), 1);
    wait_cycles(100);
    previous = accepted_count;
    $display("FIGURE bank_peak_start_ns %0d", longint'($realtime));
    wait_cycles(1000);
    $display("FIGURE bank_peak_end_ns %0d", longint'($realtime));
    rate = accepted_count - previous;
    $display("FIGURE bank0_req_per_kcycle %0d", rate);
    check(rate >= 450, $sformatf("workload: bank 0 took %0d requests per 1000 cycles, one lookup every second cycle gives 500", rate));
    drain(4000, "workload bank saturation");

    // Peak: sets full of 16-sharer lines, then a miss into each evicts one
    sets_per_bank = 12;
    for (int port = 0; port < HOSTS; port++) begin
      delay_low[port]  = 0;
      delay_high[port] = 0;
    end
    for (int index = 0; index < 8 * HOSTS * sets_per_bank * 4; index++)
      send(RD_SHARED, any_line(index % 4, 128 + (index / 4) % sets_per_bank, 7000 + index / (4 * sets_per_bank * HOSTS)), (index / (4 * sets_per_bank)) % HOSTS);
    drain(40000, "workload peak build");
    snoops_before = bisnp_total;
    start_cycle   = cycle;
    $display("FIGURE peak_start_ns %0d", longint'($realtime));
    for (int index = 0; index < sets_per_bank * 4; index++)
      send(RD_SHARED, any_line(index % 4, 128 + index / 4, 7100), 0);
    for (int index = 0; index < 3 * (HOSTS - 1) * sets_per_bank * 4; index++)
      send(RD_SHARED, any_line(index % 4, 128 + (index / 4) % sets_per_bank, 7100 + index / (4 * sets_per_bank * (HOSTS - 1))),
           1 + (index / (4 * sets_per_bank)) % (HOSTS - 1));
    while (bisnp_total - snoops_before < sets_per_bank * 4 * 16 && cycle - start_cycle < 4000)
      @(posedge clk);
    peak_cycles = int'(cycle - start_cycle);
    check(request_queue.size() != 0, "workload: the request port ran dry inside the peak window");
    $display("FIGURE peak_end_ns %0d", longint'($realtime));
    $display("FIGURE peak_bisnp_per_kcycle %0d", (bisnp_total - snoops_before) * 1000 / (peak_cycles > 0 ? peak_cycles : 1));
    drain(20000, "workload peak");
    check(bisnp_total - snoops_before >= sets_per_bank * 4 * 16,
          $sformatf("workload: %0d BISnps after the peak window opened, at least %0d victims of 16 sharers expected", bisnp_total - snoops_before, sets_per_bank * 4));
    check_counters("workload");
    check_idle("workload");
  endtask

  // ---------------------------------------------------------------------------
  // Sequencer
  // ---------------------------------------------------------------------------

  initial begin
    int seed;
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    run_seed = seed;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "flows";
    random_seed(seed);
    slice_id = 2'(seed + 2);

    // Resets from time zero; pclk and TAP come out first
    #0.5;
    wait_pclk(4);
    @(negedge pclk);
    prst_n = 1'b1;
    @(negedge tck);
    trst_n = 1'b1;
    wait_cycles(8);
    core_reset_request = 1'b0;
    wait_run(INIT_CYCLES + 200, "first reset");
    wait_core_ready("first reset");
    u_apb.expect_read(ADDRESS_IRQ_STATUS, 32'hffff_ffff, 32'h0, "IRQ_STATUS after reset");

    test_started = 1'b1;
    while (!test_finished)
      @(posedge clk);

    occupancy_close("end of run");
    $display("NOTE initialization took %0d cycles after rst_n", init_length);
    $display("NOTE idle port judged in %0d cycles: %0d rises in the seventh cycle, %0d within %0d cycles, the latest %0d cycles after the last event, %0d waits for a victim's BISnp; BIST_STATUS idle judged in %0d reads",
             idle_cycles_judged, idle_rises_exact, idle_rises_bounded, IDLE_DELAY, idle_rise_worst, victim_waits, status_reads_judged);
    $display("FIGURE cycles %0d", cycle);
    $display("NOTE %s: %0d requests accepted, %0d released, %0d BISnps, %0d BIRsps, %0d stray BIRsps sent",
             test_name, accepted_count, released_count, bisnp_total, birsp_total, strays_sent);
    if (error_count == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors in test %s", error_count, test_name);
    $finish;
  end

  // Coverage of a run that the error limit stopped
  final
    cover_report(test_name);

  // One process per test keeps each one's code apart
  task automatic wait_start();
    while (!test_started)
      @(posedge clk);
  endtask

  initial begin
    wait_start();
    if (test_name == "flows") begin
      test_runs++;
      test_flows();
      test_finished = 1'b1;
    end
  end

  initial begin
    wait_start();
    if (test_name == "random") begin
      test_runs++;
      test_random(run_seed);
      test_finished = 1'b1;
    end
  end

  initial begin
    wait_start();
    if (test_name == "collisions") begin
      test_runs++;
      test_collisions();
      test_finished = 1'b1;
    end
  end

  initial begin
    wait_start();
    if (test_name == "backpressure") begin
      test_runs++;
      test_backpressure();
      test_finished = 1'b1;
    end
  end

  initial begin
    wait_start();
    if (test_name == "stray") begin
      test_runs++;
      test_stray();
      test_finished = 1'b1;
    end
  end

  initial begin
    wait_start();
    if (test_name == "resets") begin
      test_runs++;
      test_resets();
      test_finished = 1'b1;
    end
  end

  initial begin
    wait_start();
    if (test_name == "ecc") begin
      test_runs++;
      test_ecc();
      test_finished = 1'b1;
    end
  end

  initial begin
    wait_start();
    if (test_name == "mbist") begin
      test_runs++;
      test_mbist();
      test_finished = 1'b1;
    end
  end

  initial begin
    wait_start();
    if (test_name == "tap") begin
      test_runs++;
      test_tap();
      test_finished = 1'b1;
    end
  end

  initial begin
    wait_start();
    if (test_name == "latency") begin
      test_runs++;
      test_latency();
      test_finished = 1'b1;
    end
  end

  initial begin
    wait_start();
    if (test_name == "workload") begin
      test_runs++;
      test_workload();
      test_finished = 1'b1;
    end
  end

  initial begin
    wait_start();
    wait_cycles(2);
    if (test_runs == 0) begin
      fail($sformatf("unknown test %s", test_name));
      test_finished = 1'b1;
    end
  end

  // Watchdog at about seven times the longest run, so that a hang ends soon
  initial begin
    #250_000;
    fail("watchdog: the run did not end within 250 us of simulated time");
    $display("BENCH FAIL: watchdog");
    $finish;
  end

endmodule
