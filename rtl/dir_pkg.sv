// ------------------------------------------------------------------
// dir_pkg.sv   shared sizes and codes of the directory slice
// ------------------------------------------------------------------

package dir_pkg;

  // ---- sizes --------------------------------------------------------

  localparam int TRACKERS     = 32;
  localparam int TRACKER_W    = 6;
  localparam int GEN_W        = 2;
  localparam int BANKS        = 4;
  localparam int WAYS         = 8;
  localparam int SET_W        = 8;
  localparam int TAG_W        = 28;
  localparam int REGION_W     = 38;
  localparam int LINE_ADDR_W  = 40;
  localparam int AGENT_W      = 6;
  localparam int GROUPS       = 16;
  localparam int TXN_W        = 16;
  localparam int ENTRY_W      = 57;
  localparam int WORD_W       = 64;
  localparam int BANK_SCAN    = 4;
  localparam int TOP_SCAN     = 4;
  localparam int SCAN_CHAINS  = BANKS * BANK_SCAN + TOP_SCAN;

  // ---- flit widths --------------------------------------------------

  localparam int REQ_FLIT_W   = 96;
  localparam int RSP_FLIT_W   = 80;
  localparam int SNP_FLIT_W   = 128;
  localparam int ACK_FLIT_W   = 32;

  // ---- buffer depths ------------------------------------------------

  localparam int RING_REQ_DEPTH  = 8;
  localparam int LINK_ACK_DEPTH  = 4;
  localparam int BANK_REQ_DEPTH  = 6;
  localparam int BANK_RES_DEPTH  = 6;
  localparam int CQ_DEPTH        = 64;
  localparam int WQ_DEPTH        = 4;
  localparam int STOCK_DEPTH     = 3;
  // Width of the credit counters for the ring stop's and the link layer's
  // buffers: any depth up to 255 entries is held without wrapping.
  localparam int NEIGHBOUR_CREDIT_W = 8;

  // ---- request opcodes ----------------------------------------------

  localparam logic [3:0] OP_RD_S    = 4'h1;
  localparam logic [3:0] OP_RD_X    = 4'h2;
  localparam logic [3:0] OP_EVICT   = 4'h3;
  localparam logic [3:0] OP_CFG_WR  = 4'h8;
  localparam logic [3:0] OP_CFG_RD  = 4'h9;

  // ---- response opcodes ---------------------------------------------

  localparam logic [3:0] RSP_GRANT_S   = 4'h1;
  localparam logic [3:0] RSP_GRANT_E   = 4'h2;
  localparam logic [3:0] RSP_EVICT_OK  = 4'h3;
  localparam logic [3:0] RSP_MCHECK    = 4'h4;
  localparam logic [3:0] RSP_CFG_ACK   = 4'h5;
  localparam logic [3:0] RSP_CFG_DATA  = 4'h6;
  localparam logic [3:0] RSP_ERROR     = 4'h7;

  // ---- snoop opcode -------------------------------------------------

  localparam logic [3:0] SNP_INV  = 4'h1;

  // ---- bank lookup opcodes (req_op) ---------------------------------

  localparam logic [1:0] LOOKUP_RD_S   = 2'd0;
  localparam logic [1:0] LOOKUP_RD_X   = 2'd1;
  localparam logic [1:0] LOOKUP_EVICT  = 2'd2;

  // ---- bank operation kinds (req_kind) ------------------------------

  localparam logic [1:0] KIND_LOOKUP    = 2'd0;
  localparam logic [1:0] KIND_COMPLETE  = 2'd1;
  localparam logic [1:0] KIND_CLEAR     = 2'd2;

  // ---- bank result kinds (res_kind) ---------------------------------

  localparam logic [2:0] RES_DONE      = 3'd0;
  localparam logic [2:0] RES_SNOOP     = 3'd1;
  localparam logic [2:0] RES_BUSY      = 3'd2;
  localparam logic [2:0] RES_MCHECK    = 3'd3;
  localparam logic [2:0] RES_COMPLETE  = 3'd4;
  localparam logic [2:0] RES_CLEARED   = 3'd5;
  localparam logic [2:0] RES_RETRY     = 3'd6;

  // ---- entry states -------------------------------------------------

  localparam logic [1:0] STATE_I  = 2'd0;
  localparam logic [1:0] STATE_S  = 2'd1;
  localparam logic [1:0] STATE_E  = 2'd2;

  // ---- bank registers (cfg_addr) ------------------------------------

  localparam logic [2:0] BREG_CTRL     = 3'd0;
  localparam logic [2:0] BREG_WAY_EN   = 3'd1;
  localparam logic [2:0] BREG_CE       = 3'd2;
  localparam logic [2:0] BREG_UE       = 3'd3;
  localparam logic [2:0] BREG_ERR_INJ  = 3'd4;

  // ---- bank entry and code ------------------------------------------

  localparam int WAY_W        = 3;
  localparam int LINES        = 4;
  localparam int LINE_W       = 2;
  localparam int PRESENT_LSB  = 30;
  localparam int VECTOR_LSB   = 40;
  localparam int CHECK_W      = 6;
  localparam int WQ_PTR_W     = 2;
  localparam int ERR_COUNT_W  = 8;

  // Invalid entry with nru set, as written by the sweep and by a clear.
  localparam logic [ENTRY_W-1:0] INIT_ENTRY = {1'b1, {(ENTRY_W-1){1'b0}}};

  // INIT_ENTRY encoded: entry bit 56 sits at position 63, so every
  // check bit and the overall parity are set.
  localparam logic [WORD_W-1:0]  INIT_WORD  = 64'h8000_0001_0001_0117;

endpackage
