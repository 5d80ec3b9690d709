// -----------------------------------------------------------------------------
// sf_round_robin.sv : four-way round-robin arbiter, one-hot grant
// -----------------------------------------------------------------------------

module sf_round_robin (
  input  logic       clk,
  input  logic       rst_n,
  input  logic [3:0] request,
  input  logic       advance,
  output logic [3:0] grant
);

  logic [1:0] first;
  logic [1:0] granted;

  // First requester at or after first
  always_comb begin
    grant   = 4'b0000;
    granted = first;
    for (int offset = 3; offset >= 0; offset--) begin
      logic [1:0] index;
      index = first + 2'(offset);
      if (request[index]) begin
        grant          = 4'b0000;
        grant[index]   = 1'b1;
        granted        = index;
      end
    end
  end

  // Priority moves past the winner
  always_ff @(posedge clk) begin
    if (!rst_n)
      first <= 2'd0;
    else if (advance)
      first <= granted + 2'd1;
  end

endmodule
