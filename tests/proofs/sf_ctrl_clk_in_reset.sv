// -----------------------------------------------------------------------------
// sf_ctrl_clk_in_reset.sv : sf_ctrl with its pclk reset held over clk edges
// -----------------------------------------------------------------------------

// The integration rule for prst_n (asserted with clk running) reaches a
// formal tool only as logic: prst_n is held low here until clk has risen
// CLK_EDGES times after its release, so with 3 every pclk reset that sf_ctrl
// sees also resets the clk end of the APB handshake. With 0 prst_n passes
// straight through.
module sf_ctrl_clk_in_reset #(
  parameter int TRACKER_DEPTH = sf_pkg::TRACKER_DEPTH,
  parameter int CLK_EDGES     = 3
) (
  input  logic        clk,
  input  logic        rst_n_sync,
  input  logic        pclk,
  input  logic        prst_n,
  input  logic        tck,
  input  logic        trst_n,
  input  logic        tms,
  input  logic        tdi,
  output logic        tdo,
  input  logic        test_mode,

  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [11:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,
  output logic        irq,

  input  logic        core_ready,
  input  logic        request_accepted,
  input  logic        idle,
  input  logic [3:0]  bank_ce,
  input  logic [3:0]  bank_ded,
  input  logic [11:0] bank_ded_way,
  input  logic [31:0] bank_ded_set,
  input  logic [19:0] bank_stray,
  input  logic [31:0] bank_bist_fail,
  input  logic [3:0]  egress_bist_fail,

  output logic        bist_mode,
  output logic        bist_clear,
  output logic        bist_write,
  output logic        bist_read,
  output logic [7:0]  bist_addr,
  output logic        bist_data
);

  logic [1:0] clk_edges;
  logic       prst_n_held;

  // ---------------------------------------------------------------------------
  // pclk reset held over clk edges
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk or negedge prst_n) begin
    if (!prst_n)
      clk_edges <= '0;
    else if (clk_edges != 2'd3)
      clk_edges <= clk_edges + 2'd1;
  end

  assign prst_n_held = prst_n && clk_edges >= 2'(CLK_EDGES);

  // ---------------------------------------------------------------------------
  // Control block
  // ---------------------------------------------------------------------------

  sf_ctrl #(
    .TRACKER_DEPTH (TRACKER_DEPTH)
  ) u_ctrl (
    .clk              (clk),
    .rst_n_sync       (rst_n_sync),
    .pclk             (pclk),
    .prst_n           (prst_n_held),
    .tck              (tck),
    .trst_n           (trst_n),
    .tms              (tms),
    .tdi              (tdi),
    .tdo              (tdo),
    .test_mode        (test_mode),
    .apb_psel         (apb_psel),
    .apb_penable      (apb_penable),
    .apb_pwrite       (apb_pwrite),
    .apb_paddr        (apb_paddr),
    .apb_pwdata       (apb_pwdata),
    .apb_prdata       (apb_prdata),
    .apb_pready       (apb_pready),
    .apb_pslverr      (apb_pslverr),
    .irq              (irq),
    .core_ready       (core_ready),
    .request_accepted (request_accepted),
    .idle             (idle),
    .bank_ce          (bank_ce),
    .bank_ded         (bank_ded),
    .bank_ded_way     (bank_ded_way),
    .bank_ded_set     (bank_ded_set),
    .bank_stray       (bank_stray),
    .bank_bist_fail   (bank_bist_fail),
    .egress_bist_fail (egress_bist_fail),
    .bist_mode        (bist_mode),
    .bist_clear       (bist_clear),
    .bist_write       (bist_write),
    .bist_read        (bist_read),
    .bist_addr        (bist_addr),
    .bist_data        (bist_data)
  );

endmodule
