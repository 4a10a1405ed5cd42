// Time-base jumps and refresh tries of the idle run, set inside the slices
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

  // Refresh tries in the pipes of slice 0. While a request is open the pipe's
  // refresh timer is held at 0, so that no refresh takes a slot, except that
  // it is set to 63 one cycle ahead of the try. The refresh is then due in
  // exactly that cycle, and if the slot is not free it is never tried.
  for (genvar pipe = 0; pipe < 2; pipe++) begin : g_refresh
    wire       issue_valid = gtpu_tb.dut.u_slice0.g_two_pipes.g_pipe[pipe].u_pipe.issue_valid;
    wire [2:0] issue_kind = gtpu_tb.dut.u_slice0.g_two_pipes.g_pipe[pipe].u_pipe.issue.kind;
    wire [9:0] issue_session = gtpu_tb.dut.u_slice0.g_two_pipes.g_pipe[pipe].u_pipe.issue_session;
    wire       fire = gtpu_tb.dut.u_slice0.g_two_pipes.g_pipe[pipe].u_pipe.refresh_fire;
    wire       issued = gtpu_tb.dut.u_slice0.g_two_pipes.g_pipe[pipe].u_pipe.issue_refresh;
    wire       held = gtpu_tb.dut.u_slice0.g_two_pipes.g_pipe[pipe].u_pipe.refresh_hold;
    bit        active = 0;
    int        count;
    int        header;
    int        issue_cycles [$];
    string     issue_names [$];

    function automatic string kind_name(logic [2:0] kind);
      case (kind)
        gtpu_tb.dut.u_slice0.g_two_pipes.g_pipe[pipe].u_pipe.OP_READ: return "R";
        gtpu_tb.dut.u_slice0.g_two_pipes.g_pipe[pipe].u_pipe.OP_WRITE0: return "W0";
        gtpu_tb.dut.u_slice0.g_two_pipes.g_pipe[pipe].u_pipe.OP_WRITE1: return "W1";
        gtpu_tb.dut.u_slice0.g_two_pipes.g_pipe[pipe].u_pipe.OP_MARKER: return "M";
        default: return "H";
      endcase
    endfunction

    always @(negedge gtpu_tb.clk) begin
      if (!gtpu_tb.refresh_request || gtpu_tb.refresh_done || gtpu_tb.refresh_session % 2 != pipe) begin
        active = 0;
      end else begin
        if (!active) begin
          active = 1;
          count = 0;
          header = -1;
          issue_cycles.delete();
          issue_names.delete();
          gtpu_tb.refresh_outcome = "not tried";
        end else begin
          count++;
        end

        // the session's issues, the refresh's own apart
        if (issue_valid && issue_session == 10'(gtpu_tb.refresh_session) && !fire) begin
          if (header < 0 && kind_name(issue_kind) == "H") header = count;
          issue_cycles.push_back(count);
          issue_names.push_back(kind_name(issue_kind));
        end

        // The try. The timer is left alone in its cycle, since a write there
        // would take the refresh back before the clock edge.
        if (header >= 0 && count - header == gtpu_tb.refresh_offset) begin
          if (fire) gtpu_tb.refresh_outcome = issued ? "issued" : (held ? "held" : "passed over");
        end else if (header >= 0 && count - header == gtpu_tb.refresh_offset - 1) begin
          gtpu_tb.dut.u_slice0.g_two_pipes.g_pipe[pipe].u_pipe.refresh_timer = 17'd63;
          gtpu_tb.dut.u_slice0.g_two_pipes.g_pipe[pipe].u_pipe.refresh_index = 9'(gtpu_tb.refresh_session / 2);
        end else begin
          gtpu_tb.dut.u_slice0.g_two_pipes.g_pipe[pipe].u_pipe.refresh_timer = '0;
        end

        // report, eight cycles past the try
        if (header >= 0 && count - header == gtpu_tb.refresh_offset + 8) begin
          gtpu_tb.refresh_trace = "";
          foreach (issue_cycles[i])
            gtpu_tb.refresh_trace = {gtpu_tb.refresh_trace, i > 0 ? " " : "", issue_names[i], "@",
                                     $sformatf("%0d", issue_cycles[i] - header)};
          gtpu_tb.refresh_done = 1;
        end
      end
    end
  end
endmodule

bind gtpu_tb gtpu_tb_time_base u_time_base ();
