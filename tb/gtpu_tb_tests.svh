// Scenarios of the top-level testbench, included into gtpu_tb

// golden vectors
localparam int VECTOR_LINES = 4096;

logic [63:0] vector_config [VECTOR_LINES];
logic [1151:0] vector_input [VECTOR_LINES];
logic [1151:0] vector_output [VECTOR_LINES];
int vector_expected [int];
int vector_markers [$];
int vector_checked = 0;

function automatic void vector_check(window_t data, meta_t meta);
  int line;
  meta_t expected_meta;
  window_t expected_data;
  window_t mask;
  if (meta[3:1] == ST_END_MARKER && meta[63:56] == 0) begin
    if (vector_markers.size() == 0) begin
      fail("end marker that the vectors do not expect");
      return;
    end
    line = vector_markers.pop_front();
  end else begin
    if (!vector_expected.exists(meta[63:56])) begin
      fail($sformatf("output handle %0d is not in the expected vectors", meta[63:56]));
      return;
    end
    line = vector_expected[meta[63:56]];
    vector_expected.delete(meta[63:56]);
  end
  expected_meta = vector_output[line][1087:1024];
  expected_data = vector_output[line][1023:0];
  mask = reference::window_mask(expected_meta[15:8]);
  if (meta !== expected_meta) begin
    fail($sformatf("vector line %0d metadata mismatch", line));
    $display("  expected %s", meta_text(expected_meta));
    $display("  got      %s", meta_text(meta));
  end else if ((data & mask) !== (expected_data & mask)) begin
    fail($sformatf("vector line %0d window mismatch: %s", line, data_difference(expected_data, data, expected_meta[15:8])));
  end
  vector_checked++;
endfunction

