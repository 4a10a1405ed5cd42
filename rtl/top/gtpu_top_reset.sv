// Reset synchronizers of both clock domains and the first core reset stage
module gtpu_top_reset (
  input  logic clk,
  input  logic clk_axi,
  input  logic rst_n,
  input  logic axi_aresetn,
  input  logic test_mode,
  output logic core_sync_n,
  output logic core_reset_n,
  output logic axi_request_n,
  output logic axi_reset_n,
  output logic axi_ports_n,
  output logic axi_request_core_n,
  output logic axi_core_sync_n
);

  logic core_reset_q;

  // core domain
  gtpu_rstsync #(
    .STAGES (3)
  ) u_core_rstsync (
    .clk           (clk),
    .reset_async_n (rst_n),
    .test_mode     (test_mode),
    .reset_sync_n  (core_sync_n)
  );

  // The synchronizer output asserts asynchronously, so everything but the
  // port handshake flops takes the reset through this register.
  always_ff @(posedge clk) begin
    core_reset_q <= core_sync_n;
  end

  assign core_reset_n = core_reset_q;

  // AXI domain
  gtpu_rstsync_axi #(
    .MIN_CYCLES (8)
  ) u_axi_rstsync (
    .clk_axi       (clk_axi),
    .reset_async_n (axi_aresetn),
    .test_mode     (test_mode),
    .request_n     (axi_request_n),
    .reset_n       (axi_reset_n),
    .ports_n       (axi_ports_n)
  );

  // AXI reset request seen in the core domain
  gtpu_rstsync_axi_core u_axi_request_sync (
    .clk            (clk),
    .request_n      (axi_request_n),
    .request_sync_n (axi_request_core_n)
  );

  // Core reset in the AXI domain, which closes the address handshakes without
  // a clock edge. Two stages are enough, because clk_axi is stopped whenever
  // rst_n releases.
  gtpu_rstsync #(
    .STAGES (2)
  ) u_axi_core_rstsync (
    .clk           (clk_axi),
    .reset_async_n (rst_n),
    .test_mode     (test_mode),
    .reset_sync_n  (axi_core_sync_n)
  );

endmodule
