// Configuration station where the spine crosses a channel
//
// Requests, commit tokens, the drain request, the engine ready flag and the
// core reset travel west through the station, and the two slices beside it
// take their requests and reset from its registers. Responses travel east:
// the local slices' responses are merged with the one from further west, which
// is safe because only one configuration request is outstanding at a time.
module gtpu_cfg_station
  import gtpu_pkg::*;
  import gtpu_top_pkg::*;
#(
  parameter int SLICE_A = 1,
  parameter int SLICE_B = 3
) (
  input  logic                     clk,
  input  logic                     reset_in_n,
  output logic                     reset_out_n,

  // west-bound
  input  logic [SLICES-1:0]        req_valid_in,
  input  logic                     req_write_in,
  input  logic [CFG_ADDR_BITS-1:0] req_addr_in,
  input  logic [31:0]              req_wdata_in,
  input  logic                     req_epoch_in,
  input  logic                     commit_valid_in,
  input  logic [1:0]               commit_slice_in,
  input  logic [TOKEN_BITS-1:0]    commit_token_in,
  input  logic                     drain_toggle_in,
  input  logic                     engine_ready_in,

  output logic [SLICES-1:0]        req_valid_out,
  output logic                     req_write_out,
  output logic [CFG_ADDR_BITS-1:0] req_addr_out,
  output logic [31:0]              req_wdata_out,
  output logic                     req_epoch_out,
  output logic                     commit_valid_out,
  output logic [1:0]               commit_slice_out,
  output logic [TOKEN_BITS-1:0]    commit_token_out,
  output logic                     drain_toggle_out,
  output logic                     engine_ready_out,

  // local slices
  output logic                     slice_req_valid_a,
  output logic                     slice_req_valid_b,
  input  logic                     slice_rsp_valid_a,
  input  logic [31:0]              slice_rsp_rdata_a,
  input  logic                     slice_rsp_err_a,
  input  logic                     slice_rsp_epoch_a,
  input  logic                     slice_ready_a,
  input  logic                     slice_rsp_valid_b,
  input  logic [31:0]              slice_rsp_rdata_b,
  input  logic                     slice_rsp_err_b,
  input  logic                     slice_rsp_epoch_b,
  input  logic                     slice_ready_b,

  // east-bound
  input  logic                     rsp_valid_in,
  input  logic [31:0]              rsp_rdata_in,
  input  logic                     rsp_err_in,
  input  logic                     rsp_epoch_in,
  input  logic                     ready_in,
  input  logic                     drain_echo_in,
  input  logic                     drain_busy_in,

  output logic                     rsp_valid_out,
  output logic [31:0]              rsp_rdata_out,
  output logic                     rsp_err_out,
  output logic                     rsp_epoch_out,
  output logic                     ready_out,
  output logic                     drain_echo_out,
  output logic                     drain_busy_out
);

  logic                     reset_q;
  logic [SLICES-1:0]        req_valid_q;
  logic                     req_write_q;
  logic [CFG_ADDR_BITS-1:0] req_addr_q;
  logic [31:0]              req_wdata_q;
  logic                     req_epoch_q;
  logic                     commit_valid_q;
  logic [1:0]               commit_slice_q;
  logic [TOKEN_BITS-1:0]    commit_token_q;
  logic                     drain_toggle_q;
  logic                     engine_ready_q;

  logic                     rsp_valid_q;
  logic [31:0]              rsp_rdata_q;
  logic                     rsp_err_q;
  logic                     rsp_epoch_q;
  logic                     ready_q;
  logic                     drain_echo_q;
  logic                     drain_busy_q;

  // reset stage
  always_ff @(posedge clk) begin
    reset_q <= reset_in_n;
  end

  // west-bound control
  always_ff @(posedge clk) begin
    if (!reset_q) begin
      req_valid_q <= '0;
      commit_valid_q <= 1'b0;
      drain_toggle_q <= 1'b0;
      engine_ready_q <= 1'b0;
    end else begin
      req_valid_q <= req_valid_in;
      commit_valid_q <= commit_valid_in;
      drain_toggle_q <= drain_toggle_in;
      engine_ready_q <= engine_ready_in;
    end
  end

  // west-bound data
  always_ff @(posedge clk) begin
    req_write_q <= req_write_in;
    req_addr_q <= req_addr_in;
    req_wdata_q <= req_wdata_in;
    req_epoch_q <= req_epoch_in;
    commit_slice_q <= commit_slice_in;
    commit_token_q <= commit_token_in;
  end

  // east-bound control
  always_ff @(posedge clk) begin
    if (!reset_q) begin
      rsp_valid_q <= 1'b0;
      ready_q <= 1'b0;
      drain_echo_q <= 1'b0;
      drain_busy_q <= 1'b0;
    end else begin
      rsp_valid_q <= slice_rsp_valid_a | slice_rsp_valid_b | rsp_valid_in;
      ready_q <= slice_ready_a & slice_ready_b & ready_in;
      drain_echo_q <= drain_echo_in;
      drain_busy_q <= drain_busy_in;
    end
  end

  // east-bound response merge
  always_ff @(posedge clk) begin
    rsp_rdata_q <= ({32{slice_rsp_valid_a}} & slice_rsp_rdata_a)
                 | ({32{slice_rsp_valid_b}} & slice_rsp_rdata_b)
                 | ({32{rsp_valid_in}} & rsp_rdata_in);
    rsp_err_q <= (slice_rsp_valid_a & slice_rsp_err_a)
               | (slice_rsp_valid_b & slice_rsp_err_b)
               | (rsp_valid_in & rsp_err_in);
    rsp_epoch_q <= (slice_rsp_valid_a & slice_rsp_epoch_a)
                 | (slice_rsp_valid_b & slice_rsp_epoch_b)
                 | (rsp_valid_in & rsp_epoch_in);
  end

  assign reset_out_n = reset_q;

  assign req_valid_out = req_valid_q;
  assign req_write_out = req_write_q;
  assign req_addr_out = req_addr_q;
  assign req_wdata_out = req_wdata_q;
  assign req_epoch_out = req_epoch_q;
  assign commit_valid_out = commit_valid_q;
  assign commit_slice_out = commit_slice_q;
  assign commit_token_out = commit_token_q;
  assign drain_toggle_out = drain_toggle_q;
  assign engine_ready_out = engine_ready_q;

  assign slice_req_valid_a = req_valid_q[SLICE_A];
  assign slice_req_valid_b = req_valid_q[SLICE_B];

  assign rsp_valid_out = rsp_valid_q;
  assign rsp_rdata_out = rsp_rdata_q;
  assign rsp_err_out = rsp_err_q;
  assign rsp_epoch_out = rsp_epoch_q;
  assign ready_out = ready_q;
  assign drain_echo_out = drain_echo_q;
  assign drain_busy_out = drain_busy_q;

endmodule