// Test programs and the tasks they share. They are class methods so that
// each is compiled once rather than at every place it is called.
class scenario;

  //--------------------------------------------------------------------------
  // Register and table access
  //--------------------------------------------------------------------------

  // a write checked against the register model, whose answer is taken for expect -2
  task automatic write_check(logic [15:0] address, logic [31:0] data, int expect_resp);
    wait (!access_pending);
    access_kind = ACCESS_WRITE;
    access_address = address;
    access_data = data;
    access_expect = expect_resp;
    access_pending = 1;
    wait (!access_pending);
  endtask

  task automatic axi_write(logic [15:0] address, logic [31:0] data);
    write_check(address, data, -2);
  endtask

  task automatic axi_read(logic [15:0] address, output logic [31:0] data);
    wait (!access_pending);
    access_kind = ACCESS_READ;
    access_address = address;
    access_pending = 1;
    wait (!access_pending);
    data = access_result;
  endtask

  task automatic axi_read_expect(logic [15:0] address, logic [31:0] expected);
    logic [31:0] data;
    axi_read(address, data);
    if (!last_aborted && data !== expected)
      fail($sformatf("read of 0x%04h: %08h, expected %08h", address, data, expected));
  endtask

  task automatic table_access(int kind, int window, int target, int index, logic [255:0] value, int words);
    wait (!access_pending);
    access_kind = kind;
    access_window = window;
    access_target = target;
    access_index = index;
    access_value = value;
    access_words = words;
    access_pending = 1;
    wait (!access_pending);
  endtask

  task automatic table_write(int window, int target, int index, logic [255:0] value, int words);
    table_access(ACCESS_TABLE_WRITE, window, target, index, value, words);
  endtask

  task automatic table_read(int window, int target, int index, int words, output logic [255:0] value);
    table_access(ACCESS_TABLE_READ, window, target, index, '0, words);
    value = access_value;
  endtask

  // WDATA alone, by a table write with no command
  task automatic set_wdata(int window, logic [255:0] value, int words);
    for (int k = 0; k < words; k++) begin
      if (!wdata_known[window][k] || wdata_shadow[window][k] !== value[32 * k +: 32])
        axi_write(window_base(window) + WIN_WDATA + 16'(4 * k), value[32 * k +: 32]);
    end
  endtask

  // a fresh key of a slice that has a free row in some way of its table, or in the given way
  function automatic logic [31:0] find_key(int slice, int dir, output int way, output int row, input int only_way = -1);
    for (int attempt = 0; attempt < 10000; attempt++) begin
      logic [31:0] key = $urandom();
      if (reference::slice_of(key) != slice || key_known(key) || key == 0) continue;
      for (int w = 0; w < 4; w++) begin
        int start = $urandom_range(3, 0);
        int candidate = only_way >= 0 ? only_way : (start + w) % 4;
        int r = dir == 0 ? reference::dl_row(candidate, key) : reference::ul_row(candidate, key);
        if (dir == 0 ? dl_row_free(slice, candidate, r) : ul_row_free(slice, candidate, r)) begin
          way = candidate;
          row = r;
          return key;
        end
      end
    end
    fail("no free key");
    return 0;
  endfunction

  function automatic int free_endpoint();
    for (int attempt = 0; attempt < 100000; attempt++) begin
      int e = $urandom_range(1023, 1);
      if (!endpoint_used[e]) begin
        endpoint_used[e] = 1;
        return e;
      end
    end
    return 0;
  endfunction

  // a free session of the pipe, or with the given two low bits (pipe and bank pair)
  function automatic int free_session(int slice, int pipe, int low = -1);
    for (int attempt = 0; attempt < 100000; attempt++) begin
      int s = $urandom_range(1023, 0);
      if (session_pipes == 2 && pipe >= 0 && s[0] != pipe[0]) continue;
      if (low >= 0 && s[1:0] != low[1:0]) continue;
      if (!session_used[slice][s]) begin
        session_used[slice][s] = 1;
        return s;
      end
    end
    return 0;
  endfunction

  function automatic logic [127:0] random_endpoint();
    return reference::endpoint_entry({8'd100, 24'($urandom())}, 32'h0a00_0001, 16'($urandom_range(65535, 1024)),
                          8'($urandom_range(255, 1)), $urandom_range(63, 0), 1);
  endfunction

  task automatic write_endpoint(int index, logic [127:0] value);
    table_write(4, TARGET_ENDPOINT, index, {128'h0, value}, 4);
  endtask

  // meter kinds: 0 off, 1 rated, 2 fixed tokens with no refill
  function automatic logic [127:0] meter_setting(int kind);
    case (kind)
      0: return reference::meter_word(0, 0, 0, 0, 0, 15, 14);
      1: begin
        int cbs = $urandom_range(9, 4);
        int pbs = cbs + $urandom_range(2, 0);
        return reference::meter_word(reference::bucket_size(cbs), reference::bucket_size(pbs), 0, 16 * $urandom_range(4095, 64),
                          16 * $urandom_range(4095, 64), cbs, pbs);
      end
      default: return reference::meter_word(64 * 1500 * 20, 64 * 1500 * 30, 0, 0, 0, 14, 14);
    endcase
  endfunction

  task automatic install_session(int slice, int pipe, int meter_kind, int rule_set, output session_info_t info,
                                 input int endpoint = -1, int low = -1);
    info.slice = slice;
    info.session = free_session(slice, pipe, low);
    info.ue = find_key(slice, 0, info.dl_way, info.dl_row);
    info.local_teid = find_key(slice, 1, info.ul_way, info.ul_row);
    info.remote_teid = $urandom();
    info.endpoint = endpoint >= 0 ? endpoint : free_endpoint();
    info.rule_set = rule_set;
    info.qfi = $urandom_range(63, 1);
    write_endpoint(info.endpoint, random_endpoint());
    table_write(slice, TARGET_CTX0, info.session, {128'h0, meter_setting(meter_kind)}, 4);
    table_write(slice, TARGET_DL, info.dl_way * 256 + info.dl_row,
                {128'h0, reference::dl_entry(info.ue, info.session, rule_set, info.qfi, info.endpoint, info.remote_teid, 1)}, 4);
    table_write(slice, TARGET_UL, info.ul_way * 256 + info.ul_row,
                {192'h0, reference::ul_entry(info.local_teid, info.session, rule_set, info.qfi, 1)}, 2);
    infos.push_back(info);
  endtask

  // rule set 1 gives a UDP port range QFI 9 and gates a source prefix, and
  // rule set 2 gives TCP QFI 5
  task automatic install_rule_sets(int slice);
    table_write(slice, TARGET_QOS0, 1, reference::qos_filter(0, 0, 0, 0, 0, 16'hffff, 5000, 5999, 17, 8'hff, 9, 0, 1), 8);
    table_write(slice, TARGET_QOS1, 1, reference::qos_filter(32'h0a63_0000, 32'hffff_0000, 0, 0, 0, 16'hffff, 0, 16'hffff,
                                                 0, 0, 3, 1, 1), 8);
    table_write(slice, TARGET_QOS0, 2, reference::qos_filter(0, 0, 0, 0, 0, 16'hffff, 0, 16'hffff, 6, 8'hff, 5, 0, 1), 8);
  endtask

  function automatic source_item_t session_header(session_info_t info, int dir, int gap);
    source_item_t item;
    item.kind = ITEM_SESSION;
    item.info = info;
    item.dir = dir;
    item.gap = gap;
    item.fixed_handle = 0;
    return item;
  endfunction

  function automatic source_item_t fixed_header(session_info_t info, int dir, int length, int gap);
    source_item_t item = session_header(info, dir, gap);
    item.kind = ITEM_FIXED;
    item.length = length;
    return item;
  endfunction

  function automatic source_item_t miss_header(int slice, int gap);
    source_item_t item;
    item.kind = ITEM_MISS;
    item.slice = slice;
    item.gap = gap;
    item.fixed_handle = 0;
    return item;
  endfunction

  function automatic source_item_t tuple_header(session_info_t info, int dir, packet_fields_t tuple, int gap,
                                                int options = 0, int outer_options = 0);
    source_item_t item = session_header(info, dir, gap);
    item.kind = ITEM_TUPLE;
    item.length = $urandom_range(600, 20 + 4 * options + 8);
    item.tuple = tuple;
    item.options = options;
    item.outer_options = outer_options;
    return item;
  endfunction

  task automatic send(source_item_t item);
    source_queue.push_back(item);
  endtask

  task automatic wait_cycles(int count);
    repeat (count) @(negedge clk);
  endtask

  // every header sent has left
  task automatic wait_idle(int limit = 20000);
    longint start = cycle;
    while (source_queue.size() > 0 || offering || pending.size() > 0) begin
      @(negedge clk);
      if (cycle - start > limit) begin
        fail($sformatf("%0d headers still in flight after %0d cycles", pending.size() + source_queue.size(), limit));
        return;
      end
    end
    wait_cycles(4);
    settle_context_writes();
  endtask

  task automatic wait_accepted();
    while (source_queue.size() > 0 || offering) @(negedge clk);
  endtask

  // Waits until count more headers have been accepted, which the source
  // guarantees as long as it has them queued. A wait on the number in flight
  // instead can hang, because light back-pressure may never build that many.
  task automatic wait_inputs(int count);
    longint target = input_count + count;
    while (input_count < target && (source_queue.size() > 0 || offering)) @(negedge clk);
    if (input_count < target) fail($sformatf("the source ran dry %0d headers short of the point to act", target - input_count));
  endtask

  task automatic core_reset(int length);
    @(negedge clk);
    rst_n = 0;
    wait_cycles(length);
    rst_n = 1;
  endtask

  // the AXI reset lasts length rising edges of clk_axi once it runs
  task automatic axi_reset(int length);
    @(negedge clk);
    axi_aresetn = 0;
    repeat (length) @(posedge clk_axi_out);
    @(negedge clk);
    axi_aresetn = 1;
    epoch = !epoch;
    irq_status = 0;
    irq_enable = 0;
    for (int s = 0; s < 4; s++) for (int k = 0; k < 8; k++) staging[s][k] = '0;
  endtask

  task automatic check_ready_status();
    logic [31:0] status;
    axi_read(REG_STATUS, status);
    if (!status[0]) fail("STATUS ready is low after the sweep");
  endtask

  // both resets from power-up, then the identity registers
  task automatic bring_up(int length = 24);
    logic [31:0] value;
    rst_n = 0;
    axi_aresetn = 0;
    wait_cycles(length);
    rst_n = 1;
    axi_aresetn = 1;
    // the core reset clears the epoch, and the AXI reset asserted with it
    // does not toggle it
    epoch = 0;
    epoch_known = 1;
    irq_status = 0;
    irq_enable = 0;
    for (int s = 0; s < 4; s++) for (int k = 0; k < 8; k++) staging[s][k] = '0;
    ready_checks = 1;
    axi_read(REG_STATUS, value);
    if (!value[0]) fail("STATUS ready low when the first access is accepted");
    if (value[8:4] != 0) fail($sformatf("STATUS %08h after reset", value));
    axi_read_expect(REG_ID, ID_VALUE);
    axi_read_expect(REG_CAP, CAP_VALUE);
    axi_read(window_base(0) + WIN_CAP, value);
    session_pipes = value[1:0];
    if (value[7:4] != 1 || (session_pipes != 1 && session_pipes != 2)) begin
      fail($sformatf("slice 0 CAP %08h", value));
      session_pipes = 2;
    end
    for (int w = 1; w < 5; w++) axi_read(window_base(w) + WIN_CAP, value);
    for (int i = 0; i < 1024; i++) endpoint_used[i] = 0;
    for (int s = 0; s < 4; s++) for (int i = 0; i < 1024; i++) session_used[s][i] = 0;
    infos.delete();
  endtask

  // commit_busy clears once the end marker has left, and sets IRQ_STATUS
  task automatic wait_commit_clear(int slice, int limit = 400);
    logic [31:0] status;
    longint start = cycle;
    while (busy_state[slice] != 0) begin
      if (busy_state[slice] == 1) begin
        @(negedge clk);
        if (cycle - start > 20000) begin
          fail($sformatf("end marker of slice %0d never left", slice));
          return;
        end
        continue;
      end
      axi_read(REG_STATUS, status);
      if (busy_state[slice] == 2 && cycle - commits[slice].marker_cycle > limit) begin
        fail($sformatf("commit_busy of slice %0d still set %0d cycles after its end marker left", slice,
                       cycle - commits[slice].marker_cycle));
        busy_state[slice] = 0;
      end
    end
  endtask

  // context words against the model, with the session's headers all out
  task automatic check_context(int slice, int session);
    logic [255:0] value;
    logic [127:0] meter;
    session_model s;
    table_read(slice, TARGET_CTX1, session, 4, value);
    keep_explained(slice, session, 1, value[127:0]);
    s = sessions[slice][session];
    if (value[127:0] !== s.usage)
      fail($sformatf("slice %0d session %0d usage %032h, expected %032h", slice, session, value[127:0], s.usage));
    check_meter(slice, session, meter);
  endtask

  // word 0 against the model, returned for its last-update time
  task automatic check_meter(int slice, int session, output logic [127:0] meter);
    logic [255:0] value;
    longint committed_low;
    longint committed_high;
    longint peak_low;
    longint peak_high;
    session_model s;
    table_read(slice, TARGET_CTX0, session, 4, value);
    meter = value[127:0];
    keep_explained(slice, session, 0, meter);
    s = sessions[slice][session];
    s.stored(committed_low, committed_high, peak_low, peak_high);
    if (value[103:88] != 16'(s.cir) || value[119:104] != 16'(s.pir) || value[123:120] != 4'(s.cbs_exponent) ||
        value[127:124] != 4'(s.pbs_exponent))
      fail($sformatf("slice %0d session %0d meter settings %032h", slice, session, value[127:0]));
    if (longint'(value[27:0]) < committed_low || longint'(value[27:0]) > committed_high)
      fail($sformatf("slice %0d session %0d committed tokens %0d outside %0d to %0d", slice, session,
                     value[27:0], committed_low, committed_high));
    if (longint'(value[55:28]) < peak_low || longint'(value[55:28]) > peak_high)
      fail($sformatf("slice %0d session %0d peak tokens %0d outside %0d to %0d", slice, session,
                     value[55:28], peak_low, peak_high));
  endtask

  // a counter read during traffic sees some prefix of the session's headers
  task automatic counter_read_in_traffic(int slice, int session);
    logic [255:0] value;
    counter_check_t check;
    check.slice = slice;
    check.session = session;
    check.first = sessions[slice][session].history.size() - 1;
    table_read(slice, TARGET_CTX1, session, 4, value);
    check.value = value[127:0];
    check.last = sessions[slice][session].history.size() - 1;
    foreach (pending[h]) begin
      if (pending[h].slice == slice && (pending[h].hit0 && pending[h].entry0[41:32] == session ||
                                        pending[h].hit1 && pending[h].entry1[41:32] == session))
        check.last++;
    end
    counter_checks.push_back(check);
  endtask

  //--------------------------------------------------------------------------
  // Common pieces
  //--------------------------------------------------------------------------

  function automatic logic [15:0] stage_address(int slice, logic [15:0] offset);
    return 16'(STAGE_BASE + 16'h40 * slice + offset);
  endfunction

  task automatic stage(int slice, int dl_way, int dl_row, logic [127:0] dl, int ul_way, int ul_row, logic [63:0] ul,
                       int expect_resp = -2);
    write_check(stage_address(slice, STAGE_DL_POS), {16'h0, 8'(dl_row), 6'h0, 2'(dl_way)}, expect_resp);
    for (int k = 0; k < 4; k++) write_check(stage_address(slice, STAGE_DL_ENTRY + 16'(4 * k)), dl[32 * k +: 32], expect_resp);
    write_check(stage_address(slice, STAGE_UL_POS), {16'h0, 8'(ul_row), 6'h0, 2'(ul_way)}, expect_resp);
    for (int k = 0; k < 2; k++) write_check(stage_address(slice, STAGE_UL_ENTRY + 16'(4 * k)), ul[32 * k +: 32], expect_resp);
  endtask

  task automatic commit(int slice, int expect_resp = -2);
    write_check(stage_address(slice, STAGE_COMMIT), 32'h1, expect_resp);
  endtask

  function automatic logic [127:0] info_dl(session_info_t info);
    return reference::dl_entry(info.ue, info.session, info.rule_set, info.qfi, info.endpoint, info.remote_teid, 1);
  endfunction

  function automatic logic [63:0] info_ul(session_info_t info);
    return reference::ul_entry(info.local_teid, info.session, info.rule_set, info.qfi, 1);
  endfunction

  // sessions in every slice, with the meter off wherever rule set 1 may gate
  task automatic install_population(int per_slice, int meter_kind);
    session_info_t info;
    for (int s = 0; s < 4; s++) begin
      install_rule_sets(s);
      for (int i = 0; i < per_slice; i++) begin
        int rule_set = i % 3;
        install_session(s, i % 2, rule_set == 1 ? 0 : meter_kind, rule_set, info);
      end
    end
  endtask

  function automatic int pick_session(int slice, int pipe);
    int list [$];
    foreach (infos[i]) begin
      if (infos[i].slice == slice && (pipe < 0 || session_pipes == 1 || infos[i].session % 2 == pipe)) list.push_back(i);
    end
    if (list.size() == 0) return -1;
    return list[$urandom_range(list.size() - 1, 0)];
  endfunction

  // one header for a slice and pipe, a miss now and then
  function automatic source_item_t traffic_header(int slice, int pipe, int gap, int miss_percent = 0);
    int index = pick_session(slice, pipe);
    if (index < 0 || $urandom_range(99, 0) < miss_percent) return miss_header(slice, gap);
    return session_header(infos[index], $urandom_range(9, 0) < 6 ? 0 : 1, gap);
  endfunction

  task automatic background_traffic(int count, int max_gap, int miss_percent = 5);
    for (int i = 0; i < count; i++) send(traffic_header($urandom_range(3, 0), -1, $urandom_range(max_gap, 0), miss_percent));
  endtask

  task automatic reset_population();
    infos.delete();
    for (int i = 0; i < 1024; i++) endpoint_used[i] = 0;
    for (int s = 0; s < 4; s++) for (int i = 0; i < 1024; i++) session_used[s][i] = 0;
  endtask

  // output rate over the middle of a run, in headers per cycle
  function automatic real middle_rate();
    int first = output_cycles.size() / 10;
    int last = output_cycles.size() - 1 - output_cycles.size() / 10;
    if (last <= first) return 0.0;
    return real'(last - first) / real'(output_cycles[last] - output_cycles[first]);
  endfunction

  // every table reads zero after the sweep
  task automatic check_tables_clear();
    logic [255:0] value;
    for (int s = 0; s < 4; s++) begin
      int way = $urandom_range(3, 0);
      int row = $urandom_range(255, 0);
      int session = $urandom_range(1023, 0);
      table_read(s, TARGET_DL, way * 256 + row, 4, value);
      if (value[127:0] != 0) fail($sformatf("slice %0d downlink row %0d way %0d not cleared: %032h", s, row, way, value[127:0]));
      table_read(s, TARGET_UL, way * 256 + row, 2, value);
      if (value[63:0] != 0) fail($sformatf("slice %0d uplink row %0d way %0d not cleared", s, row, way));
      table_read(s, TARGET_CTX0, session, 4, value);
      if (value[127:0] != 0) fail($sformatf("slice %0d context word 0 of session %0d not cleared", s, session));
      table_read(s, TARGET_CTX1, session, 4, value);
      if (value[127:0] != 0) fail($sformatf("slice %0d context word 1 of session %0d not cleared", s, session));
      table_read(s, TARGET_QOS0 + s % 2, $urandom_range(63, 0), 8, value);
      if (value != 0) fail($sformatf("slice %0d QoS filter not cleared", s));
    end
    table_read(4, TARGET_ENDPOINT, $urandom_range(1023, 0), 4, value);
    if (value[127:0] != 0) fail("endpoint entry not cleared");
  endtask

  // register map, reserved bits, command errors and the order of a write and a read
  task automatic register_checks();
    logic [31:0] value;
    logic [1:0] resp;
    bit aborted;
    logic [31:0] read_value;
    logic [1:0] read_resp;
    bit read_aborted;

    axi_read(16'h0018, value);
    axi_read(16'h0124, value);
    axi_read(16'h0200, value);
    axi_read(16'h6000, value);
    axi_read(16'h8000, value);
    axi_read(window_base(1) + 16'h010, value);
    axi_read(window_base(4) + 16'h060, value);
    axi_read_expect(REG_DRAIN, 32'h0);
    axi_read_expect(stage_address(3, STAGE_COMMIT), 32'h0);
    axi_write(stage_address(1, STAGE_COMMIT), 32'h0);
    axi_write(16'h0018, 32'h1);
    axi_write(16'h0200, 32'h1);
    axi_write(window_base(2) + 16'h00C, 32'h1);
    axi_write(16'h7000, 32'h1);

    axi_write(REG_IRQ_ENABLE, 32'hffff_ffff);
    axi_read(REG_IRQ_ENABLE, value);
    axi_write(REG_IRQ_ENABLE, 32'h5);
    axi_read(REG_IRQ_ENABLE, value);
    axi_read(REG_IRQ_STATUS, value);
    axi_write(REG_IRQ_STATUS, 32'hf);

    // a write and a read presented together: the write is served first
    fork
      u_axi.write(REG_IRQ_ENABLE, 32'ha, resp, aborted);
      u_axi.read(REG_IRQ_ENABLE, read_value, read_resp, read_aborted);
    join
    if (resp != OKAY || read_resp != OKAY || read_value != 32'ha)
      fail($sformatf("write and read together: read %08h, responses %0d %0d", read_value, resp, read_resp));
    irq_enable = 4'ha;
    axi_write(REG_IRQ_ENABLE, 32'h0);

    // staging keeps only its defined bits
    axi_write(stage_address(2, STAGE_DL_POS), 32'hffff_ffff);
    axi_read(stage_address(2, STAGE_DL_POS), value);
    axi_write(stage_address(3, STAGE_UL_POS), 32'h1234_5602);
    axi_read(stage_address(3, STAGE_UL_POS), value);
    axi_write(stage_address(1, STAGE_DL_ENTRY + 4), 32'hdead_beef);
    axi_read(stage_address(1, STAGE_DL_ENTRY + 4), value);
    for (int s = 0; s < 4; s++) stage(s, 0, 0, '0, 0, 0, '0);

    // window registers and command errors
    for (int w = 0; w < 5; w++) begin
      axi_write(window_base(w) + WIN_WDATA + 16'(4 * w), $urandom());
      axi_read(window_base(w) + WIN_WDATA + 16'(4 * w), value);
    end
    axi_write(window_base(1) + WIN_CMD, command_word(7, 1, 0));
    axi_read(window_base(1) + WIN_STATUS, value);
    axi_write(window_base(1) + WIN_CMD, command_word(TARGET_DL, 0, 5));
    axi_read(window_base(1) + WIN_STATUS, value);
    axi_write(window_base(2) + WIN_CMD, command_word(TARGET_QOS1, 0, 64));
    axi_read(window_base(2) + WIN_STATUS, value);
    axi_write(window_base(4) + WIN_CMD, command_word(1, 0, 3));
    axi_read(window_base(4) + WIN_STATUS, value);
    axi_write(window_base(4) + WIN_CMD, command_word(TARGET_ENDPOINT, 0, 3));
    axi_read(window_base(4) + WIN_STATUS, value);
    for (int w = 0; w < 5; w++) axi_read(window_base(w) + WIN_STATUS, value);
  endtask

  // Bits 1:0 of an address are ignored by the engine registers and by both
  // kinds of window. An endpoint written through unaligned addresses is read
  // back and then carried by a downlink header.
  task automatic unaligned_addresses();
    session_info_t info;
    logic [255:0] value;
    logic [127:0] endpoint = random_endpoint();
    logic [255:0] filter = reference::qos_filter($urandom(), '1, 0, 0, 0, 16'hffff, 0, 16'hffff, 8'd17, 8'hff, 12, 0, 1);

    // engine registers
    axi_read_expect(REG_ID + 16'h2, ID_VALUE);
    axi_read_expect(REG_CAP + 16'h3, CAP_VALUE);
    axi_write(REG_IRQ_ENABLE + 16'h1, 32'h9);
    axi_read_expect(REG_IRQ_ENABLE + 16'h3, 32'h9);
    axi_write(REG_IRQ_ENABLE + 16'h2, 32'h0);

    // partition window
    for (int low = 1; low < 4; low++) axi_read_expect(window_base(4) + WIN_CAP + 16'(low), 32'h20);
    install_session(2, 0, 0, 0, info);
    for (int k = 0; k < 4; k++) axi_write(window_base(4) + WIN_WDATA + 16'(4 * k + 1 + k % 3), endpoint[32 * k +: 32]);
    axi_read_expect(window_base(4) + WIN_WDATA, endpoint[31:0]);
    axi_write(window_base(4) + WIN_CMD + 16'h1, command_word(TARGET_ENDPOINT, 1, info.endpoint));
    axi_write(window_base(4) + WIN_CMD + 16'h3, command_word(TARGET_ENDPOINT, 0, info.endpoint));
    for (int k = 0; k < 4; k++) axi_read_expect(window_base(4) + WIN_RDATA + 16'(4 * k + 3 - k % 3), endpoint[32 * k +: 32]);
    axi_read_expect(window_base(4) + WIN_STATUS + 16'h2, 32'h0);
    table_read(4, TARGET_ENDPOINT, info.endpoint, 4, value);
    if (value[127:0] !== endpoint) fail($sformatf("endpoint %0d written through unaligned addresses reads %032h",
                                                  info.endpoint, value[127:0]));
    send(fixed_header(info, 0, 300, 0));
    wait_idle();

    // slice window
    axi_read_expect(window_base(1) + WIN_CAP + 16'h2, 32'h10 | session_pipes);
    for (int k = 0; k < 8; k++) axi_write(window_base(3) + WIN_WDATA + 16'(4 * k + 1 + k % 3), filter[32 * k +: 32]);
    axi_write(window_base(3) + WIN_CMD + 16'h2, command_word(TARGET_QOS1, 1, 61));
    table_read(3, TARGET_QOS1, 61, 8, value);
    if (value !== filter) fail($sformatf("QoS filter written through unaligned addresses reads %064h", value));
  endtask

  // A read presented with the first of a stream of writes is served after that
  // write and before the second, whose address and data come at the clk_axi
  // edge after the first write's response.
  task automatic read_among_writes();
    longint responses [10];
    longint answered = -1;
    int served = 0;
    logic [31:0] value;
    logic [1:0] read_resp;
    bit read_aborted;
    @(posedge clk_axi_out);
    fork
      for (int i = 0; i < 10; i++) begin
        logic [1:0] resp;
        bit aborted;
        u_axi.write(REG_IRQ_ENABLE, 32'(i), resp, aborted);
        responses[i] = u_axi.write_accept + u_axi.write_latency;
        if (resp != OKAY) fail($sformatf("write %0d of the stream answered %0d", i, resp));
      end
      begin
        u_axi.read(REG_ID, value, read_resp, read_aborted);
        answered = u_axi.read_accept + u_axi.read_latency;
      end
    join
    irq_enable = 4'h9;
    foreach (responses[i]) if (responses[i] < answered) served++;
    if (served != 1)
      fail($sformatf("a read presented with the first of 10 writes was answered after %0d of them, not after the first",
                     served));
    if (read_resp != OKAY || value !== ID_VALUE) fail($sformatf("ID read among writes gave %08h, response %0d", value, read_resp));
    axi_write(REG_IRQ_ENABLE, 32'h0);
  endtask

  // Rule set 3 gives the two filters different bounds in every field, and the
  // inner packets take values on both sides of each bound. Filter 1 matches
  // the session's own downlink destinations.
  task automatic qos_bounds(int slice, int pipe, int count);
    session_info_t info;
    logic [31:0] sources [4] = '{32'h0a63_0102, 32'h0a63_ff00, 32'h0a01_0203, 32'h0b00_0001};
    logic [15:0] source_ports [8] = '{16'h3fff, 16'h4000, 16'h7fff, 16'h8000, 16'h9000, 16'hbfff, 16'hc000, 16'hffff};
    logic [15:0] destination_ports [9] = '{16'h0fff, 16'h1000, 16'h17ff, 16'h1800, 16'h1900, 16'h1fff, 16'h2000,
                                           16'h2fff, 16'h3000};
    logic [7:0] protocols [5] = '{8'd6, 8'd7, 8'd17, 8'd17, 8'd1};
    install_session(slice, pipe, 0, 3, info);
    table_write(slice, TARGET_QOS0, 3, reference::qos_filter(32'h0a63_0000, 32'hffff_0000, 0, 0, 16'h4000, 16'hbfff,
                                                             16'h1000, 16'h1fff, 8'd6, 8'hfe, 33, 0, 1), 8);
    table_write(slice, TARGET_QOS1, 3, reference::qos_filter(32'h0a00_0000, 32'hff00_0000, {info.ue[31:16], 16'h0},
                                                             32'hffff_0000, 16'h8000, 16'hffff, 16'h1800, 16'h2fff,
                                                             0, 0, 34, 1, 1), 8);
    for (int i = 0; i < count; i++) begin
      packet_fields_t tuple;
      tuple.source = sources[$urandom_range(3, 0)];
      tuple.destination = $urandom_range(1, 0) ? info.ue : info.ue ^ 32'h0001_0000;
      tuple.protocol = protocols[$urandom_range(4, 0)];
      tuple.source_port = source_ports[$urandom_range(7, 0)];
      tuple.destination_port = destination_ports[$urandom_range(8, 0)];
      send(tuple_header(info, $urandom_range(1, 0), tuple, $urandom_range(1, 0), $urandom_range(3, 0),
                        $urandom_range(2, 0)));
    end
    wait_idle();
  endtask

  // Rule set 4 matches UDP ports of all ones with filter 0 and of all zeros
  // with filter 1, exactly, and the transport header moves through the window
  // with the inner and outer IPv4 options.
  task automatic port_offsets(int slice, int pipe, int count);
    session_info_t info;
    install_session(slice, pipe, 0, 4, info);
    table_write(slice, TARGET_QOS0, 4, reference::qos_filter(0, 0, 0, 0, 16'hffff, 16'hffff, 16'hffff, 16'hffff,
                                                             8'd17, 8'hff, 50, 0, 1), 8);
    table_write(slice, TARGET_QOS1, 4, reference::qos_filter(0, 0, 0, 0, 0, 0, 0, 0, 8'd17, 8'hff, 51, 0, 1), 8);
    for (int i = 0; i < count; i++) begin
      packet_fields_t tuple;
      int dir = i % 2;
      int options = dir == 0 ? i / 2 % 11 : i / 2 % 8;
      int outer_options = dir == 0 ? 0 : i / 16 % 3;
      bit ones = $urandom_range(1, 0);
      tuple.source = $urandom();
      tuple.destination = $urandom();
      tuple.protocol = 8'd17;
      tuple.source_port = ones ? 16'hffff : 16'h0000;
      tuple.destination_port = $urandom_range(3, 0) == 0 ? 16'h8000 : tuple.source_port;
      send(tuple_header(info, dir, tuple, 0, options, outer_options));
    end
    wait_idle();
  endtask

  // the next word 0 write of the session holds its last header's issue time less span
  function automatic void anchor_before_last(session_info_t info, longint span);
    anchor_first = sessions[info.slice][info.session].last_first - 16 * span;
    anchor_last = sessions[info.slice][info.session].last_last - 16 * span;
    anchor_next = 1;
  endfunction

  // a random value of width bits led by a one, or by three ones
  function automatic longint led_value(int width, bit three);
    longint value = ((longint'($urandom()) << 32) | longint'($urandom())) & ((longint'(1) << width) - 1);
    return value | ((three ? longint'(7) : longint'(1)) << (width - (three ? 3 : 1)));
  endfunction

  // one header after a meter word whose last-update time lies span units back
  task automatic refill_round(session_info_t info, inout logic [127:0] meter, input longint span,
                              longint committed_tokens, longint peak_tokens, int cir, int pir,
                              int committed_exponent, int peak_exponent);
    anchor_before_last(info, span);
    table_write(info.slice, TARGET_CTX0, info.session,
                {128'h0, reference::meter_word(committed_tokens, peak_tokens, meter[87:56] - 32'(span), cir, pir,
                                               committed_exponent, peak_exponent)}, 4);
    send(fixed_header(info, 0, $urandom_range(1400, 40), 0));
    wait_idle();
    check_meter(info.slice, info.session, meter);
  endtask

  // The last-update time is written back as the previous header's issue time
  // less a span, so that the refill product reaches every bit of the elapsed
  // time and of the rates. In the first fourteen rounds both rates have one
  // width after another from 3 to 16, led by three ones like the span, whose
  // leading one makes 31 with theirs, and the tokens are near 2^27, so that
  // each product and its tokens together pass 2^33. The refill fills both
  // buckets then, which have exponent 14.
  //
  // The next fourteen rounds take the widths in turn again, with the peak
  // bucket at exponent 15 and the tokens under 2^20. Rates and span are led
  // by one, with leading ones that make 31 (products of 2^31 to 2^33), or by
  // three ones, making 30 (2^31.6 to 2^32). The two take turns, and the slice
  // and session shift the turn, so that the callers give every width both.
  // Every refill is then 2^27 tokens or more, and the peak sum lands on
  // either side of 2^28 - 1, so a bucket that fills on the size of the
  // refill alone is caught. The rounds after those, up to the last 32, take
  // random small spans.
  //
  // The last 32 rounds take products of 2^32 and more, which fill any bucket
  // whatever its tokens. Each group of sixteen takes the narrower rate's width
  // from 1 to 16 in turn. In the first group its leading one and the span's
  // make 32, in the second 33 or more, up to spans of 2^31 and above. Rate 1
  // can't reach 2^32 within a 32-bit elapsed time, so its rounds take the
  // longest span and large tokens. Then every width from 2 to 16 puts both
  // products just past 2^32, 2^33, 2^34 and 2^35, and past one higher power
  // up to 2^47, with small tokens. Each product then holds a single bit above
  // bit 31 and a small remainder, so a refill that is cut short leaves a
  // nearly empty bucket. Spans stay 2^20 units short of 2^32, because the wait
  // for the next header must not wrap the elapsed time.
  task automatic refill_spans(session_info_t info, int rounds);
    logic [127:0] meter;
    longint span_limit = (longint'(1) << 32) - (longint'(1) << 20);
    send(fixed_header(info, 0, 100, 0));
    wait_idle();
    check_meter(info.slice, info.session, meter);
    for (int round = 0; round < rounds - 32; round++) begin
      bit full = round < 14;
      bit exact = round >= 14 && round < 28;
      bit three = full || (exact && (round + info.slice + info.session) % 2 == 0);
      int committed_width = full || exact ? 3 + round % 14 : $urandom_range(16, 1);
      int peak_width = full || exact ? 3 + round % 14 : $urandom_range(16, 1);
      int widest = committed_width > peak_width ? committed_width : peak_width;
      int cir = int'(led_value(committed_width, three));
      int pir = int'(led_value(peak_width, three));
      longint span = full  ? led_value(33 - widest, 1) :
                     exact ? led_value((three ? 32 : 33) - widest, three) :
                             longint'($urandom()) % (longint'(1) << (30 - widest));
      longint tokens_low = full ? (longint'(1) << 27) - (longint'(1) << 22) : 0;
      longint tokens_high = full ? (longint'(1) << 27) - 1 : exact ? (longint'(1) << 20) - 1 : longint'(1) << 20;
      anchor_before_last(info, span);
      table_write(info.slice, TARGET_CTX0, info.session,
                  {128'h0, reference::meter_word(tokens_low + longint'($urandom()) % (tokens_high - tokens_low + 1),
                                                 tokens_low + longint'($urandom()) % (tokens_high - tokens_low + 1),
                                                 meter[87:56] - 32'(span), cir, pir, 14, full ? 14 : 15)}, 4);
      send(fixed_header(info, 0, $urandom_range(1400, 40), 0));
      wait_idle();
      check_meter(info.slice, info.session, meter);
    end

    // products of 2^32 and more
    for (int round = 0; round < 32; round++) begin
      int width = 1 + round % 16;
      int rate = int'(led_value(width, 0));
      int other_rate = int'(led_value($urandom_range(16, width), 0));
      bit swap = (round + info.slice + info.session) % 2 == 1;
      longint span;
      longint many = (longint'(1) << 27) + longint'($urandom_range((1 << 27) - 1, 0));
      if (width == 1) begin
        span = span_limit - longint'($urandom_range((1 << 20) - 1, 0));
      end else begin
        int sum = round < 16 ? 32 : round % 2 == 0 ? 33 : $urandom_range(width + 30 > 33 ? width + 30 : 33, 33);
        span = led_value(sum + 2 - width > 32 ? 32 : sum + 2 - width, 0);
        if (span > span_limit) span = span_limit;
      end
      refill_round(info, meter, span, width == 1 || $urandom_range(1, 0) ? many : longint'($urandom_range(4095, 0)),
                   width == 1 || $urandom_range(1, 0) ? many : longint'($urandom_range(4095, 0)),
                   swap ? other_rate : rate, swap ? rate : other_rate, $urandom_range(14, 0),
                   round % 2 == 0 ? 15 : $urandom_range(14, 0));
    end

    // products just past a power of two
    for (int width = 2; width <= 16; width++) begin
      int rate = int'(led_value(width, 0));
      int highest = 32;
      while (highest < 47 && ((longint'(1) << (highest + 1)) + rate - 1) / rate <= span_limit) highest++;
      for (int power = 32; power <= highest && power <= 36; power++) begin
        int target = power < 36 ? power : $urandom_range(highest, 36);
        refill_round(info, meter, ((longint'(1) << target) + rate - 1) / rate, longint'($urandom_range(4095, 0)),
                     longint'($urandom_range(4095, 0)), rate, rate, $urandom_range(14, 0),
                     power % 2 == 0 ? 15 : $urandom_range(14, 0));
      end
    end
    check_context(info.slice, info.session);
  endtask

  // A context command gives ready headers the issue slot for 16 cycles, and a
  // table command waits as long for a cycle in which the lookup takes no key,
  // so with the pipe or the lookup busy the command takes about 16 cycles more.
  task automatic command_waits(session_info_t busy, session_info_t quiet);
    logic [255:0] value;
    longint idle;
    table_read(busy.slice, TARGET_CTX1, quiet.session, 4, value);
    idle = last_write_latency;
    for (int i = 0; i < 150; i++) send(fixed_header(busy, 0, 200, 0));
    wait_cycles(100);
    table_read(busy.slice, TARGET_CTX1, quiet.session, 4, value);
    $display("bench: context command behind a full pipe took %0d cycles, %0d when idle", last_write_latency, idle);
    if (last_write_latency < idle + 8)
      fail($sformatf("context command took %0d cycles behind a full pipe, %0d when idle: it did not wait for the headers",
                     last_write_latency, idle));
    wait_idle();
    table_read(busy.slice, TARGET_DL, quiet.dl_way * 256 + quiet.dl_row, 4, value);
    idle = last_write_latency;
    for (int i = 0; i < 150; i++) send(miss_header(busy.slice, 0));
    wait_cycles(100);
    table_read(busy.slice, TARGET_DL, quiet.dl_way * 256 + quiet.dl_row, 4, value);
    $display("bench: table command behind a full lookup took %0d cycles, %0d when idle", last_write_latency, idle);
    if (last_write_latency < idle + 8)
      fail($sformatf("table command took %0d cycles behind a full lookup, %0d when idle: it did not wait for the keys",
                     last_write_latency, idle));
    wait_idle();
  endtask

  // Uplink table commands among uplink headers that fill the session pipe's
  // queue, so that the commands meet uplink lookups held at the front end
  task automatic uplink_commands(session_info_t busy, session_info_t quiet);
    logic [255:0] value;
    for (int round = 0; round < 4; round++) begin
      int way;
      int row;
      logic [31:0] key = find_key(busy.slice, 1, way, row);
      for (int i = 0; i < 120; i++) send(fixed_header(i % 4 == 3 ? quiet : busy, 1, $urandom_range(1400, 100), 0));
      wait_cycles(40 + 7 * round);
      table_read(busy.slice, TARGET_UL, quiet.ul_way * 256 + quiet.ul_row, 2, value);
      table_write(busy.slice, TARGET_UL, way * 256 + row,
                  {192'h0, reference::ul_entry(key, quiet.session, 0, quiet.qfi, 1)}, 2);
      table_read(busy.slice, TARGET_UL, way * 256 + row, 2, value);
      table_write(busy.slice, TARGET_UL, way * 256 + row, '0, 2);
      wait_idle();
    end

    // Uplink sessions in every way of the table, with inner source addresses
    // of every value, held at the front end behind a full pipe while table
    // commands take the idle cycles
    begin
      session_info_t ways [4];
      for (int w = 0; w < 4; w++) begin
        ways[w] = busy;
        ways[w].session = free_session(busy.slice, busy.session % 2);
        ways[w].local_teid = find_key(busy.slice, 1, ways[w].ul_way, ways[w].ul_row, w);
        table_write(busy.slice, TARGET_CTX0, ways[w].session, {128'h0, meter_setting(0)}, 4);
        table_write(busy.slice, TARGET_UL, ways[w].ul_way * 256 + ways[w].ul_row, {192'h0, info_ul(ways[w])}, 2);
        infos.push_back(ways[w]);
      end
      for (int round = 0; round < 4; round++) begin
        for (int i = 0; i < 160; i++) begin
          packet_fields_t tuple;
          tuple.source = $urandom();
          tuple.destination = $urandom();
          tuple.protocol = random_protocol();
          tuple.source_port = random_port();
          tuple.destination_port = random_port();
          send(tuple_header(ways[i % 4], 1, tuple, 0));
        end
        wait_cycles(30 + 5 * round);
        for (int k = 0; k < 8; k++) begin
          table_read(busy.slice, TARGET_UL, ways[k % 4].ul_way * 256 + ways[k % 4].ul_row, 2, value);
          table_read(busy.slice, TARGET_DL, quiet.dl_way * 256 + quiet.dl_row, 4, value);
        end
        wait_idle();
      end
    end

    // uplink entries read back while downlink keys with every source address
    // fill the lookup
    for (int i = 0; i < 200; i++) send(miss_header(busy.slice, 0));
    wait_cycles(30);
    for (int k = 0; k < 8; k++) begin
      session_info_t info = k % 2 == 0 ? busy : quiet;
      table_read(busy.slice, TARGET_UL, info.ul_way * 256 + info.ul_row, 2, value);
      table_read(busy.slice, TARGET_DL, info.dl_way * 256 + info.dl_row, 4, value);
    end
    wait_idle();
  endtask

  // DR-7 with the egress open: endpoint commands to the bank that every
  // forwarded downlink header reads, while a header leaves in nearly every cycle
  task automatic bank_commands(int bank);
    session_info_t list [$];
    logic [255:0] value;
    longint idle;
    longint longest = 0;
    int spare = 256 * bank + 255;
    endpoint_used[spare] = 1;
    for (int i = 0; i < 8; i++) begin
      session_info_t info;
      int endpoint = 256 * bank;
      while (endpoint_used[endpoint]) endpoint++;
      endpoint_used[endpoint] = 1;
      install_session(i / 2, i % 2, 0, 0, info, endpoint);
      list.push_back(info);
    end
    write_endpoint(spare, random_endpoint());
    idle = last_write_latency;
    table_read(4, TARGET_ENDPOINT, spare, 4, value);
    if (last_write_latency > idle) idle = last_write_latency;
    for (int i = 0; i < 1500; i++) send(fixed_header(list[i % 8], 0, $urandom_range(1400, 40), 0));
    wait_cycles(100);
    for (int k = 0; k < 6; k++) begin
      if (k % 2 == 0) write_endpoint(spare, random_endpoint());
      else table_read(4, TARGET_ENDPOINT, spare, 4, value);
      if (last_write_latency > longest) longest = last_write_latency;
    end
    $display("bench: longest endpoint command in traffic to its bank took %0d cycles, %0d when idle", longest, idle);
    if (longest > idle + 32)
      fail($sformatf("an endpoint command took %0d cycles in traffic to its bank, %0d when idle", longest, idle));
    wait_idle();
  endtask

  // a key of a slice whose row in one way of a table is the given one
  function automatic logic [31:0] key_at_row(int slice, int dir, int way, int row);
    for (int attempt = 0; attempt < 200000; attempt++) begin
      logic [31:0] key = $urandom();
      if (reference::slice_of(key) != slice || key_known(key) || key == 0) continue;
      if ((dir == 0 ? reference::dl_row(way, key) : reference::ul_row(way, key)) == row) return key;
    end
    fail($sformatf("no key of slice %0d at row %0d of way %0d", slice, row, way));
    return 0;
  endfunction

  // In every way of both tables of every slice, a session at row 0 and one at
  // row 255, so that each row bit of each way's hash is seen at 0 and at 1.
  // Their contexts are still cleared, so the headers find their sessions red.
  task automatic hash_rows();
    int endpoint = free_endpoint();
    write_endpoint(endpoint, random_endpoint());
    for (int slice = 0; slice < 4; slice++) begin
      for (int way = 0; way < 4; way++) begin
        for (int row = 0; row < 256; row += 255) begin
          session_info_t info;
          info.slice = slice;
          info.session = free_session(slice, -1);
          info.ue = key_at_row(slice, 0, way, row);
          info.local_teid = key_at_row(slice, 1, way, row);
          info.dl_way = way;
          info.dl_row = row;
          info.ul_way = way;
          info.ul_row = row;
          info.remote_teid = $urandom();
          info.endpoint = endpoint;
          info.rule_set = 0;
          info.qfi = $urandom_range(63, 1);
          table_write(slice, TARGET_DL, way * 256 + row, {128'h0, info_dl(info)}, 4);
          table_write(slice, TARGET_UL, way * 256 + row, {192'h0, info_ul(info)}, 2);
          infos.push_back(info);
          send(session_header(info, 0, 0));
          send(session_header(info, 1, 0));
        end
      end
    end
    wait_idle();
  endtask

  // Every defined bit of every window target written and read back at 0 and
  // at 1, with a random value and its complement
  task automatic window_patterns();
    logic [255:0] value;
    logic [255:0] masks [6] = '{{128'h0, 1'b1, 31'h0, 96'hffff_ffff_ffff_ffff_ffff_ffff},
                                {192'h0, 1'b1, 9'h0, 54'h3f_ffff_ffff_ffff},
                                {128'h0, {128{1'b1}}}, {128'h0, {128{1'b1}}},
                                {1'b1, 40'h0, {215{1'b1}}}, {1'b1, 40'h0, {215{1'b1}}}};
    int words [6] = '{4, 2, 4, 4, 8, 8};
    for (int slice = 0; slice < 5; slice++) begin
      int session = free_session(slice % 4, -1);
      for (int target = 0; target < (slice < 4 ? 6 : 1); target++) begin
        logic [255:0] mask = slice < 4 ? masks[target] : {128'h0, 1'b1, 33'h0, 94'h3fff_ffff_ffff_ffff_ffff_ffff};
        logic [255:0] pattern;
        int index;
        for (int k = 0; k < 8; k++) pattern[32 * k +: 32] = $urandom();
        case (target)
          TARGET_DL, TARGET_UL: index = (3 - slice % 4) * 256 + $urandom_range(255, 0);
          TARGET_CTX0, TARGET_CTX1: index = session;
          default: index = 60 + slice;
        endcase
        if (slice == 4) index = 1023 - $urandom_range(15, 0);
        if (slice < 4 && target == TARGET_DL && !dl_row_free(slice, index / 256, index % 256)) continue;
        if (slice < 4 && target == TARGET_UL && !ul_row_free(slice, index / 256, index % 256)) continue;
        if (slice == 4 && endpoint_used[index]) continue;
        for (int round = 0; round < 3; round++) begin
          logic [255:0] written = round == 2 ? '0 : (round == 0 ? pattern : ~pattern) & mask;
          table_write(slice, target, index, written, words[target]);
          table_read(slice, target, index, words[target], value);
          if ((target == TARGET_CTX0 || target == TARGET_CTX1) && value !== written)
            fail($sformatf("slice %0d context word %0d of session %0d read %032h, written %032h", slice,
                           target - TARGET_CTX0, session, value[127:0], written[127:0]));
        end
      end
    end
  endtask

  // An endpoint whose outer IPv4 header words for a packet of the given length
  // add up to 0xffff and a carry, so that folding the carry carries again
  function automatic logic [127:0] carry_endpoint(int length);
    logic [127:0] endpoint = random_endpoint();
    window_t outer = reference::outer_ipv4_udp('0, endpoint, length + 44);
    logic [31:0] sum = 0;
    for (int i = 0; i < 10; i++) if (i != 5) sum += reference::get_half(outer, 2 * i);
    endpoint[15:0] = endpoint[15:0] + 16'(16'hffff - sum[15:0]);
    return endpoint;
  endfunction

  task automatic checksum_carry();
    for (int i = 0; i < 4; i++) begin
      session_info_t info;
      int length = $urandom_range(1400, 40);
      install_session(i, i % 2, 0, 0, info);
      write_endpoint(info.endpoint, carry_endpoint(length));
      send(fixed_header(info, 0, length, 0));
      wait_idle();
    end
  endtask

  //--------------------------------------------------------------------------
  // Latency
  //--------------------------------------------------------------------------

  // longest latency of each slice, downlink and uplink, with no contention
  longint slice_latency [4][2];

  task automatic test_latency();
    session_info_t info;
    int first;
    bring_up();
    register_checks();
    check_tables_clear();
    for (int s = 0; s < 4; s++) begin
      for (int pipe = 0; pipe < 2; pipe++) install_session(s, pipe, pipe == 0 ? 0 : 2, 0, info);
    end
    latency_max = 0;
    for (int s = 0; s < 4; s++) slice_latency[s] = '{0, 0};
    for (int i = 0; i < infos.size(); i++) begin
      for (int dir = 0; dir < 2; dir++) begin
        longint path_max = 0;
        for (int repeat_count = 0; repeat_count < 3; repeat_count++) begin
          send(fixed_header(infos[i], dir, $urandom_range(1400, 100), 0));
          wait_idle();
          if (latency_last > path_max) path_max = latency_last;
        end
        if (path_max > slice_latency[infos[i].slice][dir]) slice_latency[infos[i].slice][dir] = path_max;
        $display("bench: latency slice %0d session %0d %s %0d cycles", infos[i].slice, infos[i].session,
                 dir == 0 ? "downlink" : "uplink", path_max);
      end
    end
    for (int s = 0; s < 4; s++) begin
      send(miss_header(s, 0));
      wait_idle();
      $display("bench: latency slice %0d miss %0d cycles", s, latency_last);
    end
    for (int s = 0; s < 4; s++) begin
      $display("FIGURE latency_slice%0d_downlink_cycles %0d", s, slice_latency[s][0]);
      $display("FIGURE latency_slice%0d_uplink_cycles %0d", s, slice_latency[s][1]);
    end
    $display("FIGURE latency_cycles %0d", latency_max);
    if (latency_max > LATENCY_LIMIT) fail($sformatf("latency %0d cycles is over the limit of %0d", latency_max, LATENCY_LIMIT));
    foreach (infos[i]) check_context(infos[i].slice, infos[i].session);
    window_patterns();
    hash_rows();
    checksum_carry();
  endtask

  //--------------------------------------------------------------------------
  // Sustained workload and one slice at its pipes' peak
  //--------------------------------------------------------------------------

  // the hot slice's slots in each group of eight, and the pipe of each
  function automatic int hot_pipe(int slot, bit peak);
    if (session_pipes == 2) begin
      if (peak) return slot % 2;
      case (slot)
        0, 2, 5: return 0;
        1, 4, 6: return 1;
        default: return -1;
      endcase
    end
    if (peak) return (slot % 2 == 0) ? 0 : -1;
    return (slot == 0 || slot == 3 || slot == 5) ? 0 : -1;
  endfunction

  task automatic throughput_run(bit peak, int count, string figure, string share_figure);
    session_info_t info;
    int other = 0;
    real rate;
    real share;
    // +random_pipe draws each hot header's session from both pipes at random
    bit random_pipe = !peak && $test$plusargs("random_pipe");
    bring_up();
    for (int s = 0; s < 4; s++) install_rule_sets(s);
    for (int i = 0; i < 16; i++) begin
      int rule_set = i % 4 == 3 ? 1 : i % 4 == 2 ? 2 : 0;
      install_session(0, i % 2, rule_set == 1 ? 0 : 1, rule_set, info);
    end
    for (int s = 1; s < 4; s++) begin
      for (int i = 0; i < 6; i++) install_session(s, i % 2, i % 3 == 1 ? 0 : 1, i % 3, info);
    end
    share = 0.0;
    for (int slot = 0; slot < 8; slot++) if (hot_pipe(slot, peak) >= 0) share += 0.125;
    wait_cycles(20);
    ready_mode = 0;
    record_output_cycles = 1;
    // The peak run takes each slice in turn as the hot one, so that every
    // merge queue in the partition fills and drains in the same cycle.
    for (int i = 0; i < count; i++) begin
      int hot = peak ? i * 4 / count : 0;
      int pipe = hot_pipe(i % 8, peak);
      if (pipe >= 0) begin
        send(traffic_header(hot, random_pipe ? -1 : pipe, 0));
      end else begin
        other = other % 3 + 1;
        send(traffic_header((hot + other) % 4, -1, 0, 4));
      end
    end
    wait_idle(count * 4 + 2000);
    record_output_cycles = 0;
    rate = middle_rate();
    $display("bench: hot slice share %0.3f with %0d session pipes, %0.4f headers per cycle", share, session_pipes, rate);
    $display("FIGURE %s %0.3f", share_figure, share);
    $display("FIGURE %s %0.4f", figure, rate / period_ns);
    if (!random_pipe && rate < 1.47 * 0.68) fail($sformatf("%0.4f headers per cycle is below one header per cycle", rate));
    for (int i = 0; i < 6; i++) check_context(infos[i].slice, infos[i].session);
    if (peak) for (int i = 16; i < infos.size(); i += 5) check_context(infos[i].slice, infos[i].session);
  endtask

  task automatic test_workload();
    throughput_run(0, 6000, "throughput_gpps", "hot_slice_share");
  endtask

  task automatic test_peak();
    throughput_run(1, 6000, "peak_throughput_gpps", "peak_slice_share");
  endtask

  //--------------------------------------------------------------------------
  // DR-3: back-to-back headers to a slice with one credit left
  //--------------------------------------------------------------------------

  task automatic test_credit();
    bring_up();
    install_population(4, 1);
    for (int depth = 0; depth < 64; depth += (depth < 40 ? 1 : 3)) begin
      ready_mode = 1;
      accepted_while_stalled = 0;
      for (int i = 0; i < depth; i++) send(traffic_header(3, -1, 0, 5));
      send(traffic_header(3, -1, 0));
      send(traffic_header(3, -1, 0));
      for (int i = 0; i < 3; i++) send(traffic_header($urandom_range(2, 0), -1, 0));
      send(traffic_header(3, -1, 0));
      wait_cycles(60 + depth);
      if (pending.size() > 80)
        fail($sformatf("%0d headers accepted with the output stopped", pending.size()));
      ready_mode = depth % 3 == 0 ? 2 : 0;
      ready_percent = 50;
      wait_idle();
    end

    // random back-pressure with bursts to one slice
    for (int round = 0; round < 40; round++) begin
      int slice = $urandom_range(3, 0);
      int burst = $urandom_range(40, 1);
      int scattered = $urandom_range(10, 0);
      ready_mode = 2;
      ready_percent = $urandom_range(95, 15);
      for (int i = 0; i < burst; i++) send(traffic_header(slice, -1, 0, 5));
      for (int i = 0; i < scattered; i++) send(traffic_header($urandom_range(3, 0), -1, $urandom_range(3, 0), 5));
      if (round % 8 == 7) wait_idle();
    end
    wait_idle();
    ready_mode = 0;
    for (int i = 0; i < 8; i++) check_context(infos[i].slice, infos[i].session);
    aged_by_refresh();
  endtask

  //--------------------------------------------------------------------------
  // Idle sessions aged by the refresh, seen at the ports
  //--------------------------------------------------------------------------

  // now in time units, counted by the bench from the release of rst_n
  function automatic logic [31:0] bench_now();
    return 32'((cycle - core_release_cycle) / 16);
  endfunction

  // a context word read back whole, then shown to the model
  task automatic expect_word(string name, int slice, int word, int session, logic [127:0] expected);
    logic [255:0] value;
    table_read(slice, word == 0 ? TARGET_CTX0 : TARGET_CTX1, session, 4, value);
    if (value[127:0] !== expected)
      fail($sformatf("%s: slice %0d session %0d word %0d read back as %032h, expected %032h", name, slice, session, word,
                     value[127:0], expected));
    keep_explained(slice, session, word, value[127:0]);
  endtask

  // word 0 of an idle session while its refresh is awaited, either as written or as aged
  task automatic poll_word0(string name, int slice, int session, logic [127:0] stale, inout bit aged);
    logic [255:0] value;
    if (aged) return;
    table_read(slice, TARGET_CTX0, session, 4, value);
    if (value[127:0] === aged_word(stale)) aged = 1;
    else if (value[127:0] !== stale) begin
      fail($sformatf("%s: slice %0d session %0d word 0 read back as %032h, neither as written nor as aged", name, slice,
                     session, value[127:0]));
      aged = 1;
    end
  endtask

  // Four sessions are written 2^31 + 2^25 units behind now and must each be
  // aged once by the next refresh pass. In slice 0, A of pipe 0 last saw an
  // uplink header and B of pipe 1 a downlink header, and the slice carries
  // nothing but window reads until both are aged, as the idle slice of the
  // refresh bound does. In slice 1, C of pipe 0 and D of pipe 1 are aged while
  // headers of other sessions of both pipes go on. Word 1 of B and D is read
  // while the refresh is awaited.
  task automatic aged_by_refresh();
    session_info_t stale_info [4];
    session_info_t info;
    session_info_t others [$];
    logic [127:0] stale [4];
    logic [127:0] usage [4];
    bit aged [4] = '{0, 0, 0, 0};
    longint start;
    longint deadline;

    for (int i = 0; i < 4; i++) install_session(i / 2, i % 2, 1, 0, stale_info[i]);
    for (int i = 0; i < 4; i++) install_session(1, i % 2, 1, 0, info);
    foreach (infos[i])
      if (infos[i].slice == 1 && infos[i].session != stale_info[2].session && infos[i].session != stale_info[3].session)
        others.push_back(infos[i]);

    // downlink headers of B and D, then uplink headers of A and C, last in each slice
    for (int i = 0; i < 8; i++) begin
      send(fixed_header(stale_info[1], 0, 64, 0));
      send(fixed_header(stale_info[3], 0, 64, 0));
    end
    for (int i = 0; i < 8; i++) begin
      send(fixed_header(stale_info[0], 1, 64, 0));
      send(fixed_header(stale_info[2], 1, 64, 0));
    end
    wait_idle();
    for (int i = 0; i < 4; i++) begin
      check_context(stale_info[i].slice, stale_info[i].session);
      usage[i] = sessions[stale_info[i].slice][stale_info[i].session].usage;
    end

    // The refresh always writes while last lies 2^31 + 2^24 to 2^32 - 2^24
    // units behind, and the 2^24 units more cover any offset between the
    // bench's now and the slice's. A and C clamp the committed refill, B and D the peak refill.
    for (int i = 3; i >= 0; i--) begin
      if (i % 2 == 0) stale[i] = reference::meter_word(1000 + i, 5000, bench_now() - 32'h8200_0000, 1, 1, 0, 15);
      else stale[i] = reference::meter_word(3000 + i, (longint'(1) << 27) + 7, bench_now() - 32'h8200_0000, 0, 1, 3, 15);
      table_write(stale_info[i].slice, TARGET_CTX0, stale_info[i].session, {128'h0, stale[i]}, 4);
    end

    // traffic in slice 1 and reads in both slices until the pass is over
    start = cycle;
    deadline = start + (session_pipes == 1 ? 70700 : 35400) + 1500;
    while (!(aged[0] && aged[1] && aged[2] && aged[3]) && cycle < deadline) begin
      for (int i = 0; i < 80; i++)
        send(session_header(others[$urandom_range(others.size() - 1, 0)], $urandom_range(1, 0), $urandom_range(40, 0)));
      wait_cycles(1500);
      expect_word("aging", 0, 1, stale_info[1].session, usage[1]);
      expect_word("aging", 1, 1, stale_info[3].session, usage[3]);
      for (int i = 0; i < 4; i++) poll_word0("aging", stale_info[i].slice, stale_info[i].session, stale[i], aged[i]);
    end
    wait_idle();
    $display("bench: aging %s %0d cycles after the stale writes",
             aged[0] && aged[1] && aged[2] && aged[3] ? "every session aged within" : "not every session aged in",
             cycle - start);

    // exact words, then the model
    for (int i = 0; i < 4; i++) begin
      int slice = stale_info[i].slice;
      int session = stale_info[i].session;
      if (!aged[i])
        fail($sformatf("aging: slice %0d session %0d of pipe %0d was not aged by the refresh", slice, session, i % 2));
      expect_word("aging", slice, 0, session, aged_word(stale[i]));
      sessions[slice][session].set_meter(aged_word(stale[i]));
      expect_word("aging", slice, 1, session, usage[i]);
      check_context(slice, session);
    end
    foreach (others[i]) check_context(1, others[i].session);
  endtask

  //--------------------------------------------------------------------------
  // DR-2: one session at the pipe's peak
  //--------------------------------------------------------------------------

  function automatic source_item_t filler(session_info_t other, int gap);
    if ($urandom_range(1, 0) == 0) return session_header(other, $urandom_range(1, 0), gap);
    return miss_header($urandom_range(3, 1), gap);
  endfunction

  // streams of A alone and of A and B alternating on one pipe, with a filler
  // header to the other pipe or slice in every other cycle
  task automatic session_streams(session_info_t a, session_info_t b, session_info_t other, int count, int length);
    for (int i = 0; i < count; i++) begin
      send(fixed_header(a, $urandom_range(3, 0) == 0 ? 1 : 0, length, 0));
      send(filler(other, 0));
    end
    wait_idle();
    check_context(a.slice, a.session);
    for (int i = 0; i < count; i++) begin
      send(fixed_header(i % 2 == 0 ? a : b, $urandom_range(3, 0) == 0 ? 1 : 0, length, 0));
      send(filler(other, 0));
    end
    wait_idle();
    check_context(a.slice, a.session);
    check_context(b.slice, b.session);

    // A-A-B, and A back to back with no filler
    for (int i = 0; i < count; i++) begin
      send(fixed_header(i % 3 == 2 ? b : a, 0, length, 0));
      if (i % 4 == 0) send(filler(other, 0));
    end
    wait_idle();
    check_context(a.slice, a.session);
    check_context(b.slice, b.session);
  endtask

  task automatic test_session();
    session_info_t a;
    session_info_t b;
    session_info_t c;
    session_info_t d;
    session_info_t other;
    // the refill rounds alone run past the default watchdog
    cycle_limit = 400000;
    bring_up();
    install_session(0, 0, 2, 0, a);
    install_session(0, 0, 2, 0, b);
    install_session(0, 1, 2, 0, c);
    install_session(1, 0, 0, 0, other);
    install_session(0, 1, 0, 0, d);

    // no refill, so every color, counter and sequence number is exact
    session_streams(a, b, c, 60, 1000);

    // refill at a fixed rate
    table_write(0, TARGET_CTX0, a.session, {128'h0, reference::meter_word(reference::bucket_size(5), reference::bucket_size(6), 0, 16 * 4000, 16 * 4000, 5, 6)}, 4);
    table_write(0, TARGET_CTX0, b.session, {128'h0, reference::meter_word(reference::bucket_size(4), reference::bucket_size(7), 0, 16 * 3000, 16 * 4095, 4, 7)}, 4);
    session_streams(a, b, c, 240, 200);

    // committed rate below the peak rate, larger headers
    table_write(0, TARGET_CTX0, a.session, {128'h0, reference::meter_word(reference::bucket_size(6), reference::bucket_size(8), 0, 16 * 1000, 16 * 4095, 6, 8)}, 4);
    session_streams(a, b, other, 200, 600);

    // a counter read while a stream is stopped at the output
    ready_mode = 1;
    for (int i = 0; i < 30; i++) send(fixed_header(a, 0, 300, 0));
    wait_cycles(100);
    counter_read_in_traffic(0, a.session);
    ready_mode = 0;
    wait_idle();
    check_context(0, a.session);
    check_context(0, c.session);

    command_waits(a, b);
    command_waits(c, d);
    uplink_commands(a, b);
    uplink_commands(c, d);
    refill_spans(a, 68);
    refill_spans(c, 68);
    for (int slice = 1; slice < 4; slice++) begin
      for (int pipe = 0; pipe < 2; pipe++) begin
        session_info_t spanned;
        install_session(slice, pipe, 1, 0, spanned);
        refill_spans(spanned, 64);
      end
    end
  endtask

  //--------------------------------------------------------------------------
  // Path switch
  //--------------------------------------------------------------------------

  // the new path of a session: another endpoint, remote TEID and QFI
  task automatic new_path(ref session_info_t info, input int endpoint);
    info.endpoint = endpoint;
    info.remote_teid = $urandom();
    info.qfi = (info.qfi % 63) + 1;
  endtask

  task automatic check_irq(bit expected);
    wait_cycles(8);
    if (irq !== expected) fail($sformatf("irq is %b, expected %b", irq, expected));
  endtask

  task automatic switch_stream(session_info_t a, int count, int max_gap);
    for (int i = 0; i < count; i++) begin
      int pick = $urandom_range(9, 0);
      if (pick < 4) send(session_header(a, 0, $urandom_range(max_gap, 0)));
      else if (pick < 6) send(session_header(a, 1, $urandom_range(max_gap, 0)));
      else send(traffic_header($urandom_range(3, 0), -1, $urandom_range(max_gap, 0), 5));
    end
  endtask

  task automatic test_switch();
    session_info_t a;
    session_info_t n;
    session_info_t info;
    logic [255:0] value;
    logic [31:0] status;
    int slice;
    int endpoint_first;
    int endpoint_second;
    int endpoint_third;
    int spare_way;
    int spare_row;
    logic [31:0] spare_key;
    session_info_t placed [$];
    session_info_t stale;
    session_info_t renewed;
    longint markers;
    meta_t expected;

    bring_up();
    install_population(3, 1);
    install_session(1, 0, 1, 0, a);
    slice = a.slice;
    endpoint_first = a.endpoint;
    endpoint_second = free_endpoint();
    endpoint_third = free_endpoint();
    write_endpoint(endpoint_second, random_endpoint());
    write_endpoint(endpoint_third, random_endpoint());
    axi_write(REG_IRQ_ENABLE, 32'hf);

    // a switch in the middle of traffic
    ready_mode = 2;
    ready_percent = 80;
    switch_stream(a, 500, 2);
    wait (input_count > 150);
    new_path(a, endpoint_second);
    stage(slice, a.dl_way, a.dl_row, info_dl(a), a.ul_way, a.ul_row, info_ul(a));
    commit(slice);
    wait_idle();
    ready_mode = 0;
    wait_commit_clear(slice);
    axi_read_expect(REG_IRQ_STATUS, 32'h1 << slice);
    check_irq(1);
    axi_write(REG_IRQ_STATUS, 32'h1 << slice);
    check_irq(0);
    table_read(slice, TARGET_DL, a.dl_way * 256 + a.dl_row, 4, value);
    table_read(slice, TARGET_UL, a.ul_way * 256 + a.ul_row, 2, value);

    // a commit with the egress stopped and every tag taken, then a second
    // commit, staging and table writes to the busy slice
    ready_mode = 1;
    for (int i = 0; i < 12; i++) send(session_header(a, 0, 0));
    for (int i = 0; i < 90; i++) send(traffic_header($urandom_range(3, 0), -1, 0, 5));
    wait_cycles(300);
    if (in_ready_sample) fail("hdr_in_ready still high with every tag taken");
    new_path(a, endpoint_third);
    stage(slice, a.dl_way, a.dl_row, info_dl(a), a.ul_way, a.ul_row, info_ul(a));
    commit(slice);
    if (last_write_latency > COMMAND_BOUND_CYCLES)
      fail($sformatf("COMMIT took %0d cycles with the egress stopped", last_write_latency));
    axi_read(REG_STATUS, status);
    if (!status[4 + slice]) fail("commit_busy not set after COMMIT");
    commit(slice, SLVERR);
    write_check(stage_address(slice, STAGE_DL_ENTRY), 32'h1234_5678, SLVERR);
    write_check(stage_address(slice, STAGE_UL_POS), 32'h0000_0101, SLVERR);
    spare_key = find_key(slice, 0, spare_way, spare_row);
    table_write(slice, TARGET_DL, spare_way * 256 + spare_row,
                {128'h0, reference::dl_entry(spare_key, 1023, 0, 1, endpoint_first, 0, 1)}, 4);
    if (last_resp != SLVERR) fail("downlink table write to a busy slice was not refused");
    table_write(slice, TARGET_UL, spare_way * 256 + spare_row, {192'h0, reference::ul_entry(spare_key, 1023, 0, 1, 1)}, 2);
    if (last_resp != SLVERR) fail("uplink table write to a busy slice was not refused");
    table_write(slice, TARGET_QOS0, 40, reference::qos_filter(0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 1, 0, 0), 8);
    table_read(slice, TARGET_DL, spare_way * 256 + spare_row, 4, value);
    stage((slice + 1) % 4, 0, 0, '0, 0, 0, '0);
    wait_cycles(300);
    axi_read(REG_STATUS, status);
    if (!status[4 + slice]) fail("commit_busy cleared while the end marker cannot leave");
    ready_mode = 2;
    ready_percent = 60;
    switch_stream(a, 60, 1);
    wait_idle();
    ready_mode = 0;
    wait_commit_clear(slice);
    axi_read_expect(REG_IRQ_STATUS, 32'h1 << slice);
    axi_write(REG_IRQ_STATUS, 32'hf);

    // the released endpoint is rewritten for a new peer only now
    write_endpoint(endpoint_second, random_endpoint());
    switch_stream(a, 40, 0);
    wait_idle();

    // an AXI reset with a token in flight keeps commit_busy until the marker leaves
    ready_mode = 1;
    for (int i = 0; i < 8; i++) send(session_header(a, 0, 0));
    wait_cycles(100);
    new_path(a, endpoint_second);
    stage(slice, a.dl_way, a.dl_row, info_dl(a), a.ul_way, a.ul_row, info_ul(a));
    commit(slice);
    axi_reset(8);
    axi_read(REG_STATUS, status);
    if (!status[4 + slice]) fail("commit_busy cleared by the AXI reset");
    axi_read(REG_IRQ_ENABLE, status);
    axi_read(stage_address(slice, STAGE_DL_POS), status);
    axi_read(stage_address(slice, STAGE_DL_ENTRY), status);
    commit(slice, SLVERR);
    wait_cycles(200);
    ready_mode = 0;
    wait_idle();
    wait_commit_clear(slice);
    axi_read_expect(REG_IRQ_STATUS, 32'h1 << slice);
    check_irq(0);
    axi_write(REG_IRQ_STATUS, 32'hf);

    // a commit that installs a session over an empty row
    n.slice = 2;
    n.session = free_session(2, 1);
    n.ue = find_key(2, 0, n.dl_way, n.dl_row);
    n.local_teid = find_key(2, 1, n.ul_way, n.ul_row);
    n.remote_teid = $urandom();
    n.endpoint = endpoint_first;
    n.rule_set = 0;
    n.qfi = 7;
    table_write(2, TARGET_CTX0, n.session, {128'h0, meter_setting(0)}, 4);
    send(session_header(n, 0, 0));
    wait_idle();
    stage(2, n.dl_way, n.dl_row, info_dl(n), n.ul_way, n.ul_row, info_ul(n));
    commit(2);
    infos.push_back(n);
    switch_stream(n, 40, 1);
    wait_idle();
    wait_commit_clear(2);

    // commits in two slices at once
    ready_mode = 2;
    ready_percent = 70;
    switch_stream(a, 200, 1);
    switch_stream(n, 200, 1);
    wait_inputs(40);
    new_path(a, endpoint_third);
    new_path(n, endpoint_second);
    stage(slice, a.dl_way, a.dl_row, info_dl(a), a.ul_way, a.ul_row, info_ul(a));
    stage(2, n.dl_way, n.dl_row, info_dl(n), n.ul_way, n.ul_row, info_ul(n));
    commit(slice);
    commit(2);
    wait_idle();
    ready_mode = 0;
    wait_commit_clear(slice);
    wait_commit_clear(2);
    check_context(slice, a.session);
    check_context(2, n.session);

    // commits that install a session over empty rows, in each way of both tables
    for (int way = 0; way < 4; way++) begin
      session_info_t fresh;
      fresh.slice = way;
      fresh.session = free_session(way, way % 2);
      fresh.ue = find_key(way, 0, fresh.dl_way, fresh.dl_row, way);
      fresh.local_teid = find_key(way, 1, fresh.ul_way, fresh.ul_row, 3 - way);
      fresh.remote_teid = $urandom();
      fresh.endpoint = endpoint_third;
      fresh.rule_set = 0;
      fresh.qfi = 40 + way;
      table_write(way, TARGET_CTX0, fresh.session, {128'h0, meter_setting(0)}, 4);
      stage(way, fresh.dl_way, fresh.dl_row, info_dl(fresh), fresh.ul_way, fresh.ul_row, info_ul(fresh));
      commit(way);
      infos.push_back(fresh);
      placed.push_back(fresh);
      for (int i = 0; i < 6; i++) send(session_header(fresh, i % 2, 1));
      wait_idle();
      wait_commit_clear(way);
      axi_write(REG_IRQ_STATUS, 32'hf);
      table_read(way, TARGET_DL, fresh.dl_way * 256 + fresh.dl_row, 4, value);
      table_read(way, TARGET_UL, fresh.ul_way * 256 + fresh.ul_row, 2, value);
      for (int i = 0; i < 4; i++) send(session_header(fresh, i % 2, 0));
      wait_idle();
    end

    // commits whose new uplink entry is cleared, in the slices where a key of
    // zero does not hash: the token still goes to the slice of its COMMIT
    for (int slice = 1; slice < 4; slice++) begin
      new_path(placed[slice], endpoint_third);
      stage(slice, placed[slice].dl_way, placed[slice].dl_row, info_dl(placed[slice]), placed[slice].ul_way,
            placed[slice].ul_row, '0);
      commit(slice);
      for (int i = 0; i < 6; i++) send(session_header(placed[slice], i % 2, 1));
      wait_idle();
      wait_commit_clear(slice);
      axi_write(REG_IRQ_STATUS, 32'hf);
      table_read(slice, TARGET_UL, placed[slice].ul_way * 256 + placed[slice].ul_row, 2, value);
    end

    // A commit over a downlink entry with bit 127 clear that names a session
    // and a valid endpoint. Only the old entry's valid bit then makes the end
    // marker leave with win_bytes 0, and its session field is the old one.
    stale.slice = $urandom_range(3, 0);
    stale.session = free_session(stale.slice, -1);
    stale.ue = find_key(stale.slice, 0, stale.dl_way, stale.dl_row);
    stale.remote_teid = $urandom();
    stale.endpoint = endpoint_first;
    stale.qfi = $urandom_range(63, 1);
    table_write(stale.slice, TARGET_DL, stale.dl_way * 256 + stale.dl_row,
                {128'h0, reference::dl_entry(stale.ue, stale.session, 0, stale.qfi, stale.endpoint, stale.remote_teid, 0)}, 4);
    send(session_header(stale, 0, 0));
    wait_idle();
    renewed = stale;
    renewed.session = free_session(stale.slice, -1);
    renewed.local_teid = find_key(stale.slice, 1, renewed.ul_way, renewed.ul_row);
    new_path(renewed, endpoint_second);
    table_write(renewed.slice, TARGET_CTX0, renewed.session, {128'h0, meter_setting(0)}, 4);
    markers = marker_count;
    stage(renewed.slice, renewed.dl_way, renewed.dl_row, info_dl(renewed), renewed.ul_way, renewed.ul_row,
          info_ul(renewed));
    commit(renewed.slice);
    infos.push_back(renewed);
    wait_commit_clear(renewed.slice);
    axi_write(REG_IRQ_STATUS, 32'hf);
    expected = reference::out_meta(0, ST_END_MARKER, 0, renewed.slice, 0, 36, 0, stale.session, 0);
    if (marker_count != markers + 1)
      fail($sformatf("%0d end markers for a commit over a downlink entry that is not valid", marker_count - markers));
    else if (marker_meta[renewed.slice] !== expected)
      fail($sformatf("end marker over a downlink entry that is not valid: %s, expected %s",
                     meta_text(marker_meta[renewed.slice]), meta_text(expected)));
    for (int i = 0; i < 6; i++) send(session_header(renewed, i % 2, 1));
    wait_idle();
  endtask

  //--------------------------------------------------------------------------
  // Configuration under back-pressure, drain and moves during traffic
  //--------------------------------------------------------------------------

  task automatic test_config();
    session_info_t info;
    session_info_t d;
    session_info_t m;
    logic [255:0] value;
    logic [31:0] status;
    logic [1:0] resp;
    bit aborted;
    longint drain_limit;
    longint idle_latency;
    int way;
    int row;
    logic [31:0] key;
    logic [127:0] entry;

    bring_up();
    install_population(4, 1);
    qos_bounds(0, 0, 300);
    qos_bounds(3, 1, 300);
    port_offsets(1, 0, 120);
    port_offsets(2, 1, 120);
    bank_commands(2);
    unaligned_addresses();
    read_among_writes();

    // DR-7: commands complete with the egress stopped and the engine full,
    // within 32 cycles of what an idle engine takes
    table_read(0, TARGET_DL, 0, 4, value);
    idle_latency = last_write_latency;
    ready_mode = 1;
    background_traffic(150, 0);
    wait_cycles(400);
    command_latency_max = 0;
    for (int s = 0; s < 4; s++) begin
      key = find_key(s, 0, way, row);
      entry = reference::dl_entry(key, 1000 + s, 0, 2, 1000, 32'h5555_0000 + s, 1);
      table_write(s, TARGET_DL, way * 256 + row, {128'h0, entry}, 4);
      table_read(s, TARGET_DL, way * 256 + row, 4, value);
      table_write(s, TARGET_QOS1, 50 + s, reference::qos_filter($urandom(), '1, 0, 0, 0, 16'hffff, 0, 16'hffff, 0, 0, 4, 0, 1), 8);
      table_read(s, TARGET_QOS1, 50 + s, 8, value);
      begin
        int index = pick_session(s, -1);
        counter_read_in_traffic(s, infos[index].session);
      end
    end
    write_endpoint(1000, random_endpoint());
    table_read(4, TARGET_ENDPOINT, 1000, 4, value);
    $display("bench: longest command with the egress stopped took %0d cycles, %0d when idle", command_latency_max,
             idle_latency);
    if (command_latency_max > idle_latency + 32)
      fail($sformatf("a command took %0d cycles with the egress stopped, %0d when idle", command_latency_max,
                     idle_latency));

    // an AXI reset with a command outstanding, whose response must never appear
    key = find_key(1, 0, way, row);
    entry = reference::dl_entry(key, 900, 0, 2, 1000, 32'h7777_0000, 1);
    set_wdata(1, {128'h0, entry}, 4);
    fork
      u_axi.write(window_base(1) + WIN_CMD, command_word(TARGET_DL, 1, way * 256 + row), resp, aborted);
      begin
        wait (u_axi.write_state == 2);
        @(posedge clk_axi_out);
        axi_reset(8);
      end
    join
    access_unchecked = 1;
    table_read(1, TARGET_DL, way * 256 + row, 4, value);
    access_unchecked = 0;
    if (!aborted && resp == OKAY && value[127:0] !== entry) fail("acknowledged command lost across an AXI reset");
    if (value[127:0] === entry) dl_table[1][way][row] = entry;
    else if (value[127:0] !== dl_table[1][way][row]) fail("table entry partly written across an AXI reset");
    axi_read(REG_STATUS, status);
    fork
      u_axi.read(window_base(2) + WIN_RDATA, status, resp, aborted);
      begin
        wait (u_axi.read_state == 2);
        axi_reset(8);
      end
    join
    axi_read(window_base(3) + WIN_CAP, status);
    table_read(3, TARGET_QOS1, 53, 8, value);
    table_read(2, TARGET_QOS1, 52, 8, value);
    ready_mode = 0;
    wait_idle();

    // drain: drain_busy covers every header admitted before the write
    d = infos[pick_session(2, -1)];
    ready_mode = 1;
    for (int i = 0; i < 20; i++) send(session_header(d, 0, 0));
    background_traffic(10, 0);
    wait_cycles(150);
    axi_write(REG_DRAIN, 32'h1);
    axi_read(REG_STATUS, status);
    if (!status[8]) fail("drain_busy not set with admitted headers stopped at the egress");
    ready_mode = 0;
    drain_limit = cycle + 5000;
    do begin
      axi_read(REG_STATUS, status);
      if (cycle > drain_limit) begin
        fail("drain_busy never cleared");
        break;
      end
    end while (status[8]);
    foreach (pending[h]) begin
      if (pending[h].order < drain_order) fail($sformatf("drain_busy cleared before input %0d left", pending[h].order));
    end
    wait_idle();

    // delete a session, drain, and give its endpoint to a new peer
    ready_mode = 2;
    ready_percent = 50;
    for (int i = 0; i < 30; i++) send(session_header(d, 0, 0));
    wait_inputs(20);
    table_write(2, TARGET_DL, d.dl_way * 256 + d.dl_row, {128'h0, reference::dl_entry(d.ue, d.session, 0, 0, 0, 0, 0)}, 4);
    axi_write(REG_DRAIN, 32'h1);
    drain_limit = cycle + 5000;
    do begin
      axi_read(REG_STATUS, status);
      if (cycle > drain_limit) begin
        fail("drain_busy never cleared");
        break;
      end
    end while (status[8]);
    foreach (pending[h]) begin
      if (pending[h].order < drain_order) fail($sformatf("drain_busy cleared before input %0d left", pending[h].order));
    end
    write_endpoint(d.endpoint, random_endpoint());
    install_session(2, 0, 1, 0, info);
    table_write(2, TARGET_DL, info.dl_way * 256 + info.dl_row,
                {128'h0, reference::dl_entry(info.ue, info.session, 0, info.qfi, d.endpoint, info.remote_teid, 1)}, 4);
    info.endpoint = d.endpoint;
    for (int i = 0; i < 20; i++) send(session_header(info, 0, 0));
    for (int i = 0; i < 5; i++) send(session_header(d, 0, 0));
    wait_idle();
    axi_write(REG_DRAIN, 32'h1);
    wait_cycles(100);
    axi_read(REG_STATUS, status);
    if (status[8]) fail("drain_busy still set with nothing in flight");

    // DR-1: move entries between ways while their session has traffic
    m = infos[pick_session(3, -1)];
    ready_mode = 2;
    ready_percent = 90;
    for (int i = 0; i < 900; i++) begin
      int pick = $urandom_range(9, 0);
      if (pick < 5) send(session_header(m, 0, $urandom_range(1, 0)));
      else if (pick < 7) send(session_header(m, 1, $urandom_range(1, 0)));
      else send(traffic_header($urandom_range(3, 0), -1, $urandom_range(1, 0), 5));
    end
    for (int move = 0; move < 8; move++) begin
      int from_way;
      int from_row;
      int to_way = -1;
      int to_row;
      bit uplink = move % 2;
      from_way = uplink ? m.ul_way : m.dl_way;
      from_row = uplink ? m.ul_row : m.dl_row;
      for (int step = 1; step < 4 && to_way < 0; step++) begin
        int candidate = (from_way + step) % 4;
        int r = uplink ? reference::ul_row(candidate, m.local_teid) : reference::dl_row(candidate, m.ue);
        if (uplink ? ul_row_free(3, candidate, r) : dl_row_free(3, candidate, r)) begin
          to_way = candidate;
          to_row = r;
        end
      end
      if (to_way < 0) continue;
      if (uplink) begin
        table_write(3, TARGET_UL, to_way * 256 + to_row, {192'h0, info_ul(m)}, 2);
        wait_cycles($urandom_range(40, 0));
        table_write(3, TARGET_UL, from_way * 256 + from_row, '0, 2);
        m.ul_way = to_way;
        m.ul_row = to_row;
      end else begin
        table_write(3, TARGET_DL, to_way * 256 + to_row, {128'h0, info_dl(m)}, 4);
        wait_cycles($urandom_range(40, 0));
        table_write(3, TARGET_DL, from_way * 256 + from_row, '0, 4);
        m.dl_way = to_way;
        m.dl_row = to_row;
      end
      wait_cycles($urandom_range(100, 20));
    end
    wait_idle();
    ready_mode = 0;
    check_context(3, m.session);
  endtask

  //--------------------------------------------------------------------------
  // Resets
  //--------------------------------------------------------------------------

  task automatic check_axi_registers_kept(logic [3:0] enable);
    logic [31:0] value;
    for (int k = 0; k < 8; k++) axi_read(window_base(k % 2 == 0 ? 0 : 4) + WIN_WDATA + 16'(4 * k), value);
    axi_read(window_base(2) + WIN_STATUS, value);
    axi_read(REG_IRQ_ENABLE, value);
    axi_read(REG_IRQ_STATUS, value);
    axi_read(stage_address(1, STAGE_DL_POS), value);
    axi_read(stage_address(1, STAGE_DL_ENTRY + 8), value);
    axi_read(stage_address(3, STAGE_UL_ENTRY), value);
  endtask

  task automatic set_axi_registers();
    axi_write(REG_IRQ_ENABLE, 32'h5);
    axi_write(stage_address(1, STAGE_DL_POS), 32'h0000_2a02);
    axi_write(stage_address(1, STAGE_DL_ENTRY + 8), 32'hcafe_f00d);
    axi_write(stage_address(3, STAGE_UL_ENTRY), 32'h0bad_cafe);
  endtask

  // a header and a register read offered in the first cycle after a reset ends
  task automatic first_access_after_reset();
    logic [31:0] value;
    send(traffic_header($urandom_range(3, 0), -1, 0));
    axi_read(REG_STATUS, value);
    if (!value[0]) fail("STATUS ready low at the first accepted access after a reset");
  endtask

  task automatic test_reset();
    session_info_t info;
    logic [31:0] value;
    logic [1:0] resp;
    bit aborted;

    // Power-up with both resets at the core reset's minimum length. clk_axi
    // does not run during it, so the AXI reset must be stretched inside.
    bring_up(16);
    install_population(3, 1);
    set_axi_registers();

    // core reset alone in mid-traffic, with a commit token waiting
    ready_mode = 2;
    ready_percent = 60;
    background_traffic(400, 2);
    wait (input_count > 120);
    info = infos[pick_session(2, -1)];
    stage(2, info.dl_way, info.dl_row, info_dl(info), info.ul_way, info.ul_row, info_ul(info));
    ready_mode = 1;
    commit(2);
    wait_cycles($urandom_range(30, 0));
    core_reset(16);
    first_access_after_reset();
    check_axi_registers_kept(4'h5);
    axi_read(REG_STATUS, value);
    if (value[9] != 0) fail("epoch not cleared by the core reset");
    ready_mode = 2;
    wait_idle();
    check_tables_clear();
    reset_population();
    install_population(3, 1);

    // AXI reset alone in mid-traffic, with traffic and tables going on
    background_traffic(500, 1);
    wait_inputs(40);
    axi_reset(8);
    first_access_after_reset();
    check_axi_registers_kept(4'h0);
    table_read(infos[0].slice, TARGET_DL, infos[0].dl_way * 256 + infos[0].dl_row, 4, value);
    table_read(4, TARGET_ENDPOINT, infos[1].endpoint, 4, value);
    wait_idle();

    // a read offered during the AXI reset is taken only after it
    set_axi_registers();
    background_traffic(200, 1);
    fork
      axi_reset(8);
      begin
        repeat (5) @(posedge clk_axi_out);
        @(negedge clk);
        axi_read_expect(REG_ID, ID_VALUE);
      end
    join
    wait_idle();

    // both resets together, at their minimum lengths
    set_axi_registers();
    background_traffic(300, 1);
    wait_inputs(40);
    fork
      core_reset(16);
      axi_reset(8);
    join
    epoch_known = 0;
    first_access_after_reset();
    check_axi_registers_kept(4'h0);
    wait_idle();
    reset_population();
    install_population(2, 1);

    // DR-6: an AXI reset wholly inside a core reset, while clk_axi is stopped
    set_axi_registers();
    background_traffic(200, 1);
    wait_inputs(20);
    fork
      core_reset(24);
      begin
        wait_cycles(6);
        @(negedge clk);
        axi_aresetn = 0;
        wait_cycles(6);
        axi_aresetn = 1;
        irq_enable = 0;
        irq_status = 0;
        for (int s = 0; s < 4; s++) for (int k = 0; k < 8; k++) staging[s][k] = '0;
      end
    join
    epoch_known = 0;
    first_access_after_reset();
    check_axi_registers_kept(4'h0);
    wait_idle();

    // an AXI reset that outlasts a core reset by less than its length
    set_axi_registers();
    fork
      core_reset(16);
      begin
        wait_cycles(4);
        @(negedge clk);
        axi_aresetn = 0;
        wait_cycles(14);
        repeat (3) @(posedge clk_axi_out);
        @(negedge clk);
        axi_aresetn = 1;
        irq_enable = 0;
        irq_status = 0;
        for (int s = 0; s < 4; s++) for (int k = 0; k < 8; k++) staging[s][k] = '0;
      end
    join
    epoch_known = 0;
    first_access_after_reset();
    check_axi_registers_kept(4'h0);
    wait_idle();
    reset_population();
    install_population(2, 1);

    // core reset with the output stopped and every tag taken
    ready_mode = 1;
    background_traffic(120, 0);
    wait_cycles(200);
    core_reset(16);
    ready_mode = 0;
    first_access_after_reset();
    wait_idle();
    reset_population();
    install_population(2, 1);
    background_traffic(300, 1);
    wait_idle();

    // core reset between two edges, behind a header and behind an address
    reset_behind_header();
    reset_population();
    reset_behind_address(0);
    reset_behind_address(1);
  endtask

  // rst_n falls just after the edge that took the first of two headers. The
  // second, offered from then on, must not be taken before the sweep is done,
  // and must then leave once.
  task automatic reset_behind_header();
    longint start;
    longint fall_cycle;
    longint taken_cycle = -1;
    wait_idle();
    start = cycle;
    send(traffic_header(0, -1, 0));
    send(traffic_header(1, -1, 0));
    do @(posedge clk); while (!(in_fire && source_queue.size() == 1) && cycle - start < 2000);
    if (!in_fire) begin
      fail("the header before the core reset was never taken");
      return;
    end
    #(period_ns * 0.1);
    rst_n = 0;
    fall_cycle = cycle;
    @(posedge strobe);
    if (!offering) fail("no header offered as rst_n fell");
    counted_handle = hdr_in_meta[63:56];
    counted_outputs = 0;
    repeat (16) begin
      @(negedge clk);
      if (!offering && taken_cycle < 0) taken_cycle = cycle;
    end
    rst_n = 1;
    while (offering && cycle - fall_cycle < 2000) @(negedge clk);
    if (taken_cycle < 0) taken_cycle = cycle;
    $display("bench: the header offered as rst_n fell was taken %0d cycles after the core reset",
             taken_cycle - fall_cycle - 16);
    wait_idle();
    if (counted_outputs != 1)
      fail($sformatf("the header offered as rst_n fell left hdr_out %0d times, not once", counted_outputs));
    counted_handle = -1;
  endtask

  // rst_n falls just after the clk_axi edge at which the idle slave raised its
  // readies for an address. The readies must be low at every clk_axi edge
  // until the sweep is done, and the transaction must then complete.
  task automatic reset_behind_address(bit read);
    logic [31:0] value;
    bit seen = 0;
    string kind = "write";
    longint start;
    longint release_cycle;
    longint accepted;
    if (read) kind = "read";
    check_ready_status();
    @(posedge clk_axi_out);
    start = cycle;
    release_cycle = cycle;
    fork
      if (read) axi_read(REG_IRQ_ENABLE, value);
      else axi_write(REG_IRQ_ENABLE, 32'h6);
      begin
        while (!seen && cycle - start < 200) begin
          @(posedge strobe);
          if (read) seen = s_axi_arvalid && s_axi_arready === 1'b1;
          else seen = s_axi_awvalid && s_axi_wvalid && (s_axi_awready === 1'b1 || s_axi_wready === 1'b1);
        end
        // the readies must be seen with a strobe left before the next clk_axi edge
        if (!seen || clk_axi_out !== 1'b1)
          fail($sformatf("%s readies not raised in the first half of a clk_axi cycle", kind));
        #(period_ns * 0.1);
        rst_n = 0;
        wait_cycles(16);
        rst_n = 1;
        release_cycle = cycle;
        while (cycle - release_cycle <= SWEEP_CYCLES) begin
          @(posedge strobe);
          if (clk_axi_out === 1'b0 && (s_axi_awready === 1'b1 || s_axi_wready === 1'b1 || s_axi_arready === 1'b1))
            fail($sformatf("awready %b wready %b arready %b %0d cycles after the core reset, before the sweep is done",
                           s_axi_awready, s_axi_wready, s_axi_arready, cycle - release_cycle));
        end
      end
    join
    accepted = read ? u_axi.read_accept : u_axi.write_accept;
    $display("bench: the %s offered as rst_n fell was taken %0d cycles after the core reset", kind,
             accepted - release_cycle);
    if (accepted - release_cycle <= SWEEP_CYCLES)
      fail($sformatf("the %s offered as rst_n fell was taken %0d cycles after the core reset, before the sweep was done",
                     kind, accepted - release_cycle));
    if (read) begin
      if (last_resp != OKAY || value !== 32'h6) fail($sformatf("IRQ_ENABLE read after the core reset gave %08h", value));
      axi_write(REG_IRQ_ENABLE, 32'h0);
    end else begin
      axi_read_expect(REG_IRQ_ENABLE, 32'h6);
    end
  endtask

  //--------------------------------------------------------------------------
  // A reset in each cycle of a transfer between the clocks
  //--------------------------------------------------------------------------

  task automatic test_crossing();
    session_info_t q;
    logic [255:0] value;
    logic [31:0] word;
    logic [1:0] resp;
    bit aborted;
    int way;
    int row;
    logic [31:0] key;
    logic [127:0] entry;
    longint span;
    longint reset_at;
    logic [127:0] versions [2];

    bring_up();
    key = find_key(1, 0, way, row);

    // length of one command, in clk cycles
    entry = reference::dl_entry(key, 10, 0, 1, 3, 32'h1000, 1);
    table_write(1, TARGET_DL, way * 256 + row, {128'h0, entry}, 4);
    span = last_write_latency + 12;
    $display("bench: one command takes %0d cycles", last_write_latency);

    // AXI reset in each cycle of a command write
    for (int k = 0; k <= span; k++) begin
      int errors_before = u_axi.errors;
      entry = reference::dl_entry(key, k, 0, 1, 3, 32'h2000 + k, 1);
      set_wdata(1, {128'h0, entry}, 4);
      fork
        u_axi.write(window_base(1) + WIN_CMD, command_word(TARGET_DL, 1, way * 256 + row), resp, aborted);
        begin
          wait (u_axi.write_state != 0);
          wait_cycles(k);
          axi_reset(8);
        end
      join
      access_unchecked = 1;
      table_read(1, TARGET_DL, way * 256 + row, 4, value);
      access_unchecked = 0;
      if (!aborted && resp == OKAY) begin
        if (value[127:0] !== entry) fail($sformatf("command acknowledged before the AXI reset at %0d was lost", k));
        dl_table[1][way][row] = entry;
      end else if (value[127:0] === entry) begin
        dl_table[1][way][row] = entry;
      end else if (value[127:0] !== dl_table[1][way][row]) begin
        fail($sformatf("AXI reset %0d cycles into a command left entry %032h", k, value[127:0]));
        dl_table[1][way][row] = value[127:0];
      end
      if (u_axi.errors != errors_before) $display("bench: the AXI reset came %0d cycles into the command write", k);
    end

    // AXI reset in each cycle of a read
    table_read(1, TARGET_DL, way * 256 + row, 4, value);
    for (int k = 0; k <= span; k++) begin
      int errors_before = u_axi.errors;
      fork
        u_axi.read(window_base(1) + WIN_RDATA + 4, word, resp, aborted);
        begin
          wait (u_axi.read_state != 0);
          wait_cycles(k);
          axi_reset(8);
        end
      join
      if (!aborted && (resp != OKAY || word !== rdata_shadow[1][1]))
        fail($sformatf("read before the AXI reset at %0d gave %08h", k, word));
      axi_read(window_base(1) + WIN_RDATA, word);
      axi_read(window_base(0) + WIN_CAP, word);
      if (u_axi.errors != errors_before) $display("bench: the AXI reset came %0d cycles into the read", k);
    end

    // R-4: AXI reset in each cycle of a COMMIT
    install_session(2, 0, 0, 0, q);
    versions[0] = info_dl(q);
    for (int k = 0; k <= span; k++) begin
      session_info_t next = q;
      logic [31:0] status;
      new_path(next, q.endpoint);
      stage(2, next.dl_way, next.dl_row, info_dl(next), next.ul_way, next.ul_row, info_ul(next));
      commits[2].active = 1;
      commits[2].marker_seen = 0;
      commits[2].dl_way = next.dl_way;
      commits[2].dl_row = next.dl_row;
      commits[2].ul_way = next.ul_way;
      commits[2].ul_row = next.ul_row;
      commits[2].new_dl = info_dl(next);
      commits[2].new_ul = info_ul(next);
      commits[2].old_dl = dl_table[2][next.dl_way][next.dl_row];
      commits[2].old_ul = ul_table[2][next.ul_way][next.ul_row];
      commits[2].open_order = input_count;
      commits[2].max_old_order = -1;
      commits[2].min_new_order = 64'h7fff_ffff_ffff_ffff;
      busy_state[2] = 2;
      fork
        u_axi.write(stage_address(2, STAGE_COMMIT), 32'h1, resp, aborted);
        begin
          wait (u_axi.write_state != 0);
          wait_cycles(k);
          axi_reset(8);
        end
      join
      wait_cycles(300);
      if (!aborted && resp == OKAY && !commits[2].marker_seen) fail($sformatf("acknowledged COMMIT at %0d sent no end marker", k));
      if (commits[2].marker_seen) begin
        wait_commit_clear(2);
        q = next;
      end else begin
        commits[2].active = 0;
        busy_state[2] = 0;
        axi_read(REG_STATUS, status);
        if (status[6]) fail($sformatf("commit_busy set with no end marker after an AXI reset at %0d", k));
      end
      table_read(2, TARGET_DL, q.dl_way * 256 + q.dl_row, 4, value);
      table_read(2, TARGET_UL, q.ul_way * 256 + q.ul_row, 2, value);
      send(session_header(q, 0, 0));
      send(session_header(q, 1, 0));
      wait_idle();
    end

    // core reset in each cycle of a command write
    for (int k = 0; k <= span; k += 1) begin
      longint response_cycle;
      key = find_key(1, 0, way, row);
      entry = reference::dl_entry(key, k, 0, 1, 3, 32'h3000 + k, 1);
      set_wdata(1, {128'h0, entry}, 4);
      fork
        begin
          u_axi.write(window_base(1) + WIN_CMD, command_word(TARGET_DL, 1, way * 256 + row), resp, aborted);
          response_cycle = u_axi.write_offered;
        end
        begin
          wait (u_axi.write_state != 0);
          wait_cycles(k);
          reset_at = cycle;
          core_reset(16);
        end
      join
      // A command offered as the reset fell is taken after the sweep, and
      // writes the WDATA that the reset cleared.
      if (u_axi.write_accept > reset_at + 16 + SWEEP_CYCLES) begin
        if (resp != OKAY) fail($sformatf("command taken after a core reset at %0d answered %0d", k, resp));
      end else if (u_axi.write_accept <= reset_at + 1 && response_cycle > reset_at + CLK_AXI_GRACE_CYCLES &&
                   resp != SLVERR) begin
        fail($sformatf("command cut by a core reset at %0d answered %0d, not SLVERR", k, resp));
      end
      table_read(1, TARGET_DL, way * 256 + row, 4, value);
      if (value[127:0] != 0) fail($sformatf("entry written across a core reset at %0d survived the sweep", k));
    end

    // core reset in each cycle of a read
    for (int k = 0; k <= span; k++) begin
      longint response_cycle;
      fork
        begin
          u_axi.read(window_base(3) + WIN_CAP, word, resp, aborted);
          response_cycle = u_axi.read_offered;
        end
        begin
          wait (u_axi.read_state != 0);
          wait_cycles(k);
          reset_at = cycle;
          core_reset(16);
        end
      join
      if (u_axi.read_accept <= reset_at + 1 && response_cycle > reset_at + CLK_AXI_GRACE_CYCLES && resp != SLVERR)
        fail($sformatf("read cut by a core reset at %0d answered %0d, not SLVERR", k, resp));
      if (resp == OKAY && word[7:4] != 1) fail($sformatf("window CAP read across a core reset gave %08h", word));
    end
    reset_population();
    install_population(2, 1);
    background_traffic(200, 1);
    wait_idle();
  endtask

  //--------------------------------------------------------------------------
  // Golden vectors
  //--------------------------------------------------------------------------

  task automatic test_vectors();
    int lines = 0;
    for (int i = 0; i < VECTOR_LINES; i++) begin
      vector_config[i] = {16'hffff, 48'h0};
      vector_input[i] = '0;
      vector_input[i][1151] = 1'b1;
      vector_output[i] = '0;
      vector_output[i][1151] = 1'b1;
    end
    $readmemh("tests/cases/vectors_cfg.hex", vector_config);
    $readmemh("tests/cases/vectors_in.hex", vector_input);
    $readmemh("tests/cases/vectors_out.hex", vector_output);
    bring_up();
    for (int i = 0; i < VECTOR_LINES; i++) begin
      if (vector_output[i][1151]) break;
      if (vector_output[i][1027:1025] == 3'(ST_END_MARKER) && vector_output[i][1087:1080] == 0)
        vector_markers.push_back(i);
      else
        vector_expected[vector_output[i][1087:1080]] = i;
    end

    vector_mode = 1;
    for (int i = 0; i < VECTOR_LINES; i++) begin
      source_item_t item;
      if (vector_input[i][1151]) break;
      item.kind = ITEM_RAW;
      item.data = vector_input[i][1023:0];
      item.meta = vector_input[i][1087:1024];
      item.gap = vector_input[i][1103:1088];
      item.fixed_handle = 1;
      send(item);
      lines++;
    end
    for (int i = 0; i < VECTOR_LINES; i++) begin
      logic [15:0] op = vector_config[i][63:48];
      logic [15:0] address = vector_config[i][47:32];
      logic [31:0] data = vector_config[i][31:0];
      if (op == 16'hffff) break;
      case (op)
        16'h0001: write_check(address, data, OKAY);
        16'h0002: begin
          logic [31:0] value;
          axi_read(address, value);
          if (value !== data) fail($sformatf("vector read of 0x%04h gave %08h, expected %08h", address, value, data));
        end
        16'h0003: write_check(address, data, SLVERR);
        16'h0004: wait_cycles(data);
        default: fail($sformatf("vector configuration line %0d has op %04h", i, op));
      endcase
    end

    wait_idle(100000);
    vector_mode = 0;
    if (vector_expected.size() > 0 || vector_markers.size() > 0)
      fail($sformatf("%0d expected outputs never came", vector_expected.size() + vector_markers.size()));
    $display("bench: %0d vector inputs, %0d outputs checked against the vectors", lines, vector_checked);
  endtask

  //--------------------------------------------------------------------------
  // Counterexamples of the protocol models
  //--------------------------------------------------------------------------

  // the commit of one session's new path, with the egress held
  task automatic switch_to(ref session_info_t info, input int endpoint);
    new_path(info, endpoint);
    stage(info.slice, info.dl_way, info.dl_row, info_dl(info), info.ul_way, info.ul_row, info_ul(info));
    commit(info.slice);
  endtask

  task automatic release_and_clear(int slice);
    ready_mode = 0;
    wait_idle();
    wait_commit_clear(slice);
    axi_read_expect(REG_IRQ_STATUS, 32'h1 << slice);
    axi_write(REG_IRQ_STATUS, 32'hf);
  endtask

  // a stream of one session's downlink headers, two cycles apart
  task automatic peak_stream(session_info_t info, int count, int length);
    for (int i = 0; i < count; i++) send(fixed_header(info, 0, length, 1));
  endtask

  task automatic test_counterexamples();
    session_info_t s;
    session_info_t t;
    session_info_t b;
    session_info_t others [$];
    logic [31:0] status;
    logic [1:0] resp;
    bit aborted;
    int endpoint_zero;
    int endpoint_one;
    logic [127:0] full = reference::meter_word(reference::bucket_size(14), reference::bucket_size(14), 0, 0, 0, 14, 14);
    logic [127:0] empty = reference::meter_word(0, 0, 0, 0, 0, 14, 14);

    bring_up();
    install_session(0, 0, 2, 0, s);
    install_session(0, 1, 2, 0, t);
    for (int i = 0; i < 4; i++) begin
      session_info_t other;
      install_session(i, i % 2, 0, 0, other);
      others.push_back(other);
    end
    table_write(0, TARGET_CTX0, s.session, {128'h0, full}, 4);
    table_write(0, TARGET_CTX0, t.session, {128'h0, full}, 4);
    endpoint_zero = s.endpoint;
    endpoint_one = free_endpoint();
    write_endpoint(endpoint_one, random_endpoint());
    axi_write(REG_IRQ_ENABLE, 32'h1);

    // PS-5 and PS-7 are held in every run, by the driver's endpoint rule and
    // the end marker check

    // PS-1: an AXI reset leaves commit_busy and the waiting token alone
    ready_mode = 1;
    send(session_header(s, 0, 0));
    wait_cycles(50);
    switch_to(s, endpoint_one);
    axi_reset(8);
    axi_read(REG_STATUS, status);
    if (!status[4]) fail("PS-1: commit_busy cleared by the AXI reset");
    commit(0, SLVERR);
    axi_write(REG_IRQ_ENABLE, 32'h1);
    release_and_clear(0);

    // PS-2: commit_busy holds after the token has passed the lookup
    ready_mode = 1;
    switch_to(s, endpoint_zero);
    send(session_header(s, 0, 0));
    send(session_header(t, 0, 0));
    for (int i = 0; i < 4; i++) begin
      wait_cycles(100);
      axi_read(REG_STATUS, status);
      if (!status[4]) fail("PS-2: commit_busy cleared before the end marker left");
    end
    check_irq(0);
    release_and_clear(0);
    check_irq(0);

    // PS-3: packets of S presented in every cycle around the token's beats.
    // The stream starts a set number of cycles after the COMMIT write does,
    // so that the token enters the ingress at a different place in each round.
    for (int delay = 0; delay < 16; delay++) begin
      ready_mode = delay % 3 == 0 ? 0 : 2;
      ready_percent = 70;
      new_path(s, delay % 2 == 0 ? endpoint_one : endpoint_zero);
      stage(0, s.dl_way, s.dl_row, info_dl(s), s.ul_way, s.ul_row, info_ul(s));
      fork
        commit(0);
        begin
          wait_cycles(delay);
          for (int i = 0; i < 24; i++) send(session_header(s, i % 5 == 4 ? 1 : 0, 0));
        end
      join
      release_and_clear(0);
    end

    // PS-4: a packet queued before the commit leaves on the old path first
    ready_mode = 1;
    send(session_header(s, 0, 0));
    send(session_header(s, 0, 0));
    wait_cycles(60);
    switch_to(s, endpoint_one);
    wait_cycles(100);
    release_and_clear(0);

    // PS-6: an AXI reset while the token waits for a tag
    ready_mode = 1;
    send(session_header(s, 0, 0));
    send(session_header(s, 0, 0));
    send(session_header(t, 0, 0));
    for (int i = 0; i < 90; i++) send(session_header(others[i % 4], i % 2, 0));
    wait_cycles(300);
    if (in_ready_sample) fail("PS-6: hdr_in_ready high with every tag held");
    switch_to(s, endpoint_zero);
    axi_reset(8);
    axi_read(REG_STATUS, status);
    if (!status[4]) fail("PS-6: commit_busy cleared by the AXI reset");
    wait_cycles(100);
    release_and_clear(0);

    // CP-1 and CP-3: a word 0 write, then the headers of S, and of T in the
    // other pipe, two cycles apart
    for (int round = 0; round < 12; round++) begin
      session_info_t subject = round < 6 ? s : t;
      table_write(0, TARGET_CTX0, subject.session, {128'h0, empty}, 4);
      wait_idle();
      fork
        table_write(0, TARGET_CTX0, subject.session, {128'h0, full}, 4);
        begin
          wait_cycles((round % 6) * 3);
          peak_stream(subject, 30, 200);
        end
      join
      wait_idle();
      check_context(0, subject.session);
    end

    // CP-3 with a rated word 0 write whose last-update time lies far back, so
    // that the headers right behind it refill from that time
    for (int round = 0; round < 8; round++) begin
      session_info_t subject = round % 2 == 0 ? s : t;
      logic [255:0] value;
      longint span = $urandom_range(3000, 200);
      send(fixed_header(subject, 0, 200, 0));
      wait_idle();
      table_read(0, TARGET_CTX0, subject.session, 4, value);
      anchor_before_last(subject, span);
      fork
        table_write(0, TARGET_CTX0, subject.session,
                    {128'h0, reference::meter_word(0, 0, value[87:56] - 32'(span), 16 * 50, 16 * 80, 9, 10)}, 4);
        begin
          wait_cycles(round * 2);
          peak_stream(subject, 24, 200);
        end
      join
      wait_idle();
      check_context(0, subject.session);
    end

    // CP-1 and CP-3 with the command among the headers. The stream starts
    // first and the command follows one cycle later in each round, with its
    // WDATA already written, so that it lands in every slot of the pipe's issue
    // pattern in both pipes.
    for (int round = 0; round < 32; round++) begin
      session_info_t subject = round < 16 ? s : t;
      logic [255:0] value;
      logic [127:0] word;
      longint span = $urandom_range(3000, 200);
      send(fixed_header(subject, 0, 200, 0));
      wait_idle();
      table_read(0, TARGET_CTX0, subject.session, 4, value);
      word = reference::meter_word(64 * 1000, 64 * 2000, value[87:56] - 32'(span), 16 * 50, 16 * 80, 9, 10);
      set_wdata(0, {128'h0, word}, 4);
      anchor_before_last(subject, span);
      fork
        peak_stream(subject, 24, 200);
        begin
          wait_cycles(round % 16);
          table_write(0, TARGET_CTX0, subject.session, {128'h0, word}, 4);
        end
      join
      wait_idle();
      check_context(0, subject.session);
    end

    // CP-2: one session at the pipe's peak with a bucket of one header
    table_write(0, TARGET_CTX0, t.session,
                {128'h0, reference::meter_word(64 * 200, 64 * 200, 0, 16 * 64, 16 * 64, 0, 0)}, 4);
    peak_stream(t, 120, 200);
    wait_idle();
    check_context(0, t.session);

    // CP-4: writes to sessions of the same pipe among S's headers
    for (int bit_index = 1; bit_index < 10; bit_index++) begin
      b = s;
      b.session = s.session ^ (1 << bit_index);
      session_used[0][b.session] = 1;
      fork
        begin
          for (int i = 0; i < 20; i++) send(fixed_header(s, 0, 300, $urandom_range(3, 0)));
        end
        begin
          wait_cycles($urandom_range(20, 0));
          table_write(0, TARGET_CTX0, b.session, {128'h0, reference::meter_word(bit_index * 64, 0, 0, 0, 0, 3, 3)}, 4);
          table_write(0, TARGET_CTX1, b.session, {bit_index * 64'h1234, 64'h0005_0000_0000_0007}, 4);
        end
      join
      wait_idle();
      check_context(0, b.session);
    end
    check_context(0, s.session);

    // CP-4 with a full stream of S or T, which a waiting write interrupts, and
    // with their headers four cycles apart, so that the write lands between two
    for (int round = 0; round < 8; round++) begin
      session_info_t subject = round % 2 == 0 ? s : t;
      b = subject;
      b.session = subject.session ^ (2 << (round / 2));
      session_used[0][b.session] = 1;
      table_write(0, TARGET_CTX0, subject.session, {128'h0, full}, 4);
      fork
        // both phases of the stream against clk_axi, on which commands arrive
        begin
          @(posedge clk_axi_out);
          wait_cycles(1 + round / 2 % 2);
          for (int i = 0; i < (round < 4 ? 240 : 120); i++) send(fixed_header(subject, 0, 300, round < 4 ? 0 : 3));
        end
        for (int k = 0; k < 3; k++) begin
          wait_cycles($urandom_range(20, 0));
          if (k == 1) table_write(0, TARGET_CTX1, b.session, {round * 64'h10001, 64'h0003_0000_0000_0002}, 4);
          else table_write(0, TARGET_CTX0, b.session, {128'h0, reference::meter_word(64 * (round + k), 0, 0, 0, 0, 2, 2)}, 4);
        end
      join
      wait_idle();
      check_context(0, b.session);
      check_context(0, subject.session);
    end

    // CP-5: counter reads close behind S's headers
    for (int offset = 0; offset < 8; offset++) begin
      fork
        peak_stream(s, 10, 100);
        begin
          wait_cycles(offset * 2);
          counter_read_in_traffic(0, s.session);
        end
      join
      wait_idle();
    end

    // CP-6: a word 0 write after S's headers keeps their counts
    for (int offset = 0; offset < 6; offset++) begin
      table_write(0, TARGET_CTX0, s.session, {128'h0, full}, 4);
      wait_idle();
      fork
        peak_stream(s, 30, 200);
        begin
          wait_cycles(offset * 4);
          table_write(0, TARGET_CTX0, s.session, {128'h0, empty}, 4);
        end
      join
      wait_idle();
      check_context(0, s.session);
    end
    foreach (others[i]) check_context(others[i].slice, others[i].session);
  endtask

  //--------------------------------------------------------------------------
  // A metered session idle for longer than the time base's range
  //--------------------------------------------------------------------------

  // a slice's time base set to a count of time units, by the idle run's responder
  task automatic set_time_base(int slice, logic [31:0] units);
    longint start = cycle;
    @(negedge clk);
    time_base_slice = slice;
    time_base_value = {units, 4'h0};
    time_base_done = 0;
    time_base_request = 1;
    while (!time_base_done && cycle - start < 8) @(negedge clk);
    time_base_request = 0;
    if (!time_base_done) fail("no responder set the time base, which only the idle target compiles");
  endtask

  // word 0 after a refresh write: last 2^31 units on, with those units' refill
  function automatic logic [127:0] aged_word(logic [127:0] word);
    longint committed_size = reference::bucket_size(word[123:120]);
    longint peak_size = reference::bucket_size(word[127:124]);
    longint committed = longint'(word[27:0]) + (longint'(word[103:88]) << 27);
    longint peak = longint'(word[55:28]) + (longint'(word[119:104]) << 27);
    logic [127:0] aged = word;
    aged[87:56] = word[87:56] + 32'h8000_0000;
    if (word[123:120] != 4'd15) begin
      aged[27:0] = 28'(committed < committed_size ? committed : committed_size);
      aged[55:28] = 28'(peak < peak_size ? peak : peak_size);
    end
    return aged;
  endfunction

  // The committed bucket holds 128 bytes and the peak bucket has the largest
  // size, with 128 bytes in it, both at rate 1. A burst empties them, and
  // they refill by a few tokens during the run. The slice's time base then moves 2^31
  // units and 2^25 more past the burst and rests there for one background
  // refresh pass. The refresh must write word 0 once, with last moved on by
  // exactly 2^31 units, the committed bucket full and 2^27 tokens added to
  // the peak bucket. The time base then moves on to 2^32 + 1,000 units past
  // the burst, where the next header must find both buckets full.
  task automatic test_idle();
    session_info_t info;
    logic [255:0] value;
    logic [127:0] burst_word;
    logic [127:0] expected;
    logic [31:0] burst;
    longint size = reference::bucket_size(0);
    longint forwarded;
    longint green;
    longint red;
    int refresh_cycles;
    int writes;

    bring_up();
    refresh_cycles = session_pipes == 1 ? 68700 : 34400;
    install_session(0, 0, 0, 0, info);
    table_write(0, TARGET_CTX0, info.session, {128'h0, reference::meter_word(size, size, 0, 1, 1, 0, 15)}, 4);

    // three 40-byte headers take 7,680 of the 8,192 tokens, and the fourth is red
    red = status_count[ST_RED];
    for (int i = 0; i < 4; i++) send(fixed_header(info, 0, 40, 0));
    wait_idle();
    if (status_count[ST_RED] != red + 1) fail("the burst did not end with a red header");
    table_read(0, TARGET_CTX0, info.session, 4, value);
    burst_word = value[127:0];
    burst = burst_word[87:56];
    $display("bench: buckets emptied at time unit %0d, tokens %0d and %0d", burst, burst_word[27:0], burst_word[55:28]);

    // one refresh pass past half the range
    writes = refresh_write_count[info.session];
    set_time_base(0, burst + 32'h8200_0000);
    if (!time_base_done) return;
    wait_cycles(refresh_cycles);
    table_read(0, TARGET_CTX0, info.session, 4, value);
    expected = aged_word(burst_word);
    $display("bench: %0d refresh writes of the session in the pass, the last at time unit %0d, word 0 %032h",
             refresh_write_count[info.session] - writes, refresh_write_time[info.session], value[127:0]);
    if (refresh_write_count[info.session] != writes + 1)
      fail($sformatf("the refresh pass wrote the session %0d times, not once", refresh_write_count[info.session] - writes));
    else if (value[127:0] !== expected)
      fail($sformatf("after the refresh pass the meter holds time %0d and tokens %0d and %0d, not time %0d and tokens %0d and %0d",
                     value[87:56], value[27:0], value[55:28], expected[87:56], expected[27:0], expected[55:28]));

    // The model counts time in bench cycles, which the jumps do not move, so
    // it is given the full buckets that the refresh promises.
    set_time_base(0, burst + 32'd1000);
    if (!time_base_done) return;
    sessions[0][info.session].set_meter(reference::meter_word(size, reference::bucket_size(15), 0, 1, 1, 0, 15));
    forwarded = status_count[ST_FORWARD];
    green = color_count[GREEN];
    red = status_count[ST_RED];
    send(fixed_header(info, 0, 40, 0));
    wait_idle();
    if (status_count[ST_RED] != red)
      fail("the header 2^32 + 1,000 time units after the burst was dropped red (status 2)");
    else if (status_count[ST_FORWARD] != forwarded + 1 || color_count[GREEN] != green + 1)
      fail("the header 2^32 + 1,000 time units after the burst was not forwarded green");
    table_read(0, TARGET_CTX0, info.session, 4, value);
    if (32'(value[87:56] - burst) < 1000 || 32'(value[87:56] - burst) > 1100)
      fail($sformatf("the last header issued %0d time units after the burst, not about 1,000", 32'(value[87:56] - burst)));
    if (value[55:28] != 28'(reference::bucket_size(15) - 64 * 40))
      fail($sformatf("the last header left %0d peak tokens, not a full bucket less its own", value[55:28]));
    check_context(0, info.session);
  endtask

  //--------------------------------------------------------------------------
  // Refresh cases
  //--------------------------------------------------------------------------

  // A refresh of the session, due offset cycles after the origin, which lies
  // origin cycles after the anchor's next header issues. The responder also
  // traces the issues of the other session, and with force_at it moves the
  // time base in that cycle and the next, so that the refresh is forced from
  // two cycles after it if still due.
  task automatic arm_refresh(int session, int anchor, int offset, int origin = 0, int other = -1, int force_at = -1);
    @(negedge clk);
    refresh_session = session;
    refresh_anchor = anchor;
    refresh_offset = offset;
    refresh_origin = origin;
    refresh_other = other;
    refresh_force_at = force_at;
    refresh_trace = "";
    refresh_anchor_trace = "";
    refresh_other_trace = "";
    refresh_steps = "";
    refresh_done = 0;
    refresh_request = 1;
  endtask

  task automatic wait_refresh(string name);
    longint start = cycle;
    while (!refresh_done && cycle - start < 2000) @(negedge clk);
    refresh_request = 0;
    if (!refresh_done && refresh_reads > 0)
      fail($sformatf("%s: the refresh read %0d times and had not ended 2,000 cycles later", name, refresh_reads));
    else if (!refresh_done)
      fail($sformatf("%s: no responder reported the refresh, which only the idle target compiles", name));
    $display("bench: %s anchor issues %s, session issues %s%s, refresh %s", name,
             refresh_anchor == refresh_session ? "the same" : refresh_anchor_trace, refresh_trace,
             refresh_other >= 0 ? {", other issues ", refresh_other_trace} : "", refresh_steps);
  endtask

  // Whatever the case, a refresh reads and writes only in cycles in which
  // the pipe leaves the pair idle, writes word 0 at most once and word 1
  // never. It never writes once a header of the session has issued after its
  // first probe, nor while a window write of the session is in flight. The
  // first probe must also have read in the cycle in which the refresh fell
  // due, or the case proves nothing.
  function automatic bit refresh_tried(string name);
    if (refresh_writes > 1)
      fail($sformatf("%s: the refresh wrote word 0 %0d times", name, refresh_writes));
    if (refresh_read_busy)
      fail($sformatf("%s: the refresh read in a cycle in which the pipe used the pair", name));
    if (refresh_write_busy)
      fail($sformatf("%s: the refresh wrote in a cycle in which the pipe used the pair", name));
    if (refresh_word1_writes > 0)
      fail($sformatf("%s: the refresh wrote word 1 %0d times", name, refresh_word1_writes));
    foreach (refresh_header_issues[i])
      if (refresh_writes > 0 && refresh_header_issues[i] > refresh_read_at && refresh_write_at >= refresh_header_issues[i])
        fail($sformatf("%s: the refresh wrote at %0d after a header of the session issued at %0d", name, refresh_write_at,
                       refresh_header_issues[i]));
    foreach (refresh_window_writes[i])
      if (refresh_writes > 0 && refresh_write_at >= refresh_window_writes[i] &&
          refresh_write_at <= refresh_window_writes[i] + WRITE_BACK_CYCLES)
        fail($sformatf("%s: the refresh wrote at %0d while the window write of the session issued at %0d was in flight",
                       name, refresh_write_at, refresh_window_writes[i]));
    return refresh_read_at == refresh_offset;
  endfunction

  // a window write of the session in flight at the first probe or issued
  // after it, ahead of the refresh's write or its end
  function automatic bit restarting(int issued);
    int last = refresh_writes > 0 ? refresh_write_at : refresh_end_at;
    return refresh_reads > 0 && issued + WRITE_BACK_CYCLES >= refresh_read_at && (last < 0 || issued < last);
  endfunction

  function automatic int restarting_writes();
    int count = 0;
    foreach (refresh_window_writes[i]) if (restarting(refresh_window_writes[i])) count++;
    return count;
  endfunction

  function automatic string restarting_cycles();
    string cycles = "";
    foreach (refresh_window_writes[i])
      if (restarting(refresh_window_writes[i]))
        cycles = {cycles, cycles == "" ? "" : " and ", $sformatf("%0d", refresh_window_writes[i])};
    return cycles;
  endfunction

  // the refresh's reads, writes and end, cycle by cycle
  function automatic void expect_steps(string name, string expected);
    if (refresh_steps != expected)
      fail($sformatf("%s: refresh %s, expected %s", name, refresh_steps, expected));
  endfunction

  // Word 0 of a session of slice 0 with its last update 2^31 + 2^25 units
  // behind. The time base first moves on by 2^20 units, so that the other
  // sessions stay well short of 2^31.
  task automatic make_stale(int session, logic [127:0] word, inout logic [31:0] base, output logic [127:0] stale);
    base += 32'h0010_0000;
    set_time_base(0, base);
    stale = word;
    stale[87:56] = base - 32'h8200_0000;
    table_write(0, TARGET_CTX0, session, {128'h0, stale}, 4);
  endtask

  // the same with the last update at the new time base
  task automatic make_fresh(int session, logic [127:0] word, inout logic [31:0] base, output logic [127:0] fresh);
    base += 32'h0010_0000;
    set_time_base(0, base);
    fresh = word;
    fresh[87:56] = base;
    table_write(0, TARGET_CTX0, session, {128'h0, fresh}, 4);
  endtask

  // word 0 read back whole, then shown to the model
  task automatic check_word0(string name, int session, logic [127:0] expected);
    logic [255:0] value;
    table_read(0, TARGET_CTX0, session, 4, value);
    if (value[127:0] !== expected)
      fail($sformatf("%s: word 0 read back as %032h, expected %032h", name, value[127:0], expected));
    keep_explained(0, session, 0, value[127:0]);
  endtask

  // word 1 read back whole, then shown to the model
  task automatic check_word1(string name, int session, logic [127:0] expected);
    logic [255:0] value;
    table_read(0, TARGET_CTX1, session, 4, value);
    if (value[127:0] !== expected)
      fail($sformatf("%s: word 1 read back as %032h, expected %032h", name, value[127:0], expected));
    keep_explained(0, session, 1, value[127:0]);
  endtask

  // the counters of one forwarded 200-byte downlink header
  task automatic check_one_header(string name, session_info_t info);
    logic [255:0] value;
    table_read(0, TARGET_CTX1, info.session, 4, value);
    if (value[39:16] != 24'd1 || value[71:40] != 32'd200 || value[15:0] != 16'd1)
      fail($sformatf("%s: packets %0d, bytes %0d and sequence number %0d read back, expected 1, 200 and 1", name,
                     value[39:16], value[71:40], value[15:0]));
    keep_explained(0, info.session, 1, value[127:0]);
  endtask

  // the anchor's headers that issued from one cycle to another, both included
  function automatic int anchor_headers_between(int first, int last);
    int count = 0;
    foreach (refresh_anchor_headers[i])
      if (refresh_anchor_headers[i] >= first && refresh_anchor_headers[i] <= last) count++;
    return count;
  endfunction

  // C stale, H B at 0 and 8 and the refresh of C due at 3, where it probes.
  // The gap ahead of B's second header moves it until it issues at 8, so
  // that B's write-back at 7 and B's header at 8 take the pair after the
  // refresh has read again at 6. It must read again at 9 and write at 10.
  task automatic refresh_held_write(string name, session_info_t b, int c, logic [127:0] word, inout logic [31:0] base);
    logic [127:0] stale;
    bit hit = 0;
    for (int gap = 4; gap < 10 && !hit; gap++) begin
      arm_refresh(c, b.session, 3);
      make_stale(c, word, base, stale);
      send(fixed_header(b, 0, 200, 0));
      send(fixed_header(b, 0, 200, gap));
      wait_refresh(name);
      wait_idle();
      void'(refresh_tried(name));
      hit = refresh_anchor_trace == "H@0 H@8";
      if (hit) expect_steps(name, "probe@3 read@6 read@9 write@10 end@10");
      check_word0(name, c, refresh_writes > 0 ? aged_word(stale) : stale);
      if (refresh_writes > 0) sessions[0][c].set_meter(aged_word(stale));
    end
    if (!hit) fail($sformatf("%s: not tried, B's second header never issued at 8", name));
  endtask

  // C stale and in B's pair, and B's headers every second cycle from 0, so
  // that from 7 on B's issues and write-backs take C's pair in every cycle.
  // The refresh of C falls due at 8, and the time base moves 2^22 cycles on
  // at 8 and again at 9, so that bit 18 of now changes twice and the refresh
  // is forced from 10. No header may issue from then until the refresh has
  // written C and ended at 17, and B's headers must go on at 18, after four
  // lost slots.
  task automatic refresh_forced_hold(string name, session_info_t b, int c, logic [127:0] word, inout logic [31:0] base);
    logic [127:0] stale;
    arm_refresh(c, b.session, 8, 0, -1, 8);
    make_stale(c, word, base, stale);
    for (int i = 0; i < 16; i++) send(fixed_header(b, 0, 200, 0));
    wait_refresh(name);
    wait_idle();
    void'(refresh_tried(name));
    if (refresh_anchor_trace.substr(0, 18) != "H@0 H@2 H@4 H@6 H@8") begin
      fail($sformatf("%s: not tried, B issued '%s', not every second cycle from 0 to 8", name, refresh_anchor_trace));
    end else begin
      expect_steps(name, "forced@10 probe@10 read@14 read@16 write@17 end@17");
      if (anchor_headers_between(10, 17) > 0)
        fail($sformatf("%s: a header issued while the forced refresh ran", name));
      if (anchor_headers_between(18, 18) != 1)
        fail($sformatf("%s: B's held headers did not go on at 18", name));
    end
    check_word0(name, c, refresh_writes > 0 ? aged_word(stale) : stale);
    if (refresh_writes > 0) sessions[0][c].set_meter(aged_word(stale));
  endtask

  // The window command of CP-15 to CP-18, started 16 cycles on, and the H B
  // that sets the case's cycles, sent delay cycles on. The command reaches
  // the pipe on clk_axi, so a sweep over the delay moves it one cycle at a
  // time against H B. The responder shows a restart as the probe after it.
  task automatic command_beside_header(session_info_t b, int delay, int session, int target, bit write,
                                       logic [127:0] value, output logic [127:0] read_value);
    logic [255:0] data = '0;
    if (write) set_wdata(0, {128'h0, value}, 4);
    fork
      begin
        wait_cycles(16);
        if (write) table_write(0, target, session, {128'h0, value}, 4);
        else table_read(0, target, session, 4, data);
      end
      begin
        wait_cycles(delay);
        send(fixed_header(b, 0, 200, 0));
      end
    join
    read_value = data[127:0];
  endtask

  // Sessions A and B of slice 0 take headers and lie in the two bank pairs of
  // pipe 1. C takes none and lies in B's pair. D and E take the roles of B
  // and C in pair 0 of pipe 0. The responder holds every other refresh of
  // the pipe off while a case runs. A stale session has its last update
  // 2^31 + 2^25 units back when a case starts, so its refresh must write
  // unless it ends early.
  task automatic test_refresh();
    session_info_t a;
    session_info_t b;
    session_info_t c;
    session_info_t d;
    session_info_t e;
    longint size = reference::bucket_size(14);
    logic [127:0] full = reference::meter_word(size, size, 0, 0, 0, 14, 14);
    logic [127:0] rated = reference::meter_word(0, 5000, 0, 1, 1, 9, 15);
    logic [127:0] stale;
    logic [127:0] fresh;
    logic [127:0] usage;
    logic [127:0] read_back;
    logic [31:0] base = 0;
    bit seen [2:3];
    bit hit = 0;
    int write_back;
    int restarts;
    longint start;

    bring_up();
    if (session_pipes != 2) begin
      fail("the refresh cases name the pipes of a slice with two session pipes");
      return;
    end
    install_session(0, 1, 2, 0, a, -1, 1);
    install_session(0, 1, 2, 0, b, -1, 3);
    c.slice = 0;
    c.session = free_session(0, 1, 3);
    install_session(0, 0, 2, 0, d, -1, 0);
    e.slice = 0;
    e.session = free_session(0, 0, 0);

    // RF-1, CP-9 and CP-8: an operation of the session in flight at the
    // probe ends the refresh at its decision, with no write. H A at 0 and the
    // probe at 1 to 6, while the header is in stages 1 to 6, so that the
    // compare a cycle later finds it in stages 2 to 7. CP-9 probes with the
    // header in stage 1, and in CP-8 the compare finds it in stage 7 as it
    // writes back. Word 0 must hold the header's update.
    for (int offset = 1; offset <= 6; offset++) begin
      string name = offset == 1 ? "CP-9" : (offset == 6 ? "CP-8" : "RF-1");
      table_write(0, TARGET_CTX1, a.session, '0, 4);
      arm_refresh(a.session, a.session, offset);
      make_stale(a.session, full, base, stale);
      send(fixed_header(a, 0, 200, 0));
      wait_refresh(name);
      wait_idle();
      if (!refresh_tried(name))
        fail($sformatf("%s: not tried, the refresh did not read %0d cycles after the header", name, offset));
      else if (refresh_writes > 0)
        fail($sformatf("%s: the refresh read at %0d with the header in flight and wrote at %0d", name, offset, refresh_write_at));
      else
        expect_steps(name, $sformatf("probe@%0d end@%0d", offset, offset + 2));
      check_word0(name, a.session, reference::meter_word(size - 64 * 200, size - 64 * 200, refresh_header_time, 0, 0, 14, 14));
      check_one_header(name, a);
      check_context(0, a.session);
    end

    // RF-2: a header of the session that issues after the read and before
    // the write cancels it. H B at 0, the read of A at 1 and H A at 2 or 3,
    // which the gap between the two headers at the input moves. A round in
    // which the refresh wrote ahead of H A proves nothing. Word 0 must hold
    // the header's update in every round.
    seen[2] = 0;
    seen[3] = 0;
    for (int gap = 0; gap < 4; gap++) begin
      table_write(0, TARGET_CTX1, a.session, '0, 4);
      arm_refresh(a.session, b.session, 1);
      make_stale(a.session, full, base, stale);
      send(fixed_header(b, 0, 200, 0));
      send(fixed_header(a, 0, 200, gap));
      wait_refresh("RF-2");
      wait_idle();
      if (refresh_tried("RF-2") && (refresh_issue_at == 2 || refresh_issue_at == 3) &&
          (refresh_writes == 0 || refresh_write_at >= refresh_issue_at))
        seen[refresh_issue_at] = 1;
      check_word0("RF-2", a.session, reference::meter_word(size - 64 * 200, size - 64 * 200, refresh_header_time, 0, 0, 14, 14));
      check_one_header("RF-2", a);
      check_context(0, a.session);
    end
    if (!seen[2]) fail("RF-2: not tried, H A never issued in the cycle after the read ahead of a write");
    if (!seen[3]) fail("RF-2: not tried, H A never issued two cycles after the read ahead of a write");
    check_context(0, b.session);

    // CP-10: an operation of the session issued after the probe ends the
    // refresh once it stands in stage 1. A stale and its pair empty, the
    // refresh due at 0 and H A at 2, in the cycle of the decision, which
    // passes because stage 1 is still empty. The refresh must end at 3 with
    // no write. H B at -1 sets the cycles, and the gap ahead of H A moves it
    // until it issues at 2.
    hit = 0;
    for (int gap = 0; gap < 6 && !hit; gap++) begin
      table_write(0, TARGET_CTX1, a.session, '0, 4);
      arm_refresh(a.session, b.session, 0, 1);
      make_stale(a.session, full, base, stale);
      send(fixed_header(b, 0, 200, 0));
      send(fixed_header(a, 0, 200, gap));
      wait_refresh("CP-10");
      wait_idle();
      hit = refresh_tried("CP-10") && refresh_trace == "H@2";
      if (hit) expect_steps("CP-10", "probe@0 end@3");
      check_word0("CP-10", a.session, reference::meter_word(size - 64 * 200, size - 64 * 200, refresh_header_time, 0, 0, 14, 14));
      check_one_header("CP-10", a);
      check_context(0, a.session);
    end
    if (!hit) fail("CP-10: not tried, H A never issued two cycles after the probe");

    // RF-3: a word 1 write of the session between the read and the write
    // ends only that try. H A at 0, the probe of C at 1 and W1 C at 2 or 3,
    // ahead of any write. The refresh must probe C again and write it once,
    // after the command's write-back and at most six cycles after it, with
    // word 0 aged and word 1 as the command wrote it. The latest probe that
    // can still find the command in flight reads in the cycle before the
    // write-back and its try ends two cycles later. An idle pair then takes
    // the next probe, the read three cycles on and the write, six cycles
    // after the write-back. The command reaches the pipe on clk_axi, so the
    // header is sent one cycle later in each round until the write issues
    // there.
    hit = 0;
    for (int delay = 0; delay < 32 && !hit; delay++) begin
      usage = {32'(delay), 96'h0000_0005_0000_0000_0003_0007};
      arm_refresh(c.session, a.session, 1);
      make_stale(c.session, rated, base, stale);
      set_wdata(0, {128'h0, usage}, 4);
      fork
        table_write(0, TARGET_CTX1, c.session, {128'h0, usage}, 4);
        begin
          wait_cycles(delay);
          send(fixed_header(a, 0, 200, 0));
        end
      join
      wait_refresh("RF-3");
      wait_idle();
      hit = refresh_tried("RF-3") && refresh_trace == $sformatf("W1@%0d", refresh_issue_at) &&
            (refresh_issue_at == 2 || refresh_issue_at == 3);
      if (hit) begin
        write_back = refresh_issue_at + WRITE_BACK_CYCLES;
        $display("bench: RF-3 %0d tries, W1 C written back at %0d, %s", refresh_tries, write_back,
                 refresh_writes > 0 ? $sformatf("C written at %0d", refresh_write_at) : "C not written");
        if (refresh_writes != 1)
          fail($sformatf("RF-3: the refresh of C wrote %0d times after W1 C at %0d, not once", refresh_writes,
                         refresh_issue_at));
        else if (refresh_write_at <= write_back || refresh_write_at > write_back + 6)
          fail($sformatf("RF-3: the refresh wrote C at %0d, not within six cycles after the write-back at %0d",
                         refresh_write_at, write_back));
      end
      check_word0("RF-3", c.session, refresh_writes > 0 ? aged_word(stale) : stale);
      if (refresh_writes > 0) sessions[0][c.session].set_meter(aged_word(stale));
      check_word1("RF-3", c.session, usage);
    end
    if (!hit) fail("RF-3: not tried, the word 1 write never issued in the two cycles after the read ahead of a write");
    check_context(0, c.session);

    // RF-4: a stale session with no clash is written once, with last 2^31
    // units on and the tokens refilled for them. H A at 0 in the other pair
    // and the read of C at 2. Then H B at 0 and 2 in C's pair and the read
    // at 5, where the write must keep clear of B's write-backs at 7 and 9.
    arm_refresh(c.session, a.session, 2);
    make_stale(c.session, rated, base, stale);
    send(fixed_header(a, 0, 200, 0));
    wait_refresh("RF-4");
    wait_idle();
    if (!refresh_tried("RF-4")) fail("RF-4: not tried, the refresh of C did not read 2 cycles after H A");
    else if (refresh_writes != 1) fail($sformatf("RF-4: the refresh of C wrote %0d times, not once", refresh_writes));
    check_word0("RF-4", c.session, aged_word(stale));
    sessions[0][c.session].set_meter(aged_word(stale));
    arm_refresh(c.session, b.session, 5);
    make_stale(c.session, rated, base, stale);
    send(fixed_header(b, 0, 200, 0));
    send(fixed_header(b, 0, 200, 0));
    wait_refresh("RF-4");
    wait_idle();
    if (refresh_anchor_trace != "H@0 H@2")
      fail($sformatf("RF-4: B issued '%s', not 'H@0 H@2'", refresh_anchor_trace));
    if (!refresh_tried("RF-4")) fail("RF-4: not tried, the refresh of C did not read 5 cycles after H B");
    else if (refresh_writes != 1) fail($sformatf("RF-4: the refresh of C wrote %0d times, not once", refresh_writes));
    check_word0("RF-4", c.session, aged_word(stale));
    sessions[0][c.session].set_meter(aged_word(stale));
    check_context(0, c.session);
    check_context(0, b.session);
    check_context(0, a.session);

    // CP-11: a write-back into the pair keeps the refresh off the banks.
    // First H B at 0 and the refresh of C, fresh, due at 7, where B writes
    // back, so that the probe must read at 8 and the refresh end at 10. Then
    // the refresh of a stale C with B's write-back at 7 between its second
    // read and its write.
    arm_refresh(c.session, b.session, 7);
    make_fresh(c.session, rated, base, fresh);
    send(fixed_header(b, 0, 200, 0));
    wait_refresh("CP-11");
    wait_idle();
    void'(refresh_tried("CP-11"));
    if (refresh_anchor_trace != "H@0")
      fail($sformatf("CP-11: not tried, B issued '%s', not 'H@0'", refresh_anchor_trace));
    else
      expect_steps("CP-11", "probe@8 end@10");
    check_word0("CP-11", c.session, fresh);
    refresh_held_write("CP-11", b, c.session, rated, base);

    // CP-12: an issue into the pair keeps the refresh off the banks. H A at
    // -2 sets the cycles, and H B and the refresh of C, fresh, both come at
    // 0, with C's buckets far below B's. B's header takes the pair, so the
    // probe must read at 1 and the refresh end at 3, and the header must be
    // metered from B's own word 0, green.
    arm_refresh(c.session, a.session, 0, 2, b.session);
    make_fresh(c.session, rated, base, fresh);
    send(fixed_header(a, 0, 200, 0));
    send(fixed_header(b, 0, 200, 0));
    wait_refresh("CP-12");
    wait_idle();
    void'(refresh_tried("CP-12"));
    if (refresh_other_trace != "H@0")
      fail($sformatf("CP-12: not tried, B issued '%s', not 'H@0'", refresh_other_trace));
    else
      expect_steps("CP-12", "probe@1 end@3");
    check_word0("CP-12", c.session, fresh);
    check_context(0, b.session);

    // CP-13: a refresh whose write is held off reads the word again, since
    // the memory output no longer holds it. The second part of CP-11, where
    // B's header at 8 leaves B's word 0 on the memory output, and B's
    // buckets differ from C's. C's word 0 must read back as its own, aged.
    refresh_held_write("CP-13", b, c.session, rated, base);
    check_context(0, c.session);
    check_context(0, b.session);

    // CP-14: a refresh writes word 0 alone. A stale, with counter 1 and
    // sequence number 1 from one header, the pipe empty and the refresh due
    // at 0, eight cycles after H B, so that B's word 1 sits in the
    // write-back register. It probes at 0, reads again at 3 and writes at 4.
    // Word 0 must read back aged, its buckets refilled for 2^31 units, and
    // word 1 unchanged, and no write may reach A's row of word 1.
    table_write(0, TARGET_CTX1, a.session, '0, 4);
    send(fixed_header(a, 0, 200, 0));
    wait_idle();
    arm_refresh(a.session, b.session, 0, 8);
    make_stale(a.session, rated, base, stale);
    send(fixed_header(b, 0, 200, 0));
    wait_refresh("CP-14");
    wait_idle();
    if (!refresh_tried("CP-14")) fail("CP-14: not tried, the refresh of A did not read 8 cycles after H B");
    else expect_steps("CP-14", "probe@0 read@3 write@4 end@4");
    check_word0("CP-14", a.session, aged_word(stale));
    sessions[0][a.session].set_meter(aged_word(stale));
    check_one_header("CP-14", a);
    check_context(0, a.session);
    check_context(0, b.session);

    // CP-15: a restart is not an end. A stale, H B at -8 so that the pipe is
    // empty, the refresh of A due at 0 and W1 A at 1. The tries that probe at
    // 0, 3 and 6 must restart at 2, 5 and 8 with the write in flight, and the
    // refresh then probes at 9, reads again at 12 and writes at 13. Word 0
    // must read back aged and word 1 as written.
    hit = 0;
    for (int delay = 0; delay < 32 && !hit; delay++) begin
      usage = {32'(delay), 96'h0000_0006_0000_0000_0004_0002};
      arm_refresh(a.session, b.session, 0, 8);
      make_stale(a.session, rated, base, stale);
      command_beside_header(b, delay, a.session, TARGET_CTX1, 1, usage, read_back);
      wait_refresh("CP-15");
      wait_idle();
      hit = refresh_tried("CP-15") && refresh_trace == "W1@1";
      if (hit) expect_steps("CP-15", "probe@0 probe@3 probe@6 probe@9 read@12 write@13 end@13");
      check_word0("CP-15", a.session, aged_word(stale));
      if (refresh_writes > 0) sessions[0][a.session].set_meter(aged_word(stale));
      check_word1("CP-15", a.session, usage);
    end
    if (!hit) fail("CP-15: not tried, W1 A never issued in the cycle after the probe");
    check_context(0, a.session);

    // CP-16: a window write after the decision restarts the refresh too. As
    // CP-15 with W1 A at 2, as the refresh decides. It must restart at 3,
    // probe at 4 and 7, restart at 6 and 9, probe at 10 after the write-back
    // at 9, read again at 13 and write at 14. Word 0 must read back aged.
    hit = 0;
    for (int delay = 0; delay < 32 && !hit; delay++) begin
      usage = {32'(delay), 96'h0000_0007_0000_0000_0005_0003};
      arm_refresh(a.session, b.session, 0, 8);
      make_stale(a.session, rated, base, stale);
      command_beside_header(b, delay, a.session, TARGET_CTX1, 1, usage, read_back);
      wait_refresh("CP-16");
      wait_idle();
      hit = refresh_tried("CP-16") && refresh_trace == "W1@2";
      if (hit) expect_steps("CP-16", "probe@0 probe@4 probe@7 probe@10 read@13 write@14 end@14");
      check_word0("CP-16", a.session, aged_word(stale));
      if (refresh_writes > 0) sessions[0][a.session].set_meter(aged_word(stale));
      check_word1("CP-16", a.session, usage);
    end
    if (!hit) fail("CP-16: not tried, W1 A never issued at the decision, two cycles after the probe");
    check_context(0, a.session);

    // CP-17: a window read neither ends nor restarts a refresh. A stale and
    // the pipe empty, the refresh of A due at 0 and R A of word 0 at 1. The
    // refresh must read again at 3 and write at 4 with the read in flight,
    // the read must return the stale word, and word 0 must read back aged.
    hit = 0;
    for (int delay = 0; delay < 32 && !hit; delay++) begin
      arm_refresh(a.session, b.session, 0, 8);
      make_stale(a.session, rated, base, stale);
      command_beside_header(b, delay, a.session, TARGET_CTX0, 0, '0, read_back);
      wait_refresh("CP-17");
      wait_idle();
      hit = refresh_tried("CP-17") && refresh_trace == "R@1";
      if (hit) begin
        expect_steps("CP-17", "probe@0 read@3 write@4 end@4");
        if (read_back !== stale)
          fail($sformatf("CP-17: R A at 1 returned %032h, expected the stale word %032h", read_back, stale));
      end
      check_word0("CP-17", a.session, aged_word(stale));
      if (refresh_writes > 0) sessions[0][a.session].set_meter(aged_word(stale));
    end
    if (!hit) fail("CP-17: not tried, R A never issued in the cycle after the probe");
    check_context(0, a.session);

    // CP-18: a write-back in the cycle after the probe restarts the refresh.
    // A stale, W0 A at 0 with full buckets and the time base as last, and the
    // refresh of A due at 6, where it probes the stale word. The compare at 7
    // finds the write in stage 7, so the refresh must restart at 8, probe the
    // written word at 9 and end at 11, and word 0 must read back as written.
    hit = 0;
    for (int delay = 0; delay < 32 && !hit; delay++) begin
      arm_refresh(a.session, b.session, 6, 8);
      make_stale(a.session, rated, base, stale);
      fresh = reference::meter_word(reference::bucket_size(9), reference::bucket_size(15), base, 1, 1, 9, 15);
      command_beside_header(b, delay, a.session, TARGET_CTX0, 1, fresh, read_back);
      wait_refresh("CP-18");
      wait_idle();
      hit = refresh_tried("CP-18") && refresh_trace == "W0@0";
      if (hit) expect_steps("CP-18", "probe@6 probe@9 end@11");
      check_word0("CP-18", a.session, fresh);
    end
    if (!hit) fail("CP-18: not tried, W0 A never issued six cycles ahead of the probe");
    check_context(0, a.session);
    check_context(0, b.session);

    // RF-5: a forced refresh holds the headers back until it ends, and the
    // held headers then issue, here in pipe 1 with B as the anchor.
    refresh_forced_hold("RF-5", b, c.session, rated, base);

    // RF-6: a window command still issues while a forced refresh holds the
    // headers back. As in RF-5, with a counter read of B waiting in the pipe
    // as the refresh becomes forced at 10. The read must issue before the
    // refresh ends, the refresh must write C once, no header may issue from
    // the read until the end, and B's headers must go on within three cycles
    // of it. Headers that issue between the force and the read are counted
    // in the report.
    // The read reaches the pipe on clk_axi, so it is started one cycle later
    // in each round until it waits there at 10.
    hit = 0;
    for (int delay = 0; delay < 16 && !hit; delay++) begin
      arm_refresh(c.session, b.session, 8, 0, -1, 8);
      make_stale(c.session, rated, base, stale);
      fork
        for (int i = 0; i < 16; i++) send(fixed_header(b, 0, 200, 0));
        begin
          wait_cycles(delay);
          counter_read_in_traffic(0, b.session);
        end
      join
      wait_refresh("RF-6");
      wait_idle();
      void'(refresh_tried("RF-6"));
      hit = refresh_forced_at == 10 && refresh_command_waiting && refresh_anchor_command_at > refresh_forced_at;
      if (hit) begin
        $display("bench: RF-6 %0d headers issued from the force at %0d to the read at %0d",
                 anchor_headers_between(refresh_forced_at, refresh_anchor_command_at), refresh_forced_at,
                 refresh_anchor_command_at);
        if (refresh_end_at < refresh_anchor_command_at)
          fail($sformatf("RF-6: the read issued at %0d, after the refresh ended at %0d", refresh_anchor_command_at,
                         refresh_end_at));
        else if (anchor_headers_between(refresh_anchor_command_at, refresh_end_at) > 0)
          fail($sformatf("RF-6: a header issued between the read at %0d and the end at %0d", refresh_anchor_command_at,
                         refresh_end_at));
        if (refresh_writes != 1)
          fail($sformatf("RF-6: the refresh of C wrote %0d times, not once", refresh_writes));
        if (anchor_headers_between(refresh_end_at + 1, refresh_end_at + 3) == 0)
          fail($sformatf("RF-6: B's held headers did not go on within three cycles of the end at %0d", refresh_end_at));
      end
      check_word0("RF-6", c.session, refresh_writes > 0 ? aged_word(stale) : stale);
      if (refresh_writes > 0) sessions[0][c.session].set_meter(aged_word(stale));
    end
    if (!hit) fail("RF-6: not tried, the read never waited in the pipe as the refresh became forced");
    check_context(0, c.session);
    check_context(0, b.session);

    // RF-7: RF-5 in pipe 0, with D as the anchor and E stale in D's pair.
    refresh_forced_hold("RF-7", d, e.session, rated, base);
    check_context(0, e.session);
    check_context(0, d.session);

    // RF-8: a counter read of the session never affects its refresh. In the
    // first round H A comes at 0, the read of C at 1 to 5 and the probe at 6,
    // with the read in flight. In the second the probe comes at 1 and the
    // read at 2 or 3, ahead of the write. Each time the refresh must write
    // word 0 once in its first try, aged, at the times that an idle pair
    // gives. The read reaches the pipe on clk_axi, so the header is sent one
    // cycle later in each round until the read issues where it should.
    for (int round = 0; round < 2; round++) begin
      int offset = round == 0 ? 6 : 1;
      hit = 0;
      for (int delay = 0; delay < 32 && !hit; delay++) begin
        arm_refresh(c.session, a.session, offset);
        make_stale(c.session, rated, base, stale);
        fork
          counter_read_in_traffic(0, c.session);
          begin
            wait_cycles(delay);
            send(fixed_header(a, 0, 200, 0));
          end
        join
        wait_refresh("RF-8");
        wait_idle();
        hit = refresh_tried("RF-8") && refresh_trace == $sformatf("R@%0d", refresh_issue_at) &&
              (round == 0 ? refresh_issue_at >= 1 && refresh_issue_at <= 5 : refresh_issue_at == 2 || refresh_issue_at == 3);
        if (hit)
          expect_steps("RF-8", $sformatf("probe@%0d read@%0d write@%0d end@%0d", offset, offset + 3, offset + 4, offset + 4));
        check_word0("RF-8", c.session, refresh_writes > 0 ? aged_word(stale) : stale);
        if (refresh_writes > 0) sessions[0][c.session].set_meter(aged_word(stale));
      end
      if (!hit && round == 0) fail("RF-8: not tried, the read of C never issued in the five cycles ahead of the probe");
      if (!hit && round == 1) fail("RF-8: not tried, the read of C never issued in the two cycles after the probe");
    end
    check_context(0, c.session);

    // RF-9: window writes of the session restart a forced refresh but never
    // starve it. As in RF-5, C is stale in B's pair, B's headers come every
    // second cycle from 0 and the refresh is forced from 10, while the window
    // sends W1 C back to back. A round counts once a W1 C was in flight at a
    // probe or issued after one. The refresh must then write C once, never
    // while a W1 C is in flight, before the next W1 C issues and within 2,000
    // cycles of the force. From the force to the end a header may issue only
    // while a command waits, and B's headers must go on within three cycles
    // of the end. The commands reach the pipe on clk_axi, so they start one
    // cycle later in each round until one restarts the refresh.
    hit = 0;
    usage = 128'h0000_0900_0000_0000_0000_0900_0000_0009;
    for (int delay = 0; delay < 64 && !hit; delay++) begin
      arm_refresh(c.session, b.session, 8, 0, -1, 8);
      make_stale(c.session, rated, base, stale);
      set_wdata(0, {128'h0, usage}, 4);
      fork
        for (int i = 0; i < 32; i++) send(fixed_header(b, 0, 200, 0));
        begin
          wait_cycles(delay);
          start = cycle;
          while (!refresh_done && cycle - start < 2500) table_write(0, TARGET_CTX1, c.session, {128'h0, usage}, 4);
        end
      join
      wait_refresh("RF-9");
      wait_idle();
      void'(refresh_tried("RF-9"));
      restarts = restarting_writes();
      hit = refresh_forced_at == 10 && restarts > 0;
      if (hit) begin
        $display("bench: RF-9 %0d tries, restarted by W1 C at %s, %s, end at %0d, %0d headers of B from the force to the end",
                 refresh_tries, restarting_cycles(), refresh_writes > 0 ? $sformatf("C written at %0d", refresh_write_at) :
                 "C not written", refresh_end_at, anchor_headers_between(refresh_forced_at, refresh_end_at));
        if (refresh_end_at < 0 || refresh_end_at - refresh_forced_at > 2000)
          fail("RF-9: the forced refresh of C had not ended 2,000 cycles after the force");
        if (refresh_writes != 1)
          fail($sformatf("RF-9: the refresh of C wrote %0d times, not once", refresh_writes));
        else if (restarts != 1)
          fail($sformatf("RF-9: %0d window writes of C issued from the first restart to the refresh's write, not one",
                         restarts));
        if (refresh_held_issues > 0)
          fail($sformatf("RF-9: %0d headers of B issued while the forced refresh held them and no command waited",
                         refresh_held_issues));
        if (refresh_end_at >= 0 && anchor_headers_between(refresh_end_at + 1, refresh_end_at + 3) == 0)
          fail($sformatf("RF-9: B's held headers did not go on within three cycles of the end at %0d", refresh_end_at));
      end
      check_word0("RF-9", c.session, refresh_writes > 0 ? aged_word(stale) : stale);
      if (refresh_writes > 0) sessions[0][c.session].set_meter(aged_word(stale));
      check_word1("RF-9", c.session, usage);
    end
    if (!hit) fail("RF-9: not tried, no window write of C restarted the forced refresh");
    check_context(0, c.session);
    check_context(0, b.session);
  endtask

  //--------------------------------------------------------------------------
  // One slice at its pipes' peak for several refresh periods
  //--------------------------------------------------------------------------

  // Every header goes to slice 0 and the pipes take turns, so that each pipe
  // is offered one header every two cycles. The sessions of each pipe lie in
  // both of its bank pairs. An idle session in one of the loaded pairs has
  // its last update 2^31 + 2^25 units behind when the run starts, and the
  // refresh must move it on during the run.
  task automatic test_sustain();
    localparam int CYCLES = 200000;
    session_info_t info;
    logic [255:0] value;
    logic [127:0] stale;
    logic [31:0] base = 32'h4000_0000;
    logic [31:0] start_time;
    int idle_session;
    int pipe = 0;
    int writes;
    longint base_cycle;
    longint start = -1;
    longint first_input;
    longint accepted;
    longint stalls = 0;
    longint first_stall = -1;

    cycle_limit = 400000;
    bring_up();
    for (int i = 0; i < 16; i++) install_session(0, i % 2, 0, 0, info, -1, i % 4);

    // the idle session, in pair 1 of pipe 0
    idle_session = free_session(0, 0, 2);
    set_time_base(0, base);
    if (!time_base_done) return;
    base_cycle = cycle;
    stale = reference::meter_word(0, 5000, base - 32'h8200_0000, 1, 1, 9, 15);
    table_write(0, TARGET_CTX0, idle_session, {128'h0, stale}, 4);
    writes = refresh_write_count[idle_session];

    // The queue is topped up in every cycle, so that the source offers a
    // header in every cycle whichever of its processes runs first.
    ready_mode = 0;
    while (start < 0 || cycle - start < CYCLES) begin
      while (source_queue.size() < 4) begin
        send(traffic_header(0, pipe, 0));
        pipe = session_pipes == 2 ? 1 - pipe : 0;
      end
      @(posedge strobe);
      if (start >= 0 && hdr_in_valid && hdr_in_ready !== 1'b1) begin
        if (first_stall < 0) first_stall = cycle;
        stalls++;
      end
      if (start < 0 && hdr_in_valid && hdr_in_ready === 1'b1) begin
        start = cycle;
        first_input = input_count;
      end
      @(negedge clk);
    end
    accepted = input_count - first_input;
    start_time = base + 32'((start - base_cycle) / 16);
    wait_idle();
    $display("bench: %0d headers in %0d cycles from cycle %0d, %0d cycles with a header waiting and hdr_in_ready low",
             accepted, CYCLES, start, stalls);
    $display("FIGURE sustain_headers_per_cycle %0.4f", real'(accepted) / CYCLES);
    if (stalls > 0)
      fail($sformatf("hdr_in_ready low with a header waiting in %0d cycles, the first at cycle %0d, %0d cycles into the run",
                     stalls, first_stall, first_stall - start));

    // the idle session, written once while the headers ran
    table_read(0, TARGET_CTX0, idle_session, 4, value);
    if (refresh_write_count[idle_session] != writes)
      $display("bench: %0d refresh writes of idle session %0d, the last at time unit %0d, about %0d cycles into the run",
               refresh_write_count[idle_session] - writes, idle_session, refresh_write_time[idle_session],
               16 * longint'($signed(refresh_write_time[idle_session] - start_time)));
    if (refresh_write_count[idle_session] != writes + 1) begin
      fail($sformatf("the refresh wrote the idle session %0d times, not once", refresh_write_count[idle_session] - writes));
    end else if ($signed(refresh_write_time[idle_session] - start_time) <= 0) begin
      fail("the refresh wrote the idle session before the headers started, which proves nothing");
    end
    if (value[127:0] !== aged_word(stale)) begin
      fail($sformatf("the idle session's word 0 read back as %032h, expected %032h", value[127:0], aged_word(stale)));
    end else begin
      sessions[0][idle_session].set_meter(aged_word(stale));
      check_context(0, idle_session);
    end
    foreach (infos[i]) check_context(infos[i].slice, infos[i].session);
  endtask

endclass
