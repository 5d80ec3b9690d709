// -----------------------------------------------------------------------------
// sf_tap_link.sv : clk side of the TAP start and result crossings
// -----------------------------------------------------------------------------

// Both crossings belong to the TAP's reset (trst_n or Test-Logic-Reset), which
// arrives here as link_reset_n; a clk reset alone leaves them running.
module sf_tap_link #(
  parameter int RESULT_BITS = 45
) (
  input  logic                   clk,
  input  logic                   link_reset_n,

  input  logic                   start_request,
  output logic                   start_acknowledge,
  output logic                   tap_start,

  input  logic [RESULT_BITS-1:0] result,
  output logic                   result_phase,
  output logic [RESULT_BITS-1:0] result_shadow,
  input  logic                   result_taken
);

  logic link_reset_synced;
  logic start_request_synced;
  logic result_taken_synced;

  // ---------------------------------------------------------------------------
  // TAP reset
  // ---------------------------------------------------------------------------

  // Crossing (reset): TAP reset level into clk. Left without a reset of its
  // own, because it is the reset of everything below.
  sf_sync u_link_reset_sync (
    .clk      (clk),
    .rst_n    (1'b1),
    .data_in  (link_reset_n),
    .data_out (link_reset_synced)
  );

  // ---------------------------------------------------------------------------
  // Start request
  // ---------------------------------------------------------------------------

  // Crossing (synchroniser): four-phase request from tck; the acknowledge is
  // the request as seen here, and a rising edge is one start
  sf_sync u_start_request_sync (
    .clk      (clk),
    .rst_n    (link_reset_synced),
    .data_in  (start_request),
    .data_out (start_request_synced)
  );

  always_ff @(posedge clk) begin
    if (!link_reset_synced) begin
      start_acknowledge <= 1'b0;
      tap_start         <= 1'b0;
    end else begin
      start_acknowledge <= start_request_synced;
      tap_start         <= start_request_synced && !start_acknowledge;
    end
  end

  // ---------------------------------------------------------------------------
  // Result mailbox
  // ---------------------------------------------------------------------------

  // Crossing (synchroniser): the TAP's copy of the phase comes back
  sf_sync u_result_taken_sync (
    .clk      (clk),
    .rst_n    (link_reset_synced),
    .data_in  (result_taken),
    .data_out (result_taken_synced)
  );

  // Crossing (qualified): the shadow is reloaded only when the TAP has taken
  // the last phase, and then held until the TAP has copied the new one. The
  // copy in tck is therefore a few tck cycles old. The shadow has no reset
  // because it is always loaded before the phase first changes.
  always_ff @(posedge clk) begin
    if (!link_reset_synced)
      result_phase <= 1'b0;
    else if (result_phase == result_taken_synced)
      result_phase <= !result_phase;
  end

  always_ff @(posedge clk) begin
    if (link_reset_synced && result_phase == result_taken_synced)
      result_shadow <= result;
  end

endmodule
