// -----------------------------------------------------------------------------
// sf_bist_collar.sv : read compare and sticky fail bit of one SRAM
// -----------------------------------------------------------------------------

// Read data arrives the cycle after bist_read; the expected background and the
// compare enable are delayed to match.
module sf_bist_collar #(
  parameter int WIDTH = 64
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             bist_clear,
  input  logic             bist_read,
  input  logic             bist_data,
  input  logic [WIDTH-1:0] read_data,
  output logic             fail
);

  logic compare;
  logic expected;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      compare  <= 1'b0;
      expected <= 1'b0;
      fail     <= 1'b0;
    end else begin
      compare  <= bist_read;
      expected <= bist_data;
      if (bist_clear)
        fail <= 1'b0;
      else if (compare && read_data != {WIDTH{expected}})
        fail <= 1'b1;
    end
  end

endmodule
