// -----------------------------------------------------------------------------
// sf_reference_model.sv : directory and host-copy reference model
// -----------------------------------------------------------------------------

package sf_reference_model;

  // ---------------------------------------------------------------------------
  // Codes
  // ---------------------------------------------------------------------------

  localparam int HOSTS = 16;
  localparam int WAYS  = 8;

  localparam logic [3:0] MEM_INV      = 4'b0000;
  localparam logic [3:0] MEM_RD       = 4'b0001;
  localparam logic [3:0] MEM_RD_DATA  = 4'b0010;
  localparam logic [3:0] MEM_INV_NT   = 4'b1001;
  localparam logic [3:0] MEM_CLN_EVCT = 4'b1010;

  localparam logic [2:0] SNP_NO_OP = 3'b000;
  localparam logic [2:0] SNP_DATA  = 3'b001;
  localparam logic [2:0] SNP_CUR   = 3'b010;
  localparam logic [2:0] SNP_INV   = 3'b011;

  localparam logic [1:0] META_INVALID = 2'b00;
  localparam logic [1:0] META_ANY     = 2'b10;
  localparam logic [1:0] META_SHARED  = 2'b11;

  localparam logic [3:0] BISNP_CUR  = 4'b0000;
  localparam logic [3:0] BISNP_DATA = 4'b0001;
  localparam logic [3:0] BISNP_INV  = 4'b0010;

  localparam logic [1:0] STATE_I = 2'b00;
  localparam logic [1:0] STATE_S = 2'b01;
  localparam logic [1:0] STATE_O = 2'b10;
  localparam logic [1:0] STATE_M = 2'b11;

  typedef enum int {
    RD_SHARED,
    RD_OWN,
    RD_CUR,
    INVALIDATE,
    CLEAN_EVICT,
    NO_OP
  } request_class_e;

  typedef logic [45:0] line_t;

  // ---------------------------------------------------------------------------
  // Request word fields
  // ---------------------------------------------------------------------------

  function automatic logic [3:0] request_opcode(input logic [95:0] word);
    return word[3:0];
  endfunction

  function automatic logic [2:0] request_snp_type(input logic [95:0] word);
    return word[6:4];
  endfunction

  function automatic logic [1:0] request_meta_value(input logic [95:0] word);
    return word[10:9];
  endfunction

  function automatic line_t request_line(input logic [95:0] word);
    return word[72:27];
  endfunction

  function automatic int request_source(input logic [95:0] word);
    return int'(word[76:73]);
  endfunction

  function automatic int line_bank(input line_t line);
    return int'(line[3:2]);
  endfunction

  function automatic int line_set(input line_t line);
    return int'(line[11:4]);
  endfunction

  // Bank and set in one key
  function automatic int line_set_key(input line_t line);
    return line_bank(line) * 256 + line_set(line);
  endfunction

  function automatic request_class_e classify(input logic [95:0] word);
    logic [3:0] opcode;
    logic [2:0] snp_type;
    logic [1:0] meta_value;
    opcode     = request_opcode(word);
    snp_type   = request_snp_type(word);
    meta_value = request_meta_value(word);
    if ((opcode == MEM_RD || opcode == MEM_RD_DATA) && snp_type == SNP_DATA && meta_value == META_SHARED)
      return RD_SHARED;
    if ((opcode == MEM_RD || opcode == MEM_INV) && snp_type == SNP_INV && meta_value == META_ANY)
      return RD_OWN;
    if (opcode == MEM_RD && snp_type == SNP_CUR && meta_value == META_INVALID)
      return RD_CUR;
    if ((opcode == MEM_INV || opcode == MEM_INV_NT) && snp_type == SNP_INV && meta_value == META_INVALID)
      return INVALIDATE;
    if (opcode == MEM_CLN_EVCT && snp_type == SNP_NO_OP && meta_value == META_INVALID)
      return CLEAN_EVICT;
    return NO_OP;
  endfunction

  function automatic string class_name(input request_class_e request_class);
    case (request_class)
      RD_SHARED:   return "RD_SHARED";
      RD_OWN:      return "RD_OWN";
      RD_CUR:      return "RD_CUR";
      INVALIDATE:  return "INVALIDATE";
      CLEAN_EVICT: return "CLEAN_EVICT";
      default:     return "NO_OP";
    endcase
  endfunction

  function automatic string snoop_name(input logic [3:0] opcode);
    case (opcode)
      BISNP_CUR:  return "BISnpCur";
      BISNP_DATA: return "BISnpData";
      BISNP_INV:  return "BISnpInv";
      default:    return $sformatf("BISnp(%0h)", opcode);
    endcase
  endfunction

  // ---------------------------------------------------------------------------
  // Action table
  // ---------------------------------------------------------------------------

  typedef struct {
    bit          hit;
    logic [1:0]  state;
    logic [15:0] sharers;
  } entry_t;

  typedef struct {
    logic [3:0]  opcode;
    logic [15:0] targets;
    bit          allocates;
    entry_t      next;
  } action_t;

  // One request from host against one lookup result; targets zero means no BISnp
  function automatic action_t decide(input request_class_e request_class, input int host, input entry_t entry);
    action_t     action;
    logic [15:0] own;
    logic [15:0] others;
    bit          owned;
    own              = 16'(1) << host;
    others           = entry.sharers & ~own;
    owned            = entry.hit && entry.state[1];
    action.opcode    = BISNP_INV;
    action.targets   = '0;
    action.allocates = 1'b0;
    action.next      = entry;
    case (request_class)
      RD_SHARED: begin
        if (!entry.hit) begin
          action.allocates = 1'b1;
          action.next      = '{hit: 1'b1, state: STATE_S, sharers: own};
        end else begin
          if (owned) begin
            action.opcode  = BISNP_DATA;
            action.targets = others;
          end
          action.next = '{hit: 1'b1, state: STATE_S, sharers: entry.sharers | own};
        end
      end
      RD_OWN: begin
        if (!entry.hit)
          action.allocates = 1'b1;
        else
          action.targets = others;
        action.next = '{hit: 1'b1, state: STATE_M, sharers: own};
      end
      RD_CUR: begin
        if (owned) begin
          action.opcode  = BISNP_CUR;
          action.targets = others;
        end
      end
      INVALIDATE: begin
        if (entry.hit) begin
          action.targets = others;
          action.next    = '{hit: 1'b0, state: STATE_I, sharers: '0};
        end
      end
      CLEAN_EVICT: begin
        if (entry.hit) begin
          action.next.sharers = entry.sharers & ~own;
          if (action.next.sharers == '0)
            action.next = '{hit: 1'b0, state: STATE_I, sharers: '0};
        end
      end
      default: ;
    endcase
    return action;
  endfunction

  // ---------------------------------------------------------------------------
  // Directory in request order
  // ---------------------------------------------------------------------------

  // A set is exact while at most WAYS distinct lines were allocated in it since
  // reset: then an invalid unheld way always exists and nothing is evicted.
  entry_t directory   [line_t];
  line_t  set_history [int][$];
  bit     set_loose   [int];

  function automatic void directory_reset();
    directory.delete();
    set_history.delete();
    set_loose.delete();
  endfunction

  function automatic entry_t lookup(input line_t line);
    entry_t empty;
    empty = '{hit: 1'b0, state: STATE_I, sharers: '0};
    if (directory.exists(line))
      return directory[line];
    return empty;
  endfunction

  function automatic bit set_is_exact(input line_t line);
    return !set_loose.exists(line_set_key(line));
  endfunction

  function automatic void make_loose(input line_t line);
    set_loose[line_set_key(line)] = 1'b1;
  endfunction

  // Returns the predicted action; exact is low once the set can evict
  function automatic action_t apply_request(input logic [95:0] word, output bit exact, output bit turned_loose);
    action_t        action;
    request_class_e request_class;
    line_t          line;
    int             key;
    bit             known;
    request_class = classify(word);
    line          = request_line(word);
    key           = line_set_key(line);
    action        = decide(request_class, request_source(word), lookup(line));
    turned_loose  = 1'b0;
    if (action.allocates && !set_loose.exists(key)) begin
      known = 1'b0;
      if (set_history.exists(key)) begin
        for (int index = 0; index < set_history[key].size(); index++)
          if (set_history[key][index] == line)
            known = 1'b1;
      end
      if (!known)
        set_history[key].push_back(line);
      if (set_history[key].size() > WAYS) begin
        set_loose[key] = 1'b1;
        turned_loose   = 1'b1;
      end
    end
    exact = !set_loose.exists(key);
    if (action.next.hit)
      directory[line] = action.next;
    else if (directory.exists(line))
      directory.delete(line);
    return action;
  endfunction

  // ---------------------------------------------------------------------------
  // Host copies and the coherence invariant
  // ---------------------------------------------------------------------------

  // A copy is unknown after a BISnp whose order against the host's own
  // request could not be told from the ports; unknown copies are not judged.
  logic [15:0] shared_copies   [line_t];
  logic [15:0] modified_copies [line_t];
  logic [15:0] unknown_copies  [line_t];
  int          unknown_count;

  function automatic void copies_reset();
    shared_copies.delete();
    modified_copies.delete();
    unknown_copies.delete();
    unknown_count = 0;
  endfunction

  function automatic void touch(input line_t line);
    if (!shared_copies.exists(line)) begin
      shared_copies[line]   = '0;
      modified_copies[line] = '0;
      unknown_copies[line]  = '0;
    end
  endfunction

  function automatic logic [15:0] holders(input line_t line);
    if (!shared_copies.exists(line))
      return '0;
    return (shared_copies[line] | modified_copies[line]) & ~unknown_copies[line];
  endfunction

  // Grant of a released request; returns an empty string or the violation
  function automatic string grant(input logic [95:0] word, input bit clouded);
    request_class_e request_class;
    line_t          line;
    int             host;
    logic [15:0]    own;
    logic [15:0]    others_shared;
    logic [15:0]    others_modified;
    request_class = classify(word);
    line          = request_line(word);
    host          = request_source(word);
    own           = 16'(1) << host;
    touch(line);
    case (request_class)
      RD_SHARED: begin
        shared_copies[line]   |= own;
        modified_copies[line] &= ~own;
      end
      RD_OWN: begin
        shared_copies[line]   &= ~own;
        modified_copies[line] |= own;
      end
      INVALIDATE, CLEAN_EVICT: begin
        shared_copies[line]   &= ~own;
        modified_copies[line] &= ~own;
      end
      default: ;
    endcase
    if (request_class == RD_SHARED || request_class == RD_OWN) begin
      if (clouded) begin
        unknown_copies[line] |= own;
        unknown_count++;
      end else begin
        unknown_copies[line] &= ~own;
      end
    end
    if (request_class == INVALIDATE || request_class == CLEAN_EVICT)
      unknown_copies[line] &= ~own;
    others_shared   = shared_copies[line] & ~own & ~unknown_copies[line];
    others_modified = modified_copies[line] & ~own & ~unknown_copies[line];
    if (request_class == RD_OWN && (others_shared | others_modified) != '0)
      return $sformatf("RD_OWN of host %0d released while hosts %04h still hold line %012h", host, others_shared | others_modified, line);
    if (request_class == RD_SHARED && others_modified != '0)
      return $sformatf("RD_SHARED of host %0d released while host mask %04h holds line %012h modified", host, others_modified, line);
    if (request_class == INVALIDATE && (others_shared | others_modified) != '0)
      return $sformatf("INVALIDATE of host %0d released while hosts %04h still hold line %012h", host, others_shared | others_modified, line);
    return "";
  endfunction

  // A BISnp taken by a host
  function automatic void snoop(input line_t line, input int host, input logic [3:0] opcode, input bit clouded);
    logic [15:0] own;
    own = 16'(1) << host;
    touch(line);
    if (opcode == BISNP_INV) begin
      shared_copies[line]   &= ~own;
      modified_copies[line] &= ~own;
    end else if (opcode == BISNP_DATA && (modified_copies[line] & own) != '0) begin
      modified_copies[line] &= ~own;
      shared_copies[line]   |= own;
    end
    if (clouded && opcode != BISNP_CUR) begin
      unknown_copies[line] |= own;
      unknown_count++;
    end
  endfunction

  // Host copies dropped without a message (coherence-domain reset, lost entry)
  function automatic void forget_line(input line_t line);
    if (shared_copies.exists(line)) begin
      shared_copies.delete(line);
      modified_copies.delete(line);
      unknown_copies.delete(line);
    end
  endfunction

endpackage
