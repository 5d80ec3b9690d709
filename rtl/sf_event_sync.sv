// -----------------------------------------------------------------------------
// sf_event_sync.sv : event crossing with acknowledge handshake
// -----------------------------------------------------------------------------

// Events that arrive while a handshake is in flight are merged into the next
// one, so none is lost; the destination sees at least one pulse per burst.
// Both ends belong to the destination's reset: source_rst_n is that reset
// synchronized into the source clock, so a reset of the source domain alone
// sends no false event.
module sf_event_sync (
  input  logic source_clk,
  input  logic source_rst_n,
  input  logic source_event,
  input  logic destination_clk,
  input  logic destination_rst_n,
  output logic destination_event
);

  logic pending;
  logic request;
  logic acknowledge;
  logic acknowledge_synced;
  logic request_synced;
  logic raise;

  // ---------------------------------------------------------------------------
  // Source side
  // ---------------------------------------------------------------------------

  // Crossing (synchroniser): acknowledge back into the source clock
  sf_sync u_acknowledge_sync (
    .clk      (source_clk),
    .rst_n    (source_rst_n),
    .data_in  (acknowledge),
    .data_out (acknowledge_synced)
  );

  assign raise = !request && !acknowledge_synced && (pending || source_event);

  always_ff @(posedge source_clk) begin
    if (!source_rst_n) begin
      pending <= 1'b0;
      request <= 1'b0;
    end else begin
      if (raise)
        pending <= 1'b0;
      else if (source_event)
        pending <= 1'b1;

      if (raise)
        request <= 1'b1;
      else if (acknowledge_synced)
        request <= 1'b0;
    end
  end

  // ---------------------------------------------------------------------------
  // Destination side
  // ---------------------------------------------------------------------------

  // Crossing (synchroniser): request into the destination clock
  sf_sync u_request_sync (
    .clk      (destination_clk),
    .rst_n    (destination_rst_n),
    .data_in  (request),
    .data_out (request_synced)
  );

  always_ff @(posedge destination_clk) begin
    if (!destination_rst_n) begin
      acknowledge       <= 1'b0;
      destination_event <= 1'b0;
    end else begin
      acknowledge       <= request_synced;
      destination_event <= request_synced && !acknowledge;
    end
  end

endmodule
