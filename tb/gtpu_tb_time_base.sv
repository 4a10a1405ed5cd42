// Time-base jumps, refresh tries and refresh accesses of the idle runs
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

  // Refresh tries in the pipes of slice 0. Cycles count from the anchor's
  // header plus the origin. While a request is open the pipe's refresh timer
  // is held at 0, so that no other refresh starts, except that it is set to
  // 63 one cycle ahead of the try and left alone from the try until the
  // refresh ends, which the refresh index moving on shows. The refresh is
  // then due from the try on.
  //
  // The refresh's accesses are taken from the pipe's bank ports: an access
  // to the session's row that the pipe's own issue or write-back in that
  // cycle does not explain. One in a cycle in which the pipe uses the pair is
  // flagged, and so is any write of the session's word 1 other than its own
  // write-back. A read is a probe when it is the refresh's first, or when a
  // window write of the session was in flight at the latest probe or issued
  // after it, since that write ended the try. Every other read is the one
  // ahead of a write. Headers of the anchor that issue while a forced refresh
  // runs and no window command waits are counted.
  for (genvar pipe = 0; pipe < 2; pipe++) begin : g_refresh
    wire        issue_valid = gtpu_tb.dut.u_slice0.g_two_pipes.g_pipe[pipe].u_pipe.issue_valid;
    wire [2:0]  issue_kind = gtpu_tb.dut.u_slice0.g_two_pipes.g_pipe[pipe].u_pipe.issue.kind;
    wire [9:0]  issue_session = gtpu_tb.dut.u_slice0.g_two_pipes.g_pipe[pipe].u_pipe.issue_session;
    wire [31:0] issue_time = gtpu_tb.dut.u_slice0.g_two_pipes.g_pipe[pipe].u_pipe.issue.issue_time;
    wire        write_back = gtpu_tb.dut.u_slice0.g_two_pipes.g_pipe[pipe].u_pipe.write_back_now;
    wire [9:0]  write_back_session = gtpu_tb.dut.u_slice0.g_two_pipes.g_pipe[pipe].u_pipe.stage[7].session;
    wire        sweep = gtpu_tb.dut.u_slice0.g_two_pipes.g_pipe[pipe].u_pipe.sweep;
    wire        forced = gtpu_tb.dut.u_slice0.g_two_pipes.g_pipe[pipe].u_pipe.refresh_forced;
    wire        command_waiting = gtpu_tb.dut.u_slice0.g_two_pipes.g_pipe[pipe].u_pipe.ctx_request;
    wire [31:0] now = gtpu_tb.dut.u_slice0.g_two_pipes.g_pipe[pipe].u_pipe.now;
    wire [9:0]  session = gtpu_tb.dut.u_slice0.g_two_pipes.g_pipe[pipe].u_pipe.refresh_session;
    wire        pair = session[1];
    wire        word0_enable = pair ? gtpu_tb.dut.u_slice0.g_two_pipes.g_pipe[pipe].u_pipe.bank_ce[2]
                                    : gtpu_tb.dut.u_slice0.g_two_pipes.g_pipe[pipe].u_pipe.bank_ce[0];
    wire        word0_write = pair ? gtpu_tb.dut.u_slice0.g_two_pipes.g_pipe[pipe].u_pipe.bank_we[2]
                                   : gtpu_tb.dut.u_slice0.g_two_pipes.g_pipe[pipe].u_pipe.bank_we[0];
    wire [7:0]  word0_row = pair ? gtpu_tb.dut.u_slice0.g_two_pipes.g_pipe[pipe].u_pipe.bank_addr[2]
                                 : gtpu_tb.dut.u_slice0.g_two_pipes.g_pipe[pipe].u_pipe.bank_addr[0];
    wire        word1_enable = pair ? gtpu_tb.dut.u_slice0.g_two_pipes.g_pipe[pipe].u_pipe.bank_ce[3]
                                    : gtpu_tb.dut.u_slice0.g_two_pipes.g_pipe[pipe].u_pipe.bank_ce[1];
    wire        word1_write = pair ? gtpu_tb.dut.u_slice0.g_two_pipes.g_pipe[pipe].u_pipe.bank_we[3]
                                   : gtpu_tb.dut.u_slice0.g_two_pipes.g_pipe[pipe].u_pipe.bank_we[1];
    wire [7:0]  word1_row = pair ? gtpu_tb.dut.u_slice0.g_two_pipes.g_pipe[pipe].u_pipe.bank_addr[3]
                                 : gtpu_tb.dut.u_slice0.g_two_pipes.g_pipe[pipe].u_pipe.bank_addr[1];
    wire        pipe_reads = issue_valid && issue_kind != gtpu_tb.dut.u_slice0.g_two_pipes.g_pipe[pipe].u_pipe.OP_MARKER &&
                             issue_session[1] == pair;
    wire        pipe_writes = write_back && write_back_session[1] == pair;
    wire        own_read = pipe_reads && issue_session == session;
    wire        own_write = pipe_writes && write_back_session == session;
    wire        refresh_read = !sweep && word0_enable && !word0_write && word0_row == session[9:2] && !own_read;
    wire        refresh_write = !sweep && word0_enable && word0_write && word0_row == session[9:2] && !own_write;
    wire        word1_stray = !sweep && word1_enable && word1_write && word1_row == session[9:2] && !own_write;
    bit         active = 0;
    int         count;
    int         anchor;
    int         at;
    bit         ended;
    bit         was_forced;
    bit         command_seen;
    bit         probe;

    function automatic string kind_name(logic [2:0] kind);
      case (kind)
        gtpu_tb.dut.u_slice0.g_two_pipes.g_pipe[pipe].u_pipe.OP_READ: return "R";
        gtpu_tb.dut.u_slice0.g_two_pipes.g_pipe[pipe].u_pipe.OP_WRITE0: return "W0";
        gtpu_tb.dut.u_slice0.g_two_pipes.g_pipe[pipe].u_pipe.OP_WRITE1: return "W1";
        gtpu_tb.dut.u_slice0.g_two_pipes.g_pipe[pipe].u_pipe.OP_MARKER: return "M";
        default: return "H";
      endcase
    endfunction

    function automatic string joined(string trace, string name, int at);
      return {trace, trace == "" ? "" : " ", name, "@", $sformatf("%0d", at)};
    endfunction

    function automatic bit try_ended(int probe_at);
      foreach (gtpu_tb.refresh_window_writes[i])
        if (gtpu_tb.refresh_window_writes[i] + gtpu_tb.WRITE_BACK_CYCLES >= probe_at) return 1;
      return 0;
    endfunction

    // word 0 writes of every refresh
    always @(negedge gtpu_tb.clk) begin
      if (refresh_write) begin
        gtpu_tb.refresh_write_count[session]++;
        gtpu_tb.refresh_write_time[session] = now;
      end
    end

    always @(negedge gtpu_tb.clk) begin
      if (!gtpu_tb.refresh_request || gtpu_tb.refresh_done || gtpu_tb.refresh_session % 2 != pipe) begin
        active = 0;
      end else begin
        if (!active) begin
          active = 1;
          count = 0;
          anchor = -1;
          ended = 0;
          was_forced = 0;
          command_seen = 0;
          gtpu_tb.refresh_trace = "";
          gtpu_tb.refresh_anchor_trace = "";
          gtpu_tb.refresh_other_trace = "";
          gtpu_tb.refresh_steps = "";
          gtpu_tb.refresh_anchor_headers.delete();
          gtpu_tb.refresh_anchor_command_at = -1;
          gtpu_tb.refresh_issue_at = -1;
          gtpu_tb.refresh_read_at = -1;
          gtpu_tb.refresh_write_at = -1;
          gtpu_tb.refresh_end_at = -1;
          gtpu_tb.refresh_forced_at = -1;
          gtpu_tb.refresh_reads = 0;
          gtpu_tb.refresh_tries = 0;
          gtpu_tb.refresh_probe_at = -1;
          gtpu_tb.refresh_header_issues.delete();
          gtpu_tb.refresh_window_writes.delete();
          gtpu_tb.refresh_held_issues = 0;
          gtpu_tb.refresh_writes = 0;
          gtpu_tb.refresh_read_busy = 0;
          gtpu_tb.refresh_write_busy = 0;
          gtpu_tb.refresh_word1_writes = 0;
          gtpu_tb.refresh_command_waiting = 0;
        end else begin
          count++;
        end

        // issues of the session, the anchor and the other session, from the anchor's first header on
        if (issue_valid && anchor < 0 && issue_session == 10'(gtpu_tb.refresh_anchor) && kind_name(issue_kind) == "H")
          anchor = count;
        at = count - anchor - gtpu_tb.refresh_origin;
        if (issue_valid && anchor >= 0 && issue_session == 10'(gtpu_tb.refresh_session)) begin
          if (gtpu_tb.refresh_trace == "") gtpu_tb.refresh_issue_at = at;
          gtpu_tb.refresh_trace = joined(gtpu_tb.refresh_trace, kind_name(issue_kind), at);
          if (kind_name(issue_kind) == "H") begin
            gtpu_tb.refresh_header_time = issue_time;
            gtpu_tb.refresh_header_issues.push_back(at);
          end
          if (kind_name(issue_kind) == "W0" || kind_name(issue_kind) == "W1")
            gtpu_tb.refresh_window_writes.push_back(at);
        end
        if (issue_valid && anchor >= 0 && issue_session == 10'(gtpu_tb.refresh_anchor) &&
            gtpu_tb.refresh_anchor != gtpu_tb.refresh_session) begin
          gtpu_tb.refresh_anchor_trace = joined(gtpu_tb.refresh_anchor_trace, kind_name(issue_kind), at);
          if (kind_name(issue_kind) == "H") begin
            gtpu_tb.refresh_anchor_headers.push_back(at);
          end else if (!command_seen) begin
            gtpu_tb.refresh_anchor_command_at = at;
            command_seen = 1;
          end
        end
        if (issue_valid && anchor >= 0 && issue_session == 10'(gtpu_tb.refresh_other))
          gtpu_tb.refresh_other_trace = joined(gtpu_tb.refresh_other_trace, kind_name(issue_kind), at);

        // reads, writes and the end, from the try on
        if (anchor >= 0 && at >= gtpu_tb.refresh_offset && !ended) begin
          if (session != 10'(gtpu_tb.refresh_session)) begin
            ended = 1;
            if (gtpu_tb.refresh_reads > 0) begin
              gtpu_tb.refresh_end_at = at - 1;
              gtpu_tb.refresh_steps = joined(gtpu_tb.refresh_steps, "end", at - 1);
            end
          end else begin
            if (forced && !was_forced) begin
              was_forced = 1;
              gtpu_tb.refresh_forced_at = at;
              gtpu_tb.refresh_command_waiting = command_waiting;
              gtpu_tb.refresh_steps = joined(gtpu_tb.refresh_steps, "forced", at);
            end
            if (was_forced && issue_valid && issue_session == 10'(gtpu_tb.refresh_anchor) &&
                kind_name(issue_kind) == "H" && !command_waiting)
              gtpu_tb.refresh_held_issues++;
            if (refresh_read) begin
              probe = gtpu_tb.refresh_reads == 0 || try_ended(gtpu_tb.refresh_probe_at);
              if (gtpu_tb.refresh_reads == 0) gtpu_tb.refresh_read_at = at;
              gtpu_tb.refresh_reads++;
              if (probe) begin
                gtpu_tb.refresh_tries++;
                gtpu_tb.refresh_probe_at = at;
              end
              if (pipe_reads || pipe_writes) gtpu_tb.refresh_read_busy = 1;
              gtpu_tb.refresh_steps = joined(gtpu_tb.refresh_steps, probe ? "probe" : "read", at);
            end
            if (refresh_write) begin
              if (gtpu_tb.refresh_writes == 0) gtpu_tb.refresh_write_at = at;
              gtpu_tb.refresh_writes++;
              if (pipe_reads || pipe_writes) gtpu_tb.refresh_write_busy = 1;
              gtpu_tb.refresh_steps = joined(gtpu_tb.refresh_steps, "write", at);
            end
            if (word1_stray) begin
              gtpu_tb.refresh_word1_writes++;
              gtpu_tb.refresh_steps = joined(gtpu_tb.refresh_steps, "word1", at);
            end
          end
        end

        // The timer is left alone from the try until the refresh ends, since
        // a write there would take the refresh back before the clock edge.
        if (anchor >= 0 && at == gtpu_tb.refresh_offset - 1) begin
          gtpu_tb.dut.u_slice0.g_two_pipes.g_pipe[pipe].u_pipe.refresh_timer = 7'd63;
          gtpu_tb.dut.u_slice0.g_two_pipes.g_pipe[pipe].u_pipe.refresh_index = 9'(gtpu_tb.refresh_session / 2);
        end else if (anchor < 0 || at < gtpu_tb.refresh_offset || ended) begin
          gtpu_tb.dut.u_slice0.g_two_pipes.g_pipe[pipe].u_pipe.refresh_timer = '0;
        end

        // Two steps of 2^22 cycles change bit 18 of now twice, which forces
        // a refresh that is due in both cycles.
        if (anchor >= 0 && gtpu_tb.refresh_force_at >= 0 && !ended &&
            (at == gtpu_tb.refresh_force_at || at == gtpu_tb.refresh_force_at + 1))
          gtpu_tb.dut.u_slice0.cycle_count = gtpu_tb.dut.u_slice0.cycle_count + 36'h40_0000;

        // report three cycles after the refresh has ended, or 64 cycles past the try
        if (anchor >= 0 && ((ended && (gtpu_tb.refresh_reads == 0 || at == gtpu_tb.refresh_end_at + 3)) ||
                            (gtpu_tb.refresh_reads == 0 && at == gtpu_tb.refresh_offset + 64))) begin
          if (gtpu_tb.refresh_reads == 0) gtpu_tb.refresh_steps = "no read";
          gtpu_tb.refresh_done = 1;
        end
      end
    end
  end
endmodule

bind gtpu_tb gtpu_tb_time_base u_time_base ();
