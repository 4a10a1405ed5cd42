// Header bus station in the centre channel, with the freed-tag return
module gtpu_header_station
  import gtpu_pkg::*;
(
  input  logic                   clk,
  input  logic                   reset_n,

  input  logic                   header_valid,
  input  logic [TAG_BITS-1:0]    header_tag,
  input  logic [HEADER_BITS-1:0] header_data,
  output logic                   hin_valid,
  output logic [TAG_BITS-1:0]    hin_tag,
  output logic [HEADER_BITS-1:0] hin_data,

  input  logic                   tag_valid_in,
  input  logic [TAG_BITS-1:0]    tag_id_in,
  output logic                   tag_valid_out,
  output logic [TAG_BITS-1:0]    tag_id_out
);

  logic                   header_valid_q;
  logic [TAG_BITS-1:0]    header_tag_q;
  logic [HEADER_BITS-1:0] header_data_q;
  logic                   tag_valid_q;
  logic [TAG_BITS-1:0]    tag_id_q;

  // toward the park
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      header_valid_q <= 1'b0;
    end else begin
      header_valid_q <= header_valid;
    end
  end

  always_ff @(posedge clk) begin
    header_tag_q <= header_tag;
    header_data_q <= header_data;
  end

  // freed tags back to the ingress
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      tag_valid_q <= 1'b0;
    end else begin
      tag_valid_q <= tag_valid_in;
    end
  end

  always_ff @(posedge clk) begin
    tag_id_q <= tag_id_in;
  end

  assign hin_valid = header_valid_q;
  assign hin_tag = header_tag_q;
  assign hin_data = header_data_q;
  assign tag_valid_out = tag_valid_q;
  assign tag_id_out = tag_id_q;

endmodule
