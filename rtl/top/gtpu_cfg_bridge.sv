// Core-domain side of the register interface
//
// Requests from the AXI domain arrive as a toggle with stable fields, and each
// one is answered by toggling the response. A window access becomes one
// configuration request carrying the epoch, and its response is passed back
// only if its epoch is current. A commit copies the slice's staging into a
// token and sets commit_busy, and a drain request is passed to the ingress.
// clk_axi is clk divided by two with aligned rising edges, so both directions
// are single-cycle clk paths. AXI-domain registers hold for two clk cycles,
// and everything the AXI domain reads comes from view registers that change
// only on clk edges where clk_axi does not rise, so they too hold for two clk
// cycles around every clk_axi edge.
module gtpu_cfg_bridge
  import gtpu_pkg::*;
  import gtpu_top_pkg::*;
(
  input  logic                     clk,
  input  logic                     reset_n,
  input  logic                     core_sync_n,
  input  logic                     axi_quiet,

  // from the AXI domain
  input  logic                     axi_reset_n,
  input  logic                     axi_request_n,
  input  logic                     request_toggle,
  input  logic [1:0]               request_kind,
  input  logic [2:0]               request_target,
  input  logic                     request_write,
  input  logic [CFG_ADDR_BITS-1:0] request_addr,
  input  logic [31:0]              request_wdata,
  input  logic [TOKEN_BITS-1:0]    staging_token [SLICES],

  // to the AXI domain
  output logic                     core_ok,
  output logic                     response_toggle,
  output logic [31:0]              response_rdata,
  output logic                     response_err,
  output logic [SLICES-1:0]        commit_busy,
  output logic                     drain_busy,
  output logic                     epoch,
  output logic [SLICES-1:0]        done_toggle,

  // engine ready flag for the ingress
  output logic                     engine_ready,

  // configuration requests, slices through the stations and the partition direct
  output logic [CFG_TARGETS-1:0]   req_valid,
  output logic                     req_write,
  output logic [CFG_ADDR_BITS-1:0] req_addr,
  output logic [31:0]              req_wdata,
  output logic                     req_epoch,

  output logic                     commit_valid,
  output logic [1:0]               commit_slice,
  output logic [TOKEN_BITS-1:0]    commit_token,
  output logic                     drain_toggle,

  // responses and status
  input  logic                     station_rsp_valid,
  input  logic [31:0]              station_rsp_rdata,
  input  logic                     station_rsp_err,
  input  logic                     station_rsp_epoch,
  input  logic                     station_ready,
  input  logic                     drain_echo,
  input  logic                     drain_pending,
  input  logic                     encap_rsp_valid,
  input  logic [31:0]              encap_rsp_rdata,
  input  logic                     encap_rsp_err,
  input  logic                     encap_rsp_epoch,
  input  logic                     encap_ready,

  input  logic [SLICES-1:0]        end_marker
);

  logic                     request_seen_q;
  logic                     axi_reset_seen_q;
  logic                     epoch_q;
  logic                     outstanding_q;
  logic                     response_toggle_q;
  logic [31:0]              response_rdata_q;
  logic                     response_err_q;
  logic                     engine_ready_q;
  logic [SLICES-1:0]        commit_busy_q;
  logic [SLICES-1:0]        done_toggle_q;
  logic                     drain_toggle_q;
  logic                     drain_waiting_q;

  logic                     view_core_ok_q;
  logic                     view_response_toggle_q;
  logic [31:0]              view_response_rdata_q;
  logic                     view_response_err_q;
  logic [SLICES-1:0]        view_commit_busy_q;
  logic                     view_drain_busy_q;
  logic                     view_epoch_q;
  logic [SLICES-1:0]        view_done_toggle_q;

  logic [CFG_TARGETS-1:0]   req_valid_q;
  logic                     req_write_q;
  logic [CFG_ADDR_BITS-1:0] req_addr_q;
  logic [31:0]              req_wdata_q;
  logic                     req_epoch_q;
  logic                     commit_valid_q;
  logic [1:0]               commit_slice_q;
  logic [TOKEN_BITS-1:0]    commit_token_q;

  logic                     axi_reset_active;
  logic                     request_new;
  logic                     take;
  logic                     take_window;
  logic                     take_commit;
  logic                     take_drain;
  logic                     commit_refused;
  logic [1:0]               request_slice;
  logic                     rsp_valid;
  logic [31:0]              rsp_rdata;
  logic                     rsp_err;
  logic                     rsp_epoch;
  logic                     rsp_current;
  logic                     drain_done;

  // the request too, so that no request is taken with the new epoch before
  // the AXI logic is reset
  assign axi_reset_active = !axi_reset_n || !axi_request_n;
  assign request_slice = request_target[1:0];

  // request pickup; a window access waits while an older one is outstanding
  assign request_new = request_toggle != request_seen_q;
  assign take = request_new && !axi_reset_active && !drain_waiting_q && (request_kind != REQUEST_WINDOW || !outstanding_q);
  assign take_window = take && request_kind == REQUEST_WINDOW;
  assign take_commit = take && request_kind == REQUEST_COMMIT && !commit_busy_q[request_slice];
  assign commit_refused = take && request_kind == REQUEST_COMMIT && commit_busy_q[request_slice];
  assign take_drain = take && request_kind == REQUEST_DRAIN;

  // A reset of either domain drops a request not yet taken, so that a
  // toggle left over from the reset is not read as a new request.
  always_ff @(posedge clk) begin
    if (!reset_n || axi_reset_active || take) begin
      request_seen_q <= request_toggle;
    end
  end

  // Epoch, toggled when the recorded AXI reset request asserts. The core
  // reset clears it and marks the request as seen. The request is recorded
  // from the pin while clk_axi is stopped, so an AXI reset that overlaps the
  // core reset leaves the epoch clear even though the AXI logic sees it only
  // after clk_axi restarts.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      axi_reset_seen_q <= 1'b1;
      epoch_q <= 1'b0;
    end else begin
      axi_reset_seen_q <= !axi_request_n;
      if (!axi_request_n && !axi_reset_seen_q) begin
        epoch_q <= !epoch_q;
      end
    end
  end

  // responses from the partitions
  assign rsp_valid = station_rsp_valid || encap_rsp_valid;
  assign rsp_rdata = station_rsp_rdata | ({32{encap_rsp_valid}} & encap_rsp_rdata);
  assign rsp_err = station_rsp_err || (encap_rsp_valid && encap_rsp_err);
  assign rsp_epoch = station_rsp_epoch || (encap_rsp_valid && encap_rsp_epoch);
  assign rsp_current = rsp_valid && outstanding_q && rsp_epoch == epoch_q;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      outstanding_q <= 1'b0;
    end else if (take_window) begin
      outstanding_q <= 1'b1;
    end else if (rsp_valid) begin
      outstanding_q <= 1'b0;
    end
  end

  // response to the AXI domain
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      response_toggle_q <= 1'b0;
      response_rdata_q <= '0;
      response_err_q <= 1'b0;
    end else if (rsp_current) begin
      response_toggle_q <= !response_toggle_q;
      response_rdata_q <= rsp_rdata;
      response_err_q <= rsp_err;
    end else if (take_commit || commit_refused || drain_done) begin
      response_toggle_q <= !response_toggle_q;
      response_rdata_q <= '0;
      response_err_q <= commit_refused;
    end
  end

  // configuration request
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      req_valid_q <= '0;
    end else begin
      req_valid_q <= take_window ? (CFG_TARGETS'(1) << request_target) : '0;
    end
  end

  always_ff @(posedge clk) begin
    if (take_window) begin
      req_write_q <= request_write;
      req_addr_q <= request_addr;
      req_wdata_q <= request_wdata;
      req_epoch_q <= epoch_q;
    end
  end

  // commit token and commit_busy
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      commit_valid_q <= 1'b0;
      commit_busy_q <= '0;
      done_toggle_q <= '0;
    end else begin
      commit_valid_q <= take_commit;
      for (int s = 0; s < SLICES; s++) begin
        if (take_commit && request_slice == 2'(s)) begin
          commit_busy_q[s] <= 1'b1;
        end else if (end_marker[s] && commit_busy_q[s]) begin
          commit_busy_q[s] <= 1'b0;
          done_toggle_q[s] <= !done_toggle_q[s];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (take_commit) begin
      commit_slice_q <= request_slice;
      commit_token_q <= staging_token[request_slice];
    end
  end

  // The drain answer waits for the ingress to echo the request, so that
  // drain_busy is already the snapshot's when software reads STATUS.
  assign drain_done = drain_waiting_q && drain_echo == drain_toggle_q && !axi_reset_active;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      drain_toggle_q <= 1'b0;
      drain_waiting_q <= 1'b0;
    end else begin
      if (take_drain) begin
        drain_toggle_q <= !drain_toggle_q;
        drain_waiting_q <= 1'b1;
      end else if (drain_done || axi_reset_active) begin
        drain_waiting_q <= 1'b0;
      end
    end
  end

  // engine ready
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      engine_ready_q <= 1'b0;
    end else begin
      engine_ready_q <= station_ready && encap_ready;
    end
  end

  // View for the AXI domain. The core reset is taken from the synchronizer
  // output as well, one cycle ahead of reset_n, so that the AXI domain sees it
  // on a clk_axi edge before the divider stops.
  always_ff @(posedge clk) begin
    if (axi_quiet) begin
      view_core_ok_q <= core_sync_n && reset_n && engine_ready_q;
      view_response_toggle_q <= response_toggle_q;
      view_response_rdata_q <= response_rdata_q;
      view_response_err_q <= response_err_q;
      view_commit_busy_q <= commit_busy_q;
      view_drain_busy_q <= drain_toggle_q != drain_echo || drain_pending;
      view_epoch_q <= epoch_q;
      view_done_toggle_q <= done_toggle_q;
    end
  end

  assign core_ok = view_core_ok_q;
  assign response_toggle = view_response_toggle_q;
  assign response_rdata = view_response_rdata_q;
  assign response_err = view_response_err_q;
  assign commit_busy = view_commit_busy_q;
  assign drain_busy = view_drain_busy_q;
  assign epoch = view_epoch_q;
  assign done_toggle = view_done_toggle_q;
  assign engine_ready = engine_ready_q;

  assign req_valid = req_valid_q;
  assign req_write = req_write_q;
  assign req_addr = req_addr_q;
  assign req_wdata = req_wdata_q;
  assign req_epoch = req_epoch_q;
  assign commit_valid = commit_valid_q;
  assign commit_slice = commit_slice_q;
  assign commit_token = commit_token_q;
  assign drain_toggle = drain_toggle_q;

endmodule
