// -----------------------------------------------------------------------------
// sf_lookup.sv : stage R, decode and tag compare of eight ways
// -----------------------------------------------------------------------------

module sf_lookup
  import sf_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,

  // Stage R
  input  logic                        lookup_valid,
  input  logic [ENTRY_BITS-1:0]       lookup_entry,
  input  logic [LA_BITS-1:0]          lookup_la,
  input  request_class_t              lookup_class,
  input  logic [3:0]                  lookup_source,
  input  logic [WAYS-1:0][63:0]       read_data,
  input  logic [WAYS-1:0]             excluded,
  input  logic                        retire_valid,
  input  logic [7:0]                  retire_set,

  // Stage D registers
  output logic                        decide_valid,
  output logic [ENTRY_BITS-1:0]       decide_entry,
  output logic [LA_BITS-1:0]          decide_la,
  output request_class_t              decide_class,
  output logic [3:0]                  decide_source,
  output logic [WAYS-1:0][63:0]       way_word,
  output logic [WAYS-1:0]             way_hit,
  output logic [WAYS-1:0][5:0]        way_key,
  output logic [WAYS-1:0]             way_excluded,
  output logic [WAYS-1:0]             way_corrected,
  output logic [WAYS-1:0]             way_uncorrectable,
  output logic                        retire_seen
);

  logic [WAYS-1:0][63:0] word;
  logic [WAYS-1:0][5:0]  key;
  logic [WAYS-1:0]       tag_hit;
  logic [WAYS-1:0]       corrected;
  logic [WAYS-1:0]       uncorrectable;
  logic [WAYS-1:0]       first_hit;

  // ---------------------------------------------------------------------------
  // Per way: correction, hit and victim key
  // ---------------------------------------------------------------------------

  for (genvar way = 0; way < WAYS; way++) begin : g_way
    secded_result_t              result;
    logic [ENTRY_CHECK_BITS-1:0] stored;
    logic [5:0]                  syndrome;
    logic [ENTRY_CHECK_BITS-1:0] check_fix;
    logic [HOSTS-1:0]            sharers;
    logic                        valid;
    logic [4:0]                  sharer_count;

    assign result   = secded_decode(read_data[way]);
    assign stored   = read_data[way][ENTRY_CHECK_LSB +: ENTRY_CHECK_BITS];
    assign syndrome = stored[5:0] ^ 6'(secded_check(read_data[way][ENTRY_DATA_BITS-1:0]));

    // A corrected word whose syndrome is zero or a power of two had a flipped
    // check bit; the rewrite flips it back, the data bits stand
    assign check_fix[5:0] = (syndrome & (syndrome - 6'd1)) == 6'd0 ? syndrome : 6'd0;
    assign check_fix[6]   = syndrome == 6'd0;

    assign word[way] = {5'b0,
                        stored ^ (check_fix & {ENTRY_CHECK_BITS{result.corrected}}),
                        result.data};

    assign corrected[way]     = result.corrected;
    assign uncorrectable[way] = result.uncorrectable;

    assign sharers = result.data[ENTRY_SHARERS_LSB +: HOSTS];
    assign valid   = result.data[ENTRY_STATE_LSB +: 2] != STATE_I;

    always_comb begin
      sharer_count = '0;
      for (int host = 0; host < HOSTS; host++)
        sharer_count = sharer_count + 5'(sharers[host]);
    end

    // Invalid ways sort first, then by sharer count
    assign key[way] = valid ? {1'b1, sharer_count} : 6'd0;

    assign tag_hit[way] = valid
                        & ~result.uncorrectable
                        & result.data[TAG_BITS-1:0] == lookup_la[LA_BITS-1 -: TAG_BITS];
  end

  assign first_hit = tag_hit & ~(tag_hit - WAYS'(1));

  // ---------------------------------------------------------------------------
  // Stage D registers
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      decide_valid <= 1'b0;
      retire_seen  <= 1'b0;
    end else begin
      decide_valid <= lookup_valid;
      retire_seen  <= lookup_valid & retire_valid & retire_set == lookup_la[11:4];
    end
  end

  // Held through stage W, which rewrites the corrected ways from here
  always_ff @(posedge clk) begin
    if (lookup_valid) begin
      decide_entry      <= lookup_entry;
      decide_la         <= lookup_la;
      decide_class      <= lookup_class;
      decide_source     <= lookup_source;
      way_word          <= word;
      way_hit           <= first_hit;
      way_key           <= key;
      way_excluded      <= excluded;
      way_corrected     <= corrected;
      way_uncorrectable <= uncorrectable;
    end
  end

endmodule
