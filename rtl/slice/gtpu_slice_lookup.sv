// Lookup front end of the slice
//
// The head beat reads one row of each way of its table, the rows come back
// registered, and the lowest way whose valid entry holds the key gives the
// session. A commit token reads the old downlink entry with its first beat and
// writes both new entries with its second, then leaves as an end marker for the
// old entry's session. Table and QoS commands from the window take a cycle in
// which no key enters, or hold the next key for one cycle after waiting 16.
module gtpu_slice_lookup
  import gtpu_pkg::*;
#(
  parameter int SESSION_PIPES = 2
) (
  input  logic                clk,
  input  logic                reset_n,
  input  logic                sweep,
  input  logic [7:0]          sweep_row,

  // beat queue
  input  logic                head_valid,
  input  logic [KEY_BITS-1:0] head_beat,
  input  logic [31:0]         head_rows,
  output logic                head_take,

  // room behind the front end for every key in it
  input  logic                space_ok,

  // table and QoS commands
  input  logic                cmd_request,
  input  logic [2:0]          cmd_target,
  input  logic                cmd_write,
  input  logic [9:0]          cmd_index,
  input  logic [127:0]        cmd_wdata,
  output logic                cmd_slot,
  output logic                cmd_table_done,
  output logic [127:0]        cmd_table_rdata,

  // way memories
  output logic                dl_ce    [4],
  output logic                dl_we    [4],
  output logic [7:0]          dl_addr  [4],
  output logic [127:0]        dl_wdata [4],
  input  logic [127:0]        dl_rdata [4],
  output logic                ul_ce    [4],
  output logic                ul_we    [4],
  output logic [7:0]          ul_addr  [4],
  output logic [63:0]         ul_wdata [4],
  input  logic [63:0]         ul_rdata [4],

  // session select stage
  output logic                sel_valid,
  output logic [1:0]          sel_op,
  output logic                sel_pipe,
  output logic [TAG_BITS-1:0] sel_tag,
  output logic [9:0]          sel_session,
  output logic [5:0]          sel_rule_set,
  output logic [5:0]          sel_default_qfi,
  output logic [31:0]         sel_teid,
  output logic [9:0]          sel_endpoint,
  output logic [15:0]         sel_length,
  output logic                sel_old_valid,
  output logic [103:0]        sel_tuple,
  output logic                sel_qos_command,
  output logic                sel_qos_write,
  output logic                sel_qos_filter,
  output logic [5:0]          sel_qos_index
);

  localparam logic [1:0] OP_MISS = 2'd0;
  localparam logic [1:0] OP_DOWNLINK = 2'd1;
  localparam logic [1:0] OP_UPLINK = 2'd2;
  localparam logic [1:0] OP_MARKER = 2'd3;

  localparam int WAIT_LIMIT = 16;

  // registered way entry
  typedef struct packed {
    logic        valid;
    logic [9:0]  session;
    logic [5:0]  rule_set;
    logic [5:0]  qfi;
    logic [9:0]  endpoint;
    logic [31:0] teid;
  } entry_t;

  // issue stage
  logic                issue_valid;
  logic [KEY_BITS-1:0] issue_beat;
  logic [31:0]         issue_rows;
  logic [1:0]          issue_kind;
  logic                issue_ready;
  logic                issue_go;
  logic                cmd_take;
  logic                cmd_is_table;
  logic [4:0]          wait_count;

  // token held between its two beats
  logic                token_open;
  logic [127:0]        held_entry;
  logic [1:0]          held_way;
  logic [7:0]          held_row;

  // read stage
  logic                read_valid;
  logic [1:0]          read_kind;
  logic [TAG_BITS-1:0] read_tag;
  logic [31:0]         read_key;
  logic [15:0]         read_length;
  logic [103:0]        read_tuple;
  logic [1:0]          read_way;
  logic                read_table_command;
  logic                read_table_uplink;
  logic [1:0]          read_table_way;
  logic                read_qos_command;
  logic                read_qos_write;
  logic                read_qos_filter;
  logic [5:0]          read_qos_index;

  // compare stage
  logic                match_valid;
  logic [1:0]          match_kind;
  logic [TAG_BITS-1:0] match_tag;
  logic [31:0]         match_key;
  logic [15:0]         match_length;
  logic [103:0]        match_tuple;
  logic [1:0]          match_way;
  entry_t              match_entry [4];
  logic [31:0]         match_way_key [4];
  logic                match_qos_command;
  logic                match_qos_write;
  logic                match_qos_filter;
  logic [5:0]          match_qos_index;

  logic [3:0]          way_hit;
  entry_t              chosen;
  logic                chosen_hit;
  logic [1:0]          chosen_op;
  logic [7:0]          tuple_protocol;
  logic                tuple_ports;

  // issue control
  assign issue_kind = issue_beat[KEY_BITS-1 -: 2];
  assign issue_ready = issue_valid && ((issue_kind == KIND_COMMIT1) || space_ok);
  assign cmd_take = cmd_request && !sweep && (!issue_ready || (wait_count == 5'(WAIT_LIMIT)));
  assign issue_go = issue_ready && !sweep && !cmd_take;
  assign head_take = head_valid && !sweep && (!issue_valid || issue_go);
  assign cmd_slot = cmd_take;
  assign cmd_is_table = (cmd_target == 3'd0) || (cmd_target == 3'd1);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      issue_valid <= 1'b0;
      wait_count <= '0;
      token_open <= 1'b0;
    end else begin
      if (issue_go && (issue_kind == KIND_COMMIT0)) begin
        token_open <= 1'b1;
      end else if (issue_go && (issue_kind == KIND_COMMIT1)) begin
        token_open <= 1'b0;
      end
      if (head_take) begin
        issue_valid <= 1'b1;
      end else if (issue_go) begin
        issue_valid <= 1'b0;
      end
      if (!cmd_request || cmd_take) begin
        wait_count <= '0;
      end else if (!sweep) begin
        wait_count <= wait_count + 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (head_take) begin
      issue_beat <= head_beat;
      issue_rows <= head_rows;
    end
  end

  // token beat 0 keeps the new downlink entry for beat 1
  always_ff @(posedge clk) begin
    if (issue_go && (issue_kind == KIND_COMMIT0)) begin
      held_entry <= issue_beat[127:0];
      held_way <= issue_beat[129:128];
      held_row <= issue_beat[137:130];
    end
  end

  // way memory ports
  always_comb begin
    for (int way = 0; way < 4; way++) begin
      dl_ce[way] = 1'b0;
      dl_we[way] = 1'b0;
      dl_addr[way] = issue_rows[8*way +: 8];
      dl_wdata[way] = cmd_wdata;
      ul_ce[way] = 1'b0;
      ul_we[way] = 1'b0;
      ul_addr[way] = issue_rows[8*way +: 8];
      ul_wdata[way] = cmd_wdata[63:0];
      if (sweep) begin
        dl_ce[way] = 1'b1;
        dl_we[way] = 1'b1;
        dl_addr[way] = sweep_row;
        dl_wdata[way] = '0;
        ul_ce[way] = 1'b1;
        ul_we[way] = 1'b1;
        ul_addr[way] = sweep_row;
        ul_wdata[way] = '0;
      end else if (cmd_take) begin
        dl_ce[way] = cmd_is_table && !cmd_target[0] && (cmd_index[9:8] == 2'(way));
        dl_we[way] = cmd_write;
        dl_addr[way] = cmd_index[7:0];
        ul_ce[way] = cmd_is_table && cmd_target[0] && (cmd_index[9:8] == 2'(way));
        ul_we[way] = cmd_write;
        ul_addr[way] = cmd_index[7:0];
      end else if (issue_valid) begin
        case (issue_kind)
          KIND_DOWNLINK: begin
            dl_ce[way] = 1'b1;
          end
          KIND_UPLINK: begin
            ul_ce[way] = 1'b1;
          end
          KIND_COMMIT0: begin
            dl_ce[way] = 1'b1;
            dl_addr[way] = issue_beat[137:130];
          end
          // a second beat without a first one writes nothing
          default: begin
            dl_ce[way] = issue_go && token_open && (held_way == 2'(way));
            dl_we[way] = 1'b1;
            dl_addr[way] = held_row;
            dl_wdata[way] = held_entry;
            ul_ce[way] = issue_go && token_open && (issue_beat[65:64] == 2'(way));
            ul_we[way] = 1'b1;
            ul_addr[way] = issue_beat[73:66];
            ul_wdata[way] = issue_beat[63:0];
          end
        endcase
      end
    end
  end

  // ports count only for TCP and UDP
  assign tuple_protocol = issue_beat[151:144];
  assign tuple_ports = (tuple_protocol == 8'd6) || (tuple_protocol == 8'd17);

  // read stage, the memories answer in this cycle
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      read_valid <= 1'b0;
      read_table_command <= 1'b0;
      read_qos_command <= 1'b0;
    end else begin
      read_valid <= issue_go && (issue_kind != KIND_COMMIT1);
      read_table_command <= cmd_take && cmd_is_table;
      read_qos_command <= cmd_take && !cmd_is_table;
    end
  end

  always_ff @(posedge clk) begin
    read_kind <= issue_kind;
    read_tag <= issue_beat[157:152];
    read_key <= issue_beat[31:0];
    read_length <= issue_beat[47:32];
    read_tuple[103:72] <= issue_beat[79:48];
    read_tuple[71:40] <= issue_beat[111:80];
    read_tuple[39:24] <= tuple_ports ? issue_beat[127:112] : 16'd0;
    read_tuple[23:8] <= tuple_ports ? issue_beat[143:128] : 16'd0;
    read_tuple[7:0] <= tuple_protocol;
    read_way <= issue_beat[129:128];
    read_table_uplink <= cmd_target[0];
    read_table_way <= cmd_index[9:8];
    read_qos_write <= cmd_write;
    read_qos_filter <= cmd_target[0];
    read_qos_index <= cmd_index[5:0];
  end

  // table command data and completion
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      cmd_table_done <= 1'b0;
    end else begin
      cmd_table_done <= read_table_command;
    end
  end

  always_ff @(posedge clk) begin
    if (read_table_command) begin
      cmd_table_rdata <= read_table_uplink ? {64'd0, ul_rdata[read_table_way]} : dl_rdata[read_table_way];
    end
  end

  // compare stage, way rows registered
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      match_valid <= 1'b0;
      match_qos_command <= 1'b0;
    end else begin
      match_valid <= read_valid;
      match_qos_command <= read_qos_command;
    end
  end

  always_ff @(posedge clk) begin
    match_kind <= read_kind;
    match_tag <= read_tag;
    match_key <= read_key;
    match_length <= read_length;
    match_tuple <= read_tuple;
    match_way <= read_way;
    match_qos_write <= read_qos_write;
    match_qos_filter <= read_qos_filter;
    match_qos_index <= read_qos_index;
    for (int way = 0; way < 4; way++) begin
      if (read_kind == KIND_UPLINK) begin
        match_entry[way].valid <= ul_rdata[way][63];
        match_way_key[way] <= ul_rdata[way][31:0];
        match_entry[way].session <= ul_rdata[way][41:32];
        match_entry[way].rule_set <= ul_rdata[way][47:42];
        match_entry[way].qfi <= ul_rdata[way][53:48];
        match_entry[way].endpoint <= '0;
        match_entry[way].teid <= '0;
      end else begin
        match_entry[way].valid <= dl_rdata[way][127];
        match_way_key[way] <= dl_rdata[way][31:0];
        match_entry[way].session <= dl_rdata[way][41:32];
        match_entry[way].rule_set <= dl_rdata[way][47:42];
        match_entry[way].qfi <= dl_rdata[way][53:48];
        match_entry[way].endpoint <= dl_rdata[way][63:54];
        match_entry[way].teid <= dl_rdata[way][95:64];
      end
    end
  end

  // way compare and hit select, lowest way first
  always_comb begin
    for (int way = 0; way < 4; way++) begin
      way_hit[way] = match_entry[way].valid && (match_way_key[way] == match_key);
    end
    chosen_hit = (way_hit != 4'd0);
    if (match_kind == KIND_COMMIT0) begin
      chosen = match_entry[match_way];
    end else if (way_hit[0]) begin
      chosen = match_entry[0];
    end else if (way_hit[1]) begin
      chosen = match_entry[1];
    end else if (way_hit[2]) begin
      chosen = match_entry[2];
    end else begin
      chosen = match_entry[3];
    end
    case (match_kind)
      KIND_DOWNLINK: chosen_op = chosen_hit ? OP_DOWNLINK : OP_MISS;
      KIND_UPLINK: chosen_op = chosen_hit ? OP_UPLINK : OP_MISS;
      default: chosen_op = OP_MARKER;
    endcase
  end

  // session select stage
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      sel_valid <= 1'b0;
      sel_qos_command <= 1'b0;
    end else begin
      sel_valid <= match_valid;
      sel_qos_command <= match_qos_command;
    end
  end

  always_ff @(posedge clk) begin
    sel_op <= chosen_op;
    sel_pipe <= (SESSION_PIPES == 2) ? chosen.session[0] : 1'b0;
    sel_tag <= match_tag;
    sel_session <= chosen.session;
    sel_rule_set <= chosen.rule_set;
    sel_default_qfi <= chosen.qfi;
    sel_teid <= chosen.teid;
    sel_endpoint <= chosen.endpoint;
    sel_length <= match_length;
    sel_old_valid <= chosen.valid;
    sel_tuple <= match_tuple;
    sel_qos_write <= match_qos_write;
    sel_qos_filter <= match_qos_filter;
    sel_qos_index <= match_qos_index;
  end

endmodule
