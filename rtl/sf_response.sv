// -----------------------------------------------------------------------------
// sf_response.sv : BIRsp check and pending clear of one bank
// -----------------------------------------------------------------------------

module sf_response
  import sf_pkg::*;
#(
  parameter int DEPTH = TRACKER_DEPTH
) (
  input  logic                               clk,
  input  logic                               rst_n,
  input  logic                               enable,
  input  logic [1:0]                         bank_id,

  input  logic [HOSTS-1:0]                   response_valid,
  input  logic [HOSTS-1:0][BITAG_BITS-1:0]   response_tag,

  input  logic [DEPTH-1:0]                   live,
  input  logic [DEPTH-1:0][HOSTS-1:0]        pending,
  input  logic [DEPTH-1:0][1:0]              slice,

  output logic [DEPTH-1:0][HOSTS-1:0]        clear,
  output logic [4:0]                         stray_count
);

  logic [HOSTS-1:0] accept;
  logic [HOSTS-1:0] stray;

  // Per host port: the tag names exactly one entry, so no arbitration
  for (genvar port = 0; port < HOSTS; port++) begin : g_port
    logic [ENTRY_BITS-1:0] entry;
    logic                  fields_ok;
    logic [DEPTH-1:0]      named;
    logic [DEPTH-1:0]      owner;

    assign entry     = response_tag[port][BITAG_ENTRY_LSB +: ENTRY_BITS];
    assign fields_ok = response_tag[port][BITAG_BANK_LSB +: 2] == bank_id
                     & response_tag[port][BITAG_BITS-1 -: 2] == 2'b00
                     & entry < ENTRY_BITS'(DEPTH);

    for (genvar index = 0; index < DEPTH; index++) begin : g_entry
      assign named[index] = entry == ENTRY_BITS'(index);
      assign owner[index] = live[index]
                          & pending[index][port]
                          & slice[index] == response_tag[port][BITAG_SLICE_LSB +: 2];
      assign clear[index][port] = accept[port] & named[index];
    end

    assign accept[port] = enable & response_valid[port] & fields_ok & |(named & owner);
    assign stray[port]  = enable & response_valid[port] & ~accept[port];
  end

  // Stray count, one cycle behind the check
  logic [HOSTS-1:0] stray_q;
  logic [4:0]       stray_sum;

  always_comb begin
    stray_sum = '0;
    for (int port = 0; port < HOSTS; port++)
      stray_sum = stray_sum + 5'(stray_q[port]);
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stray_q     <= '0;
      stray_count <= '0;
    end else begin
      stray_q     <= stray;
      stray_count <= stray_sum;
    end
  end

endmodule
