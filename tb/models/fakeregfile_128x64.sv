// -----------------------------------------------------------------------------
// fakeregfile_128x64.sv : simulation model of the 128x64 1R1W register file
// -----------------------------------------------------------------------------

// The kit's own model has the ports of a single-port RAM; this one has the
// macro's real pins. A read of the row written in the same cycle returns the old word.
module fakeregfile_128x64 (
  input  logic        rclk,
  input  logic        wclk,
  input  logic        ren_in,
  input  logic        wen_in,
  input  logic [6:0]  raddr_in,
  input  logic [6:0]  waddr_in,
  input  logic [63:0] wdata_in,
  input  logic [63:0] wmask_in,
  output logic [63:0] rdata_out
);

  logic [63:0] memory [128];
  string       path;
  int          march_index;

  initial begin
    path        = sram_fault_pkg::squeeze($sformatf("%m"));
    march_index = sram_fault_pkg::march_register($sformatf("%m"), 128, 1'b0);
  end

  // March check of both ports, planted flips, then write with bit mask
  always_ff @(posedge wclk) begin
    sram_fault_pkg::march_observe(march_index, ren_in, wen_in, 8'(raddr_in), 8'(waddr_in), wdata_in, wmask_in);
    for (int index = sram_fault_pkg::pending.size() - 1; index >= 0; index--) begin
      if (sram_fault_pkg::names(path, sram_fault_pkg::pending[index])) begin
        memory[sram_fault_pkg::pending[index].address] ^= sram_fault_pkg::pending[index].mask;
        sram_fault_pkg::pending.delete(index);
      end
    end
    if (wen_in)
      memory[waddr_in] <= (memory[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
  end

  // Registered read
  always_ff @(posedge rclk) begin
    if (ren_in)
      rdata_out <= memory[raddr_in];
  end

endmodule
