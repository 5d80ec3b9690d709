// -----------------------------------------------------------------------------
// sf_skid_buffer.sv : two-entry skid buffer with registered ready
// -----------------------------------------------------------------------------

module sf_skid_buffer #(
  parameter int WIDTH = 96
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             accept,
  input  logic             in_valid,
  output logic             in_ready,
  input  logic [WIDTH-1:0] in_data,
  output logic             out_valid,
  input  logic             out_ready,
  output logic [WIDTH-1:0] out_data,
  output logic             empty
);

  logic             skid_valid;
  logic [WIDTH-1:0] skid_data;
  logic             push;
  logic             pop;
  logic             main_load;
  logic             skid_load;
  logic             main_valid_next;
  logic             skid_valid_next;

  assign push  = in_valid && in_ready;
  assign pop   = out_valid && out_ready;
  assign empty = !out_valid && !skid_valid;

  // Next occupancy
  // in_ready is low whenever the skid entry is full, so a push never meets a
  // full skid entry.
  always_comb begin
    main_valid_next = out_valid;
    skid_valid_next = skid_valid;
    main_load       = 1'b0;
    skid_load       = 1'b0;
    if (!out_valid || pop) begin
      main_valid_next = skid_valid || push;
      skid_valid_next = 1'b0;
      main_load       = skid_valid || push;
    end else if (push) begin
      skid_valid_next = 1'b1;
      skid_load       = 1'b1;
    end
  end

  // Occupancy and ready
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid  <= 1'b0;
      skid_valid <= 1'b0;
      in_ready   <= 1'b0;
    end else begin
      out_valid  <= main_valid_next;
      skid_valid <= skid_valid_next;
      in_ready   <= accept && !skid_valid_next;
    end
  end

  // Data
  always_ff @(posedge clk) begin
    if (main_load)
      out_data <= skid_valid ? skid_data : in_data;
    if (skid_load)
      skid_data <= in_data;
  end

endmodule
