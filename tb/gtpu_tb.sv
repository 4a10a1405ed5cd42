// Self-checking top-level testbench of the GTP-U tunnel engine.
// A header source and an output sink drive the header ports, an AXI4-Lite
// master drives the register port, and every write is mirrored into a model
// of the tables, contexts and commits. Every output is checked against that
// model and against the ordering rules, and +test selects the scenario.
module gtpu_tb;
  timeunit 1ns;
  timeprecision 1ps;

  import gtpu_tb_pkg::*;

  localparam int CORE_GRACE_EDGES = 2;
  localparam int CLK_AXI_GRACE_CYCLES = 4;
  localparam int SWEEP_CYCLES = 256;
  localparam int LATENCY_LIMIT = 27;
  localparam int COMMAND_BOUND_CYCLES = 160;
  localparam int HANG_CYCLES = 4000;

  // clocks
  real period_ns = 0.68;
  logic clk = 0;
  logic strobe = 0;
  longint cycle = 0;
  // watchdog in clk cycles, raised for the golden vectors and their long waits
  longint cycle_limit = 200000;

  // A jump of a slice's time base, asked of a responder that only the idle
  // run compiles. It sets the slice's clk cycle counter and acknowledges.
  bit time_base_request = 0;
  int time_base_slice = 0;
  logic [35:0] time_base_value = '0;
  bit time_base_done = 0;

  // A refresh of one session of slice 0, asked of the same responder. It falls
  // due a set number of cycles after the next header of an anchor session in
  // the same pipe issues, plus an origin from which the case counts its
  // cycles, and the anchor may be the session itself. The responder reports
  // the issues of the session, the anchor and one other session, the cycles
  // of the anchor's headers and first command, the issue time of the
  // session's last header, and the refresh's reads, writes and end. Accesses in a cycle in which the pipe used the pair, and writes of
  // the session's word 1, are flagged. Where asked, it moves the slice's time
  // base so that the refresh becomes forced. It also keeps the cycles of the
  // session's headers and window writes, counts the refresh's probes, and
  // counts the anchor's headers that issue while the forced refresh holds
  // them back.
  bit refresh_request = 0;
  int refresh_session = 0;
  int refresh_anchor = 0;
  int refresh_offset = 0;
  int refresh_origin = 0;
  int refresh_other = -1;
  int refresh_force_at = -1;
  bit refresh_done = 0;
  string refresh_trace = "";
  string refresh_anchor_trace = "";
  string refresh_other_trace = "";
  string refresh_steps = "";
  int refresh_anchor_headers [$];
  int refresh_anchor_command_at = -1;
  int refresh_issue_at = -1;
  int refresh_read_at = -1;
  int refresh_write_at = -1;
  int refresh_end_at = -1;
  int refresh_forced_at = -1;
  int refresh_reads = 0;
  int refresh_tries = 0;
  int refresh_probe_at = -1;
  int refresh_header_issues [$];
  int refresh_window_writes [$];
  int refresh_held_issues = 0;
  int refresh_writes = 0;
  bit refresh_read_busy = 0;
  bit refresh_write_busy = 0;
  int refresh_word1_writes = 0;
  bit refresh_command_waiting = 0;
  logic [31:0] refresh_header_time = '0;

  // cycles from a context operation's issue to its write-back
  localparam int WRITE_BACK_CYCLES = 7;

  // Word 0 writes of slice 0's refreshes by session, as the same responder saw
  // them: their count and the time unit of the last.
  int refresh_write_count [1024];
  logic [31:0] refresh_write_time [1024];

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      clk = 1;
      strobe = 0;
      #(period_ns * 0.5);
      clk = 0;
      #(period_ns * 0.25);
      strobe = 1;
      #(period_ns * 0.25);
    end
  end

  // design under test
  logic rst_n = 0;
  logic axi_aresetn = 0;
  logic clk_axi_out;
  logic hdr_in_valid = 0;
  logic hdr_in_ready;
  logic [1023:0] hdr_in_data = '0;
  logic [63:0] hdr_in_meta = '0;
  logic hdr_out_valid;
  logic hdr_out_ready = 0;
  logic [1023:0] hdr_out_data;
  logic [63:0] hdr_out_meta;
  logic s_axi_awvalid;
  logic s_axi_awready;
  logic [15:0] s_axi_awaddr;
  logic [2:0] s_axi_awprot;
  logic s_axi_wvalid;
  logic s_axi_wready;
  logic [31:0] s_axi_wdata;
  logic [3:0] s_axi_wstrb;
  logic s_axi_bvalid;
  logic s_axi_bready;
  logic [1:0] s_axi_bresp;
  logic s_axi_arvalid;
  logic s_axi_arready;
  logic [15:0] s_axi_araddr;
  logic [2:0] s_axi_arprot;
  logic s_axi_rvalid;
  logic s_axi_rready;
  logic [31:0] s_axi_rdata;
  logic [1:0] s_axi_rresp;
  logic irq;
  logic scan_en = 0;
  logic test_mode = 0;
  logic [7:0] scan_in = '0;
  logic [7:0] scan_out;

  gtpu_top dut (
    .clk           (clk),
    .clk_axi_out   (clk_axi_out),
    .rst_n         (rst_n),
    .axi_aresetn   (axi_aresetn),
    .hdr_in_valid  (hdr_in_valid),
    .hdr_in_ready  (hdr_in_ready),
    .hdr_in_data   (hdr_in_data),
    .hdr_in_meta   (hdr_in_meta),
    .hdr_out_valid (hdr_out_valid),
    .hdr_out_ready (hdr_out_ready),
    .hdr_out_data  (hdr_out_data),
    .hdr_out_meta  (hdr_out_meta),
    .s_axi_awvalid (s_axi_awvalid),
    .s_axi_awready (s_axi_awready),
    .s_axi_awaddr  (s_axi_awaddr),
    .s_axi_awprot  (s_axi_awprot),
    .s_axi_wvalid  (s_axi_wvalid),
    .s_axi_wready  (s_axi_wready),
    .s_axi_wdata   (s_axi_wdata),
    .s_axi_wstrb   (s_axi_wstrb),
    .s_axi_bvalid  (s_axi_bvalid),
    .s_axi_bready  (s_axi_bready),
    .s_axi_bresp   (s_axi_bresp),
    .s_axi_arvalid (s_axi_arvalid),
    .s_axi_arready (s_axi_arready),
    .s_axi_araddr  (s_axi_araddr),
    .s_axi_arprot  (s_axi_arprot),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rready  (s_axi_rready),
    .s_axi_rdata   (s_axi_rdata),
    .s_axi_rresp   (s_axi_rresp),
    .irq           (irq),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  gtpu_axi_master u_axi (
    .clk         (clk),
    .strobe      (strobe),
    .clk_axi     (clk_axi_out),
    .rst_n       (rst_n),
    .axi_aresetn (axi_aresetn),
    .awvalid     (s_axi_awvalid),
    .awready     (s_axi_awready),
    .awaddr      (s_axi_awaddr),
    .awprot      (s_axi_awprot),
    .wvalid      (s_axi_wvalid),
    .wready      (s_axi_wready),
    .wdata       (s_axi_wdata),
    .wstrb       (s_axi_wstrb),
    .bvalid      (s_axi_bvalid),
    .bready      (s_axi_bready),
    .bresp       (s_axi_bresp),
    .arvalid     (s_axi_arvalid),
    .arready     (s_axi_arready),
    .araddr      (s_axi_araddr),
    .arprot      (s_axi_arprot),
    .rvalid      (s_axi_rvalid),
    .rready      (s_axi_rready),
    .rdata       (s_axi_rdata),
    .rresp       (s_axi_rresp)
  );

  // handshake rules
  bit ready_checks = 0;

  property output_held;
    @(posedge clk) disable iff (!rst_n)
      hdr_out_valid && !hdr_out_ready |=> hdr_out_valid && $stable(hdr_out_data) && $stable(hdr_out_meta);
  endproperty

  property input_ready_known;
    @(posedge clk) disable iff (!rst_n || !ready_checks) !$isunknown(hdr_in_ready) && !$isunknown(hdr_out_valid);
  endproperty

  property write_response_held;
    @(posedge clk_axi_out) disable iff (!rst_n || !axi_aresetn)
      s_axi_bvalid && !s_axi_bready |=> s_axi_bvalid && $stable(s_axi_bresp);
  endproperty

  property read_response_held;
    @(posedge clk_axi_out) disable iff (!rst_n || !axi_aresetn)
      s_axi_rvalid && !s_axi_rready |=> s_axi_rvalid && $stable(s_axi_rresp) && $stable(s_axi_rdata);
  endproperty

  assert property (output_held) else $error("hdr_out_valid, data or meta changed before hdr_out_ready");
  assert property (input_ready_known) else $error("unknown hdr_in_ready or hdr_out_valid after reset");
  assert property (write_response_held) else $error("bvalid or bresp changed before bready");
  assert property (read_response_held) else $error("rvalid, rdata or rresp changed before rready");

  // set by the golden-vector run and by reads whose outcome is not fixed
  bit vector_mode = 0;
  bit access_unchecked = 0;

  // errors
  int errors = 0;
  int max_errors = 40;
  string test_name = "latency";

  function automatic void fail(string text);
    errors++;
    if (errors <= max_errors) $display("BENCH FAIL cycle %0d: %s", cycle, text);
  endfunction

  //--------------------------------------------------------------------------
  // Model state
  //--------------------------------------------------------------------------

  logic [127:0] dl_table [4][4][256];
  logic [63:0] ul_table [4][4][256];
  logic [255:0] qos_table [4][2][64];
  logic [127:0] endpoint_table [1024];
  session_model sessions [4][1024];

  // register file
  logic [3:0] irq_status = 0;
  logic [3:0] irq_enable = 0;
  logic [31:0] staging [4][8];
  bit epoch_known = 0;
  bit epoch = 0;
  int session_pipes = 2;

  // window registers, by window (slices 0 to 3, partition 4)
  logic [31:0] wdata_shadow [5][8];
  bit wdata_known [5][8];
  logic [31:0] rdata_shadow [5][8];
  bit rdata_known [5][8];
  int rdata_words [5];
  bit window_status [5];
  bit window_status_known [5];

  // commits, one a slice at most
  typedef struct {
    bit active;
    bit marker_seen;
    bit cleared;
    int dl_way;
    int dl_row;
    int ul_way;
    int ul_row;
    logic [127:0] old_dl;
    logic [127:0] new_dl;
    logic [63:0] old_ul;
    logic [63:0] new_ul;
    longint open_order;
    longint max_old_order;
    longint min_new_order;
    longint issue_cycle;
    longint marker_cycle;
  } commit_t;

  commit_t commits [4];

  // commit_busy as the bench knows it: 0 clear, 1 set, 2 not yet known
  int busy_state [4];

  // drain
  bit drain_active = 0;
  longint drain_order = 0;

  // pending headers, by handle
  typedef struct {
    window_t data;
    meta_t meta;
    longint in_cycle;
    longint order;
    int slice;
    packet_fields_t fields;
    int candidates;
    bit hit0;
    bit hit1;
    logic [127:0] entry0;
    logic [127:0] entry1;
    int commit_slice;
  } pending_t;

  pending_t pending [int];

  // A context write lands between two headers of its session at a point
  // that the ports do not show, so until a header reveals it the model
  // keeps it aside and tries each header with and without it.
  typedef struct {
    int word;
    logic [127:0] value;
    bit done;
    longint done_order;
    bit anchored;
    longint anchor_first;
    longint anchor_last;
    longint serial;
  } context_write_t;

  // The next word 0 write sets a last-update time that the bench knows to lie
  // within a window of cycles, from the issue of an earlier header.
  bit anchor_next = 0;
  longint anchor_first = 0;
  longint anchor_last = 0;

  function automatic void apply_context_write(session_model s, context_write_t write);
    s.write_serial = write.serial;
    s.write_word(write.word, write.value);
    if (write.anchored) s.anchor_meter(write.anchor_first, write.anchor_last);
  endfunction

  context_write_t context_writes [int];
  longint context_write_count = 0;

  // Other states that a session may be in, each with its context write
  // landed before a header whose output was the same either way. They stay
  // until an output or a context check rules them out.
  session_model other_states [int][$];
  localparam int OPTION_OWN = 0;
  localparam int OPTION_WRITE = 1;
  localparam int OPTION_OTHER = 2;
  longint input_count = 0;
  longint output_count = 0;
  longint marker_count = 0;
  meta_t marker_meta [4];
  longint last_session_order [4][1024];

  // figures
  longint latency_max = 0;
  longint latency_last = 0;
  bit record_output_cycles = 0;
  longint output_cycles [$];
  longint miss_count = 0;
  longint switched_count = 0;
  longint marker_order_faults = 0;
  longint half_switch_faults = 0;
  longint status_count [8];
  longint color_count [3];

  // deferred counter read checks
  typedef struct {
    int slice;
    int session;
    logic [127:0] value;
    int first;
    int last;
  } counter_check_t;

  counter_check_t counter_checks [$];

  //--------------------------------------------------------------------------
  // Header source and sink
  //--------------------------------------------------------------------------

  typedef struct {
    int slice;
    int session;
    logic [31:0] ue;
    logic [31:0] local_teid;
    logic [31:0] remote_teid;
    int endpoint;
    int dl_way;
    int dl_row;
    int ul_way;
    int ul_row;
    int rule_set;
    int qfi;
  } session_info_t;

  // Headers are described here and built by the source as they are offered,
  // so that the window code is elaborated once and not at every call site.
  localparam int ITEM_RAW = 0;
  localparam int ITEM_SESSION = 1;
  localparam int ITEM_FIXED = 2;
  localparam int ITEM_MISS = 3;
  localparam int ITEM_TUPLE = 4;

  typedef struct {
    int kind;
    session_info_t info;
    int dir;
    int length;
    int slice;
    int gap;
    window_t data;
    meta_t meta;
    bit fixed_handle;
    packet_fields_t tuple;
    int options;
    int outer_options;
  } source_item_t;

  source_item_t source_queue [$];
  bit offering = 0;
  int idle_cycles = 0;
  int next_handle = 1;
  bit in_fire = 0;
  longint accepted_while_stalled = 0;

  // output ready: 0 high, 1 held low, 2 random
  int ready_mode = 0;
  int ready_percent = 100;
  bit out_fire = 0;
  window_t out_data_sample = '0;
  meta_t out_meta_sample = '0;
  bit last_out_valid = 0;
  bit last_out_fire = 0;
  window_t last_out_data = '0;
  meta_t last_out_meta = '0;
  longint ready_high_cycles = 0;
  longint last_progress = 0;

  // reset tracking for the header ports
  bit core_reset_seen = 0;
  longint core_reset_cycle = 0;
  longint core_release_cycle = -100000;
  bit flush_done = 1;
  bit clk_axi_prev = 0;
  bit in_ready_sample = 0;

  // outputs that carry one handle, counted for the reset cases
  int counted_handle = -1;
  int counted_outputs = 0;

  function automatic bit handle_free(int handle);
    if (pending.exists(handle)) return 0;
    if (offering && hdr_in_meta[63:56] == handle[7:0]) return 0;
    return 1;
  endfunction

  function automatic int take_handle();
    for (int i = 0; i < 255; i++) begin
      int handle = next_handle;
      next_handle = (next_handle == 255) ? 1 : next_handle + 1;
      if (handle_free(handle)) return handle;
    end
    fail("no free handle");
    return 1;
  endfunction

  always @(posedge strobe) begin
    in_ready_sample = (hdr_in_ready === 1'b1);
    in_fire = hdr_in_valid && (hdr_in_ready === 1'b1);
    out_fire = (hdr_out_valid === 1'b1) && hdr_out_ready;
    out_data_sample = hdr_out_data;
    out_meta_sample = hdr_out_meta;

    // the output is held until taken
    if (rst_n && !core_reset_seen && cycle - core_release_cycle > 2 && last_out_valid && !last_out_fire) begin
      if (hdr_out_valid !== 1'b1) fail("hdr_out_valid fell before hdr_out_ready");
      else if (hdr_out_data !== last_out_data || hdr_out_meta !== last_out_meta)
        fail("hdr_out_data or hdr_out_meta changed before hdr_out_ready");
    end
    last_out_valid = (hdr_out_valid === 1'b1);
    last_out_fire = out_fire;
    last_out_data = hdr_out_data;
    last_out_meta = hdr_out_meta;

    // Nothing is accepted or offered while the logic behind a port is in
    // reset. The power-up reset is not judged before the first release,
    // because rst_n is low from time 0 and acts only at the first clk edge.
    if (core_release_cycle >= 0 && rst_n !== 1'b1) begin
      if (hdr_in_ready !== 1'b0) fail("hdr_in_ready high at a clk edge with rst_n low");
      if (hdr_out_valid !== 1'b0) fail("hdr_out_valid high at a clk edge with rst_n low");
    end
    if (core_reset_seen && cycle - core_reset_cycle >= CORE_GRACE_EDGES) begin
      if (hdr_in_ready !== 1'b0) fail("hdr_in_ready not low during the core reset");
      if (hdr_out_valid === 1'b1 && hdr_out_ready) fail("header output transfer during the core reset");
    end
    if (rst_n && cycle - core_release_cycle < SWEEP_CYCLES && hdr_in_ready !== 1'b0)
      fail($sformatf("hdr_in_ready high %0d cycles after the core reset, before the sweep is done",
                     cycle - core_release_cycle));
  end

  always @(negedge clk) begin
    cycle++;
    if (cycle > cycle_limit) begin
      fail("watchdog: run did not finish");
      finish_run();
    end
    if (errors + u_axi.errors > 10 * max_errors) begin
      fail("too many errors, run stopped");
      finish_run();
    end

    // core reset seen at the ports
    if (!rst_n && !core_reset_seen) begin
      core_reset_seen = 1;
      core_reset_cycle = cycle;
      flush_done = 0;
    end
    if (core_reset_seen && !flush_done && cycle - core_reset_cycle >= CORE_GRACE_EDGES) begin
      flush_model();
      flush_done = 1;
    end
    if (rst_n && core_reset_seen) begin
      core_reset_seen = 0;
      core_release_cycle = cycle;
    end
    if (core_reset_seen && cycle - core_reset_cycle > CLK_AXI_GRACE_CYCLES * 2) begin
      if (clk_axi_out === 1'b1 && !clk_axi_prev) fail("clk_axi_out still running during the core reset");
    end
    clk_axi_prev = (clk_axi_out === 1'b1);

    // transfers at the last rising edge
    if (in_fire) begin
      if (core_reset_seen && cycle - core_reset_cycle >= CORE_GRACE_EDGES) begin
        fail("header accepted during the core reset");
      end else if (core_reset_seen) begin
        input_count++;
      end else begin
        model_input(hdr_in_data, hdr_in_meta, cycle - 1);
      end
      if (ready_mode == 1) accepted_while_stalled++;
      offering = 0;
      hdr_in_valid = 0;
      in_fire = 0;
    end
    if (out_fire) begin
      // the random power-up state is not judged before the reset has had its edges
      if (core_release_cycle >= 0 || !core_reset_seen || cycle - core_reset_cycle >= CORE_GRACE_EDGES)
        model_output(out_data_sample, out_meta_sample, cycle - 1);
      if (counted_handle > 0 && out_meta_sample[63:56] == counted_handle[7:0]) counted_outputs++;
      last_progress = cycle;
      out_fire = 0;
    end

    // hang check
    if (hdr_out_ready) ready_high_cycles++;
    if (pending.size() == 0 || !hdr_out_ready || core_reset_seen) last_progress = cycle;
    if (cycle - last_progress > HANG_CYCLES) begin
      fail($sformatf("no output for %0d cycles with %0d headers in flight", HANG_CYCLES, pending.size()));
      last_progress = cycle;
    end

    // next header
    if (!offering && source_queue.size() > 0) begin
      if (idle_cycles < source_queue[0].gap) begin
        idle_cycles++;
      end else begin
        source_item_t item;
        item = source_queue.pop_front();
        if (item.kind != ITEM_RAW) build_header(item);
        idle_cycles = 0;
        if (!item.fixed_handle) item.meta[63:56] = 8'(take_handle());
        hdr_in_data = item.data;
        hdr_in_meta = item.meta;
        hdr_in_valid = 1;
        offering = 1;
      end
    end

    // output ready
    case (ready_mode)
      0: hdr_out_ready = 1;
      1: hdr_out_ready = 0;
      default: hdr_out_ready = ($urandom_range(99, 0) < ready_percent);
    endcase
  end

  //--------------------------------------------------------------------------
  // Model: lookup at input, check and update at output
  //--------------------------------------------------------------------------

  function automatic void table_lookup(int slice, int dir, logic [31:0] key, bit use_commit,
                                       output bit hit, output logic [127:0] entry);
    hit = 0;
    entry = '0;
    for (int way = 0; way < 4; way++) begin
      logic [127:0] candidate;
      if (dir == 0) begin
        int row = reference::dl_row(way, key);
        candidate = dl_table[slice][way][row];
        if (use_commit && way == commits[slice].dl_way && row == commits[slice].dl_row)
          candidate = commits[slice].new_dl;
      end else begin
        int row = reference::ul_row(way, key);
        candidate = {64'h0, ul_table[slice][way][row]};
        if (use_commit && way == commits[slice].ul_way && row == commits[slice].ul_row)
          candidate = {64'h0, commits[slice].new_ul};
      end
      if (dir == 0 ? candidate[127] : candidate[63]) begin
        if (candidate[31:0] == key) begin
          hit = 1;
          entry = candidate;
          return;
        end
      end
    end
  endfunction

  function automatic void model_input(window_t data, meta_t meta, longint at);
    pending_t p;
    int handle = meta[63:56];
    p.data = data;
    p.meta = meta;
    p.in_cycle = at;
    p.order = input_count;
    p.fields = reference::packet_fields(data, meta);
    p.slice = reference::slice_of(p.fields.key);
    p.commit_slice = -1;
    table_lookup(p.slice, meta[0], p.fields.key, 0, p.hit0, p.entry0);
    p.candidates = 1;
    p.hit1 = p.hit0;
    p.entry1 = p.entry0;
    if (commits[p.slice].active && !commits[p.slice].marker_seen) begin
      table_lookup(p.slice, meta[0], p.fields.key, 1, p.hit1, p.entry1);
      if (p.hit1 != p.hit0 || p.entry1 != p.entry0) begin
        p.candidates = 2;
        p.commit_slice = p.slice;
      end
    end
    if (handle == 0) fail("header entered with handle 0");
    if (pending.exists(handle)) fail($sformatf("handle %0d entered twice", handle));
    pending[handle] = p;
    input_count++;
  endfunction

  // expected output of one lookup candidate, or 0 when its color is impossible
  function automatic bit expected_output(pending_t p, bit hit, logic [127:0] entry, int color,
                                         longint out_at, session_model alternative, output meta_t meta,
                                         output window_t data, output bit forwarded, output string why);
    int dir = p.meta[0];
    int win = p.meta[15:8];
    int len = p.meta[31:16];
    int l3 = p.meta[38:32];
    int handle = p.meta[63:56];
    longint tokens = longint'(p.fields.inner_length) * 64;
    forwarded = 0;
    why = "";
    if (!hit) begin
      meta = reference::out_meta(dir, ST_MISS, 0, p.slice, win, len, 0, 0, handle);
      data = p.data;
      return 1;
    end else begin
      int session = entry[41:32];
      int rule_set = entry[47:42];
      int qfi = entry[53:48];
      bit gate = 0;
      bit can_green;
      bit can_yellow;
      bit can_red;
      int status;
      session_model s = alternative != null ? alternative : sessions[p.slice][session];
      if (reference::filter_match(qos_table[p.slice][0][rule_set], p.fields)) begin
        qfi = qos_table[p.slice][0][rule_set][213:208];
        gate = qos_table[p.slice][0][rule_set][214];
      end else if (reference::filter_match(qos_table[p.slice][1][rule_set], p.fields)) begin
        qfi = qos_table[p.slice][1][rule_set][213:208];
        gate = qos_table[p.slice][1][rule_set][214];
      end
      s.colors(tokens, p.in_cycle, out_at, can_green, can_yellow, can_red);
      if (!((color == GREEN && can_green) || (color == YELLOW && can_yellow) || (color == RED && can_red))) begin
        why = $sformatf("color %0d not possible (green %0d yellow %0d red %0d allowed)", color,
                        can_green, can_yellow, can_red);
        color = can_green ? GREEN : can_yellow ? YELLOW : RED;
      end
      if (color == RED) status = ST_RED;
      else if (gate) status = ST_GATED;
      else status = ST_FORWARD;
      meta = reference::out_meta(dir, status, color, p.slice, win, len, qfi, session, handle);
      data = p.data;
      if (status == ST_FORWARD) begin
        forwarded = 1;
        if (dir == 1) begin
          meta = reference::out_meta(dir, ST_FORWARD, color, p.slice, win - l3, len - l3, qfi, session, handle);
          data = reference::uplink_window(p.data, l3);
        end else if (win > 84) begin
          meta = reference::out_meta(dir, ST_LONG_WINDOW, color, p.slice, win, len, qfi, session, handle);
        end else begin
          logic [127:0] endpoint = endpoint_table[entry[63:54]];
          if (!endpoint[127]) begin
            meta = reference::out_meta(dir, ST_NO_ENDPOINT, color, p.slice, win, len, qfi, session, handle);
          end else begin
            meta = reference::out_meta(dir, ST_FORWARD, color, p.slice, win + 44, len + 44, qfi, session, handle);
            data = reference::downlink_window(p.data, len, endpoint, entry[95:64], s.usage[15:0], qfi);
          end
        end
      end
      return why == "";
    end
  endfunction

  function automatic string meta_text(meta_t m);
    return $sformatf("dir %0d status %0d color %0d slice %0d win %0d len %0d qfi %0d session %0d handle %0d",
                     m[0], m[3:1], m[5:4], m[7:6], m[15:8], m[31:16], m[37:32], m[47:38], m[63:56]);
  endfunction

  function automatic string data_difference(window_t expected, window_t actual, int count);
    for (int i = 0; i < count && i < 128; i++) begin
      if (reference::get_byte(expected, i) !== reference::get_byte(actual, i))
        return $sformatf("byte %0d expected %02h got %02h", i, reference::get_byte(expected, i), reference::get_byte(actual, i));
    end
    return "";
  endfunction

  function automatic void model_output(window_t data, meta_t meta, longint at);
    int handle = meta[63:56];
    output_count++;
    if (record_output_cycles) output_cycles.push_back(at);
    if ($isunknown(meta)) begin
      fail($sformatf("output metadata has unknown bits: %h", meta));
      return;
    end
    if (vector_mode) vector_check(data, meta);
    if (meta[3:1] == ST_END_MARKER && handle == 0) begin
      marker_output(data, meta, at);
      return;
    end
    if (!pending.exists(handle)) begin
      fail($sformatf("output with handle %0d that is not in flight (%s)", handle, meta_text(meta)));
      return;
    end
    begin
      pending_t p = pending[handle];
      int color = meta[5:4];
      // One option per state that the session may be in on each lookup
      // side: the model's own state, the pending context write landing just
      // before this header, and each earlier landing that no output has ruled
      // out. Every option that explains the output is kept.
      meta_t expected_meta [$];
      window_t expected_data [$];
      bit forwarded [$];
      string why [$];
      bit possible [$];
      bit matched [$];
      session_model option_model [$];
      int option_side [$];
      int option_kind [$];
      int chosen = -1;
      for (int c = 0; c < p.candidates; c++) begin
        bit hit = c == 0 ? p.hit0 : p.hit1;
        logic [127:0] entry = c == 0 ? p.entry0 : p.entry1;
        int key = p.slice * 1024 + entry[41:32];
        int count = 1;
        if (hit && context_writes.exists(key)) count++;
        if (hit && other_states.exists(key)) count += other_states[key].size();
        for (int k = 0; k < count; k++) begin
          session_model model = null;
          int kind = k == 0 ? OPTION_OWN : (hit && context_writes.exists(key) && k == 1) ? OPTION_WRITE : OPTION_OTHER;
          meta_t option_meta = '0;
          window_t option_data = '0;
          bit option_forwarded = 0;
          string option_why = "";
          bit option_possible = 0;
          bit option_matched = 0;
          bit allowed = 1;
          if (kind == OPTION_WRITE) begin
            model = sessions[p.slice][entry[41:32]].copy();
            apply_context_write(model, context_writes[key]);
          end else if (kind == OPTION_OTHER) begin
            model = other_states[key][k - (context_writes.exists(key) ? 2 : 1)];
          end else if (hit && context_writes.exists(key)) begin
            allowed = !(context_writes[key].done && p.order >= context_writes[key].done_order);
          end
          if (allowed) begin
            option_possible = expected_output(p, hit, entry, color, at, model, option_meta, option_data,
                                              option_forwarded, option_why);
            if (option_possible && option_meta == meta) begin
              window_t mask = reference::window_mask(meta[15:8]);
              option_matched = (option_data & mask) === (data & mask);
            end
          end
          if (chosen < 0 && option_matched) chosen = option_model.size();
          expected_meta.push_back(option_meta);
          expected_data.push_back(option_data);
          forwarded.push_back(option_forwarded);
          why.push_back(option_why);
          possible.push_back(option_possible);
          matched.push_back(option_matched);
          option_model.push_back(model);
          option_side.push_back(c);
          option_kind.push_back(kind);
        end
      end
      if (chosen < 0) begin
        int shown = 0;
        int count;
        for (int k = option_model.size() - 1; k >= 0; k--) if (possible[k] || why[k] != "") shown = k;
        count = expected_meta[shown][15:8];
        fail($sformatf("header %0d (input %0d, slice %0d, key %08h) mismatch%s", handle, p.order, p.slice,
                       p.fields.key, p.candidates > 1 ? " against both sides of a commit" : ""));
        if (p.candidates > 1) half_switch_faults++;
        if (errors <= max_errors) begin
          $display("  expected %s", meta_text(expected_meta[shown]));
          $display("  got      %s", meta_text(meta));
          if (why[shown] != "") $display("  %s", why[shown]);
          if (expected_meta[shown] == meta) $display("  %s", data_difference(expected_data[shown], data, count));
        end
        chosen = shown;
        matched[chosen] = 1;
      end
      begin
        int side = option_side[chosen];
        bit hit = side == 0 ? p.hit0 : p.hit1;
        logic [127:0] entry = side == 0 ? p.entry0 : p.entry1;
        int key = p.slice * 1024 + entry[41:32];
        bit own = 0;
        session_model kept [$];
        if (hit) begin
          foreach (option_model[k]) begin
            if (option_side[k] != side || !matched[k]) continue;
            if (option_kind[k] == OPTION_OWN) own = 1;
            else kept.push_back(option_model[k]);
          end
          if (!own) begin
            sessions[p.slice][entry[41:32]] = kept.pop_front();
            context_writes.delete(key);
          end
          foreach (kept[k]) kept[k].update(p.meta[0], color, forwarded[chosen], longint'(p.fields.inner_length) * 64,
                                           p.fields.inner_length, p.in_cycle, at);
          if (kept.size() > 0) other_states[key] = kept;
          else other_states.delete(key);
        end
      end
      settle_output(p, option_side[chosen], meta, forwarded[chosen], at);
      pending.delete(handle);
    end
  endfunction

  // apply the chosen candidate to the model and check ordering
  function automatic void settle_output(pending_t p, int chosen, meta_t meta, bit forwarded, longint at);
    bit hit = chosen == 0 ? p.hit0 : p.hit1;
    logic [127:0] entry = chosen == 0 ? p.entry0 : p.entry1;
    int dir = p.meta[0];
    int color = meta[5:4];
    status_count[meta[3:1]]++;
    if (meta[5:4] < 3) color_count[meta[5:4]]++;
    if (at - p.in_cycle > latency_max) latency_max = at - p.in_cycle;
    latency_last = at - p.in_cycle;
    if (!hit) begin
      miss_count++;
    end else begin
      int session = entry[41:32];
      session_model s = sessions[p.slice][session];
      s.update(dir, color, forwarded, longint'(p.fields.inner_length) * 64, p.fields.inner_length, p.in_cycle, at);
      if (p.order < last_session_order[p.slice][session])
        fail($sformatf("session %0d of slice %0d left out of order (input %0d after input %0d)", session, p.slice,
                       p.order, last_session_order[p.slice][session]));
      last_session_order[p.slice][session] = p.order;
    end

    // both sides of a commit
    if (p.candidates > 1) begin
      int s = p.commit_slice;
      switched_count++;
      if (chosen == 0) begin
        if (p.order > commits[s].max_old_order) commits[s].max_old_order = p.order;
        if (p.order > commits[s].min_new_order) begin
          half_switch_faults++;
          fail($sformatf("input %0d used the old entries after input %0d used the new ones", p.order,
                         commits[s].min_new_order));
        end
        if (dir == 0 && hit && commits[s].marker_seen) begin
          marker_order_faults++;
          fail($sformatf("old-path downlink input %0d left after the end marker", p.order));
        end
      end else begin
        if (p.order < commits[s].min_new_order) commits[s].min_new_order = p.order;
        if (p.order < commits[s].max_old_order) begin
          half_switch_faults++;
          fail($sformatf("input %0d used the new entries before input %0d used the old ones", p.order,
                         commits[s].max_old_order));
        end
        if (dir == 0 && hit && !commits[s].marker_seen) begin
          marker_order_faults++;
          fail($sformatf("new-path downlink input %0d left before the end marker", p.order));
        end
      end
    end
  endfunction

  function automatic void marker_output(window_t data, meta_t meta, longint at);
    int slice = meta[7:6];
    commit_t c = commits[slice];
    marker_count++;
    marker_meta[slice] = meta;
    if (!c.active || c.marker_seen) begin
      fail($sformatf("end marker from slice %0d with no commit in flight", slice));
      return;
    end
    begin
      logic [127:0] endpoint = endpoint_table[c.old_dl[63:54]];
      bit valid = c.old_dl[127] && endpoint[127];
      meta_t expected = reference::out_meta(0, ST_END_MARKER, 0, slice, valid ? 36 : 0, 36, 0, c.old_dl[41:32], 0);
      window_t mask = reference::window_mask(valid ? 36 : 0);
      window_t expected_data = reference::end_marker_window(endpoint, c.old_dl[95:64]);
      if (meta !== expected) begin
        fail("end marker metadata mismatch");
        $display("  expected %s", meta_text(expected));
        $display("  got      %s", meta_text(meta));
      end else if ((data & mask) !== (expected_data & mask)) begin
        fail($sformatf("end marker window mismatch: %s", data_difference(expected_data, data, 36)));
      end
    end
    // The headers admitted before the commit looked up the old entry alone, so
    // the check on both sides of a commit does not see them.
    foreach (pending[h]) begin
      if (pending[h].slice == slice && pending[h].order < c.open_order && pending[h].meta[0] == 0 && pending[h].hit0 &&
          pending[h].entry0 == c.old_dl) begin
        marker_order_faults++;
        fail($sformatf("end marker of slice %0d left before old-path downlink input %0d", slice, pending[h].order));
      end
    end
    commits[slice].marker_seen = 1;
    commits[slice].marker_cycle = at;
    dl_table[slice][c.dl_way][c.dl_row] = c.new_dl;
    ul_table[slice][c.ul_way][c.ul_row] = c.new_ul;
    busy_state[slice] = 2;
  endfunction

  // a core reset drops every header and token in flight and clears the tables
  function automatic void flush_model();
    pending.delete();
    context_writes.delete();
    other_states.delete();
    for (int s = 0; s < 4; s++) begin
      commits[s].active = 0;
      busy_state[s] = 0;
      for (int w = 0; w < 4; w++) begin
        for (int r = 0; r < 256; r++) begin
          dl_table[s][w][r] = '0;
          ul_table[s][w][r] = '0;
        end
      end
      for (int r = 0; r < 64; r++) begin
        qos_table[s][0][r] = '0;
        qos_table[s][1][r] = '0;
      end
      for (int i = 0; i < 1024; i++) begin
        sessions[s][i].clear();
        last_session_order[s][i] = -1;
      end
    end
    for (int i = 0; i < 1024; i++) endpoint_table[i] = '0;
    for (int w = 0; w < 5; w++) begin
      for (int k = 0; k < 8; k++) begin
        wdata_shadow[w][k] = '0;
        wdata_known[w][k] = 1;
        rdata_shadow[w][k] = '0;
        rdata_known[w][k] = 1;
      end
      window_status[w] = 0;
      window_status_known[w] = 1;
    end
    drain_active = 0;
    epoch = 0;
    counter_checks.delete();
  endfunction

  initial begin
    for (int s = 0; s < 4; s++) begin
      busy_state[s] = 0;
      commits[s].active = 0;
      commits[s].marker_seen = 0;
      for (int i = 0; i < 1024; i++) sessions[s][i] = new();
      for (int k = 0; k < 8; k++) staging[s][k] = '0;
    end
    for (int i = 0; i < 8; i++) status_count[i] = 0;
    for (int i = 0; i < 3; i++) color_count[i] = 0;
    flush_model();
  end

  //--------------------------------------------------------------------------
  // Register access with the register model
  //--------------------------------------------------------------------------

  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;

  longint command_latency_max = 0;

  function automatic int window_of(logic [15:0] address);
    if (address >= 16'h1000 && address < 16'h5000) return (address - 16'h1000) / 16'h1000;
    if (address >= 16'h5000 && address < 16'h6000) return 4;
    return -1;
  endfunction

  function automatic logic [15:0] window_base(int window);
    return window < 4 ? 16'(16'h1000 + 16'h1000 * window) : 16'h5000;
  endfunction

  function automatic int stage_slice(logic [15:0] address);
    if (address >= 16'h0100 && address < 16'h0200 && (address & 16'h3f) <= 16'h20) return (address - 16'h0100) / 16'h40;
    return -1;
  endfunction

  // -1 where the outcome is not fixed
  function automatic int expected_write_response(logic [15:0] byte_address, logic [31:0] data);
    logic [15:0] address = byte_address & 16'hfffc;
    int window = window_of(address);
    int s = stage_slice(address);
    if (address == REG_IRQ_STATUS || address == REG_IRQ_ENABLE || address == REG_DRAIN) return OKAY;
    if (address == REG_ID || address == REG_CAP || address == REG_STATUS) return OKAY;
    if (s >= 0) begin
      if (busy_state[s] == 2) return -1;
      if (busy_state[s] == 1) return SLVERR;
      if ((address & 16'h3f) == STAGE_COMMIT && data[0] && !staging[s][4][31]) return SLVERR;
      return OKAY;
    end
    if (window >= 0) begin
      logic [11:0] offset = address[11:0];
      if (offset >= WIN_WDATA && offset < WIN_WDATA + 32) return OKAY;
      if (offset == WIN_CMD) begin
        if (window < 4 && data[4] && data[3:0] <= 1) begin
          if (busy_state[window] == 2) return -1;
          if (busy_state[window] == 1) return SLVERR;
        end
        return OKAY;
      end
      if (offset == WIN_CAP || offset == WIN_STATUS || (offset >= WIN_RDATA && offset < WIN_RDATA + 32)) return OKAY;
      return SLVERR;
    end
    return SLVERR;
  endfunction

  function automatic logic [255:0] wdata_value(int window);
    logic [255:0] value;
    for (int k = 0; k < 8; k++) value[32 * k +: 32] = wdata_shadow[window][k];
    return value;
  endfunction

  function automatic bit wdata_ready(int window, int words);
    for (int k = 0; k < words; k++) if (!wdata_known[window][k]) return 0;
    return 1;
  endfunction

  // an acknowledged context write is applied at once when none of its
  // session's headers is in flight
  function automatic void context_write_done(int slice, int session);
    int key = slice * 1024 + session;
    bit in_flight = 0;
    if (!context_writes.exists(key)) return;
    foreach (pending[h]) begin
      if (pending[h].slice == slice && (pending[h].hit0 && pending[h].entry0[41:32] == session ||
                                        pending[h].hit1 && pending[h].entry1[41:32] == session))
        in_flight = 1;
    end
    if (in_flight) begin
      context_writes[key].done = 1;
      context_writes[key].done_order = input_count;
    end else begin
      land_context_write(key);
    end
  endfunction

  // a context write that has landed in every state of its session
  function automatic void land_context_write(int key);
    apply_context_write(sessions[key / 1024][key % 1024], context_writes[key]);
    if (other_states.exists(key)) begin
      foreach (other_states[key][j]) begin
        if (other_states[key][j].write_serial != context_writes[key].serial)
          apply_context_write(other_states[key][j], context_writes[key]);
      end
    end
    context_writes.delete(key);
  endfunction

  // a context word as read back, against one state of the session
  function automatic bit state_explains(session_model s, int word, logic [127:0] value);
    longint committed_low;
    longint committed_high;
    longint peak_low;
    longint peak_high;
    if (word == 1) return value === s.usage;
    s.stored(committed_low, committed_high, peak_low, peak_high);
    return value[103:88] == 16'(s.cir) && value[119:104] == 16'(s.pir) && value[123:120] == 4'(s.cbs_exponent) &&
           value[127:124] == 4'(s.pbs_exponent) && longint'(value[27:0]) >= committed_low &&
           longint'(value[27:0]) <= committed_high && longint'(value[55:28]) >= peak_low &&
           longint'(value[55:28]) <= peak_high;
  endfunction

  // keep the states of a session that a context word read back explains
  function automatic void keep_explained(int slice, int session, int word, logic [127:0] value);
    int key = slice * 1024 + session;
    session_model kept [$];
    if (!other_states.exists(key)) return;
    if (state_explains(sessions[slice][session], word, value)) kept.push_back(sessions[slice][session]);
    foreach (other_states[key][j]) if (state_explains(other_states[key][j], word, value)) kept.push_back(other_states[key][j]);
    if (kept.size() == 0) return;
    if (kept[0] != sessions[slice][session]) context_writes.delete(key);
    sessions[slice][session] = kept.pop_front();
    if (kept.size() > 0) other_states[key] = kept;
    else other_states.delete(key);
  endfunction

  // acknowledged context writes that no header has shown, once their sessions are idle
  function automatic void settle_context_writes();
    int keys [$];
    foreach (context_writes[key]) if (context_writes[key].done) keys.push_back(key);
    foreach (keys[i]) land_context_write(keys[i]);
  endfunction

  // the effect of a command, as the model sees it
  function automatic void apply_command(int window, logic [31:0] command);
    int target = command[3:0];
    bit write = command[4];
    int index = command[25:16];
    int words;
    logic [255:0] value = wdata_value(window);
    logic [255:0] read_value = '0;
    bit bad = 0;
    if (window == 4) begin
      bad = target != TARGET_ENDPOINT;
      words = 4;
    end else begin
      case (target)
        TARGET_DL: words = 4;
        TARGET_UL: words = 2;
        TARGET_CTX0, TARGET_CTX1: words = 4;
        TARGET_QOS0, TARGET_QOS1: begin
          words = 8;
          bad = index > 63;
        end
        default: bad = 1;
      endcase
    end
    window_status[window] = bad;
    window_status_known[window] = 1;
    if (bad) return;
    if (write && !wdata_ready(window, words)) fail("bench wrote a table entry from unknown WDATA");
    rdata_words[window] = words;
    if (window == 4) begin
      if (write) endpoint_table[index] = value[127:0];
      read_value[127:0] = endpoint_table[index];
    end else begin
      case (target)
        TARGET_DL: begin
          if (write) dl_table[window][index[9:8]][index[7:0]] = value[127:0];
          read_value[127:0] = dl_table[window][index[9:8]][index[7:0]];
        end
        TARGET_UL: begin
          if (write) ul_table[window][index[9:8]][index[7:0]] = value[63:0];
          read_value[63:0] = ul_table[window][index[9:8]][index[7:0]];
        end
        TARGET_CTX0, TARGET_CTX1: begin
          if (write) context_write_done(window, index);
          read_value[127:0] = sessions[window][index].usage;
        end
        default: begin
          if (write) qos_table[window][target - TARGET_QOS0][index[5:0]] = value;
          read_value = qos_table[window][target - TARGET_QOS0][index[5:0]];
        end
      endcase
    end
    if (!write) begin
      for (int k = 0; k < 8; k++) begin
        rdata_shadow[window][k] = read_value[32 * k +: 32];
        rdata_known[window][k] = k >= words || (target != TARGET_CTX0 && target != TARGET_CTX1 && !access_unchecked);
      end
    end
  endfunction

  function automatic void apply_write(logic [15:0] byte_address, logic [31:0] data, longint accepted_order);
    logic [15:0] address = byte_address & 16'hfffc;
    int window = window_of(address);
    int s = stage_slice(address);
    if (address == REG_IRQ_STATUS) irq_status &= ~data[3:0];
    if (address == REG_IRQ_ENABLE) irq_enable = data[3:0];
    if (address == REG_DRAIN) begin
      drain_active = 1;
      drain_order = accepted_order;
    end
    if (s >= 0) begin
      int word = (address & 16'h3f) / 4;
      if (word < 8) begin
        logic [31:0] value = data;
        if (word == 0 || word == 5) value = data & 32'h0000_ff03;
        staging[s][word] = value;
      end else if (data[0] && !commits[s].marker_seen) begin
        busy_state[s] = 1;
      end
    end
    if (window >= 0) begin
      logic [11:0] offset = address[11:0];
      if (offset >= WIN_WDATA && offset < WIN_WDATA + 32) begin
        wdata_shadow[window][(offset - WIN_WDATA) / 4] = data;
        wdata_known[window][(offset - WIN_WDATA) / 4] = 1;
      end
      if (offset == WIN_CMD) apply_command(window, data);
    end
  endfunction

  logic [1:0] last_resp = 0;
  bit last_aborted = 0;
  longint last_write_latency = 0;

  // One register access at a time is served by the process below, which
  // holds the register model, so that the model is elaborated once.
  localparam int ACCESS_READ = 0;
  localparam int ACCESS_WRITE = 1;
  localparam int ACCESS_TABLE_WRITE = 2;
  localparam int ACCESS_TABLE_READ = 3;

  bit access_pending = 0;
  int access_kind = 0;
  int access_window = 0;
  int access_target = 0;
  int access_index = 0;
  int access_words = 0;
  logic [255:0] access_value = '0;
  logic [15:0] access_address = 0;
  logic [31:0] access_data = 0;
  int access_expect = -2;
  logic [31:0] access_result = 0;

  // a COMMIT may act before its response, so both sides stand from its start
  function automatic void open_commit(int s);
    commits[s].active = 1;
    commits[s].marker_seen = 0;
    commits[s].dl_way = staging[s][0][1:0];
    commits[s].dl_row = staging[s][0][15:8];
    commits[s].ul_way = staging[s][5][1:0];
    commits[s].ul_row = staging[s][5][15:8];
    commits[s].new_dl = {staging[s][4], staging[s][3], staging[s][2], staging[s][1]};
    commits[s].new_ul = {staging[s][7], staging[s][6]};
    commits[s].old_dl = dl_table[s][commits[s].dl_way][commits[s].dl_row];
    commits[s].old_ul = ul_table[s][commits[s].ul_way][commits[s].ul_row];
    commits[s].open_order = input_count;
    commits[s].max_old_order = -1;
    commits[s].min_new_order = 64'h7fff_ffff_ffff_ffff;
    commits[s].issue_cycle = cycle;
  endfunction

  task automatic serve_write();
    logic [1:0] resp;
    bit aborted;
    longint order = input_count;
    int expect_resp = access_expect;
    int commit_slice = stage_slice(access_address & 16'hfffc);
    bit opened = 0;
    if (expect_resp == -2) expect_resp = expected_write_response(access_address, access_data);
    if (commit_slice >= 0 && (access_address & 16'h3c) == STAGE_COMMIT && access_data[0] && busy_state[commit_slice] == 0
        && staging[commit_slice][4][31]) begin
      open_commit(commit_slice);
      opened = 1;
    end
    if (window_of(access_address) >= 0 && window_of(access_address) < 4 && access_address[11:0] == WIN_CMD &&
        access_data[4] && (access_data[3:0] == TARGET_CTX0 || access_data[3:0] == TARGET_CTX1)) begin
      int window = window_of(access_address);
      context_write_t write;
      write.word = access_data[3:0] - TARGET_CTX0;
      write.value = wdata_value(window);
      write.done = 0;
      write.done_order = 0;
      write.anchored = anchor_next && write.word == 0;
      write.anchor_first = anchor_first;
      write.anchor_last = anchor_last;
      write.serial = ++context_write_count;
      anchor_next = 0;
      context_writes[window * 1024 + access_data[25:16]] = write;
    end
    u_axi.write(access_address, access_data, resp, aborted);
    if (opened && (aborted || resp != OKAY) && !commits[commit_slice].marker_seen) commits[commit_slice].active = 0;
    last_resp = resp;
    last_aborted = aborted;
    last_write_latency = u_axi.write_latency;
    if (aborted) return;
    if (expect_resp >= 0 && resp != 2'(expect_resp))
      fail($sformatf("write of %08h to 0x%04h: response %0d, expected %0d", access_data, access_address, resp,
                     expect_resp));
    if (resp == OKAY) apply_write(access_address, access_data, order);
  endtask

  task automatic serve_read();
    logic [1:0] resp;
    bit aborted;
    int expect_resp;
    logic [31:0] data;
    logic [31:0] value;
    logic [31:0] known;
    u_axi.read(access_address, data, resp, aborted);
    access_result = data;
    expected_read(access_address, expect_resp, value, known);
    last_resp = resp;
    last_aborted = aborted;
    if (aborted) return;
    if (expect_resp >= 0 && resp != 2'(expect_resp))
      fail($sformatf("read of 0x%04h: response %0d, expected %0d", access_address, resp, expect_resp));
    else if (resp == OKAY && ((data ^ value) & known) != 0)
      fail($sformatf("read of 0x%04h: %08h, expected %08h (bits %08h)", access_address, data, value, known));
    if (access_address == REG_STATUS && resp == OKAY) begin
      if (!epoch_known) begin
        epoch = data[9];
        epoch_known = 1;
      end
      for (int i = 0; i < 4; i++) begin
        if (busy_state[i] == 2 && !data[4 + i]) begin
          busy_state[i] = 0;
          commits[i].active = 0;
          commits[i].cleared = 1;
          irq_status[i] = 1;
        end
      end
    end
  endtask

  // table commands: the WDATA words that differ, the command, then RDATA
  task automatic serve_table();
    logic [15:0] base = window_base(access_window);
    bit write = access_kind == ACCESS_TABLE_WRITE;
    logic [255:0] value = access_value;
    int words = access_words;
    // the software rule of the path switch, held against the bench's own driver
    if (write && access_window == 4) begin
      for (int i = 0; i < 4; i++) begin
        if (busy_state[i] != 0 && (commits[i].old_dl[63:54] == access_index || commits[i].new_dl[63:54] == access_index))
          fail($sformatf("bench rewrote endpoint %0d while a commit of slice %0d names it", access_index, i));
      end
    end
    if (write) begin
      for (int k = 0; k < words; k++) begin
        if (!wdata_known[access_window][k] || wdata_shadow[access_window][k] !== value[32 * k +: 32]) begin
          access_address = base + WIN_WDATA + 16'(4 * k);
          access_data = value[32 * k +: 32];
          access_expect = -2;
          serve_write();
        end
      end
    end
    access_address = base + WIN_CMD;
    access_data = command_word(access_target, write, access_index);
    access_expect = -2;
    serve_write();
    if (last_resp == OKAY && !last_aborted && last_write_latency > command_latency_max)
      command_latency_max = last_write_latency;
    if (!write) begin
      for (int k = 0; k < words; k++) begin
        access_address = base + WIN_RDATA + 16'(4 * k);
        serve_read();
        value[32 * k +: 32] = access_result;
      end
      access_value = value;
    end
  endtask

  initial begin
    forever begin
      wait (access_pending);
      case (access_kind)
        ACCESS_WRITE: serve_write();
        ACCESS_READ: serve_read();
        default: serve_table();
      endcase
      access_pending = 0;
    end
  end

  // expected read data and the bits that are known
  function automatic void expected_read(logic [15:0] byte_address, output int resp, output logic [31:0] value,
                                        output logic [31:0] known);
    logic [15:0] address = byte_address & 16'hfffc;
    int window = window_of(address);
    int s = stage_slice(address);
    resp = OKAY;
    value = '0;
    known = '1;
    case (address)
      REG_ID: value = ID_VALUE;
      REG_CAP: value = CAP_VALUE;
      REG_STATUS: begin
        value[0] = 1;
        for (int i = 0; i < 4; i++) begin
          value[4 + i] = busy_state[i] == 1;
          if (busy_state[i] == 2) known[4 + i] = 0;
        end
        known[8] = 0;
        value[9] = epoch;
        known[9] = epoch_known;
      end
      REG_IRQ_STATUS: value = {28'h0, irq_status};
      REG_IRQ_ENABLE: value = {28'h0, irq_enable};
      REG_DRAIN: value = '0;
      default: begin
        if (s >= 0) begin
          int word = (address & 16'h3f) / 4;
          value = word < 8 ? staging[s][word] : '0;
        end else if (window >= 0) begin
          logic [11:0] offset = address[11:0];
          if (offset == WIN_CAP) begin
            value = window < 4 ? 32'h10 | session_pipes : 32'h20;
          end else if (offset == WIN_STATUS) begin
            value = {31'h0, window_status[window]};
            if (!window_status_known[window]) known = '0;
          end else if (offset >= WIN_WDATA && offset < WIN_WDATA + 32) begin
            value = wdata_shadow[window][(offset - WIN_WDATA) / 4];
            if (!wdata_known[window][(offset - WIN_WDATA) / 4]) known = '0;
          end else if (offset >= WIN_RDATA && offset < WIN_RDATA + 32) begin
            value = rdata_shadow[window][(offset - WIN_RDATA) / 4];
            if (!rdata_known[window][(offset - WIN_RDATA) / 4]) known = '0;
          end else if (offset == WIN_CMD) begin
            value = '0;
          end else begin
            resp = SLVERR;
            known = '0;
          end
        end else begin
          resp = SLVERR;
          known = '0;
        end
      end
    endcase
  endfunction

  // window commands
  function automatic logic [31:0] command_word(int target, bit write, int index);
    logic [31:0] command = '0;
    command[3:0] = target[3:0];
    command[4] = write;
    command[25:16] = index[9:0];
    return command;
  endfunction

  //--------------------------------------------------------------------------
  // Sessions and traffic
  //--------------------------------------------------------------------------

  session_info_t infos [$];
  bit endpoint_used [1024];
  bit session_used [4][1024];

  function automatic bit dl_row_free(int slice, int way, int row);
    return !dl_table[slice][way][row][127];
  endfunction

  function automatic bit ul_row_free(int slice, int way, int row);
    return !ul_table[slice][way][row][63];
  endfunction

  function automatic bit key_known(logic [31:0] key);
    foreach (infos[i]) if (infos[i].ue == key || infos[i].local_teid == key) return 1;
    return 0;
  endfunction

  function automatic window_t random_window();
    window_t w;
    for (int i = 0; i < 32; i++) w[32 * i +: 32] = $urandom();
    return w;
  endfunction

  // inner IPv4 and transport header at offset
  function automatic window_t inner_packet(window_t w, int offset, logic [31:0] source, logic [31:0] destination,
                                           int length, logic [7:0] protocol, logic [15:0] source_port,
                                           logic [15:0] destination_port, int options = 0);
    window_t result = reference::put_byte(w, offset, 8'(8'h45 + options));
    result = reference::put_half(result, offset + 2, 16'(length));
    result = reference::put_half(result, offset + 6, 16'h0000);
    result = reference::put_byte(result, offset + 8, 8'd64);
    result = reference::put_byte(result, offset + 9, protocol);
    result = reference::put_word(result, offset + 12, source);
    result = reference::put_word(result, offset + 16, destination);
    result = reference::put_half(result, offset + 20 + 4 * options, source_port);
    result = reference::put_half(result, offset + 22 + 4 * options, destination_port);
    return result;
  endfunction

  function automatic logic [7:0] random_protocol();
    int pick = $urandom_range(9, 0);
    return pick < 6 ? 8'd17 : pick < 9 ? 8'd6 : 8'd1;
  endfunction

  function automatic logic [31:0] random_source();
    return ($urandom_range(9, 0) == 0) ? {16'h0a63, 16'($urandom())} : $urandom();
  endfunction

  function automatic logic [15:0] random_port();
    return ($urandom_range(2, 0) == 0) ? 16'($urandom_range(5999, 5000)) : 16'($urandom());
  endfunction

  function automatic void build_downlink(ref source_item_t item, input logic [31:0] ue, int length, int win);
    window_t w = random_window();
    if (win > length) win = length;
    w = inner_packet(w, 0, random_source(), ue, length, random_protocol(), random_port(), random_port());
    item.data = w;
    item.meta = reference::in_meta(0, win, length, 0, 20, 0, 0);
    item.fixed_handle = 0;
  endfunction

  function automatic void build_uplink(ref source_item_t item, input logic [31:0] teid, logic [31:0] ue, int inner_length);
    window_t w = random_window();
    bit extension = $urandom_range(1, 0);
    int l3 = extension ? 44 : 36;
    int length = inner_length + l3;
    int win = $urandom_range(128, l3 + 24);
    w = reference::put_byte(w, 0, 8'h45);
    w = reference::put_half(w, 2, 16'(length));
    w = reference::put_byte(w, 9, 8'd17);
    w = reference::put_half(w, 22, 16'd2152);
    w = reference::put_half(w, 24, 16'(length - 20));
    w = reference::put_byte(w, 28, extension ? 8'h34 : 8'h30);
    w = reference::put_byte(w, 29, 8'hff);
    w = reference::put_half(w, 30, 16'(length - 36));
    w = reference::put_word(w, 32, teid);
    if (extension) begin
      w = reference::put_byte(w, 39, 8'h85);
      w = reference::put_byte(w, 40, 8'h01);
      w = reference::put_byte(w, 41, 8'h10);
      w = reference::put_byte(w, 43, 8'h00);
    end
    w = inner_packet(w, l3, ue, random_source(), inner_length, random_protocol(), random_port(), random_port());
    if (win > length) win = length;
    item.data = w;
    item.meta = reference::in_meta(1, win, length, l3, l3 + 20, 28, 0);
    item.fixed_handle = 0;
  endfunction

  // A header with the given inner addresses, protocol and ports, the downlink
  // destination aside, and with IPv4 options inside and, on uplink, outside,
  // so that the offsets in the metadata take many values. The length is the
  // inner packet's.
  function automatic void build_tuple(ref source_item_t item);
    window_t w = random_window();
    int gtp = 28 + 4 * item.outer_options;
    bit extension = $urandom_range(1, 0);
    int l3 = item.dir == 0 ? 0 : gtp + (extension ? 16 : 8);
    int l4 = l3 + 20 + 4 * item.options;
    int length = l3 + item.length;
    int win = $urandom_range(item.dir == 0 ? 84 : 128, l4 + 4);
    if (item.dir == 1) begin
      w = reference::put_byte(w, 0, 8'(8'h45 + item.outer_options));
      w = reference::put_half(w, 2, 16'(length));
      w = reference::put_byte(w, 9, 8'd17);
      w = reference::put_half(w, gtp - 6, 16'd2152);
      w = reference::put_half(w, gtp - 4, 16'(length - gtp + 8));
      w = reference::put_byte(w, gtp, extension ? 8'h34 : 8'h30);
      w = reference::put_byte(w, gtp + 1, 8'hff);
      w = reference::put_half(w, gtp + 2, 16'(length - gtp - 8));
      w = reference::put_word(w, gtp + 4, item.info.local_teid);
      if (extension) begin
        w = reference::put_byte(w, gtp + 11, 8'h85);
        w = reference::put_byte(w, gtp + 12, 8'h01);
        w = reference::put_byte(w, gtp + 13, 8'h10);
        w = reference::put_byte(w, gtp + 15, 8'h00);
      end
    end
    w = inner_packet(w, l3, item.tuple.source, item.dir == 0 ? item.info.ue : item.tuple.destination, item.length,
                     item.tuple.protocol, item.tuple.source_port, item.tuple.destination_port, item.options);
    if (win > length) win = length;
    item.data = w;
    item.meta = reference::in_meta(item.dir, win, length, l3, l4, item.dir == 0 ? 0 : gtp, 0);
    item.fixed_handle = 0;
  endfunction

  // a session header is mostly within the 84-byte downlink window
  function automatic void build_header(ref source_item_t item);
    case (item.kind)
      ITEM_SESSION: begin
        int length = $urandom_range(1400, 40);
        if (item.dir == 0) begin
          int win = ($urandom_range(49, 0) == 0) ? $urandom_range(128, 85) : $urandom_range(84, 24);
          if (win > 84) length = $urandom_range(1400, 128);
          build_downlink(item, item.info.ue, length, win);
        end else begin
          build_uplink(item, item.info.local_teid, item.info.ue, length);
        end
      end
      ITEM_FIXED: begin
        if (item.dir == 0) build_downlink(item, item.info.ue, item.length, $urandom_range(84, 24));
        else build_uplink(item, item.info.local_teid, item.info.ue, item.length - 44);
      end
      ITEM_TUPLE: build_tuple(item);
      default: begin
        logic [31:0] key;
        for (int attempt = 0; attempt < 1000; attempt++) begin
          key = $urandom();
          if (reference::slice_of(key) == item.slice && !key_known(key)) break;
        end
        build_downlink(item, key, $urandom_range(400, 40), $urandom_range(84, 24));
      end
    endcase
  endfunction

  function automatic void run_counter_checks();
    foreach (counter_checks[i]) begin
      counter_check_t c = counter_checks[i];
      session_model s = sessions[c.slice][c.session];
      int key = c.slice * 1024 + c.session;
      bit found = 0;
      for (int k = c.first; k <= c.last && k < s.history.size(); k++) if (s.history[k] === c.value) found = 1;
      // a state with a landed word 1 write has that write's entry in its history too
      if (other_states.exists(key)) begin
        foreach (other_states[key][j]) begin
          session_model o = other_states[key][j];
          int shift = o.history.size() - s.history.size();
          for (int k = c.first; k <= c.last + shift && k < o.history.size(); k++) if (o.history[k] === c.value) found = 1;
        end
      end
      if (!found)
        fail($sformatf("counter read of slice %0d session %0d gave %032h, which no prefix of its headers explains",
                       c.slice, c.session, c.value));
    end
    counter_checks.delete();
  endfunction

  task automatic finish_run();
    run_counter_checks();
    if (source_queue.size() > 0 || pending.size() > 0)
      fail($sformatf("%0d headers never left", source_queue.size() + pending.size()));
    errors += u_axi.errors;
    $display("bench: %0d cycles, %0d headers in, %0d out, %0d end markers, %0d misses, longest latency %0d cycles",
             cycle, input_count, output_count, marker_count, miss_count, latency_max);
    $display("bench: status counts %0d %0d %0d %0d %0d %0d %0d, colors %0d %0d %0d", status_count[0],
             status_count[1], status_count[2], status_count[3], status_count[4], status_count[5],
             status_count[6], color_count[0], color_count[1], color_count[2]);
    if (marker_count > 0) begin
      $display("FIGURE switch_end_markers %0d", marker_count);
      $display("FIGURE switch_headers_across_commits %0d", switched_count);
      $display("FIGURE marker_order_faults %0d", marker_order_faults);
      $display("FIGURE half_switch_faults %0d", half_switch_faults);
    end
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL %0d errors", errors);
    $finish;
  endtask

  //--------------------------------------------------------------------------
  // Tests
  //--------------------------------------------------------------------------

  `include "tb/gtpu_tb_tests.svh"

  // Every run seeds the random source itself, with 1 unless +seed= is
  // given, so that a run repeats whatever seed the simulator was started with.
  initial begin
    int seed = 1;
    scenario run;
    run = new();
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("max_errors=%d", max_errors));
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    if (test_name == "vectors") cycle_limit = 800000;
    $display("bench: test %s, seed %0d, clk period %0.3f ns", test_name, seed, period_ns);
    case (test_name)
      "latency": run.test_latency();
      "workload": run.test_workload();
      "peak": run.test_peak();
      "credit": run.test_credit();
      "session": run.test_session();
      "switch": run.test_switch();
      "config": run.test_config();
      "reset": run.test_reset();
      "crossing": run.test_crossing();
      "vectors": run.test_vectors();
      "counterexamples": run.test_counterexamples();
      "idle": run.test_idle();
      "refresh": run.test_refresh();
      "sustain": run.test_sustain();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

endmodule
