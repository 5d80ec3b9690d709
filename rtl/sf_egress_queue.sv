// -----------------------------------------------------------------------------
// sf_egress_queue.sv : four port queues of one egress SRAM
// -----------------------------------------------------------------------------

// Queue j holds rows 32j..32j+31. used counts a pair from the cycle it is
// picked and gives the room; queued counts it from the cycle its row is
// written, so a row is never read in the cycle it is written.
module sf_egress_queue
  import sf_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,

  input  logic                  write_valid,
  input  logic [1:0]            write_port,
  input  logic [BISNP_BITS-1:0] write_word,
  output logic [3:0]            room,

  input  logic [3:0]            credit_return,
  output logic [3:0]            port_load,

  output logic                  ram_write_enable,
  output logic [6:0]            ram_write_address,
  output logic [BISNP_BITS-1:0] ram_write_data,
  output logic                  ram_read_enable,
  output logic [6:0]            ram_read_address,

  output logic                  empty
);

  localparam int POINTER_BITS = 5;
  localparam int COUNT_BITS   = 6;
  localparam int CREDIT_BITS  = 4;
  localparam logic [CREDIT_BITS-1:0] CREDIT_MAX = '1;

  logic [COUNT_BITS-1:0]   used [4];
  logic [COUNT_BITS-1:0]   queued [4];
  logic [POINTER_BITS-1:0] write_pointer [4];
  logic [POINTER_BITS-1:0] read_pointer [4];
  logic [CREDIT_BITS-1:0]  credit [4];
  logic [3:0]              readable;
  logic [3:0]              read_grant;
  logic [3:0]              port_busy;
  logic [1:0]              read_port;

  // ---------------------------------------------------------------------------
  // Write side
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n)
      ram_write_enable <= 1'b0;
    else
      ram_write_enable <= write_valid;
  end

  // Address and word are taken every cycle and used only with the enable
  always_ff @(posedge clk) begin
    ram_write_address <= {write_port, write_pointer[write_port]};
    ram_write_data    <= write_word;
  end

  // ---------------------------------------------------------------------------
  // Read side
  // ---------------------------------------------------------------------------

  sf_round_robin u_round_robin (
    .clk     (clk),
    .rst_n   (rst_n),
    .request (readable),
    .advance (ram_read_enable),
    .grant   (read_grant)
  );

  always_comb begin
    read_port = 2'd0;
    for (int port = 0; port < 4; port++) begin
      if (read_grant[port])
        read_port = 2'(port);
    end
  end

  assign ram_read_enable  = readable != 4'b0000;
  assign ram_read_address = {read_port, read_pointer[read_port]};

  // Read data reaches the port register one cycle after the read
  always_ff @(posedge clk) begin
    if (!rst_n)
      port_load <= 4'b0000;
    else
      port_load <= read_grant;
  end

  // ---------------------------------------------------------------------------
  // Per-port counters
  // ---------------------------------------------------------------------------

  for (genvar port = 0; port < 4; port++) begin : g_port
    logic picked;
    logic written;
    logic read;
    logic returned;

    assign picked   = write_valid && write_port == 2'(port);
    assign written  = ram_write_enable && ram_write_address[6:5] == 2'(port);
    assign read     = read_grant[port];
    assign returned = credit_return[port] && !(credit[port] == CREDIT_MAX && !read);

    assign readable[port]  = queued[port] != '0 && credit[port] != '0;
    assign port_busy[port] = used[port] != '0;

    // Registered from the last count, so it closes at 31 to cover a pick made meanwhile
    always_ff @(posedge clk) begin
      if (!rst_n)
        room[port] <= 1'b1;
      else
        room[port] <= used[port] < COUNT_BITS'(EGRESS_DEPTH - 1);
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        used[port]          <= '0;
        queued[port]        <= '0;
        write_pointer[port] <= '0;
        read_pointer[port]  <= '0;
        credit[port]        <= CREDIT_BITS'(BISNP_CREDITS);
      end else begin
        used[port]          <= used[port] + COUNT_BITS'(picked) - COUNT_BITS'(read);
        queued[port]        <= queued[port] + COUNT_BITS'(written) - COUNT_BITS'(read);
        write_pointer[port] <= write_pointer[port] + POINTER_BITS'(picked);
        read_pointer[port]  <= read_pointer[port] + POINTER_BITS'(read);
        credit[port]        <= credit[port] + CREDIT_BITS'(returned) - CREDIT_BITS'(read);
      end
    end
  end

  assign empty = port_busy == 4'b0000 && port_load == 4'b0000;

endmodule
