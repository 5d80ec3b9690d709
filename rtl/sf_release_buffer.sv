// -----------------------------------------------------------------------------
// sf_release_buffer.sv : two-entry release buffer of one bank
// -----------------------------------------------------------------------------

// A release that arrives at an empty buffer is offered to the arbiter in the
// same cycle, so a bank alone can release every second cycle with its two
// credits. The bank sends only with a credit, so a push always finds room.
module sf_release_buffer
  import sf_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic                rel_valid,
  input  logic [REQ_BITS-1:0] rel_data,
  output logic                rel_credit,
  output logic                head_valid,
  output logic [REQ_BITS-1:0] head_data,
  input  logic                pop
);

  logic                first_valid;
  logic [REQ_BITS-1:0] first_data;
  logic                second_valid;
  logic [REQ_BITS-1:0] second_data;
  logic                first_load;
  logic                second_load;

  // Head: oldest stored entry, else the arriving one
  assign head_valid = first_valid || rel_valid;
  assign head_data  = first_valid ? first_data : rel_data;

  // Storage
  assign first_load  = first_valid ? (pop && (second_valid || rel_valid)) : (rel_valid && !pop);
  assign second_load = rel_valid && first_valid && (second_valid || !pop);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      first_valid  <= 1'b0;
      second_valid <= 1'b0;
      rel_credit   <= 1'b0;
    end else begin
      first_valid  <= first_load || (first_valid && !pop);
      second_valid <= second_load || (second_valid && !pop);
      rel_credit   <= pop;
    end
  end

  always_ff @(posedge clk) begin
    if (first_load)
      first_data <= second_valid ? second_data : rel_data;
    if (second_load)
      second_data <= rel_data;
  end

endmodule
