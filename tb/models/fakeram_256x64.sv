// -----------------------------------------------------------------------------
// fakeram_256x64.sv : simulation model of the 256x64 single-port SRAM
// -----------------------------------------------------------------------------

// The kit's own model ORs a write into the old word; this one replaces it.
module fakeram_256x64 (
  input  logic        clk,
  input  logic        ce_in,
  input  logic        we_in,
  input  logic [7:0]  addr_in,
  input  logic [63:0] wd_in,
  output logic [63:0] rd_out
);

  logic [63:0] memory [256];
  string       path;
  int          march_index;

  // The directory initializes the array after every MBIST run
  initial begin
    path        = sram_fault_pkg::squeeze($sformatf("%m"));
    march_index = sram_fault_pkg::march_register($sformatf("%m"), 256, 1'b1);
  end

  // March check, planted flips, then read and write
  always_ff @(posedge clk) begin
    sram_fault_pkg::march_observe(march_index, ce_in & ~we_in, ce_in & we_in, addr_in, addr_in, wd_in, '1);
    for (int index = sram_fault_pkg::pending.size() - 1; index >= 0; index--) begin
      if (sram_fault_pkg::names(path, sram_fault_pkg::pending[index])) begin
        memory[sram_fault_pkg::pending[index].address] ^= sram_fault_pkg::pending[index].mask;
        sram_fault_pkg::pending.delete(index);
      end
    end
    if (ce_in && we_in)
      memory[addr_in] <= wd_in;
    if (ce_in && !we_in)
      rd_out <= memory[addr_in];
  end

endmodule
