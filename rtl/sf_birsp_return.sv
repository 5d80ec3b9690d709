// -----------------------------------------------------------------------------
// sf_birsp_return.sv : BIRsp input registers and credit of one port
// -----------------------------------------------------------------------------

// A BIRsp that arrives while the core is in reset or initializing is not
// registered, so it is neither delivered nor credited.
module sf_birsp_return
  import sf_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  accept,

  input  logic                  birsp_valid,
  input  logic [BITAG_BITS-1:0] birsp_tag,
  output logic                  birsp_credit,

  output logic [BANKS-1:0]      bank_valid,
  output logic [BITAG_BITS-1:0] tag
);

  logic       valid;
  logic [1:0] bank;

  // Edge registers
  always_ff @(posedge clk) begin
    if (!rst_n)
      valid <= 1'b0;
    else
      valid <= birsp_valid && accept;
  end

  always_ff @(posedge clk) begin
    if (birsp_valid)
      tag <= birsp_tag;
  end

  // Credit for every BIRsp taken, stray ones included
  always_ff @(posedge clk) begin
    if (!rst_n)
      birsp_credit <= 1'b0;
    else
      birsp_credit <= valid;
  end

  // Route by the tag's bank field
  assign bank = tag[BITAG_BANK_LSB +: 2];

  for (genvar index = 0; index < BANKS; index++) begin : g_bank
    assign bank_valid[index] = valid && bank == 2'(index);
  end

endmodule
