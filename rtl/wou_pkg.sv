// Sizes shared by the partition and the top.
package wou_pkg;

  localparam int CHANNELS = 8;
  localparam int STREAMS = 64;
  localparam int BARRIERS = 32;
  localparam int LINES = 128;
  localparam int TAGS = 64;
  localparam int REQUEST_CREDITS = 8;
  localparam int PEND_DEPTH = 32;  // AWs without a B in a partition's ingress
  localparam int HOLD_DEPTH = 16;  // sizing parameter, 16 to 48

endpackage
