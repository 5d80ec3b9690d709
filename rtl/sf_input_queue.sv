// -----------------------------------------------------------------------------
// sf_input_queue.sv : request queue of one bank
// -----------------------------------------------------------------------------

// The head always sits in slot 0, so stage I reads it straight from flops.
module sf_input_queue
  import sf_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,

  input  logic                push,
  input  logic [REQ_BITS-1:0] push_request,
  input  logic                pop,

  output logic                head_valid,
  output logic [REQ_BITS-1:0] head_request,
  output request_class_t      head_class,
  output logic                empty
);

  logic           [INPUT_DEPTH-1:0]               valid;
  logic           [INPUT_DEPTH-1:0][REQ_BITS-1:0] request;
  request_class_t [INPUT_DEPTH-1:0]               request_class;

  logic [INPUT_DEPTH-1:0] shifted;
  logic [INPUT_DEPTH-1:0] fill;

  // Occupancy after the pop, and the slot that takes the push
  assign shifted = pop ? (valid >> 1) : valid;
  assign fill    = push ? (~shifted & {shifted[INPUT_DEPTH-2:0], 1'b1}) : '0;

  always_ff @(posedge clk) begin
    if (!rst_n)
      valid <= '0;
    else
      valid <= shifted | fill;
  end

  // Slots
  for (genvar slot = 0; slot < INPUT_DEPTH; slot++) begin : g_slot
    if (slot < INPUT_DEPTH - 1) begin : g_shift
      always_ff @(posedge clk) begin
        if (fill[slot]) begin
          request[slot]       <= push_request;
          request_class[slot] <= classify(push_request);
        end else if (pop) begin
          request[slot]       <= request[slot+1];
          request_class[slot] <= request_class[slot+1];
        end
      end
    end else begin : g_last
      always_ff @(posedge clk) begin
        if (fill[slot]) begin
          request[slot]       <= push_request;
          request_class[slot] <= classify(push_request);
        end
      end
    end
  end

  assign head_valid   = valid[0];
  assign head_request = request[0];
  assign head_class   = request_class[0];
  assign empty        = ~valid[0];

  // Assertions are checked once a reset has been seen, because netlist runs
  // start from random states. Only assertions read this flag.
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n)
      reset_seen <= 1'b1;
  end

  // The top holds one credit per slot
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen) !push || !(&valid) || pop);

endmodule
