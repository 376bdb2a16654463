// Vegreville-CDD package

package cdd_pkg;

  // Transform size
  localparam int FFT_POINTS = 256;
  localparam int FFT_STAGES = $clog2(FFT_POINTS);

  // Overlap and block output
  localparam int OVERLAP = 64;
  localparam int BLOCK_OUTPUT = FFT_POINTS - OVERLAP;

  // Memory sizes fixed by the macro set
  localparam int SUPPORTED_POINTS = 256;

  // Segment and profile sizes
  localparam int CHANNELS_MAX = 512;
  localparam int PROFILE_BINS = 256;
  localparam int PHASE_BITS = 48;

endpackage
