// -----------------------------------------------------------------------------
// sf_mbist.sv : MBIST controller, March C- over all SRAMs
// -----------------------------------------------------------------------------

module sf_mbist (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        apb_start,
  input  logic        tap_start,
  input  logic        request_accepted,
  input  logic        core_ready,
  input  logic [31:0] bank_fail,
  input  logic [3:0]  egress_fail,

  output logic        busy,
  output logic        done,
  output logic        fail,
  output logic [1:0]  owner,
  output logic        fresh,
  output logic        apb_refused,
  output logic        tap_refused,
  output logic        done_event,

  output logic        bist_mode,
  output logic        bist_clear,
  output logic        bist_write,
  output logic        bist_read,
  output logic [7:0]  bist_addr,
  output logic        bist_data
);

  localparam logic [1:0] OWNER_NONE = 2'd0;
  localparam logic [1:0] OWNER_APB  = 2'd1;
  localparam logic [1:0] OWNER_TAP  = 2'd2;

  // Idle cycles with bist_mode high before the first and after the last
  // operation; the drain covers the broadcast and collar pipeline to the banks
  localparam int LEAD_CYCLES  = 4;
  localparam int DRAIN_CYCLES = 16;
  localparam int WAIT_BITS    = 5;

  typedef enum logic [1:0] {
    STATE_IDLE,
    STATE_LEAD,
    STATE_RUN,
    STATE_DRAIN
  } state_t;

  state_t               state;
  logic [WAIT_BITS-1:0] wait_count;
  logic [2:0]           element;
  logic [7:0]           address;
  logic                 second;

  logic                 startable;
  logic                 accept_apb;
  logic                 accept_tap;
  logic                 accept;
  logic                 refuse_apb;
  logic                 refuse_tap;

  logic                 two_operations;
  logic                 descending;
  logic                 is_read;
  logic                 last_operation;
  logic                 last_address;
  logic                 last_element;
  logic                 next_descending;

  // ---------------------------------------------------------------------------
  // Start arbitration
  // ---------------------------------------------------------------------------

  // A request reported in the same cycle as the start already spoils it.
  // APB wins over the TAP when both arrive together.
  assign startable  = !busy && core_ready && fresh && !request_accepted;
  assign accept_apb = apb_start && startable;
  assign accept_tap = tap_start && !apb_start && startable;
  assign accept     = accept_apb || accept_tap;
  assign refuse_apb = apb_start && !startable;
  assign refuse_tap = tap_start && !accept_tap;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fresh       <= 1'b1;
      apb_refused <= 1'b0;
      tap_refused <= 1'b0;
    end else begin
      if (request_accepted)
        fresh <= 1'b0;

      if (refuse_apb)
        apb_refused <= 1'b1;
      else if (accept)
        apb_refused <= 1'b0;

      if (refuse_tap)
        tap_refused <= 1'b1;
      else if (accept)
        tap_refused <= 1'b0;
    end
  end

  // ---------------------------------------------------------------------------
  // March C- sequence
  // ---------------------------------------------------------------------------

  // Elements: 0 up(w0), 1 up(r0,w1), 2 up(r1,w0), 3 down(r0,w1), 4 down(r1,w0),
  // 5 up(r0). The read background is the complement of element[0] and the
  // written value equals element[0].
  assign two_operations  = element != 3'd0 && element != 3'd5;
  assign descending      = element == 3'd3 || element == 3'd4;
  assign is_read         = element == 3'd5 || (two_operations && !second);
  assign last_operation  = !two_operations || second;
  assign last_address    = descending ? address == 8'd0 : address == 8'd255;
  assign last_element    = element == 3'd5;
  assign next_descending = element == 3'd2 || element == 3'd3;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state      <= STATE_IDLE;
      wait_count <= '0;
      element    <= '0;
      address    <= '0;
      second     <= 1'b0;
    end else begin
      case (state)
        STATE_IDLE: begin
          if (accept) begin
            state      <= STATE_LEAD;
            wait_count <= WAIT_BITS'(LEAD_CYCLES - 1);
            element    <= '0;
            address    <= '0;
            second     <= 1'b0;
          end
        end

        STATE_LEAD: begin
          if (wait_count == '0)
            state <= STATE_RUN;
          else
            wait_count <= wait_count - 1'b1;
        end

        STATE_RUN: begin
          if (!last_operation) begin
            second <= 1'b1;
          end else begin
            second <= 1'b0;
            if (!last_address) begin
              address <= descending ? address - 1'b1 : address + 1'b1;
            end else if (!last_element) begin
              element <= element + 1'b1;
              address <= next_descending ? 8'd255 : 8'd0;
            end else begin
              state      <= STATE_DRAIN;
              wait_count <= WAIT_BITS'(DRAIN_CYCLES - 1);
            end
          end
        end

        STATE_DRAIN: begin
          if (wait_count == '0)
            state <= STATE_IDLE;
          else
            wait_count <= wait_count - 1'b1;
        end

        default: state <= STATE_IDLE;
      endcase
    end
  end

  // ---------------------------------------------------------------------------
  // Status and broadcast outputs
  // ---------------------------------------------------------------------------

  assign busy = bist_mode;

  // The drain lets the last reads pass the collars before fail is sampled
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      done       <= 1'b0;
      fail       <= 1'b0;
      owner      <= OWNER_NONE;
      done_event <= 1'b0;
      bist_mode  <= 1'b0;
      bist_clear <= 1'b0;
      bist_write <= 1'b0;
      bist_read  <= 1'b0;
      bist_addr  <= '0;
      bist_data  <= 1'b0;
    end else begin
      done_event <= 1'b0;
      bist_clear <= accept;

      if (accept) begin
        done      <= 1'b0;
        fail      <= 1'b0;
        owner     <= accept_apb ? OWNER_APB : OWNER_TAP;
        bist_mode <= 1'b1;
      end else if (state == STATE_DRAIN && wait_count == '0) begin
        done       <= 1'b1;
        fail       <= |bank_fail || |egress_fail;
        done_event <= 1'b1;
        bist_mode  <= 1'b0;
      end

      bist_write <= state == STATE_RUN && !is_read;
      bist_read  <= state == STATE_RUN && is_read;
      if (state == STATE_RUN) begin
        bist_addr <= address;
        bist_data <= element[0] ^ is_read;
      end
    end
  end

endmodule
