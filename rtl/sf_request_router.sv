// -----------------------------------------------------------------------------
// sf_request_router.sv : request input, bank credits and dispatch
// -----------------------------------------------------------------------------

module sf_request_router
  import sf_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic                core_ready,
  input  logic                bist_mode,

  input  logic                req_in_valid,
  output logic                req_in_ready,
  input  logic [REQ_BITS-1:0] req_in_data,
  output logic                request_accepted,

  input  logic [BANKS-1:0]    bank_credit,
  output logic [BANKS-1:0]    bank_valid,
  output logic [REQ_BITS-1:0] bank_data,
  output logic                empty
);

  localparam int BANK_LSB = REQ_LA_LSB + 2;

  logic                input_empty;
  logic                bank_input_valid;
  logic                head_valid;
  logic [REQ_BITS-1:0] head_data;
  logic [1:0]          head_bank;
  logic                dispatch;
  logic                dispatch_enable;
  logic [2:0]          credit [BANKS];

  // ---------------------------------------------------------------------------
  // Edge registers
  // ---------------------------------------------------------------------------

  sf_skid_buffer #(
    .WIDTH (REQ_BITS)
  ) u_input (
    .clk       (clk),
    .rst_n     (rst_n),
    .accept    (core_ready && !bist_mode),
    .in_valid  (req_in_valid),
    .in_ready  (req_in_ready),
    .in_data   (req_in_data),
    .out_valid (head_valid),
    .out_ready (dispatch),
    .out_data  (head_data),
    .empty     (input_empty)
  );

  always_ff @(posedge clk) begin
    if (!rst_n)
      request_accepted <= 1'b0;
    else
      request_accepted <= req_in_valid && req_in_ready;
  end

  // ---------------------------------------------------------------------------
  // Dispatch
  // ---------------------------------------------------------------------------

  // A start that the control block accepts in the cycle of a transfer raises
  // bist_mode while that request still sits in the input registers, so
  // bist_mode is checked here as well as in req_in_ready.
  assign head_bank       = head_data[BANK_LSB +: 2];
  assign dispatch_enable = core_ready && !bist_mode;
  assign dispatch        = head_valid && dispatch_enable && credit[head_bank] != 3'd0;

  // Bank credits
  for (genvar bank = 0; bank < BANKS; bank++) begin : g_credit
    logic taken;

    assign taken = dispatch && head_bank == 2'(bank);

    always_ff @(posedge clk) begin
      if (!rst_n)
        credit[bank] <= 3'(INPUT_DEPTH);
      else
        credit[bank] <= credit[bank] + 3'(bank_credit[bank]) - 3'(taken);
    end

    always_ff @(posedge clk) begin
      if (!rst_n)
        bank_valid[bank] <= 1'b0;
      else
        bank_valid[bank] <= taken;
    end
  end

  // Shared request bus to the four banks
  always_ff @(posedge clk) begin
    if (dispatch)
      bank_data <= head_data;
  end

  // ---------------------------------------------------------------------------
  // Occupancy
  // ---------------------------------------------------------------------------

  // A bank's idle flag is a register and shows its input register a cycle
  // late, so each request is counted here for one cycle more, while it sits
  // in that input register.
  always_ff @(posedge clk) begin
    if (!rst_n)
      bank_input_valid <= 1'b0;
    else
      bank_input_valid <= bank_valid != '0;
  end

  // The transfer on req_in is counted too, so that the slice's idle flag
  // falls in the very next cycle
  assign empty = !(req_in_valid && req_in_ready) && input_empty && bank_valid == '0
               && !bank_input_valid;

endmodule
