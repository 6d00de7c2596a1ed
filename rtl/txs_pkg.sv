// ---------------------------------------------------------------------------
// txs_pkg.sv: shared constants, types and Gray codes
// ---------------------------------------------------------------------------

package txs_pkg;

  // ---------------------------------------------------------------------------
  // Sizes
  // ---------------------------------------------------------------------------

  localparam int          WQ_DEPTH         = 6;
  localparam int          WORD_BITS        = 256;
  localparam int          PRB_BITS         = 224;
  localparam int          PRB_SAMPLES      = 12;
  localparam int          SECTION_PRBS_MAX = 292;
  localparam int          STREAMS          = 4;
  localparam logic [15:0] GAIN_ONE         = 16'h8000;

  // ---------------------------------------------------------------------------
  // Pipeline records
  // ---------------------------------------------------------------------------

  typedef struct packed {
    logic [31:0] data;
    logic        sos;
    logic [1:0]  stream;
    logic [3:0]  tag;
    logic        last;
    logic        commit;
  } beat_t;

  typedef struct packed {
    logic       first;
    logic       last;
    logic       prb_end;
    logic [3:0] slot;
    logic [1:0] stream;
    logic [3:0] tag;
  } sample_tag_t;

  typedef struct packed {
    logic [PRB_BITS-1:0] bytes;
    logic                first;
    logic                last;
    logic [1:0]          stream;
    logic [3:0]          tag;
  } prb_t;

  // ---------------------------------------------------------------------------
  // Write queue entry
  // ---------------------------------------------------------------------------

  // The bank of a section is stream[0], so the entry carries no separate bank bit.
  typedef struct packed {
    logic [WORD_BITS-1:0] data;
    logic [7:0]           addr;
    logic                 first;
    logic                 last;
    logic [1:0]           stream;
    logic [3:0]           tag;
    logic [8:0]           prbs;
  } wq_entry_t;

  // ---------------------------------------------------------------------------
  // Write queue pointer codes
  // ---------------------------------------------------------------------------

  // A queue of depth D counts through 2D positions. Position p is sent as
  // the 4-bit reflected Gray code of 8 - D + p, the centred part of the
  // 16-code sequence, so the wrap from 2D - 1 to 0 changes one bit as well.
  function automatic logic [3:0] wq_gray(input int depth, input logic [3:0] position);
    logic [3:0] index;
    index = 4'(8 - depth) + position;
    return index ^ (index >> 1);
  endfunction

  function automatic logic [3:0] wq_position(input int depth, input logic [3:0] code);
    logic [3:0] index;
    index[3] = code[3];
    index[2] = code[3] ^ code[2];
    index[1] = code[3] ^ code[2] ^ code[1];
    index[0] = code[3] ^ code[2] ^ code[1] ^ code[0];
    return index - 4'(8 - depth);
  endfunction

endpackage
