// Shared sizes of the crop engine.
package crop_pkg;

  // SIZING
  localparam int CHANNELS = 16;                  // channels per position, 8 or 16
  localparam int POS_BITS = CHANNELS * 8;        // one position, one result word
  localparam int MACROS_PER_BANK = POS_BITS / 64;

  // GEOMETRY
  localparam int TILE_SIDE = 32;
  localparam int BINS = 7;
  localparam int BIN_COUNT = BINS * BINS;        // result words per box
  localparam int SAMPLES_PER_BOX = BIN_COUNT * 4;
  localparam int TILE_BEATS = 512;
  localparam int FRAC = 12;                      // fraction bits of level coordinates
  localparam int LOCAL_BITS = 17;                // local coordinate, 5.12
  localparam int WEIGHT_BITS = 7;

  // INTERFACES
  localparam int DESC_BITS = 96;
  localparam int FILL_USER_BITS = 52;
  localparam int RES_USER_BITS = 34;
  localparam int BOX_CMD_BITS = 4 * LOCAL_BITS + 1;
  localparam int LEVELS = 4;
  localparam int BUFFERS = 8;
  localparam int QUEUE_ENTRIES = 32;
  localparam int LANDING_DEPTH = 4;
  localparam int SCAN_CHAINS = 8;

endpackage
