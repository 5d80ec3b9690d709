// -----------------------------------------------------------------------------
// sf_bank_formal_cells.sv : way SRAM and clock gate for the bank miter
// -----------------------------------------------------------------------------

// The read data is left undriven, so the miter script makes it free
module fakeram_256x64 (
  input  logic        clk,
  input  logic        ce_in,
  input  logic        we_in,
  input  logic [7:0]  addr_in,
  input  logic [63:0] wd_in,
  output logic [63:0] rd_out
);
endmodule

// Unused once the payload flops take the enable (sf_bank_formal.sed)
module ICGx1_ASAP7_75t_L (
  input  logic CLK,
  input  logic ENA,
  input  logic SE,
  output logic GCLK
);

  assign GCLK = CLK & (ENA | SE);

endmodule
