// ----------------------------------------------------------------------------
// sar_pkg.sv    salina_sar sizes, header fields and register map
// ----------------------------------------------------------------------------

package sar_pkg;

  // Sizes
  localparam int TRIBS        = 128;
  localparam int TRIB_W       = 7;
  localparam int PLANES       = 4;
  localparam int WORD_W       = 256;
  localparam int BEAT_W       = 64;
  localparam int CELL_WORDS   = 4;
  localparam int CELL_BEATS   = 17;
  localparam int SEQ_W        = 9;
  localparam int TIME_W       = 48;
  localparam int POOL_BANKS   = 8;
  localparam int RX_CREDITS   = 4;
  localparam int SCAN_CHAINS  = 17;
  localparam int FINAL_WORDS  = 12;
  localparam int QUEUE_HEADS  = 4;
  localparam int QUEUE_W      = TRIB_W + 18;

  // Pool size and the widths that follow it
  // Slot arithmetic wraps at 2**POOL_SLOT_W, which is the pool size only
  // when the size is a power of two.
  localparam int POOL_CELLS   = 512;
  localparam int POOL_ROWS    = POOL_CELLS * CELL_WORDS / POOL_BANKS;
  localparam int POOL_SLOT_W  = $clog2(POOL_CELLS);
  localparam int POOL_ROW_W   = $clog2(POOL_ROWS);

  // Header fields
  localparam int HDR_SLICE_LSB = 61;
  localparam int HDR_TRIB_LSB  = 54;
  localparam int HDR_SEQ_LSB   = 45;
  localparam int HDR_TIME_W    = 45;

  // Register map, byte addresses
  localparam logic [15:0] REG_ID            = 16'h0000;
  localparam logic [15:0] REG_CNT_TX_CELLS  = 16'h0100;
  localparam logic [15:0] REG_CNT_RX_CELLS  = 16'h0110;
  localparam logic [15:0] REG_CNT_LATE      = 16'h0120;
  localparam logic [15:0] REG_CNT_DUP       = 16'h0124;
  localparam logic [15:0] REG_CNT_WINDOW    = 16'h0128;
  localparam logic [15:0] REG_CNT_LOST      = 16'h012C;
  localparam logic [15:0] REG_CNT_RELOCK    = 16'h0130;
  localparam logic [15:0] REG_CNT_ABORT     = 16'h0134;
  localparam logic [15:0] REG_CNT_ING_DROP  = 16'h0138;
  localparam logic [15:0] REG_CNT_EGR_DROP  = 16'h013C;

  localparam logic [15:0] REG_TX_CAL_CTRL   = 16'h1000;
  localparam logic [15:0] REG_TX_CAL        = 16'h1040;
  localparam logic [15:0] REG_ING_ENABLE    = 16'h1100;
  localparam logic [15:0] REG_ING_DEST      = 16'h1200;

  localparam logic [15:0] REG_LOSS_TIMEOUT  = 16'h2000;
  localparam logic [15:0] REG_EGR_ENABLE    = 16'h2100;
  localparam logic [15:0] REG_EGR_PART      = 16'h2200;

  localparam logic [15:0] REG_PLAY_CAL_CTRL = 16'h3000;
  localparam logic [15:0] REG_GAIN          = 16'h3010;
  localparam logic [15:0] REG_PLAY_CAL      = 16'h3400;
  localparam logic [15:0] REG_PLAY_RATE     = 16'h3800;
  localparam logic [15:0] REG_PLAY_TARGET   = 16'h3A00;

  localparam logic [31:0] ID_VALUE          = 32'h5A52_0100;

endpackage
