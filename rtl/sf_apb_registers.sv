// -----------------------------------------------------------------------------
// sf_apb_registers.sv : APB slave and pclk-domain registers
// -----------------------------------------------------------------------------

module sf_apb_registers #(
  parameter int TRACKER_DEPTH = sf_pkg::TRACKER_DEPTH
) (
  input  logic        pclk,
  input  logic        rst_n,

  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [11:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,
  output logic        irq,

  input  logic        access_ready,
  input  logic        core_ready,

  output logic        core_request,
  output logic        core_write,
  output logic [2:0]  core_index,
  output logic        core_write_data,
  input  logic        core_acknowledge,
  input  logic [31:0] core_read_data,
  input  logic        core_error,

  input  logic        ded_event,
  input  logic        done_event,
  input  logic        ce_event
);

  // ---------------------------------------------------------------------------
  // Address map
  // ---------------------------------------------------------------------------

  localparam logic [11:0] ADDRESS_ID         = 12'h000;
  localparam logic [11:0] ADDRESS_CONFIG     = 12'h004;
  localparam logic [11:0] ADDRESS_STATUS     = 12'h008;
  localparam logic [11:0] ADDRESS_IRQ_STATUS = 12'h00C;
  localparam logic [11:0] ADDRESS_IRQ_ENABLE = 12'h010;

  // Eight clk-domain registers at 0x020..0x03C, selected by paddr[4:2]
  localparam logic [6:0]  CORE_PAGE          = 7'h01;

  localparam logic [31:0] ID_VALUE = 32'h5346_0100;

  localparam logic [31:0] CONFIG_VALUE = {
    4'd0, 4'(sf_pkg::BIRSP_CREDITS),
    4'd0, 4'(sf_pkg::BISNP_CREDITS),
    4'd0, 4'(sf_pkg::BANKS),
    8'(TRACKER_DEPTH)
  };

  typedef enum logic [1:0] {
    STATE_IDLE,
    STATE_PEND,
    STATE_WAIT,
    STATE_RESPOND
  } state_t;

  state_t      state;
  logic        ready;
  logic        slave_error;
  logic [31:0] read_data;
  logic [2:0]  irq_status;
  logic [2:0]  irq_enable;
  logic [2:0]  irq_status_next;
  logic [2:0]  irq_enable_next;
  logic        access_ready_synced;
  logic        core_ready_synced;
  logic        acknowledge_synced;

  logic        complete;
  logic        core_page;
  logic        local_hit;
  logic [31:0] local_data;

  // No register holds write data above bit 2
  logic        unused_write_data;

  assign unused_write_data = ^apb_pwdata[31:3];

  // ---------------------------------------------------------------------------
  // Crossings from clk
  // ---------------------------------------------------------------------------

  // Crossing (synchroniser): clk registers ready. It reads ready for two
  // cycles after prst_n, so an early access takes the handshake, and the clk
  // side answers it with an error if it is not ready.
  sf_sync #(
    .RESET_VALUE (1'b1)
  ) u_access_ready_sync (
    .clk      (pclk),
    .rst_n    (rst_n),
    .data_in  (access_ready),
    .data_out (access_ready_synced)
  );

  // Crossing (synchroniser): core ready for CORE_STATUS
  sf_sync u_core_ready_sync (
    .clk      (pclk),
    .rst_n    (rst_n),
    .data_in  (core_ready),
    .data_out (core_ready_synced)
  );

  // Crossing (synchroniser): handshake acknowledge; starts high so that no
  // request is raised before the real level has been sampled
  sf_sync #(
    .RESET_VALUE (1'b1)
  ) u_acknowledge_sync (
    .clk      (pclk),
    .rst_n    (rst_n),
    .data_in  (core_acknowledge),
    .data_out (acknowledge_synced)
  );

  // ---------------------------------------------------------------------------
  // Decode
  // ---------------------------------------------------------------------------

  assign complete  = apb_psel && apb_penable && ready;
  assign core_page = apb_paddr[11:5] == CORE_PAGE && apb_paddr[1:0] == 2'b00;

  always_comb begin
    local_hit  = 1'b1;
    local_data = '0;
    case (apb_paddr)
      ADDRESS_ID:         local_data = ID_VALUE;
      ADDRESS_CONFIG:     local_data = CONFIG_VALUE;
      ADDRESS_STATUS:     local_data = {31'd0, core_ready_synced};
      ADDRESS_IRQ_STATUS: local_data = {29'd0, irq_status};
      ADDRESS_IRQ_ENABLE: local_data = {29'd0, irq_enable};
      default:            local_hit  = 1'b0;
    endcase
  end

  // ---------------------------------------------------------------------------
  // Access control
  // ---------------------------------------------------------------------------

  // pready comes from a flop: local registers and refusals are answered in
  // the first access cycle, clk registers after the handshake. An access is
  // also taken up in its access phase, with one wait state, because a master
  // leaving prst_n can start before the synchronized reset here releases.
  always_ff @(posedge pclk) begin
    if (!rst_n) begin
      state           <= STATE_IDLE;
      ready           <= 1'b0;
      slave_error     <= 1'b0;
      read_data       <= '0;
      core_request    <= 1'b0;
      core_write      <= 1'b0;
      core_index      <= '0;
      core_write_data <= 1'b0;
    end else begin
      case (state)
        STATE_IDLE: begin
          if (apb_psel) begin
            if (core_page && access_ready_synced) begin
              core_write      <= apb_pwrite;
              core_index      <= apb_paddr[4:2];
              core_write_data <= apb_pwdata[0];
              if (acknowledge_synced) begin
                state <= STATE_PEND;
              end else begin
                core_request <= 1'b1;
                state        <= STATE_WAIT;
              end
            end else begin
              ready       <= 1'b1;
              slave_error <= !local_hit;
              read_data   <= (local_hit && !apb_pwrite) ? local_data : '0;
              state       <= STATE_RESPOND;
            end
          end
        end

        STATE_PEND: begin
          if (!acknowledge_synced) begin
            core_request <= 1'b1;
            state        <= STATE_WAIT;
          end
        end

        STATE_WAIT: begin
          if (acknowledge_synced) begin
            core_request <= 1'b0;
            ready        <= 1'b1;
            slave_error  <= core_error;
            read_data    <= (core_error || core_write) ? '0 : core_read_data;
            state        <= STATE_RESPOND;
          end
        end

        STATE_RESPOND: begin
          if (complete) begin
            ready       <= 1'b0;
            slave_error <= 1'b0;
            read_data   <= '0;
            state       <= STATE_IDLE;
          end
        end

        default: state <= STATE_IDLE;
      endcase
    end
  end

  assign apb_pready  = ready;
  assign apb_pslverr = slave_error;
  assign apb_prdata  = read_data;

  // ---------------------------------------------------------------------------
  // Interrupt registers
  // ---------------------------------------------------------------------------

  // A clear and a new event in the same cycle leave the bit set
  always_comb begin
    irq_status_next = irq_status;
    irq_enable_next = irq_enable;
    if (complete && apb_pwrite && local_hit) begin
      if (apb_paddr == ADDRESS_IRQ_STATUS)
        irq_status_next = irq_status & ~apb_pwdata[2:0];
      if (apb_paddr == ADDRESS_IRQ_ENABLE)
        irq_enable_next = apb_pwdata[2:0];
    end
    irq_status_next = irq_status_next | {ce_event, done_event, ded_event};
  end

  always_ff @(posedge pclk) begin
    if (!rst_n) begin
      irq_status <= '0;
      irq_enable <= '0;
      irq        <= 1'b0;
    end else begin
      irq_status <= irq_status_next;
      irq_enable <= irq_enable_next;
      irq        <= |(irq_status_next & irq_enable_next);
    end
  end

endmodule
