// -----------------------------------------------------------------------------
// sf_tap.sv : IEEE 1149.1 TAP controller with MBIST instructions
// -----------------------------------------------------------------------------

// Every flop here resets asynchronously on trst_n, so TMS is obeyed from the
// first edge after release. The TAP is not scanned.
module sf_tap #(
  parameter int RESULT_BITS = 45
) (
  input  logic                   tck,
  input  logic                   trst_n,
  input  logic                   tms,
  input  logic                   tdi,
  output logic                   tdo,

  output logic                   link_reset_n,
  output logic                   start_request,
  input  logic                   start_acknowledge,
  input  logic                   result_phase,
  input  logic [RESULT_BITS-1:0] result_shadow,
  output logic                   result_taken
);

  // ---------------------------------------------------------------------------
  // Instructions and data registers
  // ---------------------------------------------------------------------------

  localparam logic [3:0] IR_CAPTURE     = 4'b0001;
  localparam logic [3:0] IR_IDCODE      = 4'b0010;
  localparam logic [3:0] IR_BIST_START  = 4'b1000;
  localparam logic [3:0] IR_BIST_RESULT = 4'b1001;

  // Manufacturer field stays zero until it is assigned at integration
  localparam logic [31:0] IDCODE_VALUE = 32'h0534_6001;

  // ---------------------------------------------------------------------------
  // Controller states, customary encoding
  // ---------------------------------------------------------------------------

  typedef enum logic [3:0] {
    TEST_LOGIC_RESET = 4'hF,
    RUN_TEST_IDLE    = 4'hC,
    SELECT_DR_SCAN   = 4'h7,
    CAPTURE_DR       = 4'h6,
    SHIFT_DR         = 4'h2,
    EXIT1_DR         = 4'h1,
    PAUSE_DR         = 4'h3,
    EXIT2_DR         = 4'h0,
    UPDATE_DR        = 4'h5,
    SELECT_IR_SCAN   = 4'h4,
    CAPTURE_IR       = 4'hE,
    SHIFT_IR         = 4'hA,
    EXIT1_IR         = 4'h9,
    PAUSE_IR         = 4'hB,
    EXIT2_IR         = 4'h8,
    UPDATE_IR        = 4'hD
  } tap_state_t;

  tap_state_t             state;
  tap_state_t             next_state;
  logic [3:0]             instruction_shift;
  logic [3:0]             instruction;
  logic [RESULT_BITS-1:0] data_shift;
  logic [RESULT_BITS-1:0] result_copy;
  logic                   start_pending;
  logic                   start_acknowledge_synced;
  logic                   result_phase_synced;
  logic                   reset_state;

  always_comb begin
    case (state)
      TEST_LOGIC_RESET: next_state = tms ? TEST_LOGIC_RESET : RUN_TEST_IDLE;
      RUN_TEST_IDLE:    next_state = tms ? SELECT_DR_SCAN   : RUN_TEST_IDLE;
      SELECT_DR_SCAN:   next_state = tms ? SELECT_IR_SCAN   : CAPTURE_DR;
      CAPTURE_DR:       next_state = tms ? EXIT1_DR         : SHIFT_DR;
      SHIFT_DR:         next_state = tms ? EXIT1_DR         : SHIFT_DR;
      EXIT1_DR:         next_state = tms ? UPDATE_DR        : PAUSE_DR;
      PAUSE_DR:         next_state = tms ? EXIT2_DR         : PAUSE_DR;
      EXIT2_DR:         next_state = tms ? UPDATE_DR        : SHIFT_DR;
      UPDATE_DR:        next_state = tms ? SELECT_DR_SCAN   : RUN_TEST_IDLE;
      SELECT_IR_SCAN:   next_state = tms ? TEST_LOGIC_RESET : CAPTURE_IR;
      CAPTURE_IR:       next_state = tms ? EXIT1_IR         : SHIFT_IR;
      SHIFT_IR:         next_state = tms ? EXIT1_IR         : SHIFT_IR;
      EXIT1_IR:         next_state = tms ? UPDATE_IR        : PAUSE_IR;
      PAUSE_IR:         next_state = tms ? EXIT2_IR         : PAUSE_IR;
      EXIT2_IR:         next_state = tms ? UPDATE_IR        : SHIFT_IR;
      UPDATE_IR:        next_state = tms ? SELECT_DR_SCAN   : RUN_TEST_IDLE;
      default:          next_state = TEST_LOGIC_RESET;
    endcase
  end

  assign reset_state = state == TEST_LOGIC_RESET;

  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      state        <= TEST_LOGIC_RESET;
      link_reset_n <= 1'b0;
    end else begin
      state        <= next_state;
      link_reset_n <= next_state != TEST_LOGIC_RESET;
    end
  end

  // ---------------------------------------------------------------------------
  // Instruction register
  // ---------------------------------------------------------------------------

  // The instruction takes effect on the rising edge that leaves Update-IR
  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      instruction_shift <= IR_CAPTURE;
      instruction       <= IR_IDCODE;
    end else if (reset_state) begin
      instruction_shift <= IR_CAPTURE;
      instruction       <= IR_IDCODE;
    end else begin
      case (state)
        CAPTURE_IR: instruction_shift <= IR_CAPTURE;
        SHIFT_IR:   instruction_shift <= {tdi, instruction_shift[3:1]};
        UPDATE_IR:  instruction       <= instruction_shift;
        default:    ;
      endcase
    end
  end

  // ---------------------------------------------------------------------------
  // Data registers
  // ---------------------------------------------------------------------------

  // One shift register serves every data register; tdi enters at the top
  // bit of the selected length (BYPASS and BIST_START 1, IDCODE 32)
  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      data_shift <= '0;
    end else if (state == CAPTURE_DR) begin
      case (instruction)
        IR_IDCODE:      data_shift <= RESULT_BITS'(IDCODE_VALUE);
        IR_BIST_RESULT: data_shift <= result_copy;
        default:        data_shift <= '0;
      endcase
    end else if (state == SHIFT_DR) begin
      case (instruction)
        IR_IDCODE:      data_shift[31:0] <= {tdi, data_shift[31:1]};
        IR_BIST_RESULT: data_shift       <= {tdi, data_shift[RESULT_BITS-1:1]};
        default:        data_shift[0]    <= tdi;
      endcase
    end
  end

  always_ff @(negedge tck or negedge trst_n) begin
    if (!trst_n)
      tdo <= 1'b0;
    else if (state == SHIFT_IR)
      tdo <= instruction_shift[0];
    else if (state == SHIFT_DR)
      tdo <= data_shift[0];
    else
      tdo <= 1'b0;
  end

  // ---------------------------------------------------------------------------
  // MBIST start
  // ---------------------------------------------------------------------------

  // Crossing (synchroniser): acknowledge of the four-phase start request
  sf_sync u_start_acknowledge_sync (
    .clk      (tck),
    .rst_n    (1'b1),
    .data_in  (start_acknowledge),
    .data_out (start_acknowledge_synced)
  );

  // A start waits in start_pending while the previous handshake finishes
  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      start_pending <= 1'b0;
      start_request <= 1'b0;
    end else if (reset_state) begin
      start_pending <= 1'b0;
      start_request <= 1'b0;
    end else begin
      if (state == UPDATE_DR && instruction == IR_BIST_START && data_shift[0])
        start_pending <= 1'b1;
      else if (!start_request && !start_acknowledge_synced)
        start_pending <= 1'b0;

      if (start_pending && !start_request && !start_acknowledge_synced)
        start_request <= 1'b1;
      else if (start_acknowledge_synced)
        start_request <= 1'b0;
    end
  end

  // ---------------------------------------------------------------------------
  // MBIST result
  // ---------------------------------------------------------------------------

  // Crossing (synchroniser): mailbox phase from clk
  sf_sync u_result_phase_sync (
    .clk      (tck),
    .rst_n    (1'b1),
    .data_in  (result_phase),
    .data_out (result_phase_synced)
  );

  // Crossing (qualified): result_shadow is stable while the synchronized phase
  // differs from result_taken. A copy cut by trst_n is refreshed within a few
  // tck cycles, long before Capture-DR of BIST_RESULT can follow a reset.
  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      result_taken <= 1'b0;
      result_copy  <= '0;
    end else if (reset_state) begin
      result_taken <= 1'b0;
    end else if (result_phase_synced != result_taken) begin
      result_taken <= result_phase_synced;
      result_copy  <= result_shadow;
    end
  end

endmodule
