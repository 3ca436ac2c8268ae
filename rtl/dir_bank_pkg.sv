// ------------------------------------------------------------------
// dir_bank_pkg.sv   bank entry, operation and code definitions
// ------------------------------------------------------------------

package dir_bank_pkg;

  import dir_pkg::*;

  // ---- directory entry, 57 bits -------------------------------------

  typedef struct packed {
    logic                  nru;
    logic [GROUPS-1:0]     vector;
    logic [AGENT_W-1:0]    owner;
    logic [LINES-1:0]      present;
    logic [1:0]            state;
    logic [TAG_W-1:0]      tag;
  } entry_t;

  // ---- bank operation, as taken on req_ -----------------------------

  typedef struct packed {
    logic [1:0]            kind;
    logic [1:0]            op;
    logic                  replay;
    logic [SET_W-1:0]      set;
    logic [TAG_W-1:0]      tag;
    logic [LINE_W-1:0]     line;
    logic [AGENT_W-1:0]    agent;
    logic [TXN_W-1:0]      txn;
    logic [WAY_W-1:0]      way;
    logic [TRACKER_W-1:0]  tracker;
    logic [GEN_W-1:0]      gen;
    logic                  waiters;
    logic [1:0]            state;
    logic [LINES-1:0]      present;
    logic [AGENT_W-1:0]    owner;
    logic [GROUPS-1:0]     vector;
  } bank_op_t;

  // ---- bank result, as driven on res_ -------------------------------

  typedef struct packed {
    logic [2:0]            kind;
    logic [1:0]            op;
    logic [SET_W-1:0]      set;
    logic [TAG_W-1:0]      tag;
    logic [LINE_W-1:0]     line;
    logic [AGENT_W-1:0]    agent;
    logic [TXN_W-1:0]      txn;
    logic [WAY_W-1:0]      way;
    logic [TRACKER_W-1:0]  tracker;
    logic [GEN_W-1:0]      gen;
    logic                  recall;
    logic [TAG_W-1:0]      snp_tag;
    logic                  snp_excl;
    logic [LINES-1:0]      snp_lines;
    logic [AGENT_W-1:0]    snp_owner;
    logic [GROUPS-1:0]     snp_vector;
    logic [1:0]            state;
    logic [LINES-1:0]      present;
    logic [AGENT_W-1:0]    owner;
    logic [GROUPS-1:0]     vector;
  } bank_result_t;

  // ---- (64,57) code layout ------------------------------------------

  // Codeword position of entry bit index: the positions from 3 to 63
  // that are not powers of two, in ascending order.
  function automatic int data_position(input int index);
    int position;
    position = index + 3;
    if (position >= 4) begin
      position = position + 1;
    end
    if (position >= 8) begin
      position = position + 1;
    end
    if (position >= 16) begin
      position = position + 1;
    end
    if (position >= 32) begin
      position = position + 1;
    end
    return position;
  endfunction

  // Codeword positions in 1 to 63 covered by check bit 2^check.
  function automatic logic [WORD_W-1:0] cover_mask(input int check);
    logic [WORD_W-1:0] mask;
    mask = '0;
    for (int position = 1; position < WORD_W; position++) begin
      mask[position] = ((position >> check) & 1) == 1;
    end
    return mask;
  endfunction

  // Entry bits that feed check bit 2^check.
  function automatic logic [ENTRY_W-1:0] entry_check_mask(input int check);
    logic [ENTRY_W-1:0] mask;
    mask = '0;
    for (int index = 0; index < ENTRY_W; index++) begin
      mask[index] = ((data_position(index) >> check) & 1) == 1;
    end
    return mask;
  endfunction

  // Entry bits that feed the overall parity at position 0. A data bit
  // enters it once directly and once through each check bit that covers
  // it, so only bits at positions with an even number of ones remain.
  function automatic logic [ENTRY_W-1:0] entry_parity_mask();
    logic [ENTRY_W-1:0] mask;
    int                 position;
    int                 ones;
    mask = '0;
    for (int index = 0; index < ENTRY_W; index++) begin
      position    = data_position(index);
      ones        = (position & 1) + ((position >> 1) & 1) + ((position >> 2) & 1)
                  + ((position >> 3) & 1) + ((position >> 4) & 1) + ((position >> 5) & 1);
      mask[index] = (ones % 2) == 0;
    end
    return mask;
  endfunction

  // Codeword of an entry holding only bit index. The code is linear, so
  // flipping that bit of an entry flips its word by this value.
  function automatic logic [WORD_W-1:0] bit_code(input int index);
    logic [WORD_W-1:0] code;
    int                position;
    code           = '0;
    position       = data_position(index);
    code[position] = 1'b1;
    for (int check = 0; check < CHECK_W; check++) begin
      code[1 << check] = ((position >> check) & 1) == 1;
    end
    code[0] = ^code[WORD_W-1:1];
    return code;
  endfunction

  // Entry held in a codeword, read from its data positions.
  function automatic entry_t entry_of(input logic [WORD_W-1:0] word);
    logic [ENTRY_W-1:0] bits;
    for (int index = 0; index < ENTRY_W; index++) begin
      bits[index] = word[data_position(index)];
    end
    return entry_t'(bits);
  endfunction

endpackage
