// Shared sizes and stream formats of the up-converter core.
package einbeck_pkg;

  // PICTURE AND STORE SIZES
  localparam int PIXELS = 720;                // luma samples per active line
  localparam int WORDS = 180;                 // 64-bit words per active line
  localparam int BLOCKS = 90;                 // 8x4 blocks per block row
  localparam int MAX_LINES = 288;             // active lines per field
  localparam int LATENCY_LINES = 10;          // output line y leaves during input line y + 10
  localparam int BANKS = 8;                   // P0..P3, N0..N3
  localparam int SLOTS = 5;                   // lines per bank
  localparam int VECTOR_ROWS = 4;             // block rows held in the vector store
  localparam int OUT_DEPTH = 64;              // output buffer, pixels

  // INPUT FIFO ENTRY
  // {kind, line, word, prev, next}. A FIELD entry carries {valid, show_next, interp} in prev[2:0].
  localparam logic [1:0] ENTRY_WORD = 2'd0;
  localparam logic [1:0] ENTRY_FIELD = 2'd1;
  localparam logic [1:0] ENTRY_LINE = 2'd2;
  localparam int IN_ENTRY_BITS = 2 + 10 + 8 + 64 + 64;

  // VECTOR FIFO ENTRY
  // {row, block, vx, vy}, vx and vy already saturated to +-64 and +-8
  localparam int VEC_ENTRY_BITS = 7 + 7 + 8 + 5;

endpackage
