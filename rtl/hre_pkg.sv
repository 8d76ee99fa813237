// -----------------------------------------------------------------------------
// hre_pkg.sv  shared parameters and register map
// -----------------------------------------------------------------------------

package hre_pkg;

  // sizing
  parameter int CLASSES = 5;

  // line geometry
  parameter int PIXELS = 128;
  parameter int BANDS = 32;
  parameter int VECTORS = 8;
  parameter int TERMS = 45;
  parameter int SLOTS = 1024;
  parameter int VALVES = 16;

  // register addresses
  parameter logic [6:0] ADDR_ID = 7'h00;
  parameter logic [6:0] ADDR_CONTROL = 7'h01;
  parameter logic [6:0] ADDR_STATUS = 7'h02;
  parameter logic [6:0] ADDR_IRQ_ENABLE = 7'h03;
  parameter logic [6:0] ADDR_THRESHOLD = 7'h04;
  parameter logic [6:0] ADDR_REJECT = 7'h05;
  parameter logic [6:0] ADDR_VALVE_DISTANCE = 7'h06;
  parameter logic [6:0] ADDR_ENC_PITCH = 7'h07;
  parameter logic [6:0] ADDR_TABLE_ADDR = 7'h08;
  parameter logic [6:0] ADDR_TABLE_DATA_LO = 7'h09;
  parameter logic [6:0] ADDR_TABLE_DATA_HI = 7'h0A;
  parameter logic [6:0] ADDR_FILL = 7'h0B;
  parameter logic [6:0] ADDR_BIST = 7'h0C;
  parameter logic [6:0] ADDR_SLOT = 7'h0D;
  parameter logic [6:0] ADDR_LINE_COUNT = 7'h0E;
  parameter logic [6:0] ADDR_REJECT_COUNT = 7'h0F;
  parameter logic [6:0] ADDR_OBJECT_COUNT = 7'h10;
  parameter logic [6:0] ADDR_VALVE_MASK = 7'h11;

  parameter logic [31:0] ID_VALUE = 32'h4852_4533;

  // CONTROL bits
  parameter int CONTROL_RX_ENABLE = 0;
  parameter int CONTROL_VALVE_ENABLE = 1;
  parameter int CONTROL_RECIPE_LSB = 2;
  parameter int CONTROL_RX_RESET = 4;
  parameter int CONTROL_PIPE_RESET = 5;

  // STATUS bits
  parameter int STATUS_WRITE_PENDING = 0;
  parameter int STATUS_WRITE_REFUSED = 1;
  parameter int STATUS_LINE_ERROR = 2;
  parameter int STATUS_FIFO_OVERFLOW = 3;
  parameter int STATUS_RUN_OVERFLOW = 4;
  parameter int STATUS_OBJECT_OVERFLOW = 5;
  parameter int STATUS_REJECT_DROPPED = 6;
  parameter int STATUS_REJECT_LATE = 7;
  parameter int STATUS_ENC_ERROR = 8;
  parameter int STATUS_BIST_DONE = 9;
  parameter int STATUS_BIST_FAIL = 10;
  parameter int STATUS_BIST_REFUSED = 11;
  parameter int STATUS_INIT_BUSY = 12;
  parameter int STATUS_BIST_BUSY = 13;
  parameter int STATUS_BITS = 14;

  // table select
  parameter logic [1:0] TABLE_CORRECTION = 2'd0;
  parameter logic [1:0] TABLE_WEIGHTS = 2'd1;
  parameter logic [1:0] TABLE_COEFFICIENTS = 2'd2;
  parameter logic [1:0] TABLE_NONE = 2'd3;

  // BIST fail bit order
  parameter int MACRO_CT0 = 0;
  parameter int MACRO_CT1 = 1;
  parameter int MACRO_WEIGHTS = 2;
  parameter int MACRO_COEFFS = 3;
  parameter int MACRO_OT0 = 4;
  parameter int MACRO_OT1 = 5;
  parameter int MACRO_RUNS = 6;
  parameter int MACRO_TIMELINE = 7;
  parameter int MACROS = 8;

endpackage
