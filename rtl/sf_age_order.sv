// -----------------------------------------------------------------------------
// sf_age_order.sv : allocation order of the tracker entries
// -----------------------------------------------------------------------------

// One flop per pair of entries. Row i of older lists the entries allocated
// before entry i; rows of free entries are stale and must be masked by the user.
module sf_age_order #(
  parameter int DEPTH = 32
) (
  input  logic                        clk,
  input  logic [DEPTH-1:0]            allocate,
  output logic [DEPTH-1:0][DEPTH-1:0] older
);

  for (genvar row = 0; row < DEPTH; row++) begin : g_row
    assign older[row][row] = 1'b0;

    for (genvar column = row + 1; column < DEPTH; column++) begin : g_column
      logic row_first;

      always_ff @(posedge clk) begin
        if (allocate[column])
          row_first <= 1'b1;
        else if (allocate[row])
          row_first <= 1'b0;
      end

      assign older[row][column] = ~row_first;
      assign older[column][row] = row_first;
    end
  end

endmodule
