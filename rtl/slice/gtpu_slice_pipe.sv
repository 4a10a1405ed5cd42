// Session pipe: meter, counters and sequence number of one half of the sessions
//
// An operation (header, end marker or context command) issues at most
// every second cycle and never in a write-back cycle, reads both context words
// of its session, and writes them back seven cycles later. At issue it is compared
// with every older operation of its session in flight, separately for word 0
// and word 1, and takes the youngest match's updated words and last-update
// time instead of the memory's. The rate product is formed in carry-save form
// two cycles after the read, and the dependent update (refill add and clamp,
// then the compares, subtracts and counter increments) takes the two cycles
// that follow, so a match two cycles ahead delivers its words as the new
// operation's dependent stage starts. Beside the issue the pipe refreshes its
// sessions in turn, reading word 0 in a cycle in which the session's bank pair
// is idle: a session whose last update lies 2^31 + 2^24 to 2^32 - 2^24 units
// back gets last moved on by 2^31 units with those units' refill, so the 32-bit
// elapsed time never wraps however long a session stays idle.
module gtpu_slice_pipe
  import gtpu_pkg::*;
#(
  parameter int PIPE = 0,
  parameter int PAIRS = 2
) (
  input  logic                clk,
  input  logic                reset_n,
  input  logic                sweep,
  input  logic [7:0]          sweep_row,
  input  logic [31:0]         now,

  // session select stage
  input  logic                sel_valid,
  input  logic [1:0]          sel_op,
  input  logic                sel_pipe,
  input  logic [TAG_BITS-1:0] sel_tag,
  input  logic [9:0]          sel_session,
  input  logic [31:0]         sel_teid,
  input  logic [9:0]          sel_endpoint,
  input  logic [15:0]         sel_length,
  input  logic                sel_old_valid,
  output logic                queue_space,

  // QoS match, in session select order
  input  logic                match_valid,
  input  logic                match_pipe,
  input  logic [5:0]          match_qfi,
  input  logic                match_closed,

  // context commands
  input  logic                ctx_request,
  input  logic                ctx_word,
  input  logic                ctx_write,
  input  logic [9:0]          ctx_session,
  input  logic [127:0]        ctx_wdata,
  output logic                ctx_slot,
  output logic                ctx_done,
  output logic [127:0]        ctx_rdata,

  // results
  input  logic                result_space,
  output logic                result_valid,
  output logic [RES_BITS-1:0] result_data,

  // context banks, word 0 in even banks and word 1 in odd banks
  output logic                bank_ce    [2*PAIRS],
  output logic                bank_we    [2*PAIRS],
  output logic [7:0]          bank_addr  [2*PAIRS],
  output logic [127:0]        bank_wdata [2*PAIRS],
  input  logic [127:0]        bank_rdata [2*PAIRS]
);

  localparam int PAIR_BITS = (PAIRS > 2) ? 2 : 1;
  localparam int QUEUE_DEPTH = 8;
  localparam int QUEUE_SPACE = 4;
  localparam int QOS_DEPTH = 16;
  localparam int WAIT_LIMIT = 16;
  localparam int REFRESH_BITS = (PAIRS > 2) ? 10 : 9;

  localparam logic [1:0] SEL_MISS = 2'd0;
  localparam logic [1:0] SEL_UPLINK = 2'd2;
  localparam logic [1:0] SEL_MARKER = 2'd3;

  localparam logic [2:0] OP_DOWNLINK = 3'd0;
  localparam logic [2:0] OP_UPLINK = 3'd1;
  localparam logic [2:0] OP_MARKER = 3'd2;
  localparam logic [2:0] OP_READ = 3'd3;
  localparam logic [2:0] OP_WRITE0 = 3'd4;
  localparam logic [2:0] OP_WRITE1 = 3'd5;

  // An end marker whose old downlink entry was not valid carries this color,
  // and the partition then sends it with win_bytes 0.
  localparam logic [1:0] COLOR_NO_ENTRY = 2'd3;

  // queued header or end marker
  typedef struct packed {
    logic [1:0]          op;
    logic [TAG_BITS-1:0] tag;
    logic [9:0]          session;
    logic [15:0]         length;
    logic [31:0]         teid;
    logic [9:0]          endpoint;
    logic                old_valid;
  } entry_t;

  // operation in flight
  typedef struct packed {
    logic                valid;
    logic [2:0]          kind;
    logic [TAG_BITS-1:0] tag;
    logic [9:0]          session;
    logic [15:0]         length;
    logic [31:0]         teid;
    logic [9:0]          endpoint;
    logic                old_valid;
    logic [31:0]         issue_time;
    logic                word0_match;
    logic                word0_header;
    logic [2:0]          word0_distance;
    logic                word1_match;
    logic [2:0]          word1_distance;
  } op_t;

  // meter half of word 0 that the rate product needs
  typedef struct packed {
    logic [3:0]  peak_exponent;
    logic [3:0]  committed_exponent;
    logic [15:0] peak_rate;
    logic [15:0] committed_rate;
    logic [31:0] last;
  } meter_t;

  function automatic logic is_header(input logic [2:0] kind);
    return (kind == OP_DOWNLINK) || (kind == OP_UPLINK);
  endfunction

  function automatic logic updates_word0(input logic [2:0] kind);
    return is_header(kind) || (kind == OP_WRITE0);
  endfunction

  function automatic logic updates_word1(input logic [2:0] kind);
    return is_header(kind) || (kind == OP_WRITE1);
  endfunction

  function automatic logic writes_back(input logic [2:0] kind);
    return is_header(kind) || (kind == OP_WRITE0) || (kind == OP_WRITE1);
  endfunction

  function automatic logic reads_context(input logic [2:0] kind);
    return kind != OP_MARKER;
  endfunction

  function automatic logic is_window_write(input logic [2:0] kind);
    return (kind == OP_WRITE0) || (kind == OP_WRITE1);
  endfunction

  function automatic logic [PAIR_BITS-1:0] pair_of(input logic [1:0] session_low);
    return (PAIRS > 2) ? PAIR_BITS'(session_low) : PAIR_BITS'(session_low[1]);
  endfunction

  function automatic meter_t meter_of(input logic [127:56] word);
    meter_t meter;
    meter.peak_exponent = word[127:124];
    meter.committed_exponent = word[123:120];
    meter.peak_rate = word[119:104];
    meter.committed_rate = word[103:88];
    meter.last = word[87:56];
    return meter;
  endfunction

  // bucket size in 1/64 byte, 2^(e+7) bytes
  function automatic logic [27:0] bucket_of(input logic [3:0] exponent);
    return (exponent == 4'd15) ? 28'hfffffff : (28'd1 << (exponent + 5'd13));
  endfunction

  // tokens at or above the bucket size
  function automatic logic [29:0] over_mask_of(input logic [3:0] exponent);
    return (exponent == 4'd15) ? 30'h30000000 : ~((30'd1 << (exponent + 5'd13)) - 30'd1);
  endfunction

  // The refill of 2^31 units is rate * 2^27 tokens. That fills any bucket at a
  // rate of 2 or more, and at a rate of 1 adds 2^27.
  function automatic logic [27:0] refill_half(input logic [27:0] tokens, input logic [15:0] rate,
                                              input logic [3:0] exponent);
    logic [29:0] total;
    total = {2'b0, tokens} + ((rate == 16'd1) ? 30'h08000000 : 30'd0);
    if ((rate[15:1] != '0) || ((total & over_mask_of(exponent)) != 30'd0)) return bucket_of(exponent);
    return total[27:0];
  endfunction

  // word 0 moved on by 2^31 units, the tokens untouched with the meter off
  function automatic logic [127:0] aged_of(input logic [127:0] word);
    meter_t meter;
    logic [127:0] aged;
    meter = meter_of(word[127:56]);
    aged = word;
    aged[87:56] = meter.last + 32'h80000000;
    if (meter.committed_exponent != 4'd15) begin
      aged[27:0] = refill_half(word[27:0], meter.committed_rate, meter.committed_exponent);
      aged[55:28] = refill_half(word[55:28], meter.peak_rate, meter.peak_exponent);
    end
    return aged;
  endfunction

  op_t          stage [1:7];

  // issue
  logic         sel_mine;
  logic         queue_empty;
  entry_t       queue_head;
  entry_t       sel_entry;
  entry_t       head;
  logic         head_valid;
  logic         write_back_now;
  logic         slot_free;
  logic         header_ready;
  logic         issue_command;
  logic         issue_head;
  logic         issue_valid;
  logic [4:0]   wait_count;
  logic         command_first;
  op_t          issue;
  logic [9:0]   issue_session;
  logic [9:0]   candidate_session [3];
  logic         candidate_found0  [3];
  logic         candidate_header0 [3];
  logic [2:0]   candidate_distance0 [3];
  logic         candidate_found1  [3];
  logic [2:0]   candidate_distance1 [3];
  logic [1:0]   candidate;
  logic         word0_found;
  logic         word0_header;
  logic [2:0]   word0_distance;
  logic         word1_found;
  logic [2:0]   word1_distance;

  // refresh
  logic [6:0]   refresh_timer;
  logic         refresh_epoch;
  logic [1:0]   refresh_waited;
  logic [REFRESH_BITS-1:0] refresh_index;
  logic [9:0]   refresh_session;
  logic [PAIR_BITS-1:0] refresh_pair;
  logic         refresh_due;
  logic         refresh_forced;
  logic         refresh_block;
  logic         refresh_pair_busy;
  logic         refresh_probe;
  logic         refresh_probed;
  logic         refresh_deciding;
  logic         refresh_waiting;
  logic         refresh_read;
  logic         refresh_fetched;
  logic         refresh_match [1:7];
  logic         refresh_header_in_flight;
  logic         refresh_header_in_flight_q;
  logic         refresh_command_in_flight;
  logic         refresh_command_in_flight_q;
  logic         refresh_command_next;
  logic         refresh_command_pending;
  logic [7:0]   refresh_last;
  logic         refresh_clash;
  logic         refresh_stale;
  logic         refresh_active;
  logic         refresh_skip;
  logic         refresh_restart;
  logic         refresh_write;
  logic         refresh_end;
  logic [127:0] refresh_aged [PAIRS];
  logic         refresh_fill [PAIRS];

  // read and forwarding
  logic [PAIR_BITS-1:0] read_pair;
  logic [127:0] memory0;
  logic [127:0] memory1;
  logic [127:0] forward0;
  meter_t       early [3:5];
  logic [127:0] final0 [6:7];
  logic [127:0] final1 [6:8];

  // product stage inputs
  logic [127:0] resolved0;
  meter_t       meter2;
  meter_t       meter3;
  meter_t       meter4;
  meter_t       meter5;
  logic [27:0]  committed3;
  logic [27:0]  peak3;
  logic [31:0]  elapsed3 [4];
  logic [127:0] word1_3;
  logic         direct3;

  // dependent stage inputs
  logic [33:0]  committed_sum4;
  logic [33:0]  committed_carry4;
  logic         committed_saturate4;
  logic [33:0]  peak_sum4;
  logic [33:0]  peak_carry4;
  logic         peak_saturate4;
  logic [33:0]  committed_sum;
  logic [33:0]  committed_carry;
  logic         committed_saturate;
  logic [33:0]  peak_sum;
  logic [33:0]  peak_carry;
  logic         peak_saturate;
  logic [11:0]  committed_step4;
  logic [11:0]  peak_step4;
  logic [27:0]  committed_near4;
  logic [27:0]  peak_near4;
  logic [27:0]  committed_in4;
  logic [27:0]  peak_in4;
  logic [127:0] word1_4;
  logic         direct4;

  // dependent stage, first cycle
  logic [27:0]  committed_base;
  logic [27:0]  peak_base;
  logic [29:0]  committed_total;
  logic [29:0]  peak_total;
  logic         committed_over;
  logic         peak_over;
  logic         meter_on4;
  logic [27:0]  committed5;
  logic [27:0]  peak5;
  logic [127:0] word1_5;

  // dependent stage, second cycle
  logic         meter_on5;
  logic [21:0]  size;
  logic         red;
  logic         yellow;
  logic [1:0]   color;
  logic [6:0]   qos_head;
  logic         closed;
  logic         forward;
  logic [2:0]   status;
  logic [27:0]  committed_left;
  logic [27:0]  peak_left;
  logic [127:0] update0;
  logic [127:0] update1;
  logic [RES_BITS-1:0] result;

  // issue

  assign sel_mine = sel_valid && (sel_op != SEL_MISS) && (sel_pipe == 1'(PIPE));

  always_comb begin
    sel_entry.op = sel_op;
    sel_entry.tag = sel_tag;
    sel_entry.session = sel_session;
    sel_entry.length = sel_length;
    sel_entry.teid = sel_teid;
    sel_entry.endpoint = sel_endpoint;
    sel_entry.old_valid = sel_old_valid;
  end

  // queue behind the lookup, bypassed while empty
  gtpu_slice_fifo #(
    .WIDTH ($bits(entry_t)),
    .DEPTH (QUEUE_DEPTH),
    .SPACE (QUEUE_SPACE)
  ) u_queue (
    .clk       (clk),
    .rst_n     (reset_n),
    .push      (sel_mine && !(queue_empty && issue_head)),
    .push_data (sel_entry),
    .pop       (issue_head && !queue_empty),
    .empty     (queue_empty),
    .head      (queue_head),
    .space     (queue_space)
  );

  assign head_valid = !queue_empty || sel_mine;
  assign head = queue_empty ? sel_entry : queue_head;

  // one issue every second cycle, none while a write-back holds the banks
  assign write_back_now = stage[7].valid && writes_back(stage[7].kind);
  assign slot_free = !sweep && !stage[1].valid && !write_back_now;
  assign header_ready = head_valid && result_space;
  assign command_first = ctx_request && ((wait_count == 5'(WAIT_LIMIT)) || !header_ready);
  assign issue_command = slot_free && command_first;
  assign issue_head = slot_free && header_ready && !command_first && !refresh_block;
  assign issue_valid = issue_command || issue_head;
  assign ctx_slot = issue_command;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      wait_count <= '0;
    end else if (!ctx_request || issue_command) begin
      wait_count <= '0;
    end else if (wait_count != 5'(WAIT_LIMIT)) begin
      wait_count <= wait_count + 1'b1;
    end
  end

  assign issue_session = command_first ? ctx_session : head.session;

  always_comb begin
    issue.valid = issue_valid;
    if (command_first) begin
      issue.kind = ctx_write ? (ctx_word ? OP_WRITE1 : OP_WRITE0) : OP_READ;
      issue.tag = '0;
      issue.length = '0;
      issue.teid = '0;
      issue.endpoint = '0;
      issue.old_valid = 1'b0;
    end else begin
      issue.kind = (head.op == SEL_MARKER) ? OP_MARKER : ((head.op == SEL_UPLINK) ? OP_UPLINK : OP_DOWNLINK);
      issue.tag = head.tag;
      issue.length = head.length;
      issue.teid = head.teid;
      issue.endpoint = head.endpoint;
      issue.old_valid = head.old_valid;
    end
    issue.session = issue_session;
    issue.issue_time = now;
    issue.word0_match = word0_found;
    issue.word0_header = word0_header;
    issue.word0_distance = word0_distance;
    issue.word1_match = word1_found;
    issue.word1_distance = word1_distance;
  end

  // Youngest older operation of the session that updates each word. The three
  // candidates (command, queue head, session select stage) are compared in
  // parallel and the issue choice only selects a result.
  assign candidate_session[0] = ctx_session;
  assign candidate_session[1] = queue_head.session;
  assign candidate_session[2] = sel_session;
  assign candidate = command_first ? 2'd0 : (queue_empty ? 2'd2 : 2'd1);

  always_comb begin
    for (int index = 0; index < 3; index++) begin
      candidate_found0[index] = 1'b0;
      candidate_header0[index] = 1'b0;
      candidate_distance0[index] = 3'd0;
      candidate_found1[index] = 1'b0;
      candidate_distance1[index] = 3'd0;
      for (int age = 6; age >= 2; age--) begin
        if (stage[age].valid && (stage[age].session == candidate_session[index])) begin
          if (updates_word0(stage[age].kind)) begin
            candidate_found0[index] = 1'b1;
            candidate_header0[index] = is_header(stage[age].kind);
            candidate_distance0[index] = 3'(age);
          end
          if (updates_word1(stage[age].kind)) begin
            candidate_found1[index] = 1'b1;
            candidate_distance1[index] = 3'(age);
          end
        end
      end
    end
  end

  assign word0_found = candidate_found0[candidate];
  assign word0_header = candidate_header0[candidate];
  assign word0_distance = candidate_distance0[candidate];
  assign word1_found = candidate_found1[candidate];
  assign word1_distance = candidate_distance1[candidate];

  // pipeline control

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      for (int age = 1; age <= 7; age++) begin
        stage[age].valid <= 1'b0;
      end
    end else begin
      stage[1].valid <= issue.valid;
      for (int age = 2; age <= 7; age++) begin
        stage[age].valid <= stage[age-1].valid;
      end
    end
  end

  always_ff @(posedge clk) begin
    stage[1].kind <= issue.kind;
    stage[1].tag <= issue.tag;
    stage[1].session <= issue.session;
    stage[1].length <= issue.length;
    stage[1].teid <= issue.teid;
    stage[1].endpoint <= issue.endpoint;
    stage[1].old_valid <= issue.old_valid;
    stage[1].issue_time <= issue.issue_time;
    stage[1].word0_match <= issue.word0_match;
    stage[1].word0_header <= issue.word0_header;
    stage[1].word0_distance <= issue.word0_distance;
    stage[1].word1_match <= issue.word1_match;
    stage[1].word1_distance <= issue.word1_distance;
    for (int age = 2; age <= 7; age++) begin
      stage[age].kind <= stage[age-1].kind;
      stage[age].tag <= stage[age-1].tag;
      stage[age].session <= stage[age-1].session;
      stage[age].length <= stage[age-1].length;
      stage[age].teid <= stage[age-1].teid;
      stage[age].endpoint <= stage[age-1].endpoint;
      stage[age].old_valid <= stage[age-1].old_valid;
      stage[age].issue_time <= stage[age-1].issue_time;
      stage[age].word0_match <= stage[age-1].word0_match;
      stage[age].word0_header <= stage[age-1].word0_header;
      stage[age].word0_distance <= stage[age-1].word0_distance;
      stage[age].word1_match <= stage[age-1].word1_match;
      stage[age].word1_distance <= stage[age-1].word1_distance;
    end
  end

  // Refresh: one of the pipe's sessions in turn, due 64 cycles after the last.
  // A probe reads word 0 in a cycle in which the pipe neither reads nor writes
  // the session's bank pair, and the last-update time is registered and tested
  // a cycle later. A stale word is read again in such a cycle and written back
  // aged in the next one if the pair is still idle, or read once more later.
  // Memory outputs are used only in the cycle after their read, as the pipe's
  // own reads are. A header of the session in flight at the probe, or issued
  // any time after it, ends the refresh without a write, since the header's
  // own write-back brings last up to date. A window write of the session at
  // those times ends only the try, because its write-back carries a word 0
  // that the refresh would otherwise undo or have decided on stale data. The
  // session is then probed again with the same deadline, so that window
  // commands never skip a session's turn. Window reads and end markers write
  // nothing back and are ignored. A pipe whose slots all go to one bank pair
  // leaves no idle cycle, so a refresh that has been due while bit 18 of now
  // changed twice, 2^22 to 2^23 cycles, holds the headers back until it ends.
  // Only the top eight bits of last are tested, which finds every session
  // 2^31 + 2^24 to 2^32 - 2^24 units behind and none less than 2^31.
  if (PAIRS > 2) begin : g_refresh_all
    assign refresh_session = refresh_index;
  end else begin : g_refresh_half
    assign refresh_session = {refresh_index, 1'(PIPE)};
  end

  assign refresh_pair = pair_of(refresh_session[1:0]);
  assign refresh_due = refresh_timer[6];
  assign refresh_forced = refresh_waited[1];
  assign refresh_block = refresh_forced && !ctx_request;

  assign refresh_pair_busy = sweep ||
                             (issue_valid && reads_context(issue.kind) && (pair_of(issue_session[1:0]) == refresh_pair)) ||
                             (write_back_now && (pair_of(stage[7].session[1:0]) == refresh_pair));

  always_comb begin
    refresh_header_in_flight = 1'b0;
    refresh_command_in_flight = 1'b0;
    refresh_command_next = issue_command && ctx_write && (ctx_session == refresh_session);
    for (int age = 1; age <= 7; age++) begin
      refresh_match[age] = stage[age].valid && (stage[age].session == refresh_session);
      if (refresh_match[age] && is_header(stage[age].kind)) refresh_header_in_flight = 1'b1;
      if (refresh_match[age] && is_window_write(stage[age].kind)) refresh_command_in_flight = 1'b1;
      if ((age < 7) && refresh_match[age] && is_window_write(stage[age].kind)) refresh_command_next = 1'b1;
    end
  end

  // window writes of the session in stages 1 to 7, registered a cycle ahead
  always_ff @(posedge clk) begin
    refresh_command_pending <= refresh_command_next;
  end

  assign refresh_clash = refresh_match[1] && is_header(stage[1].kind);
  assign refresh_stale = 8'(now[31:24] - refresh_last) > 8'd128;

  // Each pair ages its own read data, so no wide select sits on the path. Its
  // word 0 write data are chosen from registers alone: the refresh's while it
  // may write, unless the pipe writes the pair back.
  for (genvar pair = 0; pair < PAIRS; pair++) begin : g_refresh_aged
    assign refresh_aged[pair] = aged_of(bank_rdata[2*pair]);
    assign refresh_fill[pair] = refresh_fetched && (refresh_pair == PAIR_BITS'(pair)) &&
                                !(write_back_now && (pair_of(stage[7].session[1:0]) == PAIR_BITS'(pair)));
  end

  assign refresh_probe = refresh_due && !refresh_probed && !refresh_deciding && !refresh_waiting && !refresh_fetched &&
                         !refresh_pair_busy;
  assign refresh_active = refresh_deciding || refresh_waiting || refresh_fetched;
  assign refresh_skip = (refresh_deciding && (refresh_header_in_flight_q || !refresh_stale)) ||
                        (refresh_active && refresh_clash);
  assign refresh_restart = refresh_active && !refresh_skip &&
                           (refresh_command_pending || (refresh_deciding && refresh_command_in_flight_q));
  assign refresh_read = refresh_waiting && !refresh_skip && !refresh_restart && !refresh_pair_busy;
  assign refresh_write = refresh_fetched && !refresh_skip && !refresh_restart && !refresh_pair_busy;
  assign refresh_end = refresh_skip || refresh_write;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      refresh_probed <= 1'b0;
      refresh_deciding <= 1'b0;
      refresh_waiting <= 1'b0;
      refresh_fetched <= 1'b0;
      refresh_timer <= '0;
      refresh_waited <= '0;
      refresh_index <= '0;
    end else begin
      refresh_probed <= refresh_probe;
      refresh_deciding <= refresh_probed;
      refresh_fetched <= refresh_read;
      refresh_waiting <= (refresh_deciding && !refresh_end && !refresh_restart) ||
                         (refresh_waiting && !refresh_end && !refresh_restart && !refresh_read) ||
                         (refresh_fetched && !refresh_end && !refresh_restart);
      if (refresh_end) begin
        refresh_timer <= '0;
        refresh_waited <= '0;
        refresh_index <= refresh_index + 1'b1;
      end else begin
        if (!refresh_due) refresh_timer <= refresh_timer + 1'b1;
        if (refresh_due && (now[18] != refresh_epoch) && !refresh_forced) refresh_waited <= refresh_waited + 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    refresh_epoch <= now[18];
  end

  always_ff @(posedge clk) begin
    if (refresh_probed) begin
      refresh_last <= bank_rdata[2*refresh_pair][87:80];
      refresh_header_in_flight_q <= refresh_header_in_flight;
      refresh_command_in_flight_q <= refresh_command_in_flight;
    end
  end

  // context banks

  always_comb begin
    for (int pair = 0; pair < PAIRS; pair++) begin
      for (int word = 0; word < 2; word++) begin
        bank_ce[2*pair+word] = 1'b0;
        bank_we[2*pair+word] = 1'b0;
        bank_addr[2*pair+word] = issue_session[9:2];
        bank_wdata[2*pair+word] = (word == 1) ? final1[7] : (refresh_fill[pair] ? refresh_aged[pair] : final0[7]);
        if (sweep) begin
          bank_ce[2*pair+word] = 1'b1;
          bank_we[2*pair+word] = 1'b1;
          bank_addr[2*pair+word] = sweep_row;
          bank_wdata[2*pair+word] = '0;
        end else if (write_back_now) begin
          bank_ce[2*pair+word] = (pair_of(stage[7].session[1:0]) == PAIR_BITS'(pair));
          bank_we[2*pair+word] = 1'b1;
          bank_addr[2*pair+word] = stage[7].session[9:2];
        end else begin
          bank_ce[2*pair+word] = issue_valid && reads_context(issue.kind) && (pair_of(issue_session[1:0]) == PAIR_BITS'(pair));
        end

        // the refresh only where the pipe leaves the pair idle
        if ((word == 0) && (refresh_pair == PAIR_BITS'(pair)) && (refresh_probe || refresh_read || refresh_write)) begin
          bank_ce[2*pair+word] = 1'b1;
          bank_we[2*pair+word] = refresh_write;
          bank_addr[2*pair+word] = refresh_session[9:2];
        end
      end
    end
  end

  // read, stage 2

  assign read_pair = pair_of(stage[1].session[1:0]);

  // Word 0 of a match is taken a cycle before the memory data are registered:
  // its meter fields and last-update time then reach the elapsed-time subtract
  // through one two-way mux. The tokens of a context write still in flight are
  // taken from the window's write data, which stay put until its response.
  always_ff @(posedge clk) begin
    memory0 <= bank_rdata[2*read_pair];
    memory1 <= bank_rdata[2*read_pair+1];
    case (stage[1].word0_distance)
      3'd2: forward0 <= {early[3], ctx_wdata[55:0]};
      3'd3: forward0 <= {early[4], ctx_wdata[55:0]};
      3'd4: forward0 <= {early[5], ctx_wdata[55:0]};
      3'd5: forward0 <= final0[6];
      default: forward0 <= final0[7];
    endcase
  end

  // elapsed time, stage 3

  assign resolved0 = stage[2].word0_match ? forward0 : memory0;
  assign meter2 = meter_of(resolved0[127:56]);

  always_ff @(posedge clk) begin
    meter3 <= meter2;
    for (int copy = 0; copy < 4; copy++) begin
      elapsed3[copy] <= stage[2].issue_time - meter2.last;
    end
    direct3 <= !(stage[2].word0_match && stage[2].word0_header && (stage[2].word0_distance <= 3'd3));
    if (stage[2].word0_match && stage[2].word0_header && (stage[2].word0_distance == 3'd4)) begin
      committed3 <= final0[6][27:0];
      peak3 <= final0[6][55:28];
    end else begin
      committed3 <= resolved0[27:0];
      peak3 <= resolved0[55:28];
    end
    if (stage[2].word1_match && (stage[2].word1_distance == 3'd4)) begin
      word1_3 <= final1[6];
    end else if (stage[2].word1_match && (stage[2].word1_distance == 3'd5)) begin
      word1_3 <= final1[7];
    end else if (stage[2].word1_match && (stage[2].word1_distance == 3'd6)) begin
      word1_3 <= final1[8];
    end else begin
      word1_3 <= memory1;
    end
  end

  // meter fields of word 0 as a later match sees them before this operation's
  // dependent stage
  always_ff @(posedge clk) begin
    if (stage[2].kind == OP_WRITE0) begin
      early[3] <= meter_of(ctx_wdata[127:56]);
    end else begin
      early[3] <= meter2;
      if (is_header(stage[2].kind)) begin
        early[3].last <= stage[2].issue_time;
      end
    end
    early[4] <= early[3];
    early[5] <= early[4];
  end

  // rate product, stage 4

  gtpu_slice_refill u_committed (
    .rate     (meter3.committed_rate),
    .elapsed  (elapsed3[0:1]),
    .tokens   (committed3),
    .sum      (committed_sum),
    .carry    (committed_carry),
    .saturate (committed_saturate)
  );

  gtpu_slice_refill u_peak (
    .rate     (meter3.peak_rate),
    .elapsed  (elapsed3[2:3]),
    .tokens   (peak3),
    .sum      (peak_sum),
    .carry    (peak_carry),
    .saturate (peak_saturate)
  );

  // A match two or three cycles ahead is a header whose tokens are not ready
  // yet. Its elapsed time is then 0 or 1, so the refill is the rate divided by
  // 16 or nothing, and the tokens join in the dependent stage.
  always_ff @(posedge clk) begin
    meter4 <= meter3;
    direct4 <= direct3;
    committed_sum4 <= committed_sum;
    committed_carry4 <= committed_carry;
    committed_saturate4 <= committed_saturate;
    peak_sum4 <= peak_sum;
    peak_carry4 <= peak_carry;
    peak_saturate4 <= peak_saturate;
    committed_step4 <= (elapsed3[1] != 32'd0) ? meter3.committed_rate[15:4] : 12'd0;
    peak_step4 <= (elapsed3[3] != 32'd0) ? meter3.peak_rate[15:4] : 12'd0;
    committed_in4 <= committed3;
    peak_in4 <= peak3;
    committed_near4 <= final0[6][27:0];
    peak_near4 <= final0[6][55:28];
    if (stage[3].word1_match && (stage[3].word1_distance == 3'd3)) begin
      word1_4 <= final1[6];
    end else begin
      word1_4 <= word1_3;
    end
  end

  // refill, stage 5

  always_comb begin
    if (stage[4].word0_distance == 3'd2) begin
      committed_base = final0[6][27:0];
      peak_base = final0[6][55:28];
    end else begin
      committed_base = committed_near4;
      peak_base = peak_near4;
    end
    if (direct4) begin
      committed_total = 30'((committed_sum4 + committed_carry4) >> 4);
      peak_total = 30'((peak_sum4 + peak_carry4) >> 4);
      committed_over = committed_saturate4 || ((committed_total & over_mask_of(meter4.committed_exponent)) != 30'd0);
      peak_over = peak_saturate4 || ((peak_total & over_mask_of(meter4.peak_exponent)) != 30'd0);
    end else begin
      committed_total = {2'b0, committed_base} + {18'd0, committed_step4};
      peak_total = {2'b0, peak_base} + {18'd0, peak_step4};
      committed_over = (committed_total & over_mask_of(meter4.committed_exponent)) != 30'd0;
      peak_over = (peak_total & over_mask_of(meter4.peak_exponent)) != 30'd0;
    end
  end

  assign meter_on4 = is_header(stage[4].kind) && (meter4.committed_exponent != 4'd15);

  always_ff @(posedge clk) begin
    meter5 <= meter4;
    meter_on5 <= meter_on4;
    if (!meter_on4) begin
      committed5 <= direct4 ? committed_in4 : committed_base;
      peak5 <= direct4 ? peak_in4 : peak_base;
    end else begin
      committed5 <= committed_over ? bucket_of(meter4.committed_exponent) : committed_total[27:0];
      peak5 <= peak_over ? bucket_of(meter4.peak_exponent) : peak_total[27:0];
    end
    if (stage[4].word1_match && (stage[4].word1_distance == 3'd2)) begin
      word1_5 <= final1[6];
    end else begin
      word1_5 <= word1_4;
    end
  end

  // meter, gate and counters, stage 6

  // QoS results wait for their header, one per queued operation
  gtpu_slice_fifo #(
    .WIDTH (7),
    .DEPTH (QOS_DEPTH),
    .SPACE (1)
  ) u_qos_queue (
    .clk       (clk),
    .rst_n     (reset_n),
    .push      (match_valid && (match_pipe == 1'(PIPE))),
    .push_data ({match_closed, match_qfi}),
    .pop       (stage[5].valid && (is_header(stage[5].kind) || (stage[5].kind == OP_MARKER))),
    .empty     (),
    .head      (qos_head),
    .space     ()
  );

  assign size = {stage[5].length, 6'd0};
  assign red = meter_on5 && (peak5 < 28'(size));
  assign yellow = meter_on5 && (committed5 < 28'(size));
  assign closed = qos_head[6];
  assign forward = !red && !closed;

  always_comb begin
    if (red) begin
      color = COLOR_RED;
      status = STATUS_RED;
    end else begin
      color = yellow ? COLOR_YELLOW : COLOR_GREEN;
      status = closed ? STATUS_GATED : STATUS_FORWARD;
    end
  end

  assign committed_left = (meter_on5 && forward && !yellow) ? (committed5 - 28'(size)) : committed5;
  assign peak_left = (meter_on5 && forward) ? (peak5 - 28'(size)) : peak5;

  always_comb begin
    update0 = {meter5.peak_exponent, meter5.committed_exponent, meter5.peak_rate, meter5.committed_rate,
               meter5.last, peak5, committed5};
    update1 = word1_5;
    if (is_header(stage[5].kind)) begin
      update0[87:56] = stage[5].issue_time;
      update0[55:28] = peak_left;
      update0[27:0] = committed_left;
      if (forward && (stage[5].kind == OP_DOWNLINK)) begin
        update1[15:0] = word1_5[15:0] + 16'd1;
        update1[39:16] = word1_5[39:16] + 24'd1;
        update1[71:40] = word1_5[71:40] + {16'd0, stage[5].length};
      end
      if (forward && (stage[5].kind == OP_UPLINK)) begin
        update1[95:72] = word1_5[95:72] + 24'd1;
        update1[127:96] = word1_5[127:96] + {16'd0, stage[5].length};
      end
    end
    if (stage[5].kind == OP_WRITE0) begin
      update0 = ctx_wdata;
    end
    if (stage[5].kind == OP_WRITE1) begin
      update1 = ctx_wdata;
    end
  end

  always_comb begin
    result = '0;
    result[5:0] = stage[5].tag;
    result[26:17] = stage[5].session;
    if (stage[5].kind == OP_MARKER) begin
      result[8:6] = STATUS_END_MARKER;
      result[10:9] = stage[5].old_valid ? COLOR_GREEN : COLOR_NO_ENTRY;
      result[58:27] = stage[5].teid;
      result[68:59] = stage[5].endpoint;
    end else begin
      result[8:6] = status;
      result[10:9] = color;
      result[16:11] = qos_head[5:0];
      if (stage[5].kind == OP_DOWNLINK) begin
        result[58:27] = stage[5].teid;
        result[68:59] = stage[5].endpoint;
        result[84:69] = word1_5[15:0];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      result_valid <= 1'b0;
    end else begin
      result_valid <= stage[5].valid && (is_header(stage[5].kind) || (stage[5].kind == OP_MARKER));
    end
  end

  always_ff @(posedge clk) begin
    result_data <= result;
    final0[6] <= update0;
    final1[6] <= update1;
    final0[7] <= final0[6];
    final1[7] <= final1[6];
    final1[8] <= final1[7];
  end

  // write-back, stage 7

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      ctx_done <= 1'b0;
    end else begin
      ctx_done <= stage[6].valid && !is_header(stage[6].kind) && (stage[6].kind != OP_MARKER);
    end
  end

  assign ctx_rdata = ctx_word ? final1[7] : final0[7];

endmodule
