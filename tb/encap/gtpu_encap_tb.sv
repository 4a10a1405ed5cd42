// Self-checking testbench of the encapsulation partition alone, for end markers
module gtpu_encap_tb;
  timeunit 1ns;
  timeprecision 1ps;

  localparam int RESET_CYCLES = 24;
  localparam int RESET_ACTED_CYCLES = 16;
  localparam int SWEEP_CYCLES = 256;
  localparam int SWEEP_LIMIT = 400;
  localparam int RESPONSE_LIMIT = 64;
  localparam int OUTPUT_LIMIT = 200;
  localparam int QUIET_CYCLES = 64;
  localparam int CYCLE_LIMIT = 4000;

  // partition window
  localparam logic [11:0] WINDOW_CAP = 12'h000;
  localparam logic [11:0] WINDOW_CMD = 12'h004;
  localparam logic [11:0] WINDOW_STATUS = 12'h008;
  localparam logic [11:0] WINDOW_WDATA = 12'h020;
  localparam logic [11:0] WINDOW_RDATA = 12'h040;
  localparam logic [11:0] WINDOW_UNMAPPED = 12'h100;
  localparam logic [31:0] PARTITION_CAP = 32'h0000_0020;
  localparam logic [3:0] TARGET_ENDPOINT = 4'd0;
  localparam logic [3:0] TARGET_BAD = 4'd3;

  // end marker
  localparam logic [2:0] STATUS_END_MARKER = 3'd4;
  localparam logic [1:0] COLOR_NO_OLD_ENTRY = 2'd3;
  localparam logic [7:0] END_MARKER_BYTES = 8'd36;
  localparam logic [15:0] GTPU_PORT = 16'd2152;

  // endpoints
  localparam int ENDPOINT_NEAR = 261;
  localparam int ENDPOINT_FAR = 706;
  localparam int ENDPOINT_EMPTY = 37;
  localparam logic [127:0] ENTRY_NEAR = {1'b1, 33'd0, 6'd46, 8'd64, 16'hd431, 32'h0a00_0001, 32'hc0a8_1e05};
  localparam logic [127:0] ENTRY_FAR = {1'b1, 33'd0, 6'd10, 8'd17, 16'h8001, 32'h0a00_0102, 32'h0a14_0b63};

  // clock
  real period_ns;
  logic clk;

  initial begin
    clk = 1'b0;
    period_ns = 0.68;
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      #(period_ns * 0.5);
      clk = ~clk;
    end
  end

  // design under test
  logic          rst_n;
  logic          hin_valid;
  logic [5:0]    hin_tag;
  logic [1087:0] hin_data;
  logic          res0_valid;
  logic [84:0]   res0_data;
  logic          res0_credit;
  logic          res1_valid;
  logic [84:0]   res1_data;
  logic          res1_credit;
  logic          res2_valid;
  logic [84:0]   res2_data;
  logic          res2_credit;
  logic          res3_valid;
  logic [84:0]   res3_data;
  logic          res3_credit;
  logic          hout_valid;
  logic [1087:0] hout_data;
  logic          hout_credit;
  logic          tag_valid;
  logic [5:0]    tag_id;
  logic          cfg_req_valid;
  logic          cfg_req_write;
  logic [11:0]   cfg_req_addr;
  logic [31:0]   cfg_req_wdata;
  logic          cfg_req_epoch;
  logic          cfg_rsp_valid;
  logic [31:0]   cfg_rsp_rdata;
  logic          cfg_rsp_err;
  logic          cfg_rsp_epoch;
  logic          ready;
  logic          scan_en;
  logic          test_mode;
  logic [7:0]    scan_in;
  logic [7:0]    scan_out;

  gtpu_encap dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .hin_valid     (hin_valid),
    .hin_tag       (hin_tag),
    .hin_data      (hin_data),
    .res0_valid    (res0_valid),
    .res0_data     (res0_data),
    .res0_credit   (res0_credit),
    .res1_valid    (res1_valid),
    .res1_data     (res1_data),
    .res1_credit   (res1_credit),
    .res2_valid    (res2_valid),
    .res2_data     (res2_data),
    .res2_credit   (res2_credit),
    .res3_valid    (res3_valid),
    .res3_data     (res3_data),
    .res3_credit   (res3_credit),
    .hout_valid    (hout_valid),
    .hout_data     (hout_data),
    .hout_credit   (hout_credit),
    .tag_valid     (tag_valid),
    .tag_id        (tag_id),
    .cfg_req_valid (cfg_req_valid),
    .cfg_req_write (cfg_req_write),
    .cfg_req_addr  (cfg_req_addr),
    .cfg_req_wdata (cfg_req_wdata),
    .cfg_req_epoch (cfg_req_epoch),
    .cfg_rsp_valid (cfg_rsp_valid),
    .cfg_rsp_rdata (cfg_rsp_rdata),
    .cfg_rsp_err   (cfg_rsp_err),
    .cfg_rsp_epoch (cfg_rsp_epoch),
    .ready         (ready),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // end markers to send, one a slice and a second on slice 0
  typedef struct {
    int         slice;
    logic [5:0] tag;
    logic [1:0] color;
    logic [9:0] session;
    logic [31:0] teid;
    int         endpoint;
  } marker_t;

  localparam int MARKERS = 5;
  marker_t markers [MARKERS];
  bit marker_seen [MARKERS];

  // bench state
  int cycle;
  int errors;
  bit ready_seen;
  int release_cycle;
  int outputs_seen;
  int tags_freed;
  int owed_credits;
  int credits_returned [4];
  int results_sent [4];
  bit request_open;
  int responses;
  logic [31:0] response_rdata;
  logic response_err;
  logic response_epoch;
  logic epoch;

  function automatic void fail(string text);
    errors++;
    $display("BENCH FAIL cycle %0d: %s", cycle, text);
  endfunction

  function automatic void finish_run();
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL %0d errors", errors);
    $finish;
  endfunction

  function automatic logic [127:0] endpoint_entry(int index);
    if (index == ENDPOINT_NEAR) return ENTRY_NEAR;
    if (index == ENDPOINT_FAR) return ENTRY_FAR;
    return '0;
  endfunction

  function automatic logic [84:0] result_of(marker_t marker);
    // A nonzero QFI and sequence number show up in a marker that copies them.
    return {16'h5eb1, 10'(marker.endpoint), marker.teid, marker.session, 6'h2a, marker.color,
            STATUS_END_MARKER, marker.tag};
  endfunction

  function automatic logic [15:0] header_checksum(logic [159:0] header);
    logic [31:0] sum;
    sum = '0;
    for (int word = 0; word < 10; word++) sum += 32'(header[159 - 16 * word -: 16]);
    sum = 32'(sum[15:0]) + 32'(sum[31:16]);
    sum = 32'(sum[15:0]) + 32'(sum[31:16]);
    return ~sum[15:0];
  endfunction

  // bytes 0 to 35 of a valid end marker, byte 0 in the top bits
  function automatic logic [287:0] end_marker_packet(logic [127:0] entry, logic [31:0] teid);
    logic [159:0] ipv4;
    logic [63:0] udp;
    logic [63:0] gtpu;
    ipv4 = {8'h45, entry[93:88], 2'b00, 16'(END_MARKER_BYTES), 16'h0000, 16'h4000, entry[87:80], 8'd17,
            16'h0000, entry[63:32], entry[31:0]};
    ipv4[79:64] = header_checksum(ipv4);
    udp = {entry[79:64], GTPU_PORT, 16'd16, 16'h0000};
    gtpu = {8'h30, 8'd254, 16'd0, teid};
    return {ipv4, udp, gtpu};
  endfunction

  function automatic logic [63:0] end_marker_meta(marker_t marker, bit empty);
    logic [7:0] win_bytes;
    win_bytes = empty ? 8'd0 : END_MARKER_BYTES;
    return {8'h00, 8'h00, marker.session, 6'd0, 16'(END_MARKER_BYTES), win_bytes, 2'(marker.slice), 2'd0,
            STATUS_END_MARKER, 1'b0};
  endfunction

  // one header on hout, with its freed tag
  function automatic void check_output();
    logic [63:0] meta;
    logic [1023:0] window;
    logic [63:0] expected_meta;
    logic [287:0] expected_packet;
    logic [127:0] entry;
    bit empty;
    int found;
    meta = hout_data[1087:1024];
    window = hout_data[1023:0];
    found = -1;
    for (int index = 0; index < MARKERS; index++)
      if (!marker_seen[index] && markers[index].slice == int'(meta[7:6]) && markers[index].session == meta[47:38])
        found = index;
    outputs_seen++;
    if (found < 0) begin
      fail($sformatf("unexpected header on hout, metadata %h", meta));
      return;
    end
    marker_seen[found] = 1'b1;

    entry = endpoint_entry(markers[found].endpoint);
    empty = markers[found].color == COLOR_NO_OLD_ENTRY || !entry[127];
    expected_meta = end_marker_meta(markers[found], empty);
    if (meta !== expected_meta)
      fail($sformatf("end marker %0d (color %0d): metadata %h, expected %h", found, markers[found].color, meta,
                     expected_meta));
    if (!empty) begin
      expected_packet = end_marker_packet(entry, markers[found].teid);
      for (int index = 0; index < 36; index++)
        if (window[1023 - 8 * index -: 8] !== expected_packet[287 - 8 * index -: 8])
          fail($sformatf("end marker %0d (color %0d): byte %0d is %h, expected %h", found, markers[found].color,
                         index, window[1023 - 8 * index -: 8], expected_packet[287 - 8 * index -: 8]));
    end

    if (tag_valid !== 1'b1) fail($sformatf("end marker %0d left with no tag freed", found));
    else if (tag_id !== markers[found].tag)
      fail($sformatf("end marker %0d freed tag %0d, expected %0d", found, tag_id, markers[found].tag));
  endfunction

  // outputs, sampled once a cycle between edges
  task automatic watch_outputs();
    forever begin
      @(negedge clk);
      cycle++;
      if (res0_credit !== 1'b0) credits_returned[0]++;
      if (res1_credit !== 1'b0) credits_returned[1]++;
      if (res2_credit !== 1'b0) credits_returned[2]++;
      if (res3_credit !== 1'b0) credits_returned[3]++;

      if (ready === 1'b1 && !ready_seen) begin
        ready_seen = 1'b1;
        if (release_cycle < 0 || cycle - release_cycle < SWEEP_CYCLES)
          fail($sformatf("ready rose %0d cycles after the reset, before a %0d-cycle sweep", cycle - release_cycle,
                         SWEEP_CYCLES));
      end
      if (ready_seen && ready !== 1'b1) fail("ready fell after the sweep");

      hout_credit = owed_credits > 0;
      if (owed_credits > 0) owed_credits--;
      if (tag_valid === 1'b1) tags_freed++;
      if (hout_valid === 1'b1) begin
        check_output();
        owed_credits++;
      end else if (hout_valid !== 1'b0) fail("hout_valid unknown");
      else if (tag_valid !== 1'b0) fail("tag freed with no header on hout");

      if (cfg_rsp_valid === 1'b1) begin
        if (!request_open) fail("configuration response with no request");
        request_open = 1'b0;
        response_rdata = cfg_rsp_rdata;
        response_err = cfg_rsp_err;
        response_epoch = cfg_rsp_epoch;
        responses++;
      end else if (cfg_rsp_valid !== 1'b0) fail("cfg_rsp_valid unknown");
    end
  endtask

  task automatic watchdog();
    repeat (CYCLE_LIMIT) @(negedge clk);
    fail("watchdog: run did not finish");
    finish_run();
  endtask

  // configuration window, one request at a time
  task automatic window_access(input bit write, input logic [11:0] offset, input logic [31:0] data,
                               output logic [31:0] rdata, output logic err);
    int responses_before;
    int waited;
    responses_before = responses;
    request_open = 1'b1;
    cfg_req_valid = 1'b1;
    cfg_req_write = write;
    cfg_req_addr = offset;
    cfg_req_wdata = data;
    cfg_req_epoch = epoch;
    @(negedge clk);
    cfg_req_valid = 1'b0;

    waited = 0;
    while (responses == responses_before && waited < RESPONSE_LIMIT) begin
      @(negedge clk);
      waited++;
    end
    if (responses == responses_before) begin
      fail($sformatf("no response to the window %s at offset %h", write ? "write" : "read", offset));
      finish_run();
    end
    if (response_epoch !== epoch)
      fail($sformatf("response epoch %b for a request of epoch %b", response_epoch, epoch));
    epoch = ~epoch;
    rdata = response_rdata;
    err = response_err;
  endtask

  task automatic write_window(input logic [11:0] offset, input logic [31:0] data);
    logic [31:0] rdata;
    logic err;
    window_access(1'b1, offset, data, rdata, err);
    if (err !== 1'b0) fail($sformatf("window write at offset %h got an error", offset));
  endtask

  task automatic expect_window(input logic [11:0] offset, input logic [31:0] expected);
    logic [31:0] rdata;
    logic err;
    window_access(1'b0, offset, 32'd0, rdata, err);
    if (err !== 1'b0) fail($sformatf("window read at offset %h got an error", offset));
    else if (rdata !== expected) fail($sformatf("window offset %h reads %h, expected %h", offset, rdata, expected));
  endtask

  function automatic logic [31:0] command(logic [3:0] target, bit write, int index);
    return {6'd0, 10'(index), 11'd0, write, target};
  endfunction

  task automatic write_endpoint(int index, logic [127:0] entry);
    for (int word = 0; word < 4; word++) write_window(WINDOW_WDATA + 12'(4 * word), entry[32 * word +: 32]);
    write_window(WINDOW_CMD, command(TARGET_ENDPOINT, 1'b1, index));
    expect_window(WINDOW_STATUS, 32'd0);
  endtask

  task automatic drive_result(int slice, logic valid, logic [84:0] data);
    case (slice)
      0: begin
        res0_valid = valid;
        res0_data = data;
      end
      1: begin
        res1_valid = valid;
        res1_data = data;
      end
      2: begin
        res2_valid = valid;
        res2_data = data;
      end
      default: begin
        res3_valid = valid;
        res3_data = data;
      end
    endcase
    if (valid) results_sent[slice]++;
  endtask

  initial begin
    logic [31:0] rdata;
    logic err;
    int waited;

    // bench state and idle inputs
    cycle = 0;
    errors = 0;
    ready_seen = 1'b0;
    release_cycle = -1;
    outputs_seen = 0;
    tags_freed = 0;
    owed_credits = 0;
    request_open = 1'b0;
    responses = 0;
    response_rdata = '0;
    response_err = 1'b0;
    response_epoch = 1'b0;
    epoch = 1'b0;
    for (int slice = 0; slice < 4; slice++) begin
      credits_returned[slice] = 0;
      results_sent[slice] = 0;
    end
    markers[0] = '{slice: 0, tag: 6'd3, color: 2'd0, session: 10'd17, teid: 32'h1122_3344, endpoint: ENDPOINT_NEAR};
    markers[1] = '{slice: 1, tag: 6'd41, color: 2'd1, session: 10'd900, teid: 32'h5a0f_33c1, endpoint: ENDPOINT_FAR};
    markers[2] = '{slice: 2, tag: 6'd58, color: 2'd2, session: 10'd513, teid: 32'h8765_4321, endpoint: ENDPOINT_NEAR};
    markers[3] = '{slice: 3, tag: 6'd12, color: 2'd3, session: 10'd288, teid: 32'h0f0e_0d0c, endpoint: ENDPOINT_FAR};
    markers[4] = '{slice: 0, tag: 6'd63, color: 2'd0, session: 10'd1023, teid: 32'h7000_0007,
                   endpoint: ENDPOINT_EMPTY};
    for (int index = 0; index < MARKERS; index++) marker_seen[index] = 1'b0;

    rst_n = 1'b0;
    hin_valid = 1'b0;
    hin_tag = '0;
    hin_data = '0;
    for (int slice = 0; slice < 4; slice++) begin
      drive_result(slice, 1'b0, '0);
    end
    hout_credit = 1'b0;
    cfg_req_valid = 1'b0;
    cfg_req_write = 1'b0;
    cfg_req_addr = '0;
    cfg_req_wdata = '0;
    cfg_req_epoch = 1'b0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = '0;

    // reset, judged once it has acted
    fork
      watchdog();
    join_none
    repeat (RESET_ACTED_CYCLES) @(negedge clk);
    fork
      watch_outputs();
    join_none
    repeat (RESET_CYCLES - RESET_ACTED_CYCLES) begin
      @(negedge clk);
      if (ready !== 1'b0) fail("ready not low during the reset");
      if (hout_valid !== 1'b0 || tag_valid !== 1'b0) fail("hout_valid or tag_valid not low during the reset");
      if ({res0_credit, res1_credit, res2_credit, res3_credit} !== 4'b0000) fail("result credit during the reset");
      if (cfg_rsp_valid !== 1'b0) fail("cfg_rsp_valid not low during the reset");
    end
    rst_n = 1'b1;
    release_cycle = cycle;

    // sweep
    waited = 0;
    while (!ready_seen && waited < SWEEP_LIMIT) begin
      @(negedge clk);
      waited++;
    end
    if (!ready_seen) begin
      fail("ready did not rise after the reset");
      finish_run();
    end

    // window registers and endpoint entries
    expect_window(WINDOW_CAP | 12'h003, PARTITION_CAP);
    window_access(1'b0, WINDOW_UNMAPPED, 32'd0, rdata, err);
    if (err !== 1'b1) fail("read of an unmapped window offset got no error");
    for (int word = 4; word < 8; word++) write_window(WINDOW_WDATA + 12'(4 * word), 32'hc3a5_0000 | 32'(word));
    write_endpoint(ENDPOINT_NEAR, ENTRY_NEAR);
    write_endpoint(ENDPOINT_FAR, ENTRY_FAR);
    expect_window(WINDOW_WDATA, ENTRY_FAR[31:0]);

    write_window(WINDOW_CMD, command(TARGET_BAD, 1'b1, ENDPOINT_EMPTY));
    expect_window(WINDOW_STATUS, 32'd1);
    write_window(WINDOW_CMD, command(TARGET_ENDPOINT, 1'b0, ENDPOINT_NEAR));
    expect_window(WINDOW_STATUS, 32'd0);
    for (int word = 0; word < 8; word++)
      expect_window(WINDOW_RDATA + 12'(4 * word), word < 4 ? ENTRY_NEAR[32 * word +: 32] : 32'd0);

    // end markers, four in one cycle
    for (int index = 0; index < 4; index++) drive_result(markers[index].slice, 1'b1, result_of(markers[index]));
    @(negedge clk);
    for (int slice = 1; slice < 4; slice++) drive_result(slice, 1'b0, '0);
    drive_result(markers[4].slice, 1'b1, result_of(markers[4]));
    @(negedge clk);
    drive_result(markers[4].slice, 1'b0, '0);

    waited = 0;
    while (outputs_seen < MARKERS && waited < OUTPUT_LIMIT) begin
      @(negedge clk);
      waited++;
    end
    repeat (QUIET_CYCLES) @(negedge clk);

    // every marker once, every tag and credit back
    for (int index = 0; index < MARKERS; index++)
      if (!marker_seen[index]) fail($sformatf("end marker %0d (color %0d) did not leave", index, markers[index].color));
    if (outputs_seen != MARKERS) fail($sformatf("%0d headers on hout, expected %0d", outputs_seen, MARKERS));
    if (tags_freed != MARKERS) fail($sformatf("%0d tags freed, expected %0d", tags_freed, MARKERS));
    for (int slice = 0; slice < 4; slice++)
      if (credits_returned[slice] != results_sent[slice])
        fail($sformatf("slice %0d: %0d result credits returned for %0d results", slice, credits_returned[slice],
                       results_sent[slice]));
    finish_run();
  end

endmodule
