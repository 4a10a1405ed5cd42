// AXI4-Lite reset synchronizer with a minimum length in clk_axi cycles
//
// The first flop only records that a reset was requested and is the only one
// with an asynchronous input. Two plain flops then carry the request, so the
// reset seen by the AXI logic asserts and releases on clk_axi edges, and a
// counter holds it for at least MIN_CYCLES edges even when the request arrived
// while clk_axi was stopped. request_n is the recorded request itself, used
// only to drop the port handshake flops within one edge.
module gtpu_rstsync_axi #(
  parameter int MIN_CYCLES = 8
) (
  input  logic clk_axi,
  input  logic reset_async_n,
  input  logic test_mode,
  output logic request_n,
  output logic reset_n
);

  localparam int COUNT_BITS = $clog2(MIN_CYCLES);
  localparam logic [COUNT_BITS-1:0] COUNT_LAST = COUNT_BITS'(MIN_CYCLES - 1);

  logic                  request_n_q;
  logic [1:0]            sync_q;
  logic [COUNT_BITS-1:0] count_q;
  logic                  reset_n_q;


  // request capture, the only flop here with an asynchronous clear, taken
  // straight from the pin
  always_ff @(posedge clk_axi or negedge reset_async_n) begin
    if (!reset_async_n) begin
      request_n_q <= 1'b0;
    end else begin
      request_n_q <= 1'b1;
    end
  end

  // synchronous assertion and release
  always_ff @(posedge clk_axi) begin
    sync_q <= {sync_q[0], request_n_q};
  end

  // minimum length
  always_ff @(posedge clk_axi) begin
    if (!sync_q[1]) begin
      count_q <= '0;
    end else if (count_q != COUNT_LAST) begin
      count_q <= count_q + 1'b1;
    end
  end

  always_ff @(posedge clk_axi) begin
    reset_n_q <= sync_q[1] && count_q == COUNT_LAST;
  end

  assign request_n = request_n_q | test_mode;
  assign reset_n = reset_n_q | test_mode;

endmodule
