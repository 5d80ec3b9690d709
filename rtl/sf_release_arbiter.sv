// -----------------------------------------------------------------------------
// sf_release_arbiter.sv : release buffers and round-robin onto req_out
// -----------------------------------------------------------------------------

module sf_release_arbiter
  import sf_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,

  input  logic [BANKS-1:0]          rel_valid,
  input  logic [BANKS*REQ_BITS-1:0] rel_data,
  output logic [BANKS-1:0]          rel_credit,

  output logic                      req_out_valid,
  input  logic                      req_out_ready,
  output logic [REQ_BITS-1:0]       req_out_data
);

  logic [BANKS-1:0]      head_valid;
  logic [REQ_BITS-1:0]   head_data [BANKS];
  logic [BANKS-1:0]      grant;
  logic [1:0]            grant_bank;
  logic [BANKS-1:0]      pop;
  logic                  output_ready;
  logic                  output_push;
  logic [REQ_BITS-1:0]   output_data;
  logic [REQ_BITS+1:0]   output_word;
  logic [1:0]            output_bank;

  // ---------------------------------------------------------------------------
  // Per-bank buffers
  // ---------------------------------------------------------------------------

  for (genvar bank = 0; bank < BANKS; bank++) begin : g_buffer
    sf_release_buffer u_release_buffer (
      .clk        (clk),
      .rst_n      (rst_n),
      .rel_valid  (rel_valid[bank]),
      .rel_data   (rel_data[bank*REQ_BITS +: REQ_BITS]),
      .head_valid (head_valid[bank]),
      .head_data  (head_data[bank]),
      .pop        (pop[bank])
    );
  end

  // ---------------------------------------------------------------------------
  // Round-robin merge
  // ---------------------------------------------------------------------------

  sf_round_robin u_round_robin (
    .clk     (clk),
    .rst_n   (rst_n),
    .request (head_valid),
    .advance (output_push),
    .grant   (grant)
  );

  assign output_push = output_ready && |head_valid;
  assign pop         = output_ready ? grant : 4'b0000;

  // AND-OR merge, so that pairs of buses can be joined near the banks
  always_comb begin
    output_data = '0;
    for (int bank = 0; bank < BANKS; bank++)
      output_data = output_data | (head_data[bank] & {REQ_BITS{grant[bank]}});
  end

  assign grant_bank = {grant[3] | grant[2], grant[3] | grant[1]};

  // ---------------------------------------------------------------------------
  // Output registers, each word with its bank
  // ---------------------------------------------------------------------------

  sf_skid_buffer #(
    .WIDTH (REQ_BITS + 2)
  ) u_output (
    .clk       (clk),
    .rst_n     (rst_n),
    .accept    (1'b1),
    .in_valid  (output_push),
    .in_ready  (output_ready),
    .in_data   ({grant_bank, output_data}),
    .out_valid (req_out_valid),
    .out_ready (req_out_ready),
    .out_data  (output_word),
    .empty     ()
  );

  assign req_out_data = output_word[REQ_BITS-1:0];
  assign output_bank  = output_word[REQ_BITS +: 2];

  // ---------------------------------------------------------------------------
  // Release credits
  // ---------------------------------------------------------------------------

  // A bank gets its credit back only when the request has left req_out, so
  // its tracker entry holds the line until then
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rel_credit <= '0;
    end else begin
      for (int bank = 0; bank < BANKS; bank++)
        rel_credit[bank] <= req_out_valid && req_out_ready && output_bank == 2'(bank);
    end
  end

endmodule
