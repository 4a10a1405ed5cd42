// Reset synchronizer: asserts asynchronously, releases on the clock
module gtpu_rstsync #(
  parameter int STAGES = 3
) (
  input  logic clk,
  input  logic reset_async_n,
  input  logic test_mode,
  output logic reset_sync_n
);

  logic [STAGES-1:0] sync_q;

  // These are the design's only flops with an asynchronous clear, which
  // synthesis maps to the kit's set-reset flop. The clear comes straight from
  // the pin with no gate in front, and shift mode holds only the output.
  always_ff @(posedge clk or negedge reset_async_n) begin
    if (!reset_async_n) begin
      sync_q <= '0;
    end else begin
      sync_q <= {sync_q[STAGES-2:0], 1'b1};
    end
  end

  assign reset_sync_n = sync_q[STAGES-1] | test_mode;

endmodule
