// Ingress: input port register, key extraction, tags, key queue and commit insertion
//
// An accepted header takes the tag candidate and goes from the input port
// register straight onto the header bus. Its key and inner 5-tuple are
// extracted into the extract register and then hashed and queued for dispatch
// in gtpu_key_queue. Every admitted header or commit beat reserves a key queue
// entry until one cycle after it is dispatched, and hdr_in_ready is registered
// from that count, the tag pool and the engine ready flag. A local synchronizer
// of rst_n also closes the port without a clock edge. A commit token stops the
// input for two cycles and is inserted as two beats in consecutive cycles.
module gtpu_ingress
  import gtpu_pkg::*;
  import gtpu_top_pkg::*;
#(
  parameter int QUEUE_DEPTH = 6
) (
  input  logic                   clk,
  input  logic                   reset_n,
  input  logic                   rst_n,
  input  logic                   test_mode,
  input  logic                   scan_en,

  // header input
  input  logic                   hdr_in_valid,
  output logic                   hdr_in_ready,
  input  logic [WINDOW_BITS-1:0] hdr_in_data,
  input  logic [META_BITS-1:0]   hdr_in_meta,

  // header bus
  output logic                   header_valid,
  output logic [TAG_BITS-1:0]    header_tag,
  output logic [HEADER_BITS-1:0] header_data,
  input  logic                   tag_valid,
  input  logic [TAG_BITS-1:0]    tag_id,

  // dispatch bus
  output logic [SLICES-1:0]      key_valid,
  output logic [KEY_BITS-1:0]    key_data,
  input  logic [SLICES-1:0]      key_credit,

  // configuration path
  input  logic                   engine_ready,
  input  logic                   commit_valid,
  input  logic [1:0]             commit_slice,
  input  logic [TOKEN_BITS-1:0]  commit_token,
  input  logic                   drain_toggle,
  output logic                   drain_echo,
  output logic                   drain_busy
);

  localparam int RESERVE_BITS = $clog2(QUEUE_DEPTH + 1);
  localparam logic [RESERVE_BITS-1:0] RESERVE_ONE_LEFT = RESERVE_BITS'(QUEUE_DEPTH - 1);
  localparam logic [RESERVE_BITS-1:0] RESERVE_TWO_LEFT = RESERVE_BITS'(QUEUE_DEPTH - 2);

  typedef enum logic [1:0] {
    TOKEN_IDLE,
    TOKEN_STOP,
    TOKEN_BEAT0,
    TOKEN_BEAT1
  } token_state_t;

  logic                    reset_q;
  logic                    port_reset_n;
  logic                    freed_valid_q;
  logic [TAG_BITS-1:0]     freed_tag_q;
  logic                    clk_input;
  logic                    engine_ready_q;
  logic                    ready_q;

  logic                    in_valid_q;
  logic [TAG_BITS-1:0]     in_tag_q;
  logic [WINDOW_BITS-1:0]  in_data_q;
  logic [META_BITS-1:0]    in_meta_q;

  logic                    extract_valid_q;
  logic [KEY_BITS-1:0]     extract_beat_q;
  logic                    extract_lookup_q;
  logic                    extract_commit_q;
  logic                    extract_first_q;
  logic [1:0]              extract_slice_q;

  logic [RESERVE_BITS-1:0] reserved_q;

  logic [SLICES-1:0]       token_valid_q;
  logic [TOKEN_BITS-1:0]   token_q [SLICES];
  token_state_t            token_state_q;
  logic [1:0]              token_select_q;
  logic [TAG_BITS-1:0]     token_tag_q;
  logic                    drain_seen_q;

  logic                    port_ready;
  logic                    accept;
  logic                    admit;
  logic                    released;
  logic [RESERVE_BITS-1:0] reserved_base;
  logic                    hold;
  logic                    queue_ok_accept;
  logic                    queue_ok_idle;
  logic [RESERVE_BITS-1:0] reserved_idle;
  logic [RESERVE_BITS-1:0] reserved_valid;
  logic                    ready_idle;
  logic                    ready_valid;
  logic [1:0]              token_pick;
  logic [TAG_BITS-1:0]     tag_candidate;
  logic                    tag_candidate_valid;
  logic                    tag_second_valid;
  logic                    drain_request;

  logic [87:0]             l3_bytes;
  logic [15:0]             unused_checksum;
  logic [31:0]             l4_bytes;
  logic [31:0]             gtp_bytes;
  logic [7:0]              protocol;
  logic [31:0]             source_address;
  logic [31:0]             destination_address;
  logic [15:0]             source_port;
  logic [15:0]             destination_port;
  logic [31:0]             teid;
  logic [15:0]             inner_length;
  logic                    uplink;
  logic [KEY_BITS-1:0]     lookup_beat;
  logic [TOKEN_BITS-1:0]   token;
  logic [KEY_BITS-1:0]     commit_beat0;
  logic [KEY_BITS-1:0]     commit_beat1;

  // reset stage, and a local synchronizer that closes the port as rst_n asserts
  always_ff @(posedge clk) begin
    reset_q <= reset_n;
  end

  gtpu_rstsync #(
    .STAGES (3)
  ) u_port_rstsync (
    .clk           (clk),
    .reset_async_n (rst_n),
    .test_mode     (test_mode),
    .reset_sync_n  (port_reset_n)
  );

  always_ff @(posedge clk) begin
    if (!reset_q) begin
      engine_ready_q <= 1'b0;
    end else begin
      engine_ready_q <= engine_ready;
    end
  end

  // input port register
  assign accept = hdr_in_valid && port_ready;

  always_ff @(posedge clk) begin
    if (!reset_q) begin
      in_valid_q <= 1'b0;
    end else begin
      in_valid_q <= accept;
    end
  end

  // The data registers load whenever ready is high, so the late valid input
  // stays off their clock gate.
  gtpu_clkgate u_input_gate (
    .clk         (clk),
    .enable      (ready_q),
    .test_enable (scan_en),
    .clk_gated   (clk_input)
  );

  always_ff @(posedge clk_input) begin
    in_tag_q <= tag_candidate;
    in_data_q <= hdr_in_data;
    in_meta_q <= hdr_in_meta;
  end

  assign header_valid = in_valid_q;
  assign header_tag = in_tag_q;
  assign header_data = {in_meta_q, in_data_q};

  // key and inner 5-tuple
  gtpu_window_select #(
    .FIRST (9),
    .COUNT (11)
  ) u_l3_select (
    .window   (in_data_q),
    .offset   (in_meta_q[META_L3_LO +: 7]),
    .selected (l3_bytes)
  );

  gtpu_window_select #(
    .FIRST (0),
    .COUNT (4)
  ) u_l4_select (
    .window   (in_data_q),
    .offset   (in_meta_q[META_L4_LO +: 7]),
    .selected (l4_bytes)
  );

  gtpu_window_select #(
    .FIRST (4),
    .COUNT (4)
  ) u_gtp_select (
    .window   (in_data_q),
    .offset   (in_meta_q[META_GTP_LO +: 7]),
    .selected (gtp_bytes)
  );

  assign uplink = in_meta_q[META_DIR];
  assign protocol = l3_bytes[87:80];
  assign unused_checksum = l3_bytes[79:64];
  assign source_address = l3_bytes[63:32];
  assign destination_address = l3_bytes[31:0];
  assign source_port = l4_bytes[31:16];
  assign destination_port = l4_bytes[15:0];
  assign teid = gtp_bytes;
  assign inner_length = in_meta_q[META_LEN_LO +: 16] - {9'd0, in_meta_q[META_L3_LO +: 7]};

  assign lookup_beat = {
    uplink ? KIND_UPLINK : KIND_DOWNLINK,
    in_tag_q,
    protocol,
    destination_port,
    source_port,
    destination_address,
    source_address,
    inner_length,
    uplink ? teid : destination_address
  };

  // commit beats
  assign token = token_q[token_select_q];

  assign commit_beat0 = {
    KIND_COMMIT0,
    token_tag_q,
    14'd0,
    token[TOKEN_DL_ROW_LO +: 8],
    token[TOKEN_DL_WAY_LO +: 2],
    token[127:0]
  };

  assign commit_beat1 = {
    KIND_COMMIT1,
    token_tag_q,
    78'd0,
    token[TOKEN_UL_ROW_LO +: 8],
    token[TOKEN_UL_WAY_LO +: 2],
    token[TOKEN_UL_ENTRY_LO +: 64]
  };

  // extract register
  always_ff @(posedge clk) begin
    if (!reset_q) begin
      extract_valid_q <= 1'b0;
    end else begin
      extract_valid_q <= in_valid_q || token_state_q == TOKEN_BEAT0 || token_state_q == TOKEN_BEAT1;
    end
  end

  always_ff @(posedge clk) begin
    case (token_state_q)
      TOKEN_BEAT0: begin
        extract_beat_q <= commit_beat0;
        extract_lookup_q <= 1'b0;
        extract_commit_q <= 1'b1;
        extract_first_q <= 1'b1;
      end
      TOKEN_BEAT1: begin
        extract_beat_q <= commit_beat1;
        extract_lookup_q <= 1'b0;
        extract_commit_q <= 1'b1;
        extract_first_q <= 1'b0;
      end
      default: begin
        extract_beat_q <= lookup_beat;
        extract_lookup_q <= 1'b1;
        extract_commit_q <= 1'b0;
        extract_first_q <= 1'b0;
      end
    endcase
    extract_slice_q <= token_select_q;
  end

  // hash, key queue and dispatch register
  gtpu_key_queue #(
    .DEPTH (QUEUE_DEPTH)
  ) u_key_queue (
    .clk        (clk),
    .reset_n    (reset_q),
    .new_valid  (extract_valid_q),
    .new_beat   (extract_beat_q),
    .new_lookup (extract_lookup_q),
    .new_commit (extract_commit_q),
    .new_first  (extract_first_q),
    .new_slice  (extract_slice_q),
    .key_valid  (key_valid),
    .key_data   (key_data),
    .key_credit (key_credit),
    .released   (released)
  );

  // Freed tags arrive from the centre channel, about 400 um away, so they are
  // registered here before the pool's count logic.
  always_ff @(posedge clk) begin
    if (!reset_q) begin
      freed_valid_q <= 1'b0;
    end else begin
      freed_valid_q <= tag_valid;
    end
  end

  always_ff @(posedge clk) begin
    freed_tag_q <= tag_id;
  end

  // tags
  gtpu_tag_pool u_tag_pool (
    .clk               (clk),
    .reset_n           (reset_q),
    .allocate_valid    (hdr_in_valid),
    .allocate_if_valid (port_ready || admit),
    .allocate_if_idle  (admit),
    .candidate         (tag_candidate),
    .candidate_valid   (tag_candidate_valid),
    .second_valid      (tag_second_valid),
    .free_valid        (freed_valid_q),
    .free_tag          (freed_tag_q),
    .drain_request     (drain_request),
    .drain_busy        (drain_busy)
  );

  // drain request from the configuration path
  assign drain_request = drain_toggle != drain_seen_q;

  always_ff @(posedge clk) begin
    if (!reset_q) begin
      drain_seen_q <= 1'b0;
    end else begin
      drain_seen_q <= drain_toggle;
    end
  end

  assign drain_echo = drain_seen_q;

  // commit tokens, one per slice
  always_ff @(posedge clk) begin
    for (int s = 0; s < SLICES; s++) begin
      if (commit_valid && commit_slice == 2'(s)) begin
        token_q[s] <= commit_token;
      end
    end
  end

  always_comb begin
    token_pick = '0;
    for (int s = SLICES - 1; s >= 0; s--) begin
      if (token_valid_q[s]) begin
        token_pick = 2'(s);
      end
    end
  end

  // The input stops in the cycle before admission and in the admission cycle,
  // so the two beats find the extract register free.
  assign admit = token_state_q == TOKEN_STOP && tag_candidate_valid && reserved_base <= RESERVE_TWO_LEFT;

  always_ff @(posedge clk) begin
    if (!reset_q) begin
      token_valid_q <= '0;
      token_state_q <= TOKEN_IDLE;
      token_select_q <= '0;
    end else begin
      for (int s = 0; s < SLICES; s++) begin
        if (commit_valid && commit_slice == 2'(s)) begin
          token_valid_q[s] <= 1'b1;
        end else if (token_state_q == TOKEN_BEAT1 && token_select_q == 2'(s)) begin
          token_valid_q[s] <= 1'b0;
        end
      end
      case (token_state_q)
        TOKEN_IDLE: begin
          if (|token_valid_q) begin
            token_state_q <= TOKEN_STOP;
            token_select_q <= token_pick;
          end
        end
        TOKEN_STOP: begin
          if (admit) begin
            token_state_q <= TOKEN_BEAT0;
          end
        end
        TOKEN_BEAT0: begin
          token_state_q <= TOKEN_BEAT1;
        end
        default: begin
          token_state_q <= TOKEN_IDLE;
        end
      endcase
    end
  end

  // the tag loaded on the admission edge is the one the token takes
  always_ff @(posedge clk) begin
    if (token_state_q == TOKEN_STOP) begin
      token_tag_q <= tag_candidate;
    end
  end

  // Key queue reservations and ready. Both are registered, so each is
  // computed for both values of the valid input, resets included, and the
  // input only picks one at the end: its port delay leaves little of the
  // cycle.
  assign reserved_base = reserved_q - RESERVE_BITS'(released);
  assign hold = token_state_q == TOKEN_STOP || (token_state_q == TOKEN_IDLE && |token_valid_q);
  assign queue_ok_accept = reserved_base <= RESERVE_TWO_LEFT;
  assign queue_ok_idle = reserved_base <= RESERVE_ONE_LEFT;

  always_comb begin
    reserved_idle = reserved_base + (admit ? RESERVE_BITS'(2) : '0);
    reserved_valid = reserved_idle + RESERVE_BITS'(port_ready);
    if (!reset_q) begin
      reserved_idle = '0;
      reserved_valid = '0;
    end
  end

  // engine_ready_q already holds ready low through the pipelined reset, so only
  // the local synchronizer is needed here.
  assign ready_idle = port_reset_n && engine_ready_q && !hold && queue_ok_idle && tag_candidate_valid;
  assign ready_valid = port_reset_n && engine_ready_q && !hold &&
                       (port_ready ? (queue_ok_accept && tag_second_valid) : (queue_ok_idle && tag_candidate_valid));

  always_ff @(posedge clk) begin
    reserved_q <= hdr_in_valid ? reserved_valid : reserved_idle;
    ready_q <= hdr_in_valid ? ready_valid : ready_idle;
  end

  // ready_q clears only on the edge after rst_n asserts, so the synchronizer
  // output closes the port and the accept term at once.
  assign port_ready = ready_q & port_reset_n;
  assign hdr_in_ready = port_ready;

endmodule
