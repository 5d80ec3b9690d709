// -----------------------------------------------------------------------------
// sf_release_buffer.sv : four-entry release buffer of one bank
// -----------------------------------------------------------------------------

// A release that arrives at an empty buffer is offered to the arbiter in the
// same cycle. The oldest stored entry always sits in slot 0, so the arbiter
// reads it straight from a register. The bank sends only with one of its four
// credits, so a push always finds room.
module sf_release_buffer
  import sf_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic                rel_valid,
  input  logic [REQ_BITS-1:0] rel_data,
  output logic                head_valid,
  output logic [REQ_BITS-1:0] head_data,
  input  logic                pop
);

  localparam int SLOTS = 4;

  logic [SLOTS-1:0]               slot_valid;
  logic [SLOTS-1:0][REQ_BITS-1:0] slot_data;
  logic [SLOTS-1:0]               slot_valid_next;
  logic [SLOTS-1:0]               slot_load;
  logic [SLOTS-1:0]               slot_shift;
  logic                           shift;
  logic                           push;

  // Head: oldest stored entry, else the arriving one
  assign head_valid = slot_valid[0] || rel_valid;
  assign head_data  = slot_valid[0] ? slot_data[0] : rel_data;

  // A pop of a stored entry moves every slot down by one
  assign shift = pop && slot_valid[0];
  assign push  = rel_valid && (slot_valid[0] || !pop);

  // Occupancy
  always_comb begin
    for (int slot = 0; slot < SLOTS; slot++) begin
      logic above;
      logic below;
      logic target;
      above  = slot < SLOTS - 1 ? slot_valid[slot + 1] : 1'b0;
      below  = slot > 0 ? slot_valid[slot - 1] : 1'b1;
      target = shift ? slot_valid[slot] && !above : !slot_valid[slot] && below;
      slot_shift[slot]      = shift && above;
      slot_load[slot]       = slot_shift[slot] || (push && target);
      slot_valid_next[slot] = (shift ? above : slot_valid[slot]) || (push && target);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      slot_valid <= '0;
    else
      slot_valid <= slot_valid_next;
  end

  // Storage
  always_ff @(posedge clk) begin
    for (int slot = 0; slot < SLOTS; slot++) begin
      if (slot_load[slot])
        slot_data[slot] <= slot_shift[slot] ? slot_data[(slot + 1) % SLOTS] : rel_data;
    end
  end

  // The bank's credits bound the buffer
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) !push || !slot_valid[SLOTS-1] || shift);

endmodule
