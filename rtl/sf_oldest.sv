// -----------------------------------------------------------------------------
// sf_oldest.sv : oldest requesting tracker entry
// -----------------------------------------------------------------------------

module sf_oldest #(
  parameter int DEPTH = 32
) (
  input  logic [DEPTH-1:0]            request,
  input  logic [DEPTH-1:0][DEPTH-1:0] older,
  output logic [DEPTH-1:0]            grant
);

  for (genvar entry = 0; entry < DEPTH; entry++) begin : g_entry
    assign grant[entry] = request[entry] & ~|(request & older[entry]);
  end

endmodule
