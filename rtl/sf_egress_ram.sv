// -----------------------------------------------------------------------------
// sf_egress_ram.sv : egress SRAM wrapper with BIST multiplexer
// -----------------------------------------------------------------------------

// MBIST covers addresses 0..127 of this 128-row SRAM; operations with
// bist_addr[7] set pass it by.
module sf_egress_ram
  import sf_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,

  input  logic                  write_enable,
  input  logic [6:0]            write_address,
  input  logic [BISNP_BITS-1:0] write_data,
  input  logic                  read_enable,
  input  logic [6:0]            read_address,
  output logic [BISNP_BITS-1:0] read_data,

  input  logic                  bist_mode,
  input  logic                  bist_clear,
  input  logic                  bist_write,
  input  logic                  bist_read,
  input  logic [7:0]            bist_addr,
  input  logic                  bist_data,
  output logic                  bist_fail
);

  logic                  bist_in_range;
  logic                  bist_read_here;
  logic                  macro_write;
  logic                  macro_read;
  logic [6:0]            macro_write_address;
  logic [6:0]            macro_read_address;
  logic [BISNP_BITS-1:0] macro_write_data;

  // ---------------------------------------------------------------------------
  // BIST multiplexer
  // ---------------------------------------------------------------------------

  assign bist_in_range  = !bist_addr[7];
  assign bist_read_here = bist_mode && bist_read && bist_in_range;

  assign macro_write         = bist_mode ? (bist_write && bist_in_range) : write_enable;
  assign macro_read          = bist_mode ? bist_read_here : read_enable;
  assign macro_write_address = bist_mode ? bist_addr[6:0] : write_address;
  assign macro_read_address  = bist_mode ? bist_addr[6:0] : read_address;
  assign macro_write_data    = bist_mode ? {BISNP_BITS{bist_data}} : write_data;

  // ---------------------------------------------------------------------------
  // Macro
  // ---------------------------------------------------------------------------

  fakeregfile_128x64 u_macro (
    .rclk      (clk),
    .wclk      (clk),
    .ren_in    (macro_read),
    .wen_in    (macro_write),
    .raddr_in  (macro_read_address),
    .waddr_in  (macro_write_address),
    .wdata_in  (macro_write_data),
    .wmask_in  ({BISNP_BITS{1'b1}}),
    .rdata_out (read_data)
  );

  // ---------------------------------------------------------------------------
  // Read compare
  // ---------------------------------------------------------------------------

  sf_bist_collar #(
    .WIDTH (BISNP_BITS)
  ) u_bist_collar (
    .clk        (clk),
    .rst_n      (rst_n),
    .bist_clear (bist_clear),
    .bist_read  (bist_read_here),
    .bist_data  (bist_data),
    .read_data  (read_data),
    .fail       (bist_fail)
  );

endmodule
