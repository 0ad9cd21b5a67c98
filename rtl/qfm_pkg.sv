// Constants common to the port partition and the top
package qfm_pkg;

  // hashed connection-ID bytes, accepted 4 to 12
  localparam int CID_PREFIX_BYTES = 12;

  // record from a port to the table
  localparam int RECORD_BITS = 42;
  localparam int RECORD_DROPS_LSB = 38;
  localparam int RECORD_LOSS = 37;
  localparam int RECORD_SQUARE = 36;
  localparam int RECORD_SPIN = 35;
  localparam int RECORD_DIRECTION = 34;
  localparam int RECORD_FINGERPRINT_LSB = 10;
  localparam int FINGERPRINT_BITS = 24;
  localparam int BUCKET_BITS = 10;
  localparam int HASH_BITS = FINGERPRINT_BITS + BUCKET_BITS;

  // configuration reset values
  localparam logic [15:0] QUIC_PORT_RESET = 16'd443;
  localparam logic [3:0] CID_LENGTH_RESET = 4'd0;

endpackage
