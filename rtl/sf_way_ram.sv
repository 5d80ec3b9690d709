// -----------------------------------------------------------------------------
// sf_way_ram.sv : one directory way SRAM with BIST access
// -----------------------------------------------------------------------------

module sf_way_ram (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        enable,
  input  logic        write,
  input  logic [7:0]  address,
  input  logic [63:0] write_data,
  output logic [63:0] read_data,

  input  logic        bist_mode,
  input  logic        bist_clear,
  input  logic        bist_write,
  input  logic        bist_read,
  input  logic [7:0]  bist_addr,
  input  logic        bist_data,
  output logic        bist_fail
);

  logic        macro_enable;
  logic        macro_write;
  logic [7:0]  macro_address;
  logic [63:0] macro_data;

  // BIST multiplexer
  assign macro_enable  = bist_mode ? (bist_write | bist_read) : enable;
  assign macro_write   = bist_mode ? bist_write               : write;
  assign macro_address = bist_mode ? bist_addr                : address;
  assign macro_data    = bist_mode ? {64{bist_data}}          : write_data;

  fakeram_256x64 u_macro (
    .clk     (clk),
    .ce_in   (macro_enable),
    .we_in   (macro_write),
    .addr_in (macro_address),
    .wd_in   (macro_data),
    .rd_out  (read_data)
  );

  sf_bist_collar #(
    .WIDTH (64)
  ) u_collar (
    .clk        (clk),
    .rst_n      (rst_n),
    .bist_clear (bist_clear),
    .bist_read  (bist_mode & bist_read),
    .bist_data  (bist_data),
    .read_data  (read_data),
    .fail       (bist_fail)
  );

endmodule
