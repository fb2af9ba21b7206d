// Camborne-CDPD shared constants

package cdpd_pkg;

  localparam int NUM_ENGINES = 6;

  // Engine timing in cycles from the edge that captures beat 5 at the engine
  // pins. Pair 0 leaves the input banks on edge ENGINE_READ_DELAY. The egress
  // registers pair 31 one cycle after it arrives and starts the burst on the
  // next edge, and a coefficient word is safe to rewrite one edge after its read.
  localparam int ENGINE_READ_DELAY   = 2;
  localparam int ENGINE_COEF_START   = ENGINE_READ_DELAY
                                     + cdpd_datapath_pkg::FFT64_LATENCY
                                     + cdpd_datapath_pkg::REORDER_LATENCY;
  localparam int ENGINE_EGRESS_START = ENGINE_COEF_START
                                     + cdpd_datapath_pkg::COEF_MULT_LATENCY
                                     + cdpd_datapath_pkg::FFT64_LATENCY
                                     + cdpd_datapath_pkg::REORDER_LATENCY;
  localparam int ENGINE_OUT_DELAY    = ENGINE_EGRESS_START + 33;
  localparam int ENGINE_COEF_DONE    = ENGINE_COEF_START + 33;

  // Root gate hold from the commit, up to the edge that clears the burst
  localparam int ENGINE_BUSY_CYCLES  = ENGINE_OUT_DELAY + 3;

  // Committed blocks whose table has not yet been used by the multiplier
  localparam int ENGINE_TABLE_BLOCKS = (ENGINE_COEF_START + 31 + 31) / 32;
  localparam int ENGINE_TABLE_DEPTH  = (ENGINE_TABLE_BLOCKS < 2) ? 2 : (1 << $clog2(ENGINE_TABLE_BLOCKS));

endpackage
