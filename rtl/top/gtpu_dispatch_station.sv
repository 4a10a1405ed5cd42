// Dispatch bus station on the spine for u_slice1 and u_slice3
module gtpu_dispatch_station
  import gtpu_pkg::*;
(
  input  logic                clk,
  input  logic                reset_n,

  input  logic [1:0]          key_valid_in,
  input  logic [KEY_BITS-1:0] key_data_in,
  output logic [1:0]          key_valid_out,
  output logic [KEY_BITS-1:0] key_data_out,

  input  logic [1:0]          key_credit_in,
  output logic [1:0]          key_credit_out
);

  logic [1:0]          key_valid_q;
  logic [KEY_BITS-1:0] key_data_q;
  logic [1:0]          key_credit_q;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      key_valid_q <= '0;
      key_credit_q <= '0;
    end else begin
      key_valid_q <= key_valid_in;
      key_credit_q <= key_credit_in;
    end
  end

  always_ff @(posedge clk) begin
    key_data_q <= key_data_in;
  end

  assign key_valid_out = key_valid_q;
  assign key_data_out = key_data_q;
  assign key_credit_out = key_credit_q;

endmodule
