// -----------------------------------------------------------------------------
// sf_reset_sync.sv : reset synchronizer, asynchronous assertion
// -----------------------------------------------------------------------------

// These two flops are the only asynchronous-reset flops outside the TAP; in
// shift mode test_mode forces the output high so that scan shifting runs.
module sf_reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic rst_n_sync
);

  logic stage1;
  logic stage2;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage1 <= 1'b0;
      stage2 <= 1'b0;
    end else begin
      stage1 <= 1'b1;
      stage2 <= stage1;
    end
  end

  assign rst_n_sync = stage2 | test_mode;

endmodule
