// ==============================================================================
// sddmm_pkg.sv    sizes and field widths of the engine
// ==============================================================================

package sddmm_pkg;

  // ------------------------------------------------------------------------------
  // Lanes and rows
  // ------------------------------------------------------------------------------

  localparam int LANES           = 8;
  localparam int ELEMENTS        = 64;
  localparam int ELEMENT_BITS    = 16;
  localparam int WORD_BITS       = LANES * ELEMENT_BITS;
  localparam int WORDS           = ELEMENTS / LANES;
  localparam int WORD_INDEX_BITS = 3;
  localparam int LAST_WORD       = WORDS - 1;
  localparam int ROWS            = 2;

  // ------------------------------------------------------------------------------
  // Stream fields
  // ------------------------------------------------------------------------------

  localparam int EDGE_BITS       = 64;
  localparam int SOURCE_BITS     = 20;
  localparam int DEST_BITS       = 20;
  localparam int EDGE_ID_BITS    = 24;
  localparam int SOURCE_ROW_BEAT = 256;
  localparam int SCORE_BITS      = 64;
  localparam int FP32_BITS       = 32;
  localparam int FLAG_BITS       = 2;
  localparam int FLAG_FILL_ERROR = 0;
  localparam int FLAG_REPLAYED   = 1;

  // ------------------------------------------------------------------------------
  // Cache
  // ------------------------------------------------------------------------------

  localparam int SETS              = 64;
  localparam int SET_BITS          = 6;
  localparam int TAG_BITS          = DEST_BITS - SET_BITS;
  localparam int WAYS              = 2;
  localparam int TAG_WORD_BITS     = WAYS * TAG_BITS;
  localparam int BANKS             = 4;
  localparam int BANK_SELECT_BITS  = 2;
  localparam int BANK_ADDRESS_BITS = 8;
  localparam int HIT_FIFO_DEPTH    = 4;
  localparam int HIT_INDEX_BITS    = 2;

  // ------------------------------------------------------------------------------
  // Misses and replays
  // ------------------------------------------------------------------------------

  localparam int ENTRIES          = 8;
  localparam int ENTRY_BITS       = 3;
  localparam int PARK_COUNT_BITS  = 7;
  localparam int QUEUE_DEPTH      = 64;
  localparam int QUEUE_INDEX_BITS = 6;
  localparam int QUEUE_COUNT_BITS = 7;
  localparam int QUEUE_DATA_BITS  = 64;
  localparam int ROW_COUNT_BITS   = 7;

  // ------------------------------------------------------------------------------
  // Score slots
  // ------------------------------------------------------------------------------

  localparam int SLOTS     = 8;
  localparam int SLOT_BITS = 3;

  // ------------------------------------------------------------------------------
  // AXI read master
  // ------------------------------------------------------------------------------

  localparam int               ADDRESS_BITS  = 40;
  localparam int               LINE_BITS     = 7;
  localparam int               BASE_BITS     = ADDRESS_BITS - LINE_BITS;
  localparam int               AXI_ID_BITS   = 3;
  localparam int               AXI_DATA_BITS = 256;
  localparam int               BEAT_BITS     = 2;
  localparam logic [1:0]       RESP_OKAY     = 2'b00;

  // ------------------------------------------------------------------------------
  // Register port
  // ------------------------------------------------------------------------------

  localparam int REG_ADDRESS_BITS = 6;
  localparam int REG_DATA_BITS    = 32;
  localparam int SCAN_CHAINS      = 9;

endpackage
