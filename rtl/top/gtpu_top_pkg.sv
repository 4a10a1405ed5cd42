// Constants shared by the top-level units
package gtpu_top_pkg;

  // commit token: both staged entries with their positions
  localparam int TOKEN_BITS = 212;
  localparam int TOKEN_DL_WAY_LO = 128;
  localparam int TOKEN_DL_ROW_LO = 130;
  localparam int TOKEN_UL_ENTRY_LO = 138;
  localparam int TOKEN_UL_WAY_LO = 202;
  localparam int TOKEN_UL_ROW_LO = 204;

  // requests from the AXI domain to the core domain
  localparam logic [1:0] REQUEST_WINDOW = 2'd0;
  localparam logic [1:0] REQUEST_COMMIT = 2'd1;
  localparam logic [1:0] REQUEST_DRAIN = 2'd2;

  // configuration targets: slices 0 to 3 and the partition
  localparam int CFG_TARGETS = 5;
  localparam int CFG_TARGET_ENCAP = 4;

  // engine registers
  localparam logic [31:0] ENGINE_ID = 32'h4754_5055;
  localparam logic [31:0] ENGINE_CAP = 32'h0001_4004;

endpackage
