// -----------------------------------------------------------------------------
// sf_ctrl_mutant_miter.sv : sf_ctrl against a mutant copy, formal miter
// -----------------------------------------------------------------------------

// Both copies take the same inputs. For the first RESET_STEPS steps of the
// formal tool every reset is low and every clock toggles in each step, then
// all inputs are free and every output must agree. The copy of the RTL with
// the mutant has its modules renamed with the suffix _mutant.
module sf_ctrl_mutant_miter #(
  parameter int CLK_EDGES   = 3,
  parameter int RESET_STEPS = 12
) (
  (* gclk *) input logic global_clock,

  input  logic        clk,
  input  logic        rst_n_sync,
  input  logic        pclk,
  input  logic        prst_n,
  input  logic        tck,
  input  logic        trst_n,
  input  logic        tms,
  input  logic        tdi,

  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [11:0] apb_paddr,
  input  logic [31:0] apb_pwdata,

  input  logic        core_ready,
  input  logic        request_accepted,
  input  logic        idle,
  input  logic [3:0]  bank_ce,
  input  logic [3:0]  bank_ded,
  input  logic [11:0] bank_ded_way,
  input  logic [31:0] bank_ded_set,
  input  logic [19:0] bank_stray,
  input  logic [31:0] bank_bist_fail,
  input  logic [3:0]  egress_bist_fail
);

  localparam int OUTPUT_BITS = 49;

  logic [OUTPUT_BITS-1:0] golden;
  logic [OUTPUT_BITS-1:0] mutant;
  logic [4:0]             steps = '0;

  // ---------------------------------------------------------------------------
  // Copies
  // ---------------------------------------------------------------------------

  sf_ctrl_clk_in_reset #(
    .CLK_EDGES (CLK_EDGES)
  ) u_golden (
    .clk              (clk),
    .rst_n_sync       (rst_n_sync),
    .pclk             (pclk),
    .prst_n           (prst_n),
    .tck              (tck),
    .trst_n           (trst_n),
    .tms              (tms),
    .tdi              (tdi),
    .tdo              (golden[0]),
    .test_mode        (1'b0),
    .apb_psel         (apb_psel),
    .apb_penable      (apb_penable),
    .apb_pwrite       (apb_pwrite),
    .apb_paddr        (apb_paddr),
    .apb_pwdata       (apb_pwdata),
    .apb_prdata       (golden[32:1]),
    .apb_pready       (golden[33]),
    .apb_pslverr      (golden[34]),
    .irq              (golden[35]),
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
    .bist_mode        (golden[36]),
    .bist_clear       (golden[37]),
    .bist_write       (golden[38]),
    .bist_read        (golden[39]),
    .bist_addr        (golden[47:40]),
    .bist_data        (golden[48])
  );

  sf_ctrl_clk_in_reset_mutant #(
    .CLK_EDGES (CLK_EDGES)
  ) u_mutant (
    .clk              (clk),
    .rst_n_sync       (rst_n_sync),
    .pclk             (pclk),
    .prst_n           (prst_n),
    .tck              (tck),
    .trst_n           (trst_n),
    .tms              (tms),
    .tdi              (tdi),
    .tdo              (mutant[0]),
    .test_mode        (1'b0),
    .apb_psel         (apb_psel),
    .apb_penable      (apb_penable),
    .apb_pwrite       (apb_pwrite),
    .apb_paddr        (apb_paddr),
    .apb_pwdata       (apb_pwdata),
    .apb_prdata       (mutant[32:1]),
    .apb_pready       (mutant[33]),
    .apb_pslverr      (mutant[34]),
    .irq              (mutant[35]),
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
    .bist_mode        (mutant[36]),
    .bist_clear       (mutant[37]),
    .bist_write       (mutant[38]),
    .bist_read        (mutant[39]),
    .bist_addr        (mutant[47:40]),
    .bist_data        (mutant[48])
  );

  // ---------------------------------------------------------------------------
  // Reset, then outputs compared
  // ---------------------------------------------------------------------------

  always @(posedge global_clock)
    if (steps != 5'd31)
      steps <= steps + 5'd1;

  always @* begin
    if (steps < 5'(RESET_STEPS)) begin
      assume (!prst_n && !rst_n_sync && !trst_n);
      assume (clk == steps[0] && pclk == steps[0] && tck == steps[0]);
    end else begin
      assert (golden == mutant);
    end
  end

endmodule
