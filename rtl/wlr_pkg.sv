// Etawah-WLR shared parameters and types

package wlr_pkg;

  // Sizing
  localparam int REGIONS = 8;
  localparam int REGION_BITS = $clog2(REGIONS);
  localparam int CHANNELS = 4;

  // Address widths
  localparam int HOST_ADDR_BITS = 28;
  localparam int CHANNEL_ADDR_BITS = 26;
  localparam int OFFSET_BITS = CHANNEL_ADDR_BITS - REGION_BITS;
  localparam int SLOT_BITS = OFFSET_BITS + 1;
  localparam int SLOT_ADDR_BITS = REGION_BITS + SLOT_BITS;
  localparam int MEDIA_ADDR_BITS = 28;
  localparam int MEDIA_INDEX_BITS = 26;

  // Media areas, in media address bits [27:26]
  localparam logic [1:0] AREA_DATA = 2'd0;
  localparam logic [1:0] AREA_GAP = 2'd1;
  localparam logic [1:0] AREA_SPARE = 2'd2;

  // Media command operations
  localparam logic [1:0] OP_READ = 2'd0;
  localparam logic [1:0] OP_WRITE = 2'd1;
  localparam logic [1:0] OP_WRITE_BAD = 2'd2;

  // Tags and data
  localparam int HOST_TAG_BITS = 8;
  localparam int MEDIA_TAG_BITS = 6;
  localparam int LINE_DATA_BITS = 512;
  localparam int BEAT_DATA_BITS = 256;

  // Spare pool and spare table
  localparam int SPARE_ID_BITS = 11;
  localparam int SPARE_LINES = 2048;
  localparam int SPARE_TAG_BITS = SLOT_ADDR_BITS - 8;
  localparam int SPARE_BANKS = 4;

  // Ingress queue and in-flight table
  localparam int QUEUE_DEPTH = 16;
  localparam int INFLIGHT_ENTRIES = 16;

  // Start-gap
  localparam logic [15:0] GAP_INTERVAL_RESET = 16'd100;

  // Round keys
  localparam int KEY_BITS = 14;

  // Scan chains: per partition and in all
  localparam int CHANNEL_SCAN_CHAINS = 11;
  localparam int SCAN_CHAINS = 48;

  // Memory BIST: macros per partition and in all
  localparam int CHANNEL_MACROS = 6;
  localparam int TOP_MACROS = 3;
  localparam int MACROS = CHANNELS * CHANNEL_MACROS + TOP_MACROS;

endpackage
