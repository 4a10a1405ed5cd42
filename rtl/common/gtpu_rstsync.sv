// Reset synchronizer: asserts asynchronously, releases on the clock
//
// The stages are kit flops with an asynchronous set or reset, instantiated by
// name because synthesis maps no other register to them. Set and reset stages
// alternate so that each QN output feeds the next D without an inverter, and
// the last stage is a set stage whose QN is the active-low reset.
module gtpu_rstsync #(
  parameter int STAGES = 3
) (
  input  logic clk,
  input  logic reset_async_n,
  input  logic test_mode,
  output logic reset_sync_n
);

  logic              clear_n;
  logic [STAGES-1:0] stage_qn;

  // shift mode keeps the synchronizer out of reset
  assign clear_n = reset_async_n | test_mode;

  for (genvar i = 0; i < STAGES; i++) begin : g_stage
    localparam bit SET_STAGE = ((STAGES - 1 - i) % 2) == 0;
    logic data;

    if (i == 0) begin : g_first
      assign data = !SET_STAGE;
    end else begin : g_next
      assign data = stage_qn[i-1];
    end

    if (SET_STAGE) begin : g_set
      DFFASRHQNx1_ASAP7_75t_R u_flop (
        .CLK    (clk),
        .D      (data),
        .RESETN (1'b1),
        .SETN   (clear_n),
        .QN     (stage_qn[i])
      );
    end else begin : g_reset
      DFFASRHQNx1_ASAP7_75t_R u_flop (
        .CLK    (clk),
        .D      (data),
        .RESETN (clear_n),
        .SETN   (1'b1),
        .QN     (stage_qn[i])
      );
    end
  end

  assign reset_sync_n = stage_qn[STAGES-1] | test_mode;

endmodule
