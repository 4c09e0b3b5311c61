// Field positions and codes

// Each module takes only the fields it needs.
// verilator lint_off UNUSEDPARAM
package fdb_pkg;

  // Client request fields
  localparam int CLIENT_REQUEST_OP_LSB = 78;
  localparam int CLIENT_REQUEST_TAG_LSB = 72;
  localparam int CLIENT_REQUEST_PORT_LSB = 60;
  localparam int CLIENT_REQUEST_KEY_LSB = 0;

  // Client response fields
  localparam int CLIENT_RESPONSE_TAG_LSB = 18;
  localparam int CLIENT_RESPONSE_HIT = 17;
  localparam int CLIENT_RESPONSE_STATUS_LSB = 15;
  localparam int CLIENT_RESPONSE_OP_LSB = 13;
  localparam int CLIENT_RESPONSE_DEST_LSB = 0;

  // Request flit fields
  localparam int REQUEST_OP_LSB = 93;
  localparam int REQUEST_HOME_LSB = 90;
  localparam int REQUEST_SOURCE_LSB = 87;
  localparam int REQUEST_BANK = 86;
  localparam int REQUEST_SET_LSB = 78;
  localparam int REQUEST_TAG_LSB = 72;
  localparam int REQUEST_PORT_LSB = 60;
  localparam int REQUEST_KEY_LSB = 0;

  // Response flit fields
  localparam int RESPONSE_DEST_LSB = 37;
  localparam int RESPONSE_TO_CONFIG = 36;
  localparam int RESPONSE_TAG_LSB = 30;
  localparam int RESPONSE_HIT = 29;
  localparam int RESPONSE_STATUS_LSB = 27;
  localparam int RESPONSE_OP_LSB = 25;
  localparam int RESPONSE_DATA_LSB = 0;

  // Field widths
  localparam int KEY_WIDTH = 60;
  localparam int PORT_WIDTH = 12;
  localparam int TAG_WIDTH = 6;
  localparam int SET_WIDTH = 8;
  localparam int SLICE_WIDTH = 3;
  localparam int CLIENT_REQUEST_WIDTH = 80;
  localparam int CLIENT_RESPONSE_WIDTH = 24;
  localparam int REQUEST_FLIT_WIDTH = 96;
  localparam int RESPONSE_FLIT_WIDTH = 40;

  // Request flit op codes
  localparam logic [2:0] OP_LOOKUP = 3'd0;
  localparam logic [2:0] OP_LEARN = 3'd1;
  localparam logic [2:0] OP_CONFIG_WRITE = 3'd4;
  localparam logic [2:0] OP_CONFIG_DELETE = 3'd5;
  localparam logic [2:0] OP_CONFIG_READ = 3'd6;
  localparam logic [2:0] OP_CONFIG_OTHER = 3'd7;

  // Response status codes
  localparam logic [1:0] STATUS_OK = 2'd0;
  localparam logic [1:0] STATUS_STATIC = 2'd1;
  localparam logic [1:0] STATUS_FULL = 2'd2;
  localparam logic [1:0] STATUS_ERROR = 2'd3;
  localparam logic [1:0] STATUS_NOT_FOUND = 2'd3;

  // Reservation field of the configuration station
  localparam logic [3:0] CONFIG_STATION_CODE = 4'd9;

endpackage
// verilator lint_on UNUSEDPARAM
