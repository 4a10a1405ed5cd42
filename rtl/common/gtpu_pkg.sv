// Shared widths, field positions and hash constants
package gtpu_pkg;

  // header window and metadata
  localparam int WINDOW_BITS = 1024;
  localparam int META_BITS = 64;
  localparam int HEADER_BITS = WINDOW_BITS + META_BITS;
  localparam int TAG_BITS = 6;
  localparam int TAGS = 64;
  localparam int SLICES = 4;

  // input metadata fields
  localparam int META_DIR = 0;
  localparam int META_WIN_LO = 8;
  localparam int META_LEN_LO = 16;
  localparam int META_L3_LO = 32;
  localparam int META_L4_LO = 40;
  localparam int META_GTP_LO = 48;
  localparam int META_HANDLE_LO = 56;

  // output metadata fields
  localparam int OUT_STATUS_LO = 1;
  localparam int OUT_COLOR_LO = 4;
  localparam int OUT_SLICE_LO = 6;
  localparam int OUT_QFI_LO = 32;
  localparam int OUT_SESSION_LO = 38;

  // status codes
  localparam logic [2:0] STATUS_FORWARD = 3'd0;
  localparam logic [2:0] STATUS_MISS = 3'd1;
  localparam logic [2:0] STATUS_RED = 3'd2;
  localparam logic [2:0] STATUS_GATED = 3'd3;
  localparam logic [2:0] STATUS_END_MARKER = 3'd4;
  localparam logic [2:0] STATUS_FORMAT = 3'd5;
  localparam logic [2:0] STATUS_NO_ENDPOINT = 3'd6;

  // colors
  localparam logic [1:0] COLOR_GREEN = 2'd0;
  localparam logic [1:0] COLOR_YELLOW = 2'd1;
  localparam logic [1:0] COLOR_RED = 2'd2;

  // dispatch bus
  localparam int KEY_BITS = 160;
  localparam logic [1:0] KIND_DOWNLINK = 2'd0;
  localparam logic [1:0] KIND_UPLINK = 2'd1;
  localparam logic [1:0] KIND_COMMIT0 = 2'd2;
  localparam logic [1:0] KIND_COMMIT1 = 2'd3;
  localparam int KEY_CREDITS = 8;

  // result bus
  localparam int RES_BITS = 85;
  localparam int RES_CREDITS = 8;

  // partition output credits
  localparam int HOUT_CREDITS = 8;

  // configuration bus
  localparam int CFG_ADDR_BITS = 12;

  // lookup entries
  localparam int DL_ENTRY_BITS = 128;
  localparam int UL_ENTRY_BITS = 64;
  localparam int SESSION_BITS = 10;
  localparam int RULE_SET_BITS = 6;
  localparam int QFI_BITS = 6;
  localparam int ENDPOINT_BITS = 10;

  // slice select masks, one per bit of the slice number
  localparam logic [31:0] SLICE_MASK [2] = '{32'h6c127106, 32'hfa764d46};

  // way row masks, one per row bit (bit 0 first)
  localparam logic [31:0] DL_ROW_MASK [4][8] = '{
    '{32'h831b050c, 32'hac148f05, 32'h50643f29, 32'h875a89ea, 32'ha1df1990, 32'hbe24fee9, 32'h7360dacd, 32'hff049869},
    '{32'h58a998c5, 32'h2a3f58a8, 32'h65f79a92, 32'h34f051ad, 32'hfe3f0388, 32'h9da26a2b, 32'h03319a7b, 32'h67c41b0e},
    '{32'h1da7ba54, 32'h60dea57d, 32'h688ac826, 32'h150bf6a3, 32'he4007f15, 32'he13f202d, 32'h400d2d40, 32'h2b50a26c},
    '{32'h84e5e2ec, 32'hb9111dfb, 32'h24ca631a, 32'h069630ba, 32'hac9d535a, 32'h46c3b50d, 32'h56f50f1f, 32'h212bc549}
  };

  localparam logic [31:0] UL_ROW_MASK [4][8] = '{
    '{32'hbadf37aa, 32'h654b2d2d, 32'ha354b9c0, 32'h7619a50e, 32'h541d22bc, 32'h8af9bf45, 32'h5ebc46cf, 32'hfd0ed99e},
    '{32'h8e0d3069, 32'h833d2fe2, 32'h5d160bbe, 32'h001920f9, 32'hfaf3f00a, 32'hc8e602ab, 32'h91e7dea5, 32'h888481ee},
    '{32'he1a2081e, 32'h8488b7ba, 32'h988e9f3c, 32'h154b6288, 32'hc56b6045, 32'h05d748d5, 32'he20a2242, 32'h192dce64},
    '{32'hf21b47b1, 32'h9f8d233f, 32'h49611f9e, 32'h6d1a1e5b, 32'hee08cbc3, 32'hd88a2ee9, 32'h7ea2d04f, 32'h425f6390}
  };

endpackage
