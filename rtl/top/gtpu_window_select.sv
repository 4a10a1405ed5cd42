// Selects COUNT consecutive window bytes starting at offset + FIRST
//
// The selection is two levels of AND-OR from the registered offset: the
// 16-byte group chosen by offset[6:4], then the byte within it chosen by
// offset[3:0]. Bytes past the end of the window read as zero. The first
// selected byte is returned in the most significant bits.
module gtpu_window_select
  import gtpu_pkg::*;
#(
  parameter int FIRST = 0,
  parameter int COUNT = 4
) (
  input  logic [WINDOW_BITS-1:0] window,
  input  logic [6:0]             offset,
  output logic [8*COUNT-1:0]     selected
);

  localparam int SPAN = COUNT + 15;
  localparam int PADDED = 160;

  logic [7:0]  window_byte [PADDED];
  logic [7:0]  group_byte  [SPAN];
  logic [7:0]  group_select;
  logic [15:0] byte_select;

  // window bytes, zero past the end
  always_comb begin
    for (int i = 0; i < PADDED; i++) begin
      window_byte[i] = '0;
    end
    for (int i = 0; i < WINDOW_BITS / 8; i++) begin
      window_byte[i] = window[WINDOW_BITS-1-8*i -: 8];
    end
  end

  assign group_select = 8'b1 << offset[6:4];
  assign byte_select = 16'b1 << offset[3:0];

  // group of 16 bytes
  always_comb begin
    for (int j = 0; j < SPAN; j++) begin
      group_byte[j] = '0;
      for (int g = 0; g < 8; g++) begin
        group_byte[j] = group_byte[j] | (window_byte[16*g + FIRST + j] & {8{group_select[g]}});
      end
    end
  end

  // byte within the group
  always_comb begin
    for (int k = 0; k < COUNT; k++) begin
      selected[8*(COUNT-k)-1 -: 8] = '0;
      for (int f = 0; f < 16; f++) begin
        selected[8*(COUNT-k)-1 -: 8] = selected[8*(COUNT-k)-1 -: 8] | (group_byte[f + k] & {8{byte_select[f]}});
      end
    end
  end

endmodule
