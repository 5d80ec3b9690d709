// -----------------------------------------------------------------------------
// sf_bisnp_output.sv : BISnp output and credit input registers of one port
// -----------------------------------------------------------------------------

// A credit pulse during reset or initialization is not registered. No
// BISnp is outstanding then, so no credit is owed.
module sf_bisnp_output
  import sf_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  accept,

  input  logic                  load,
  input  logic [BISNP_BITS-1:0] read_data,
  output logic                  bisnp_valid,
  output logic [BISNP_BITS-1:0] bisnp_data,

  input  logic                  bisnp_credit,
  output logic                  credit_return
);

  // Message
  always_ff @(posedge clk) begin
    if (!rst_n)
      bisnp_valid <= 1'b0;
    else
      bisnp_valid <= load;
  end

  always_ff @(posedge clk) begin
    if (load)
      bisnp_data <= read_data;
  end

  // Credit
  always_ff @(posedge clk) begin
    if (!rst_n)
      credit_return <= 1'b0;
    else
      credit_return <= bisnp_credit && accept;
  end

endmodule
