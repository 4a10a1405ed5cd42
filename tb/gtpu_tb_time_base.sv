// Time-base jumps of the idle run, written into the slices' clk cycle counters
module gtpu_tb_time_base;
  timeunit 1ns;
  timeprecision 1ps;

  always @(negedge gtpu_tb.clk) begin
    if (gtpu_tb.time_base_request && !gtpu_tb.time_base_done) begin
      case (gtpu_tb.time_base_slice)
        0: gtpu_tb.dut.u_slice0.cycle_count = gtpu_tb.time_base_value;
        1: gtpu_tb.dut.u_slice1.cycle_count = gtpu_tb.time_base_value;
        2: gtpu_tb.dut.u_slice2.cycle_count = gtpu_tb.time_base_value;
        default: gtpu_tb.dut.u_slice3.cycle_count = gtpu_tb.time_base_value;
      endcase
      gtpu_tb.time_base_done = 1;
    end
  end
endmodule

bind gtpu_tb gtpu_tb_time_base u_time_base ();
