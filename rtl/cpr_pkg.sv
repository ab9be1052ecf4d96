// Sizing parameters shared by the partition and the top.
package cpr_pkg;

  localparam int COEFF_WIDTH = 8;    // corrector coefficient, accepted 8 to 12
  localparam int COEFF_FRACTION = COEFF_WIDTH - 2;

  localparam int LANES = 8;
  localparam int BLOCK_CYCLES = 64;
  localparam int DELAY_CYCLES = 128;
  localparam int HISTORY_SLOTS = 32;

  localparam int TRACKER_CHAINS = 4;
  localparam int TOP_CHAINS = 4;
  localparam int SCAN_CHAINS = LANES * TRACKER_CHAINS + TOP_CHAINS;

endpackage
