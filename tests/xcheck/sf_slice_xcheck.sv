// -----------------------------------------------------------------------------
// sf_slice_xcheck.sv : four-state reset check of the slice
// -----------------------------------------------------------------------------

`timescale 1ns/1ps

module sf_slice_xcheck;

  import sf_pkg::*;

  localparam int RESET_NS      = 200;
  localparam int SETTLE_CYCLES = 100;
  localparam int LIMIT_CYCLES  = 2000;

  // ---------------------------------------------------------------------------
  // Ports of the slice
  // ---------------------------------------------------------------------------

  logic                        clk = 1'b0;
  logic                        pclk = 1'b0;
  logic                        tck = 1'b0;
  logic                        rst_n = 1'b0;
  logic                        prst_n = 1'b0;
  logic                        trst_n = 1'b0;
  logic                        test_mode = 1'b0;
  logic                        scan_en = 1'b0;
  logic [SCAN_CHAINS-1:0]      scan_in = '0;
  logic [SCAN_CHAINS-1:0]      scan_out;
  logic                        req_in_valid = 1'b0;
  logic                        req_in_ready;
  logic [REQ_BITS-1:0]         req_in_data = '0;
  logic                        req_out_valid;
  logic                        req_out_ready = 1'b1;
  logic [REQ_BITS-1:0]         req_out_data;
  logic [HOSTS-1:0]            bisnp_valid;
  logic [HOSTS*BISNP_BITS-1:0] bisnp_data;
  logic [HOSTS-1:0]            bisnp_credit = '0;
  logic [HOSTS-1:0]            birsp_valid = '0;
  logic [HOSTS*BIRSP_BITS-1:0] birsp_data = '0;
  logic [HOSTS-1:0]            birsp_credit;
  logic                        apb_psel = 1'b0;
  logic                        apb_penable = 1'b0;
  logic                        apb_pwrite = 1'b0;
  logic [11:0]                 apb_paddr = '0;
  logic [31:0]                 apb_pwdata = '0;
  logic [31:0]                 apb_prdata;
  logic                        apb_pready;
  logic                        apb_pslverr;
  logic                        irq;
  logic                        idle;
  logic                        tms = 1'b1;
  logic                        tdi = 1'b0;
  logic                        tdo;

  sf_slice dut (.*);

  // ---------------------------------------------------------------------------
  // Clocks
  // ---------------------------------------------------------------------------

  // 1.111 ns in picosecond steps
  always begin
    #0.555 clk = 1'b1;
    #0.556 clk = 1'b0;
  end

  always #5  pclk = ~pclk;
  always #20 tck  = ~tck;

  // ---------------------------------------------------------------------------
  // Sampling
  // ---------------------------------------------------------------------------

  event  sample;
  event  report;
  bit    window = 1'b0;
  int    cycle = 0;
  string phase = "reset";
  int    init_cycles = -1;

  // Outputs are sampled mid-cycle, away from the clk edge
  always @(negedge clk) begin
    if (window) begin
      cycle++;
      -> sample;
    end
  end

  sf_xcheck_watch u_watch ();

  // ---------------------------------------------------------------------------
  // APB read
  // ---------------------------------------------------------------------------

  task automatic apb_read(input logic [11:0] address);
    int waits;
    @(posedge pclk);
    apb_psel  <= 1'b1;
    apb_paddr <= address;
    @(posedge pclk);
    apb_penable <= 1'b1;
    waits = 0;
    do begin
      @(posedge pclk);
      waits++;
    end while (apb_pready !== 1'b1 && waits < 200);
    $display("APB read of 0x%03h at cycle %0d: pready %b pslverr %b after %0d pclk cycles",
             address, cycle, apb_pready, apb_pslverr, waits);
    apb_psel    <= 1'b0;
    apb_penable <= 1'b0;
  endtask

  // ---------------------------------------------------------------------------
  // Sequence
  // ---------------------------------------------------------------------------

  // All three resets go low together and rise together, off every clock
  // edge; the window starts at the release.
  initial begin
    #(RESET_NS + 0.3);
    rst_n  = 1'b1;
    prst_n = 1'b1;
    trst_n = 1'b1;
    window = 1'b1;
    phase  = "initialization";

    // A clk-domain register during initialization, then run to Idle
    apb_read(12'h020);
    @(negedge tck) tms = 1'b0;

    while (req_in_ready !== 1'b1 && cycle < LIMIT_CYCLES)
      @(posedge clk);
    if (req_in_ready === 1'b1) begin
      init_cycles = cycle;
      phase       = "ready";
      $display("Initialization: req_in_ready rose %0d clk cycles after the reset release", cycle);
    end

    // A clk-domain register through the handshake, once the ready flag has
    // crossed into pclk
    repeat (8) @(posedge pclk);
    apb_read(12'h020);
    repeat (SETTLE_CYCLES) @(posedge clk);

    -> report;
    #1;
    $finish;
  end

endmodule
