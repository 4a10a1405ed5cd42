// AXI4-Lite slave and register file in the clk_axi domain
//
// One transaction is served at a time, a write before a read, except that a
// read that has waited while a write was answered goes before the next write.
// An address is accepted only while neither domain is in reset, no sweep runs
// and the hold-off after the AXI reset has passed. Engine and staging
// registers are served here. Window accesses, commits and drains are passed to
// the core domain as a toggled request and wait for the toggled response, and
// a core reset while waiting ends the transaction with SLVERR. The core-domain
// status is read directly from the bridge's view registers.
module gtpu_axi_slave
  import gtpu_pkg::*;
  import gtpu_top_pkg::*;
(
  input  logic                     clk_axi,
  input  logic                     reset_n,
  input  logic                     request_n,
  input  logic                     ports_n,
  input  logic                     core_ports_n,

  // AXI4-Lite
  input  logic                     s_axi_awvalid,
  output logic                     s_axi_awready,
  input  logic [15:0]              s_axi_awaddr,
  input  logic                     s_axi_wvalid,
  output logic                     s_axi_wready,
  input  logic [31:0]              s_axi_wdata,
  output logic                     s_axi_bvalid,
  input  logic                     s_axi_bready,
  output logic [1:0]               s_axi_bresp,
  input  logic                     s_axi_arvalid,
  output logic                     s_axi_arready,
  input  logic [15:0]              s_axi_araddr,
  output logic                     s_axi_rvalid,
  input  logic                     s_axi_rready,
  output logic [31:0]              s_axi_rdata,
  output logic [1:0]               s_axi_rresp,
  output logic                     irq,

  // core domain
  input  logic                     core_ok,
  input  logic [SLICES-1:0]        commit_busy,
  input  logic                     drain_busy,
  input  logic                     epoch,
  input  logic                     response_toggle,
  input  logic [31:0]              response_rdata,
  input  logic                     response_err,
  input  logic [SLICES-1:0]        done_toggle,

  output logic                     request_toggle,
  output logic [1:0]               request_kind,
  output logic [2:0]               request_target,
  output logic                     request_write,
  output logic [CFG_ADDR_BITS-1:0] request_addr,
  output logic [31:0]              request_wdata,
  output logic [TOKEN_BITS-1:0]    staging_token [SLICES]
);

  localparam logic [1:0] RESP_OKAY = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;

  typedef enum logic [2:0] {
    STATE_IDLE,
    STATE_WRITE_ADDRESS,
    STATE_READ_ADDRESS,
    STATE_EXECUTE,
    STATE_WAIT,
    STATE_WRITE_RESPONSE,
    STATE_READ_RESPONSE
  } state_t;

  state_t                   state_q;
  logic                     write_ready_q;
  logic                     read_ready_q;
  logic                     bvalid_q;
  logic [1:0]               bresp_q;
  logic                     rvalid_q;
  logic [1:0]               rresp_q;
  logic [31:0]              rdata_q;
  logic [15:0]              address_q;
  logic [31:0]              wdata_q;
  logic                     write_q;
  logic [2:0]               holdoff_q;
  logic                     read_overtaken_q;

  logic                     request_toggle_q;
  logic [1:0]               request_kind_q;
  logic [2:0]               request_target_q;
  logic                     request_write_q;
  logic [CFG_ADDR_BITS-1:0] request_addr_q;
  logic [31:0]              request_wdata_q;
  logic                     response_seen_q;
  logic [SLICES-1:0]        done_seen_q;
  logic [SLICES-1:0]        irq_status_q;
  logic [SLICES-1:0]        irq_enable_q;
  logic                     irq_q;

  logic [1:0]               dl_way_q   [SLICES];
  logic [7:0]               dl_row_q   [SLICES];
  logic [31:0]              dl_entry_q [SLICES][4];
  logic [1:0]               ul_way_q   [SLICES];
  logic [7:0]               ul_row_q   [SLICES];
  logic [31:0]              ul_entry_q [SLICES][2];

  logic                     accept_ok;
  logic                     take_write;
  logic                     take_read;
  logic                     write_ready;
  logic                     read_ready;
  logic                     write_handshake;
  logic                     read_handshake;
  logic                     write_served;
  logic                     response_new;

  logic                     engine_space;
  logic                     staging_space;
  logic [1:0]               staging_slice;
  logic [3:0]               staging_word;
  logic [3:0]               window_number;
  logic                     window_space;
  logic [2:0]               window_target;
  logic                     table_write;
  logic                     staging_busy;
  logic                     staging_valid;
  logic                     window_busy;

  logic                     local_done;
  logic                     local_error;
  logic [31:0]              local_rdata;
  logic                     core_request;
  logic [1:0]               core_kind;
  logic [2:0]               core_target;
  logic                     staging_write;
  logic [SLICES-1:0]        irq_clear;
  logic [SLICES-1:0]        irq_set;
  logic [31:0]              status;

  assign accept_ok = core_ok && holdoff_q == '0;

  // read or write next
  assign take_write = s_axi_awvalid && s_axi_wvalid && !read_overtaken_q;
  assign take_read = s_axi_arvalid && (!s_axi_awvalid || read_overtaken_q);

  // The readies close without a clock edge when either reset asserts, and the
  // handshakes use the closed readies. core_ok falls only on a clock edge,
  // which is too late for a transaction offered as rst_n asserts.
  assign write_ready = write_ready_q & ports_n & core_ports_n;
  assign read_ready = read_ready_q & ports_n & core_ports_n;

  // handshakes; awready and wready come from one register
  assign write_handshake = s_axi_awvalid && s_axi_wvalid && write_ready;
  assign read_handshake = s_axi_arvalid && read_ready;

  // A read that waits while a write is answered goes before the next write.
  // The flag drops with arvalid, so that it never passes to a later read.
  assign write_served = state_q == STATE_WRITE_RESPONSE && s_axi_bready && bvalid_q;

  always_ff @(posedge clk_axi) begin
    if (!reset_n) begin
      read_overtaken_q <= 1'b0;
    end else begin
      read_overtaken_q <= s_axi_arvalid && !read_handshake && (read_overtaken_q || write_served);
    end
  end

  // address decode
  assign engine_space = address_q[15:8] == 8'h00;
  assign staging_space = address_q[15:8] == 8'h01;
  assign staging_slice = address_q[7:6];
  assign staging_word = address_q[5:2];
  assign window_number = address_q[15:12];
  assign window_space = window_number >= 4'd1 && window_number <= 4'd5;
  assign window_target = 3'(window_number - 4'd1);
  assign table_write = write_q && address_q[11:2] == 10'h001 && wdata_q[4] && wdata_q[3:1] == 3'd0;
  assign staging_busy = commit_busy[staging_slice];
  assign staging_valid = dl_entry_q[staging_slice][3][31];
  assign window_busy = window_target != 3'(CFG_TARGET_ENCAP) && commit_busy[window_target[1:0]];

  assign status = {22'd0, epoch, drain_busy, commit_busy, 3'd0, core_ok};

  // Decode of the captured transaction. Local registers answer at once, and
  // the rest become a request to the core domain.
  always_comb begin
    local_done = 1'b1;
    local_error = 1'b0;
    local_rdata = '0;
    core_request = 1'b0;
    core_kind = REQUEST_WINDOW;
    core_target = window_target;
    staging_write = 1'b0;
    irq_clear = '0;
    if (engine_space) begin
      case (address_q[7:2])
        6'h00: local_rdata = ENGINE_ID;
        6'h01: local_rdata = ENGINE_CAP;
        6'h02: local_rdata = status;
        6'h03: begin
          local_rdata = {28'd0, irq_status_q};
          irq_clear = write_q ? wdata_q[SLICES-1:0] : '0;
        end
        6'h04: local_rdata = {28'd0, irq_enable_q};
        6'h05: begin
          if (write_q) begin
            local_done = 1'b0;
            core_request = 1'b1;
            core_kind = REQUEST_DRAIN;
          end
        end
        default: local_error = 1'b1;
      endcase
    end else if (staging_space && !staging_word[3]) begin
      case (staging_word[2:0])
        3'd0: local_rdata = {16'd0, dl_row_q[staging_slice], 6'd0, dl_way_q[staging_slice]};
        3'd1: local_rdata = dl_entry_q[staging_slice][0];
        3'd2: local_rdata = dl_entry_q[staging_slice][1];
        3'd3: local_rdata = dl_entry_q[staging_slice][2];
        3'd4: local_rdata = dl_entry_q[staging_slice][3];
        3'd5: local_rdata = {16'd0, ul_row_q[staging_slice], 6'd0, ul_way_q[staging_slice]};
        3'd6: local_rdata = ul_entry_q[staging_slice][0];
        default: local_rdata = ul_entry_q[staging_slice][1];
      endcase
      if (write_q) begin
        local_error = staging_busy;
        staging_write = !staging_busy;
      end
    end else if (staging_space && staging_word == 4'h8) begin
      if (write_q) begin
        if (staging_busy || (wdata_q[0] && !staging_valid)) begin
          local_error = 1'b1;
        end else if (wdata_q[0]) begin
          local_done = 1'b0;
          core_request = 1'b1;
          core_kind = REQUEST_COMMIT;
          core_target = {1'b0, staging_slice};
        end
      end
    end else if (window_space) begin
      if (table_write && window_busy) begin
        local_error = 1'b1;
      end else begin
        local_done = 1'b0;
        core_request = 1'b1;
      end
    end else begin
      local_error = 1'b1;
    end
  end

  // transaction sequence
  assign response_new = response_toggle != response_seen_q;

  always_ff @(posedge clk_axi) begin
    if (!reset_n) begin
      state_q <= STATE_IDLE;
      request_toggle_q <= 1'b0;
      bresp_q <= RESP_OKAY;
      rresp_q <= RESP_OKAY;
    end else begin
      case (state_q)
        STATE_IDLE: begin
          if (accept_ok && take_write) begin
            state_q <= STATE_WRITE_ADDRESS;
          end else if (accept_ok && take_read) begin
            state_q <= STATE_READ_ADDRESS;
          end
        end
        STATE_WRITE_ADDRESS: begin
          state_q <= write_handshake ? STATE_EXECUTE : STATE_IDLE;
        end
        STATE_READ_ADDRESS: begin
          state_q <= read_handshake ? STATE_EXECUTE : STATE_IDLE;
        end
        STATE_EXECUTE: begin
          if (local_done || !core_ok) begin
            bresp_q <= (local_error || !local_done) ? RESP_SLVERR : RESP_OKAY;
            rresp_q <= (local_error || !local_done) ? RESP_SLVERR : RESP_OKAY;
            state_q <= write_q ? STATE_WRITE_RESPONSE : STATE_READ_RESPONSE;
          end else begin
            request_toggle_q <= !request_toggle_q;
            state_q <= STATE_WAIT;
          end
        end
        STATE_WAIT: begin
          if (!core_ok || response_new) begin
            bresp_q <= (!core_ok || response_err) ? RESP_SLVERR : RESP_OKAY;
            rresp_q <= (!core_ok || response_err) ? RESP_SLVERR : RESP_OKAY;
            state_q <= write_q ? STATE_WRITE_RESPONSE : STATE_READ_RESPONSE;
          end
        end
        STATE_WRITE_RESPONSE: begin
          if (s_axi_bready && bvalid_q) begin
            state_q <= STATE_IDLE;
          end
        end
        default: begin
          if (s_axi_rready && rvalid_q) begin
            state_q <= STATE_IDLE;
          end
        end
      endcase
    end
  end

  // Port handshake flops also take the recorded reset request, so they drop
  // on the first clk_axi edge of an AXI reset.
  always_ff @(posedge clk_axi) begin
    if (!reset_n || !request_n) begin
      write_ready_q <= 1'b0;
      read_ready_q <= 1'b0;
      bvalid_q <= 1'b0;
      rvalid_q <= 1'b0;
    end else begin
      write_ready_q <= state_q == STATE_IDLE && accept_ok && take_write;
      read_ready_q <= state_q == STATE_IDLE && accept_ok && take_read;
      if (state_q == STATE_EXECUTE && (local_done || !core_ok)) begin
        bvalid_q <= write_q;
        rvalid_q <= !write_q;
      end else if (state_q == STATE_WAIT && (!core_ok || response_new)) begin
        bvalid_q <= write_q;
        rvalid_q <= !write_q;
      end else begin
        if (s_axi_bready) begin
          bvalid_q <= 1'b0;
        end
        if (s_axi_rready) begin
          rvalid_q <= 1'b0;
        end
      end
    end
  end

  // captured transaction
  always_ff @(posedge clk_axi) begin
    if (state_q == STATE_WRITE_ADDRESS) begin
      address_q <= s_axi_awaddr;
      wdata_q <= s_axi_wdata;
      write_q <= 1'b1;
    end else if (state_q == STATE_READ_ADDRESS) begin
      address_q <= s_axi_araddr;
      write_q <= 1'b0;
    end
  end

  // read data
  always_ff @(posedge clk_axi) begin
    if (state_q == STATE_EXECUTE) begin
      rdata_q <= (local_done && !local_error) ? local_rdata : '0;
    end else if (state_q == STATE_WAIT && core_ok && response_new) begin
      rdata_q <= response_err ? '0 : response_rdata;
    end
  end

  // request fields, stable until the response
  always_ff @(posedge clk_axi) begin
    if (state_q == STATE_EXECUTE && core_request) begin
      request_kind_q <= core_kind;
      request_target_q <= core_target;
      request_write_q <= write_q;
      request_addr_q <= address_q[CFG_ADDR_BITS-1:0];
      request_wdata_q <= wdata_q;
    end
  end

  // The response toggle is followed except while a response is awaited, so
  // that neither reset, nor a response left over from before one, is taken
  // as the answer to a later request.
  always_ff @(posedge clk_axi) begin
    if (!reset_n || !core_ok || state_q != STATE_WAIT || response_new) begin
      response_seen_q <= response_toggle;
    end
  end

  assign irq_set = core_ok ? (done_toggle ^ done_seen_q) : '0;

  always_ff @(posedge clk_axi) begin
    done_seen_q <= done_toggle;
  end

  // hold-off after the AXI reset
  always_ff @(posedge clk_axi) begin
    if (!reset_n) begin
      holdoff_q <= 3'd4;
    end else if (holdoff_q != '0) begin
      holdoff_q <= holdoff_q - 1'b1;
    end
  end

  // interrupt registers
  always_ff @(posedge clk_axi) begin
    if (!reset_n) begin
      irq_status_q <= '0;
      irq_enable_q <= '0;
      irq_q <= 1'b0;
    end else begin
      irq_status_q <= (irq_status_q & ~((state_q == STATE_EXECUTE) ? irq_clear : '0)) | irq_set;
      if (state_q == STATE_EXECUTE && engine_space && write_q && address_q[7:2] == 6'h04) begin
        irq_enable_q <= wdata_q[SLICES-1:0];
      end
      irq_q <= |(irq_status_q & irq_enable_q);
    end
  end

  // staging registers
  always_ff @(posedge clk_axi) begin
    if (!reset_n) begin
      for (int s = 0; s < SLICES; s++) begin
        dl_way_q[s] <= '0;
        dl_row_q[s] <= '0;
        ul_way_q[s] <= '0;
        ul_row_q[s] <= '0;
        for (int w = 0; w < 4; w++) begin
          dl_entry_q[s][w] <= '0;
        end
        for (int w = 0; w < 2; w++) begin
          ul_entry_q[s][w] <= '0;
        end
      end
    end else if (state_q == STATE_EXECUTE && staging_write) begin
      case (staging_word[2:0])
        3'd0: begin
          dl_way_q[staging_slice] <= wdata_q[1:0];
          dl_row_q[staging_slice] <= wdata_q[15:8];
        end
        3'd1: dl_entry_q[staging_slice][0] <= wdata_q;
        3'd2: dl_entry_q[staging_slice][1] <= wdata_q;
        3'd3: dl_entry_q[staging_slice][2] <= wdata_q;
        3'd4: dl_entry_q[staging_slice][3] <= wdata_q;
        3'd5: begin
          ul_way_q[staging_slice] <= wdata_q[1:0];
          ul_row_q[staging_slice] <= wdata_q[15:8];
        end
        3'd6: ul_entry_q[staging_slice][0] <= wdata_q;
        default: ul_entry_q[staging_slice][1] <= wdata_q;
      endcase
    end
  end

  always_comb begin
    for (int s = 0; s < SLICES; s++) begin
      staging_token[s] = {
        ul_row_q[s],
        ul_way_q[s],
        ul_entry_q[s][1],
        ul_entry_q[s][0],
        dl_row_q[s],
        dl_way_q[s],
        dl_entry_q[s][3],
        dl_entry_q[s][2],
        dl_entry_q[s][1],
        dl_entry_q[s][0]
      };
    end
  end

  // The handshake, response and interrupt outputs are also gated by the
  // synchronizer's port gate, which clears without a clock edge. clk_axi is
  // stopped while the core reset is asserted, so at power-up these flops would
  // otherwise show their random state until the logic behind them has been
  // reset on clk_axi edges. The core reset closes only the readies, because a
  // response already offered stays valid across it.
  assign s_axi_awready = write_ready;
  assign s_axi_wready = write_ready;
  assign s_axi_arready = read_ready;
  assign s_axi_bvalid = bvalid_q & ports_n;
  assign s_axi_bresp = bresp_q & {2{ports_n}};
  assign s_axi_rvalid = rvalid_q & ports_n;
  assign s_axi_rresp = rresp_q & {2{ports_n}};
  assign s_axi_rdata = rdata_q;
  assign irq = irq_q & ports_n;

  assign request_toggle = request_toggle_q;
  assign request_kind = request_kind_q;
  assign request_target = request_target_q;
  assign request_write = request_write_q;
  assign request_addr = request_addr_q;
  assign request_wdata = request_wdata_q;

endmodule
