// -----------------------------------------------------------------------------
// sf_bist_stage.sv : MBIST broadcast register near its SRAMs
// -----------------------------------------------------------------------------

module sf_bist_stage (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       bist_mode_in,
  input  logic       bist_clear_in,
  input  logic       bist_write_in,
  input  logic       bist_read_in,
  input  logic [7:0] bist_addr_in,
  input  logic       bist_data_in,
  output logic       bist_mode,
  output logic       bist_clear,
  output logic       bist_write,
  output logic       bist_read,
  output logic [7:0] bist_addr,
  output logic       bist_data
);

  // Controls
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bist_mode  <= 1'b0;
      bist_clear <= 1'b0;
      bist_write <= 1'b0;
      bist_read  <= 1'b0;
    end else begin
      bist_mode  <= bist_mode_in;
      bist_clear <= bist_clear_in;
      bist_write <= bist_write_in;
      bist_read  <= bist_read_in;
    end
  end

  // Address and background
  always_ff @(posedge clk) begin
    bist_addr <= bist_addr_in;
    bist_data <= bist_data_in;
  end

endmodule
