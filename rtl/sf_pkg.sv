// -----------------------------------------------------------------------------
// sf_pkg.sv : shared constants, field positions and SEC-DED code
// -----------------------------------------------------------------------------

package sf_pkg;

  // ---------------------------------------------------------------------------
  // Sizes
  // ---------------------------------------------------------------------------

  localparam int TRACKER_DEPTH   = 22;
  localparam int ENTRY_BITS      = 6;
  localparam int INPUT_DEPTH     = 4;
  localparam int BISNP_CREDITS   = 8;
  localparam int BIRSP_CREDITS   = 8;
  localparam int EGRESS_DEPTH    = 32;
  localparam int HOSTS           = 16;
  localparam int BANKS           = 4;
  localparam int WAYS            = 8;
  localparam int SETS            = 256;
  localparam int BANK_CHAINS     = 8;
  localparam int TOP_CLK_CHAINS  = 6;
  localparam int TOP_PCLK_CHAINS = 1;
  localparam int SCAN_CHAINS     = BANKS * BANK_CHAINS + TOP_CLK_CHAINS + TOP_PCLK_CHAINS;

  localparam int REQ_BITS   = 96;
  localparam int LA_BITS    = 46;
  localparam int TAG_BITS   = 34;
  localparam int BITAG_BITS = 12;
  localparam int BISNP_BITS = 64;
  localparam int BIRSP_BITS = 24;

  // ---------------------------------------------------------------------------
  // Request word
  // ---------------------------------------------------------------------------

  localparam int REQ_OPCODE_LSB     = 0;
  localparam int REQ_SNP_TYPE_LSB   = 4;
  localparam int REQ_META_FIELD_LSB = 7;
  localparam int REQ_META_VALUE_LSB = 9;
  localparam int REQ_TAG_LSB        = 11;
  localparam int REQ_LA_LSB         = 27;
  localparam int REQ_SOURCE_LSB     = 73;
  localparam int REQ_TC_LSB         = 77;

  localparam logic [3:0] MEM_INV      = 4'b0000;
  localparam logic [3:0] MEM_RD       = 4'b0001;
  localparam logic [3:0] MEM_RD_DATA  = 4'b0010;
  localparam logic [3:0] MEM_INV_NT   = 4'b1001;
  localparam logic [3:0] MEM_CLN_EVCT = 4'b1010;

  localparam logic [2:0] SNP_NONE = 3'b000;
  localparam logic [2:0] SNP_DATA = 3'b001;
  localparam logic [2:0] SNP_CUR  = 3'b010;
  localparam logic [2:0] SNP_INV  = 3'b011;

  localparam logic [1:0] META_INVALID = 2'b00;
  localparam logic [1:0] META_ANY     = 2'b10;
  localparam logic [1:0] META_SHARED  = 2'b11;

  typedef enum logic [2:0] {
    CLASS_NO_OP       = 3'd0,
    CLASS_RD_SHARED   = 3'd1,
    CLASS_RD_OWN      = 3'd2,
    CLASS_RD_CUR      = 3'd3,
    CLASS_INVALIDATE  = 3'd4,
    CLASS_CLEAN_EVICT = 3'd5
  } request_class_t;

  function automatic request_class_t classify(input logic [REQ_BITS-1:0] request);
    logic [3:0] opcode;
    logic [2:0] snp_type;
    logic [1:0] meta_value;
    opcode     = request[REQ_OPCODE_LSB +: 4];
    snp_type   = request[REQ_SNP_TYPE_LSB +: 3];
    meta_value = request[REQ_META_VALUE_LSB +: 2];
    if ((opcode == MEM_RD || opcode == MEM_RD_DATA) && snp_type == SNP_DATA && meta_value == META_SHARED)
      return CLASS_RD_SHARED;
    if ((opcode == MEM_RD || opcode == MEM_INV) && snp_type == SNP_INV && meta_value == META_ANY)
      return CLASS_RD_OWN;
    if (opcode == MEM_RD && snp_type == SNP_CUR && meta_value == META_INVALID)
      return CLASS_RD_CUR;
    if ((opcode == MEM_INV || opcode == MEM_INV_NT) && snp_type == SNP_INV && meta_value == META_INVALID)
      return CLASS_INVALIDATE;
    if (opcode == MEM_CLN_EVCT && snp_type == SNP_NONE && meta_value == META_INVALID)
      return CLASS_CLEAN_EVICT;
    return CLASS_NO_OP;
  endfunction

  // ---------------------------------------------------------------------------
  // Directory entry
  // ---------------------------------------------------------------------------

  localparam logic [1:0] STATE_I = 2'b00;
  localparam logic [1:0] STATE_S = 2'b01;
  localparam logic [1:0] STATE_O = 2'b10;
  localparam logic [1:0] STATE_M = 2'b11;

  localparam int ENTRY_DATA_BITS  = 52;
  localparam int ENTRY_CHECK_BITS = 7;
  localparam int ENTRY_STATE_LSB   = 34;
  localparam int ENTRY_SHARERS_LSB = 36;
  localparam int ENTRY_CHECK_LSB   = 52;

  // ---------------------------------------------------------------------------
  // BISnp, BIRsp and BI tag
  // ---------------------------------------------------------------------------

  localparam logic [3:0] BISNP_CUR  = 4'b0000;
  localparam logic [3:0] BISNP_DATA = 4'b0001;
  localparam logic [3:0] BISNP_INV  = 4'b0010;

  localparam int BITAG_SLICE_LSB = 0;
  localparam int BITAG_BANK_LSB  = 2;
  localparam int BITAG_ENTRY_LSB = 4;

  localparam int BISNP_OPCODE_LSB = 0;
  localparam int BISNP_TAG_LSB    = 4;
  localparam int BISNP_LA_LSB     = 16;

  localparam int BIRSP_OPCODE_LSB = 0;
  localparam int BIRSP_TAG_LSB    = 4;

  // ---------------------------------------------------------------------------
  // SEC-DED over the 52 entry bits
  // ---------------------------------------------------------------------------

  // Hamming parity masks: data bit i sits at the i-th code position (1..58) that
  // is not a power of two; check bit k covers the positions with bit k set
  localparam logic [6*ENTRY_DATA_BITS-1:0] PARITY_MASKS = {
    52'hffffffc000000,
    52'hffe0003fff800,
    52'he01fe03fc07f0,
    52'h1e1e1e3c3c78e,
    52'h999999b33366d,
    52'h5555556aaad5b
  };

  function automatic logic [ENTRY_CHECK_BITS-1:0] secded_check(input logic [ENTRY_DATA_BITS-1:0] data);
    logic [ENTRY_CHECK_BITS-1:0] check;
    for (int parity = 0; parity < 6; parity++)
      check[parity] = ^(data & PARITY_MASKS[parity*ENTRY_DATA_BITS +: ENTRY_DATA_BITS]);
    check[6] = ^data ^ ^check[5:0];
    return check;
  endfunction

  // Code position of data bit index, for the correction decoder
  function automatic logic [5:0] data_position(input int index);
    logic [5:0] position;
    for (int parity = 0; parity < 6; parity++)
      position[parity] = PARITY_MASKS[parity*ENTRY_DATA_BITS + index];
    return position;
  endfunction

  function automatic logic [63:0] secded_encode(input logic [ENTRY_DATA_BITS-1:0] data);
    return {5'b0, secded_check(data), data};
  endfunction

  typedef struct packed {
    logic [ENTRY_DATA_BITS-1:0] data;
    logic                       corrected;
    logic                       uncorrectable;
  } secded_result_t;

  // A parity error with a zero or power-of-two syndrome is a flipped check bit:
  // the data stands, and the word is still rewritten as corrected
  function automatic secded_result_t secded_decode(input logic [63:0] word);
    secded_result_t result;
    logic [ENTRY_DATA_BITS-1:0]  data;
    logic [ENTRY_CHECK_BITS-1:0] stored;
    logic [ENTRY_CHECK_BITS-1:0] computed;
    logic [5:0]                  syndrome;
    logic                        parity_error;
    data         = word[ENTRY_DATA_BITS-1:0];
    stored       = word[ENTRY_CHECK_LSB +: ENTRY_CHECK_BITS];
    computed     = secded_check(data);
    syndrome     = stored[5:0] ^ computed[5:0];
    parity_error = ^word[ENTRY_CHECK_LSB +: ENTRY_CHECK_BITS] ^ ^data;
    result.data          = data;
    result.corrected     = 1'b0;
    result.uncorrectable = 1'b0;
    if (parity_error && syndrome <= 6'd58) begin
      result.corrected = 1'b1;
      for (int bit_index = 0; bit_index < ENTRY_DATA_BITS; bit_index++) begin
        if (data_position(bit_index) == syndrome)
          result.data[bit_index] = ~data[bit_index];
      end
    end else if (parity_error || syndrome != 6'd0) begin
      result.uncorrectable = 1'b1;
    end
    return result;
  endfunction

endpackage
