// -----------------------------------------------------------------------------
// sf_write.sv : array port control, stage W and initialization
// -----------------------------------------------------------------------------

module sf_write
  import sf_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  bist_mode,
  output logic                  ready,

  // Stage I read
  input  logic                  read_enable,
  input  logic [7:0]            read_set,

  // Stage W write
  input  logic                  write_valid,
  input  logic [WAYS-1:0]       write_way,
  input  logic [WAYS-1:0]       write_new,
  input  logic [63:0]           write_word,
  input  logic [7:0]            write_set,
  input  logic [WAYS-1:0][63:0] rewrite_word,

  // Way SRAMs
  output logic [WAYS-1:0]       ram_enable,
  output logic [WAYS-1:0]       ram_write,
  output logic [7:0]            ram_address,
  output logic [WAYS-1:0][63:0] ram_data
);

  // ---------------------------------------------------------------------------
  // Initialization: the all-zero word into every set, all ways at once
  // ---------------------------------------------------------------------------

  logic       init_active;
  logic [7:0] init_set;

  always_ff @(posedge clk) begin
    if (!rst_n || bist_mode) begin
      init_active <= 1'b1;
      init_set    <= '0;
      ready       <= 1'b0;
    end else if (init_active) begin
      init_set <= init_set + 8'd1;
      if (init_set == 8'hff) begin
        init_active <= 1'b0;
        ready       <= 1'b1;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Port multiplexer: stage I reads on even cycles, stage W writes on odd ones
  // ---------------------------------------------------------------------------

  assign ram_address = init_active ? init_set : (write_valid ? write_set : read_set);

  for (genvar way = 0; way < WAYS; way++) begin : g_way
    logic write_this;

    assign write_this      = write_valid & write_way[way];
    assign ram_enable[way] = init_active | read_enable | write_this;
    assign ram_write[way]  = init_active | write_this;
    assign ram_data[way]   = init_active   ? 64'd0
                           : write_new[way] ? write_word
                           :                  rewrite_word[way];
  end

  // Assertions are checked once a reset has been seen, because netlist runs
  // start from random states. Only assertions read this flag.
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n)
      reset_seen <= 1'b1;
  end

  assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen) !(read_enable && write_valid));

endmodule
