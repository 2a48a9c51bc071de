package cac_pkg;

  // image geometry
  localparam int WINDOW_ROWS = 11;
  localparam int LINE_SLOTS = 12;

  // unit latencies in core cycles
  localparam int DISPLACE_LATENCY = 12;
  localparam int INTERP_LATENCY = 5;

  // sideband carried through the interpolator: first beat of frame, last beat of row,
  // site in the odd column, green sample of the beat
  localparam int INTERP_TAG_WIDTH = 19;

  // Beats the issue point may have in flight or waiting at the output. The credit loop is
  // about 14 cycles long. 18 credits keep the issue point running with the output ready and
  // leave 16 FIFO entries beside the port and spare registers.
  localparam int OUTPUT_CREDITS = 18;

  // Displacement results queued ahead of the window. A FIFO entry comes back to the site
  // sequencer about DISPLACE_LATENCY + 7 cycles after it was handed out, so the FIFO must be
  // deeper than that for one site a cycle. It is rounded up to a power of two.
  localparam int SITE_FIFO_DEPTH = 32;

endpackage
