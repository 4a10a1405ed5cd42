// Time-base jumps, refresh tries and refresh write-backs of the idle run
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
  // refresh timer is held at 0, so that no other refresh takes a slot, except
  // that it is set to 63 one cycle ahead of the try and left alone from the
  // try until the refresh fires. The refresh is then due from the try on. A
  // try whose slot is taken, or in which the refresh gives way to a header or
  // command, is not tried and proves nothing.
  for (genvar pipe = 0; pipe < 2; pipe++) begin : g_refresh
    wire        issue_valid = gtpu_tb.dut.u_slice0.g_two_pipes.g_pipe[pipe].u_pipe.issue_valid;
    wire [2:0]  issue_kind = gtpu_tb.dut.u_slice0.g_two_pipes.g_pipe[pipe].u_pipe.issue.kind;
    wire [9:0]  issue_session = gtpu_tb.dut.u_slice0.g_two_pipes.g_pipe[pipe].u_pipe.issue_session;
    wire [31:0] issue_time = gtpu_tb.dut.u_slice0.g_two_pipes.g_pipe[pipe].u_pipe.issue.issue_time;
    wire        slot_free = gtpu_tb.dut.u_slice0.g_two_pipes.g_pipe[pipe].u_pipe.slot_free;
    wire        wanted = gtpu_tb.dut.u_slice0.g_two_pipes.g_pipe[pipe].u_pipe.refresh_wanted;
    wire        fire = gtpu_tb.dut.u_slice0.g_two_pipes.g_pipe[pipe].u_pipe.refresh_fire;
    wire        write_back = gtpu_tb.dut.u_slice0.g_two_pipes.g_pipe[pipe].u_pipe.write_back_now;
    bit         active = 0;
    bit         tried;
    bit         wrote;
    int         count;
    int         header;
    int         fired;
    int         issue_cycles [$];
    string      issue_names [$];
    int         pending_session = -1;
    int         pending_age;
    logic [31:0] pending_time;

    function automatic string kind_name(logic [2:0] kind);
      case (kind)
        gtpu_tb.dut.u_slice0.g_two_pipes.g_pipe[pipe].u_pipe.OP_READ: return "R";
        gtpu_tb.dut.u_slice0.g_two_pipes.g_pipe[pipe].u_pipe.OP_WRITE0: return "W0";
        gtpu_tb.dut.u_slice0.g_two_pipes.g_pipe[pipe].u_pipe.OP_WRITE1: return "W1";
        gtpu_tb.dut.u_slice0.g_two_pipes.g_pipe[pipe].u_pipe.OP_MARKER: return "M";
        default: return "H";
      endcase
    endfunction

    // write-backs of every refresh, seven cycles after it fires
    always @(negedge gtpu_tb.clk) begin
      if (pending_session >= 0 && ++pending_age == 7) begin
        if (write_back) begin
          gtpu_tb.refresh_write_count[pending_session]++;
          gtpu_tb.refresh_write_time[pending_session] = pending_time;
        end
        pending_session = -1;
      end
      if (fire) begin
        pending_session = issue_session;
        pending_time = issue_time;
        pending_age = 0;
      end
    end

    always @(negedge gtpu_tb.clk) begin
      if (!gtpu_tb.refresh_request || gtpu_tb.refresh_done || gtpu_tb.refresh_session % 2 != pipe) begin
        active = 0;
      end else begin
        if (!active) begin
          active = 1;
          count = 0;
          header = -1;
          fired = -1;
          tried = 0;
          wrote = 0;
          issue_cycles.delete();
          issue_names.delete();
        end else begin
          count++;
        end

        // the session's issues, the refresh's own apart
        if (issue_valid && issue_session == 10'(gtpu_tb.refresh_session) && !fire) begin
          if (header < 0 && kind_name(issue_kind) == "H") header = count;
          issue_cycles.push_back(count);
          issue_names.push_back(kind_name(issue_kind));
        end

        // the try, the fire and the write-back
        if (header >= 0 && count - header == gtpu_tb.refresh_offset && slot_free && wanted) tried = 1;
        if (header >= 0 && count - header >= gtpu_tb.refresh_offset && fired < 0 && fire) fired = count - header;
        if (fired >= 0 && count - header == fired + 7) wrote = write_back;

        // The timer is left alone from the try until the refresh fires, since
        // a write there would take the refresh back before the clock edge.
        if (header >= 0 && count - header == gtpu_tb.refresh_offset - 1) begin
          gtpu_tb.dut.u_slice0.g_two_pipes.g_pipe[pipe].u_pipe.refresh_timer = 17'd63;
          gtpu_tb.dut.u_slice0.g_two_pipes.g_pipe[pipe].u_pipe.refresh_index = 9'(gtpu_tb.refresh_session / 2);
        end else if (header < 0 || count - header < gtpu_tb.refresh_offset || (fired >= 0 && count - header > fired)) begin
          gtpu_tb.dut.u_slice0.g_two_pipes.g_pipe[pipe].u_pipe.refresh_timer = '0;
        end

        // report, a cycle past the write-back or 64 cycles past the try
        if (header >= 0 && ((fired >= 0 && count - header == fired + 8) ||
                            (fired < 0 && count - header == gtpu_tb.refresh_offset + 64))) begin
          gtpu_tb.refresh_trace = "";
          foreach (issue_cycles[i])
            gtpu_tb.refresh_trace = {gtpu_tb.refresh_trace, i > 0 ? " " : "", issue_names[i], "@",
                                     $sformatf("%0d", issue_cycles[i] - header)};
          if (!tried)
            gtpu_tb.refresh_outcome = "not tried";
          else if (fired < 0)
            gtpu_tb.refresh_outcome = "not issued";
          else
            gtpu_tb.refresh_outcome = $sformatf("issued at %0d, %s", fired, wrote ? "wrote back" : "wrote nothing");
          gtpu_tb.refresh_done = 1;
        end
      end
    end
  end
endmodule

bind gtpu_tb gtpu_tb_time_base u_time_base ();
