// -----------------------------------------------------------------------------
// sf_tb_tap.sv : IEEE 1149.1 controller of the testbench
// -----------------------------------------------------------------------------

`timescale 1ns / 1ps

module sf_tb_tap (
  input  logic tck,
  input  logic trst_n,
  output logic tms,
  output logic tdi,
  input  logic tdo
);

  import sf_check_pkg::*;

  typedef enum int {
    TEST_LOGIC_RESET,
    RUN_TEST_IDLE,
    SELECT_DR,
    CAPTURE_DR,
    SHIFT_DR,
    EXIT1_DR,
    PAUSE_DR,
    EXIT2_DR,
    UPDATE_DR,
    SELECT_IR,
    CAPTURE_IR,
    SHIFT_IR,
    EXIT1_IR,
    PAUSE_IR,
    EXIT2_IR,
    UPDATE_IR
  } tap_state_e;

  tap_state_e state;
  bit         reset_seen;
  int         update_dr_count;

  initial begin
    tms             = 1'b1;
    tdi             = 1'b0;
    state           = TEST_LOGIC_RESET;
    reset_seen      = 1'b0;
    update_dr_count = 0;
  end

  function automatic tap_state_e next_state(input tap_state_e current, input logic mode);
    case (current)
      TEST_LOGIC_RESET: return mode ? TEST_LOGIC_RESET : RUN_TEST_IDLE;
      RUN_TEST_IDLE:    return mode ? SELECT_DR : RUN_TEST_IDLE;
      SELECT_DR:        return mode ? SELECT_IR : CAPTURE_DR;
      CAPTURE_DR:       return mode ? EXIT1_DR : SHIFT_DR;
      SHIFT_DR:         return mode ? EXIT1_DR : SHIFT_DR;
      EXIT1_DR:         return mode ? UPDATE_DR : PAUSE_DR;
      PAUSE_DR:         return mode ? EXIT2_DR : PAUSE_DR;
      EXIT2_DR:         return mode ? UPDATE_DR : SHIFT_DR;
      UPDATE_DR:        return mode ? SELECT_DR : RUN_TEST_IDLE;
      SELECT_IR:        return mode ? TEST_LOGIC_RESET : CAPTURE_IR;
      CAPTURE_IR:       return mode ? EXIT1_IR : SHIFT_IR;
      SHIFT_IR:         return mode ? EXIT1_IR : SHIFT_IR;
      EXIT1_IR:         return mode ? UPDATE_IR : PAUSE_IR;
      PAUSE_IR:         return mode ? EXIT2_IR : PAUSE_IR;
      EXIT2_IR:         return mode ? UPDATE_IR : SHIFT_IR;
      default:          return mode ? SELECT_DR : RUN_TEST_IDLE;
    endcase
  endfunction

  // ---------------------------------------------------------------------------
  // State tracking and the quiet tdo check
  // ---------------------------------------------------------------------------

  // tdo moves on the falling edge, so at a rising edge it shows the state held
  // since the previous rising edge.
  always @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      state      <= TEST_LOGIC_RESET;
      reset_seen <= 1'b1;
    end else begin
      if (reset_seen) begin
        check(!$isunknown(tdo), "tdo unknown");
        if (state != SHIFT_IR && state != SHIFT_DR)
          check(tdo === 1'b0, $sformatf("tdo high outside Shift-IR and Shift-DR (state %s)", state.name()));
      end
      if (state == UPDATE_DR)
        update_dr_count <= update_dr_count + 1;
      state <= next_state(state, tms);
    end
  end

  always @(posedge tck) begin
    if (!trst_n)
      check(tdo === 1'b0, "tdo high during trst_n");
  end

  // ---------------------------------------------------------------------------
  // Commands, run back to back by one process for every caller
  // ---------------------------------------------------------------------------

  // Each command ends in a state that holds with tms low (Run-Test/Idle,
  // Shift-DR or Pause-DR), because tms keeps its value between commands.
  typedef enum int {
    COMMAND_SEQUENCE,
    COMMAND_RESET,
    COMMAND_SHIFT_IR,
    COMMAND_SHIFT_DR,
    COMMAND_SHIFT_DR_FROM_RESET
  } command_e;

  bit          command_pending;
  command_e    command;
  logic [63:0] command_modes;
  logic [63:0] command_data;
  int          command_length;
  logic [63:0] result;

  initial begin
    command_pending = 1'b0;
    command         = COMMAND_SEQUENCE;
    command_modes   = '0;
    command_data    = '0;
    command_length  = 0;
    result          = '0;
  end

  // Called on a falling edge; returns on the next falling edge
  task automatic run_step(input logic mode, input logic data, output logic data_out);
    tms = mode;
    tdi = data;
    @(posedge tck);
    data_out = tdo;
    @(negedge tck);
  endtask

  // From Run-Test/Idle (or Test-Logic-Reset) through the shift state and
  // back to Run-Test/Idle; LSB first
  task automatic run_shift(input bit instruction, input int length, input logic [63:0] data_in, output logic [63:0] data_out);
    logic bit_out;
    data_out = '0;
    if (state == TEST_LOGIC_RESET)
      run_step(1'b0, 1'b0, bit_out);
    run_step(1'b1, 1'b0, bit_out);
    if (instruction)
      run_step(1'b1, 1'b0, bit_out);
    run_step(1'b0, 1'b0, bit_out);
    run_step(1'b0, 1'b0, bit_out);
    for (int index = 0; index < length; index++) begin
      run_step(index == length - 1, data_in[index], bit_out);
      data_out[index] = bit_out;
    end
    run_step(1'b1, 1'b0, bit_out);
    run_step(1'b0, 1'b0, bit_out);
  endtask

  always begin
    logic bit_out;
    @(negedge tck);
    if (command_pending) begin
      result = '0;
      case (command)
        COMMAND_SEQUENCE: begin
          for (int index = 0; index < command_length; index++) begin
            run_step(command_modes[index], command_data[index], bit_out);
            result[index] = bit_out;
          end
        end
        COMMAND_RESET: begin
          // Five rising edges with tms high reach Test-Logic-Reset from any state
          for (int index = 0; index < 5; index++)
            run_step(1'b1, 1'b0, bit_out);
          run_step(1'b0, 1'b0, bit_out);
        end
        COMMAND_SHIFT_IR:
          run_shift(1'b1, 4, command_data, result);
        COMMAND_SHIFT_DR:
          run_shift(1'b0, command_length, command_data, result);
        default: begin
          run_step(1'b0, 1'b0, bit_out);
          run_shift(1'b0, command_length, command_data, result);
        end
      endcase
      command_pending = 1'b0;
    end
  end

  task automatic post(input command_e kind, input int length, input logic [63:0] modes, input logic [63:0] data);
    command         = kind;
    command_length  = length;
    command_modes   = modes;
    command_data    = data;
    command_pending = 1'b1;
    while (command_pending)
      @(posedge tck);
  endtask

  // Raw tms and tdi bits, first bit first
  task automatic walk(input int length, input logic [63:0] modes, input logic [63:0] data, output logic [63:0] data_out);
    post(COMMAND_SEQUENCE, length, modes, data);
    data_out = result;
  endtask

  task automatic reset_by_tms();
    post(COMMAND_RESET, 0, 64'h0, 64'h0);
  endtask

  task automatic shift_ir(input logic [3:0] instruction, output logic [3:0] captured);
    post(COMMAND_SHIFT_IR, 4, 64'h0, 64'(instruction));
    captured = result[3:0];
  endtask

  task automatic shift_dr(input int length, input logic [63:0] data_in, output logic [63:0] data_out);
    post(COMMAND_SHIFT_DR, length, 64'h0, data_in);
    data_out = result;
  endtask

  // Shift-DR entered straight from Test-Logic-Reset
  task automatic shift_dr_from_reset(input int length, output logic [63:0] data_out);
    post(COMMAND_SHIFT_DR_FROM_RESET, length, 64'h0, 64'h0);
    data_out = result;
  endtask

endmodule
