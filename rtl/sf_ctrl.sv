// -----------------------------------------------------------------------------
// sf_ctrl.sv : APB registers, MBIST controller and TAP
// -----------------------------------------------------------------------------

module sf_ctrl #(
  parameter int TRACKER_DEPTH = sf_pkg::TRACKER_DEPTH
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

  localparam int RESULT_BITS = 45;

  // Resets
  logic                   core_rst_n;
  logic                   prst_n_sync;
  logic                   apb_rst_n;

  // clk status
  logic                   core_ready_registered;
  logic                   idle_registered;
  logic [31:0]            bank_fail_registered;
  logic [3:0]             egress_fail_registered;
  logic                   access_ready;
  logic                   core_ready_flag;
  logic                   ce_event;
  logic                   ded_event;

  // MBIST
  logic                   apb_start;
  logic                   tap_start;
  logic                   busy;
  logic                   done;
  logic                   fail;
  logic [1:0]             owner;
  logic                   fresh;
  logic                   apb_refused;
  logic                   tap_refused;
  logic                   done_event;
  logic [7:0]             bist_status;
  logic [RESULT_BITS-1:0] bist_result;

  // APB handshake
  logic                   core_request;
  logic                   core_write;
  logic [2:0]             core_index;
  logic                   core_write_data;
  logic                   core_acknowledge;
  logic [31:0]            core_read_data;
  logic                   core_error;

  // Interrupt events in pclk
  logic                   ded_event_apb;
  logic                   done_event_apb;
  logic                   ce_event_apb;

  // TAP crossings
  logic                   link_reset_n;
  logic                   start_request;
  logic                   start_acknowledge;
  logic                   result_phase;
  logic [RESULT_BITS-1:0] result_shadow;
  logic                   result_taken;

  // ---------------------------------------------------------------------------
  // Resets
  // ---------------------------------------------------------------------------

  // The register block and MBIST take rst_n from a register. The synchronized
  // rst_n asserts at any time, and through logic it could reset part of a
  // register in the cycle before pclk or the TAP takes its value. Registered,
  // it changes only at clk edges, where the refusal of an access sees it too.
  always_ff @(posedge clk) begin
    core_rst_n <= rst_n_sync;
  end

  sf_reset_sync u_prst_sync (
    .clk        (pclk),
    .rst_n      (prst_n),
    .test_mode  (test_mode),
    .rst_n_sync (prst_n_sync)
  );

  // Crossing (reset): pclk reset into clk, the reset of every clk-side end of
  // a pclk crossing. It has no reset of its own, because it is that reset.
  sf_sync u_apb_reset_sync (
    .clk      (clk),
    .rst_n    (1'b1),
    .data_in  (prst_n_sync),
    .data_out (apb_rst_n)
  );

  // ---------------------------------------------------------------------------
  // pclk registers
  // ---------------------------------------------------------------------------

  sf_apb_registers #(
    .TRACKER_DEPTH (TRACKER_DEPTH)
  ) u_apb_registers (
    .pclk             (pclk),
    .rst_n            (prst_n_sync),
    .apb_psel         (apb_psel),
    .apb_penable      (apb_penable),
    .apb_pwrite       (apb_pwrite),
    .apb_paddr        (apb_paddr),
    .apb_pwdata       (apb_pwdata),
    .apb_prdata       (apb_prdata),
    .apb_pready       (apb_pready),
    .apb_pslverr      (apb_pslverr),
    .irq              (irq),
    .access_ready     (access_ready),
    .core_ready       (core_ready_flag),
    .core_request     (core_request),
    .core_write       (core_write),
    .core_index       (core_index),
    .core_write_data  (core_write_data),
    .core_acknowledge (core_acknowledge),
    .core_read_data   (core_read_data),
    .core_error       (core_error),
    .ded_event        (ded_event_apb),
    .done_event       (done_event_apb),
    .ce_event         (ce_event_apb)
  );

  // ---------------------------------------------------------------------------
  // clk registers
  // ---------------------------------------------------------------------------

  sf_core_registers u_core_registers (
    .clk                    (clk),
    .rst_n                  (core_rst_n),
    .apb_rst_n              (apb_rst_n),
    .core_ready             (core_ready),
    .idle                   (idle),
    .bank_ce                (bank_ce),
    .bank_ded               (bank_ded),
    .bank_ded_way           (bank_ded_way),
    .bank_ded_set           (bank_ded_set),
    .bank_stray             (bank_stray),
    .bank_bist_fail         (bank_bist_fail),
    .egress_bist_fail       (egress_bist_fail),
    .core_ready_registered  (core_ready_registered),
    .idle_registered        (idle_registered),
    .bank_fail_registered   (bank_fail_registered),
    .egress_fail_registered (egress_fail_registered),
    .bist_status            (bist_status),
    .busy                   (busy),
    .apb_start              (apb_start),
    .access_ready           (access_ready),
    .core_ready_flag        (core_ready_flag),
    .ce_event               (ce_event),
    .ded_event              (ded_event),
    .core_request           (core_request),
    .core_write             (core_write),
    .core_index             (core_index),
    .core_write_data        (core_write_data),
    .core_acknowledge       (core_acknowledge),
    .core_read_data         (core_read_data),
    .core_error             (core_error)
  );

  // ---------------------------------------------------------------------------
  // MBIST
  // ---------------------------------------------------------------------------

  sf_mbist u_mbist (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .apb_start        (apb_start),
    .tap_start        (tap_start),
    .request_accepted (request_accepted),
    .core_ready       (core_ready_registered),
    .bank_fail        (bank_fail_registered),
    .egress_fail      (egress_fail_registered),
    .busy             (busy),
    .done             (done),
    .fail             (fail),
    .owner            (owner),
    .fresh            (fresh),
    .apb_refused      (apb_refused),
    .tap_refused      (tap_refused),
    .done_event       (done_event),
    .bist_mode        (bist_mode),
    .bist_clear       (bist_clear),
    .bist_write       (bist_write),
    .bist_read        (bist_read),
    .bist_addr        (bist_addr),
    .bist_data        (bist_data)
  );

  assign bist_status = {tap_refused, apb_refused, fresh, owner, fail, done, busy};
  assign bist_result = {egress_fail_registered, bank_fail_registered, idle_registered, bist_status};

  // ---------------------------------------------------------------------------
  // Interrupt events
  // ---------------------------------------------------------------------------

  sf_event_sync u_ded_event_sync (
    .source_clk        (clk),
    .source_rst_n      (apb_rst_n),
    .source_event      (ded_event),
    .destination_clk   (pclk),
    .destination_rst_n (prst_n_sync),
    .destination_event (ded_event_apb)
  );

  sf_event_sync u_done_event_sync (
    .source_clk        (clk),
    .source_rst_n      (apb_rst_n),
    .source_event      (done_event),
    .destination_clk   (pclk),
    .destination_rst_n (prst_n_sync),
    .destination_event (done_event_apb)
  );

  sf_event_sync u_ce_event_sync (
    .source_clk        (clk),
    .source_rst_n      (apb_rst_n),
    .source_event      (ce_event),
    .destination_clk   (pclk),
    .destination_rst_n (prst_n_sync),
    .destination_event (ce_event_apb)
  );

  // ---------------------------------------------------------------------------
  // TAP
  // ---------------------------------------------------------------------------

  sf_tap #(
    .RESULT_BITS (RESULT_BITS)
  ) u_tap (
    .tck               (tck),
    .trst_n            (trst_n),
    .tms               (tms),
    .tdi               (tdi),
    .tdo               (tdo),
    .link_reset_n      (link_reset_n),
    .start_request     (start_request),
    .start_acknowledge (start_acknowledge),
    .result_phase      (result_phase),
    .result_shadow     (result_shadow),
    .result_taken      (result_taken)
  );

  sf_tap_link #(
    .RESULT_BITS (RESULT_BITS)
  ) u_tap_link (
    .clk               (clk),
    .link_reset_n      (link_reset_n),
    .start_request     (start_request),
    .start_acknowledge (start_acknowledge),
    .tap_start         (tap_start),
    .result            (bist_result),
    .result_phase      (result_phase),
    .result_shadow     (result_shadow),
    .result_taken      (result_taken)
  );

endmodule
