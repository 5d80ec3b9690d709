// -----------------------------------------------------------------------------
// sf_slice_scan_flush.sv : scan shift through every chain of the slice
// -----------------------------------------------------------------------------

`timescale 1ns/1ps

module sf_slice_scan_flush;

  import sf_pkg::*;
  import sf_scan_flush_pkg::*;

  // ---------------------------------------------------------------------------
  // Ports of the slice
  // ---------------------------------------------------------------------------

  logic                        clk = 1'b0;
  logic                        pclk = 1'b0;
  logic                        tck = 1'b0;
  logic                        rst_n = 1'b1;
  logic                        prst_n = 1'b1;
  logic                        trst_n = 1'b0;
  logic                        test_mode = 1'b1;
  logic                        scan_en = 1'b1;
  logic [SCAN_CHAINS-1:0]      scan_in = '0;
  logic [SCAN_CHAINS-1:0]      scan_out;
  logic                        req_in_valid = 1'b0;
  logic                        req_in_ready;
  logic [REQ_BITS-1:0]         req_in_data = '0;
  logic                        req_out_valid;
  logic                        req_out_ready = 1'b0;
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
  // Shift
  // ---------------------------------------------------------------------------

  logic [SCAN_CHAINS-1:0] stimulus [CYCLES];
  int                     response;

  // The shift clock drives clk and pclk alike; the TAP stays in reset and
  // has no scan flops. Each 10 ns cycle takes new scan inputs, samples the
  // scan outputs, then gives the rising and the falling edge.
  initial begin
    $readmemb(STIMULUS, stimulus);
    response = $fopen(RESPONSE, "w");
    #10;
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      scan_in = stimulus[cycle];
      #2.5 $fdisplay(response, "%b", scan_out);
      #2.5 begin
        clk  = 1'b1;
        pclk = 1'b1;
      end
      #2.5 begin
        clk  = 1'b0;
        pclk = 1'b0;
      end
      #2.5;
    end
    $fclose(response);
    $finish;
  end

endmodule
