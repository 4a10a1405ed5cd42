// Divide-by-two clock for the AXI4-Lite domain
module gtpu_clkdiv (
  input  logic clk,
  input  logic reset_n,
  output logic clk_div,
  output logic axi_quiet
);

  logic [1:0] hold_q;
  logic       divide_q;
  logic       phase_q;

  // The divider stops two cycles after the core reset so that the AXI domain
  // gets at least one clk_axi edge on which it sees the reset.
  always_ff @(posedge clk) begin
    hold_q <= {hold_q[0], reset_n};
  end

  always_ff @(posedge clk) begin
    if (!hold_q[1]) begin
      divide_q <= 1'b0;
    end else begin
      divide_q <= !divide_q;
    end
  end

  // A twin of the divider register tells the core domain which clk edges are
  // not clk_axi edges. The divider register itself drives only the clock cell.
  always_ff @(posedge clk) begin
    if (!hold_q[1]) begin
      phase_q <= 1'b0;
    end else begin
      phase_q <= !phase_q;
    end
  end

  assign axi_quiet = phase_q || !hold_q[1];

  // clk_axi is defined on this cell's output, not on the register
  BUFx4_ASAP7_75t_R u_clock_buffer (
    .A (divide_q),
    .Y (clk_div)
  );

endmodule
