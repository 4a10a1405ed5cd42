// Result bus station on the spine for u_slice0 and u_slice2
module gtpu_result_station
  import gtpu_pkg::*;
(
  input  logic                clk,
  input  logic                reset_n,

  input  logic [1:0]          res_valid_in,
  input  logic [RES_BITS-1:0] res_data_in [2],
  output logic [1:0]          res_valid_out,
  output logic [RES_BITS-1:0] res_data_out [2],

  input  logic [1:0]          res_credit_in,
  output logic [1:0]          res_credit_out
);

  logic [1:0]          res_valid_q;
  logic [RES_BITS-1:0] res_data_q [2];
  logic [1:0]          res_credit_q;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      res_valid_q <= '0;
      res_credit_q <= '0;
    end else begin
      res_valid_q <= res_valid_in;
      res_credit_q <= res_credit_in;
    end
  end

  always_ff @(posedge clk) begin
    res_data_q[0] <= res_data_in[0];
    res_data_q[1] <= res_data_in[1];
  end

  assign res_valid_out = res_valid_q;
  assign res_data_out = res_data_q;
  assign res_credit_out = res_credit_q;

endmodule
