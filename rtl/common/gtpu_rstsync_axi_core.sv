// Two-flop synchronizer of the recorded AXI reset request into the clk domain
module gtpu_rstsync_axi_core (
  input  logic clk,
  input  logic request_n,
  output logic request_sync_n
);

  logic [1:0] sync_q;

  always_ff @(posedge clk) begin
    sync_q <= {sync_q[0], request_n};
  end

  assign request_sync_n = sync_q[1];

endmodule
