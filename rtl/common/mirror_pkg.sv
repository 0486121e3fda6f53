// Sizes and register map shared by the mirror partition

package mirror_pkg;

  // Copy tracker and queues
  parameter int TRACKER_DEPTH = 16;
  parameter int TRACKER_COUNT_WIDTH = $clog2(TRACKER_DEPTH + 1);
  parameter int RELEASE_DEPTH = 64;
  parameter int RELEASE_COUNT_WIDTH = $clog2(RELEASE_DEPTH + 1);
  parameter int DROP_DEPTH = 8;
  parameter int DROP_COUNT_WIDTH = $clog2(DROP_DEPTH + 1);
  parameter int FIFO_CELLS = 6;

  // Staging buffer
  parameter int CELLS = 256;
  parameter int CELL_GROUPS = 16;
  parameter int PREFETCH_DEPTH = 4;

  // Scan
  parameter int SCAN_CHAINS = 40;

  // Tap sideband fields
  parameter int SIDEBAND_START = 0;
  parameter int SIDEBAND_END = 1;
  parameter int SIDEBAND_BYTES = 2;
  parameter int SIDEBAND_TAG = 9;
  parameter int SIDEBAND_SLOT0_VALID = 25;
  parameter int SIDEBAND_SLOT0_SESSION = 26;
  parameter int SIDEBAND_SLOT1_VALID = 32;
  parameter int SIDEBAND_SLOT1_SESSION = 33;
  parameter int SIDEBAND_USED = 39;

  // Register addresses
  parameter logic [9:0] ADDRESS_TABLES_END = 10'h180;
  parameter logic [9:0] ADDRESS_FRAMES = 10'h180;
  parameter logic [9:0] ADDRESS_COPIES_SAMPLED = 10'h181;
  parameter logic [9:0] ADDRESS_COPIES_ADMITTED = 10'h182;
  parameter logic [9:0] ADDRESS_REFUSED_CELL = 10'h183;
  parameter logic [9:0] ADDRESS_REFUSED_TRACKER = 10'h184;
  parameter logic [9:0] ADDRESS_COPIES_CUT = 10'h185;
  parameter logic [9:0] ADDRESS_COPIES_RELEASED = 10'h186;
  parameter logic [9:0] ADDRESS_COPIES_DROPPED = 10'h187;
  parameter logic [9:0] ADDRESS_CELLS_SENT = 10'h188;
  parameter logic [9:0] ADDRESS_FREE_CELLS = 10'h189;
  parameter logic [9:0] ADDRESS_STATE = 10'h18A;
  parameter logic [9:0] ADDRESS_CONFIG = 10'h18B;

  // Event counters, in register order from FRAMES
  parameter int COUNTERS = 9;
  parameter int COUNT_FRAMES = 0;
  parameter int COUNT_SAMPLED = 1;
  parameter int COUNT_ADMITTED = 2;
  parameter int COUNT_REFUSED_CELL = 3;
  parameter int COUNT_REFUSED_TRACKER = 4;
  parameter int COUNT_CUT = 5;
  parameter int COUNT_RELEASED = 6;
  parameter int COUNT_DROPPED = 7;
  parameter int COUNT_CELLS_SENT = 8;

endpackage
