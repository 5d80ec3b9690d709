// ----------------------------------------------------------------------------
// pins_bad_cell.v : toy block netlist, bus a one bit too wide
// ----------------------------------------------------------------------------

module toy_cell (clk,
    b,
    y,
    a);
 input clk;
 input b;
 output y;
 input [2:0] a;

 BUFx2_ASAP7_75t_L output_buffer (.A(b),
    .Y(y));
endmodule
