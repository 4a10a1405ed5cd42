// Result fields, endpoint entry and outer header constants of the encapsulation partition
package gtpu_encap_pkg;

  // result bus fields
  localparam int RES_TAG_LO = 0;
  localparam int RES_STATUS_LO = 6;
  localparam int RES_COLOR_LO = 9;
  localparam int RES_QFI_LO = 11;
  localparam int RES_SESSION_LO = 17;
  localparam int RES_TEID_LO = 27;
  localparam int RES_ENDPOINT_LO = 59;
  localparam int RES_SEQUENCE_LO = 69;

  // An end marker result carries this color when the old downlink entry was
  // not valid. No meter gives it, and the end marker then leaves with
  // win_bytes 0.
  localparam logic [1:0] END_MARKER_NO_ENTRY = 2'd3;

  // park
  localparam int PARK_WIDTH = 64;

  // endpoint table
  localparam int ENDPOINT_BANKS = 4;
  localparam int ENDPOINT_ROW_BITS = 8;
  localparam int ENDPOINT_ENTRY_BITS = 128;
  localparam int EP_REMOTE_LO = 0;
  localparam int EP_LOCAL_LO = 32;
  localparam int EP_PORT_LO = 64;
  localparam int EP_TTL_LO = 80;
  localparam int EP_DSCP_LO = 88;
  localparam int EP_VALID = 127;

  // outer headers
  localparam int OUTER_BYTES = 44;
  localparam int DOWNLINK_WINDOW_MAX = 84;
  localparam int END_MARKER_BYTES = 36;
  localparam logic [15:0] GTPU_UDP_PORT = 16'd2152;

  // Constant words of the outer IPv4 header (version and IHL, DF, protocol
  // 17), added once into the checksum.
  localparam logic [15:0] IPV4_CONSTANT_SUM = 16'h8511;

  // configuration window
  localparam logic [31:0] WINDOW_CAP = 32'h0000_0020;
  localparam int WDATA_WORDS = 8;

endpackage
