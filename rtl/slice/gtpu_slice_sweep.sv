// Reset register and the clearing sweep that follows a core reset
module gtpu_slice_sweep (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       test_mode,
  output logic       reset_n,
  output logic       sweep,
  output logic [7:0] sweep_row,
  output logic       ready
);

  logic reset_q;

  // test_mode keeps the internal reset released during scan shift
  always_ff @(posedge clk) begin
    reset_q <= rst_n;
  end

  assign reset_n = reset_q | test_mode;

  // one row of every memory per cycle
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      sweep <= 1'b1;
      sweep_row <= '0;
      ready <= 1'b0;
    end else begin
      if (sweep) begin
        sweep_row <= sweep_row + 1'b1;
        if (sweep_row == 8'hff) begin
          sweep <= 1'b0;
        end
      end
      ready <= !sweep;
    end
  end

endmodule
