// -----------------------------------------------------------------------------
// sf_core_registers.sv : clk-domain registers, error counters, APB responder
// -----------------------------------------------------------------------------

module sf_core_registers (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        apb_rst_n,

  input  logic        core_ready,
  input  logic        idle,
  input  logic [3:0]  bank_ce,
  input  logic [3:0]  bank_ded,
  input  logic [11:0] bank_ded_way,
  input  logic [31:0] bank_ded_set,
  input  logic [19:0] bank_stray,
  input  logic [31:0] bank_bist_fail,
  input  logic [3:0]  egress_bist_fail,

  output logic        core_ready_registered,
  output logic        idle_registered,
  output logic [31:0] bank_fail_registered,
  output logic [3:0]  egress_fail_registered,

  input  logic [7:0]  bist_status,
  input  logic        busy,
  output logic        apb_start,

  output logic        access_ready,
  output logic        core_ready_flag,
  output logic        ce_event,
  output logic        ded_event,

  input  logic        core_request,
  input  logic        core_write,
  input  logic [2:0]  core_index,
  input  logic        core_write_data,
  output logic        core_acknowledge,
  output logic [31:0] core_read_data,
  output logic        core_error
);

  localparam logic [2:0] INDEX_BIST_STATUS  = 3'd0;
  localparam logic [2:0] INDEX_BIST_CONTROL = 3'd1;
  localparam logic [2:0] INDEX_FAIL_BANKS   = 3'd2;
  localparam logic [2:0] INDEX_FAIL_EGRESS  = 3'd3;
  localparam logic [2:0] INDEX_CE_COUNT     = 3'd4;
  localparam logic [2:0] INDEX_DED_COUNT    = 3'd5;
  localparam logic [2:0] INDEX_DED_LOCATION = 3'd6;
  localparam logic [2:0] INDEX_STRAY_COUNT  = 3'd7;

  logic [3:0]  ce_registered;
  logic [3:0]  ded_registered;
  logic [11:0] ded_way_registered;
  logic [31:0] ded_set_registered;
  logic [19:0] stray_registered;

  logic [2:0]  ce_increment;
  logic [2:0]  ded_increment;
  logic [6:0]  stray_increment;

  logic [31:0] ce_count;
  logic [31:0] ded_count;
  logic [31:0] stray_count;
  logic [7:0]  ded_location_set;
  logic [2:0]  ded_location_way;
  logic [1:0]  ded_location_bank;
  logic        ded_location_valid;

  logic        request_synced;
  logic        serve;
  logic        refuse;
  logic [31:0] register_value;

  // ---------------------------------------------------------------------------
  // Input registers
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      core_ready_registered  <= 1'b0;
      idle_registered        <= 1'b0;
      bank_fail_registered   <= '0;
      egress_fail_registered <= '0;
      ce_registered          <= '0;
      ded_registered         <= '0;
      ded_way_registered     <= '0;
      ded_set_registered     <= '0;
      stray_registered       <= '0;
    end else begin
      core_ready_registered  <= core_ready;
      idle_registered        <= idle;
      bank_fail_registered   <= bank_bist_fail;
      egress_fail_registered <= egress_bist_fail;
      ce_registered          <= bank_ce;
      ded_registered         <= bank_ded;
      ded_way_registered     <= bank_ded_way;
      ded_set_registered     <= bank_ded_set;
      stray_registered       <= bank_stray;
    end
  end

  // ---------------------------------------------------------------------------
  // Increments
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ce_increment    <= '0;
      ded_increment   <= '0;
      stray_increment <= '0;
      ce_event        <= 1'b0;
      ded_event       <= 1'b0;
    end else begin
      ce_increment    <= 3'(ce_registered[0]) + 3'(ce_registered[1])
                       + 3'(ce_registered[2]) + 3'(ce_registered[3]);
      ded_increment   <= 3'(ded_registered[0]) + 3'(ded_registered[1])
                       + 3'(ded_registered[2]) + 3'(ded_registered[3]);
      stray_increment <= 7'(stray_registered[4:0]) + 7'(stray_registered[9:5])
                       + 7'(stray_registered[14:10]) + 7'(stray_registered[19:15]);
      ce_event        <= |ce_registered;
      ded_event       <= |ded_registered;
    end
  end

  // ---------------------------------------------------------------------------
  // Saturating counters
  // ---------------------------------------------------------------------------

  function automatic logic [31:0] saturating_add(input logic [31:0] count, input logic [6:0] increment);
    logic [32:0] sum;
    sum = {1'b0, count} + {26'd0, increment};
    return sum[32] ? 32'hFFFF_FFFF : sum[31:0];
  endfunction

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ce_count    <= '0;
      ded_count   <= '0;
      stray_count <= '0;
    end else begin
      ce_count    <= saturating_add(ce_count, 7'(ce_increment));
      ded_count   <= saturating_add(ded_count, 7'(ded_increment));
      stray_count <= saturating_add(stray_count, stray_increment);
    end
  end

  // ---------------------------------------------------------------------------
  // Last uncorrectable error
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ded_location_set   <= '0;
      ded_location_way   <= '0;
      ded_location_bank  <= '0;
      ded_location_valid <= 1'b0;
    end else begin
      for (int bank = 3; bank >= 0; bank--) begin
        if (ded_registered[bank]) begin
          ded_location_set   <= ded_set_registered[8*bank +: 8];
          ded_location_way   <= ded_way_registered[3*bank +: 3];
          ded_location_bank  <= 2'(bank);
          ded_location_valid <= 1'b1;
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Ready flags for pclk
  // ---------------------------------------------------------------------------

  // During MBIST the banks report not initialized, but the registers answer
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      access_ready    <= 1'b0;
      core_ready_flag <= 1'b0;
    end else begin
      access_ready    <= core_ready_registered || busy;
      core_ready_flag <= core_ready_registered;
    end
  end

  // ---------------------------------------------------------------------------
  // APB responder
  // ---------------------------------------------------------------------------

  always_comb begin
    case (core_index)
      INDEX_BIST_STATUS:  register_value = {23'd0, idle_registered, bist_status};
      INDEX_BIST_CONTROL: register_value = '0;
      INDEX_FAIL_BANKS:   register_value = bank_fail_registered;
      INDEX_FAIL_EGRESS:  register_value = {28'd0, egress_fail_registered};
      INDEX_CE_COUNT:     register_value = ce_count;
      INDEX_DED_COUNT:    register_value = ded_count;
      INDEX_DED_LOCATION: register_value = {ded_location_valid, 17'd0, ded_location_bank,
                                            1'b0, ded_location_way, ded_location_set};
      INDEX_STRAY_COUNT:  register_value = stray_count;
      default:            register_value = '0;
    endcase
  end

  // Crossing (synchroniser): handshake request from pclk
  sf_sync u_request_sync (
    .clk      (clk),
    .rst_n    (apb_rst_n),
    .data_in  (core_request),
    .data_out (request_synced)
  );

  // The handshake belongs to the pclk reset. A clk reset does not clear it:
  // a request seen during rst_n or initialization is answered at once with an
  // error and not performed, so the access never hangs and is never replayed.
  assign serve  = apb_rst_n && request_synced && !core_acknowledge;
  assign refuse = !rst_n || !access_ready;

  // Crossing (qualified): core_write, core_index and core_write_data are held
  // by pclk while the request is high; core_read_data and core_error are held
  // here while the acknowledge is high
  always_ff @(posedge clk) begin
    if (!apb_rst_n) begin
      core_acknowledge <= 1'b0;
      core_read_data   <= '0;
      core_error       <= 1'b0;
    end else if (serve) begin
      core_acknowledge <= 1'b1;
      core_read_data   <= (refuse || core_write) ? '0 : register_value;
      core_error       <= refuse;
    end else if (!request_synced) begin
      core_acknowledge <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      apb_start <= 1'b0;
    else
      apb_start <= serve && !refuse && core_write && core_index == INDEX_BIST_CONTROL && core_write_data;
  end

endmodule
