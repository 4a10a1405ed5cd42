// Lookup slice of the GTP-U engine
//
// Dispatch beats are queued on credits, looked up in the four-way downlink and
// uplink tables, and passed by session to the session pipes, which meter,
// count and number each header against its context. Results leave on the
// result bus under result credits. The configuration window reaches every
// table through idle memory slots, and a sweep clears all memories after reset.
module gtpu_slice
  import gtpu_pkg::*;
#(
  parameter int SESSION_PIPES = 2
) (
  input  logic                     clk,
  input  logic                     rst_n,

  input  logic                     key_valid,
  input  logic [KEY_BITS-1:0]      key_data,
  output logic                     key_credit,

  output logic                     res_valid,
  output logic [RES_BITS-1:0]      res_data,
  input  logic                     res_credit,

  input  logic                     cfg_req_valid,
  input  logic                     cfg_req_write,
  input  logic [CFG_ADDR_BITS-1:0] cfg_req_addr,
  input  logic [31:0]              cfg_req_wdata,
  input  logic                     cfg_req_epoch,
  output logic                     cfg_rsp_valid,
  output logic [31:0]              cfg_rsp_rdata,
  output logic                     cfg_rsp_err,
  output logic                     cfg_rsp_epoch,

  output logic                     ready,

  input  logic                     scan_en,
  input  logic                     test_mode,
  input  logic [7:0]               scan_in,
  output logic [7:0]               scan_out
);

  // memory ports
  logic         dl_ce    [4];
  logic         dl_we    [4];
  logic [7:0]   dl_addr  [4];
  logic [127:0] dl_wdata [4];
  logic [127:0] dl_rdata [4];

  logic         ul_ce    [4];
  logic         ul_we    [4];
  logic [7:0]   ul_addr  [4];
  logic [63:0]  ul_wdata [4];
  logic [63:0]  ul_rdata [4];

  logic         ctx_ce    [8];
  logic         ctx_we    [8];
  logic [7:0]   ctx_addr  [8];
  logic [127:0] ctx_wdata [8];
  logic [127:0] ctx_rdata [8];

  logic         qos_ce    [2];
  logic         qos_we    [2];
  logic [5:0]   qos_addr  [2];
  logic [255:0] qos_wdata [2];
  logic [255:0] qos_rdata [2];

  // downlink ways
  gtpu_sram_sp #(
    .DEPTH (256),
    .WIDTH (128)
  ) u_dl_way0 (
    .clk   (clk),
    .ce    (dl_ce[0]),
    .we    (dl_we[0]),
    .addr  (dl_addr[0]),
    .wdata (dl_wdata[0]),
    .rdata (dl_rdata[0])
  );

  gtpu_sram_sp #(
    .DEPTH (256),
    .WIDTH (128)
  ) u_dl_way1 (
    .clk   (clk),
    .ce    (dl_ce[1]),
    .we    (dl_we[1]),
    .addr  (dl_addr[1]),
    .wdata (dl_wdata[1]),
    .rdata (dl_rdata[1])
  );

  gtpu_sram_sp #(
    .DEPTH (256),
    .WIDTH (128)
  ) u_dl_way2 (
    .clk   (clk),
    .ce    (dl_ce[2]),
    .we    (dl_we[2]),
    .addr  (dl_addr[2]),
    .wdata (dl_wdata[2]),
    .rdata (dl_rdata[2])
  );

  gtpu_sram_sp #(
    .DEPTH (256),
    .WIDTH (128)
  ) u_dl_way3 (
    .clk   (clk),
    .ce    (dl_ce[3]),
    .we    (dl_we[3]),
    .addr  (dl_addr[3]),
    .wdata (dl_wdata[3]),
    .rdata (dl_rdata[3])
  );

  // uplink ways
  gtpu_sram_sp #(
    .DEPTH (256),
    .WIDTH (64)
  ) u_ul_way0 (
    .clk   (clk),
    .ce    (ul_ce[0]),
    .we    (ul_we[0]),
    .addr  (ul_addr[0]),
    .wdata (ul_wdata[0]),
    .rdata (ul_rdata[0])
  );

  gtpu_sram_sp #(
    .DEPTH (256),
    .WIDTH (64)
  ) u_ul_way1 (
    .clk   (clk),
    .ce    (ul_ce[1]),
    .we    (ul_we[1]),
    .addr  (ul_addr[1]),
    .wdata (ul_wdata[1]),
    .rdata (ul_rdata[1])
  );

  gtpu_sram_sp #(
    .DEPTH (256),
    .WIDTH (64)
  ) u_ul_way2 (
    .clk   (clk),
    .ce    (ul_ce[2]),
    .we    (ul_we[2]),
    .addr  (ul_addr[2]),
    .wdata (ul_wdata[2]),
    .rdata (ul_rdata[2])
  );

  gtpu_sram_sp #(
    .DEPTH (256),
    .WIDTH (64)
  ) u_ul_way3 (
    .clk   (clk),
    .ce    (ul_ce[3]),
    .we    (ul_we[3]),
    .addr  (ul_addr[3]),
    .wdata (ul_wdata[3]),
    .rdata (ul_rdata[3])
  );

  // context banks, even banks hold word 0 and odd banks word 1
  gtpu_sram_sp #(
    .DEPTH (256),
    .WIDTH (128)
  ) u_ctx_bank0 (
    .clk   (clk),
    .ce    (ctx_ce[0]),
    .we    (ctx_we[0]),
    .addr  (ctx_addr[0]),
    .wdata (ctx_wdata[0]),
    .rdata (ctx_rdata[0])
  );

  gtpu_sram_sp #(
    .DEPTH (256),
    .WIDTH (128)
  ) u_ctx_bank1 (
    .clk   (clk),
    .ce    (ctx_ce[1]),
    .we    (ctx_we[1]),
    .addr  (ctx_addr[1]),
    .wdata (ctx_wdata[1]),
    .rdata (ctx_rdata[1])
  );

  gtpu_sram_sp #(
    .DEPTH (256),
    .WIDTH (128)
  ) u_ctx_bank2 (
    .clk   (clk),
    .ce    (ctx_ce[2]),
    .we    (ctx_we[2]),
    .addr  (ctx_addr[2]),
    .wdata (ctx_wdata[2]),
    .rdata (ctx_rdata[2])
  );

  gtpu_sram_sp #(
    .DEPTH (256),
    .WIDTH (128)
  ) u_ctx_bank3 (
    .clk   (clk),
    .ce    (ctx_ce[3]),
    .we    (ctx_we[3]),
    .addr  (ctx_addr[3]),
    .wdata (ctx_wdata[3]),
    .rdata (ctx_rdata[3])
  );

  gtpu_sram_sp #(
    .DEPTH (256),
    .WIDTH (128)
  ) u_ctx_bank4 (
    .clk   (clk),
    .ce    (ctx_ce[4]),
    .we    (ctx_we[4]),
    .addr  (ctx_addr[4]),
    .wdata (ctx_wdata[4]),
    .rdata (ctx_rdata[4])
  );

  gtpu_sram_sp #(
    .DEPTH (256),
    .WIDTH (128)
  ) u_ctx_bank5 (
    .clk   (clk),
    .ce    (ctx_ce[5]),
    .we    (ctx_we[5]),
    .addr  (ctx_addr[5]),
    .wdata (ctx_wdata[5]),
    .rdata (ctx_rdata[5])
  );

  gtpu_sram_sp #(
    .DEPTH (256),
    .WIDTH (128)
  ) u_ctx_bank6 (
    .clk   (clk),
    .ce    (ctx_ce[6]),
    .we    (ctx_we[6]),
    .addr  (ctx_addr[6]),
    .wdata (ctx_wdata[6]),
    .rdata (ctx_rdata[6])
  );

  gtpu_sram_sp #(
    .DEPTH (256),
    .WIDTH (128)
  ) u_ctx_bank7 (
    .clk   (clk),
    .ce    (ctx_ce[7]),
    .we    (ctx_we[7]),
    .addr  (ctx_addr[7]),
    .wdata (ctx_wdata[7]),
    .rdata (ctx_rdata[7])
  );

  // QoS filters 0 and 1
  gtpu_sram_sp #(
    .DEPTH (64),
    .WIDTH (256)
  ) u_qos0 (
    .clk   (clk),
    .ce    (qos_ce[0]),
    .we    (qos_we[0]),
    .addr  (qos_addr[0]),
    .wdata (qos_wdata[0]),
    .rdata (qos_rdata[0])
  );

  gtpu_sram_sp #(
    .DEPTH (64),
    .WIDTH (256)
  ) u_qos1 (
    .clk   (clk),
    .ce    (qos_ce[1]),
    .we    (qos_we[1]),
    .addr  (qos_addr[1]),
    .wdata (qos_wdata[1]),
    .rdata (qos_rdata[1])
  );

  // reset, sweep and time
  logic                reset_n;
  logic                sweep;
  logic [7:0]          sweep_row;
  logic [35:0]         cycle_count;

  gtpu_slice_sweep u_sweep (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .reset_n   (reset_n),
    .sweep     (sweep),
    .sweep_row (sweep_row),
    .ready     (ready)
  );

  // the meter time unit is 16 cycles
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      cycle_count <= '0;
    end else begin
      cycle_count <= cycle_count + 1'b1;
    end
  end

  // input queue
  logic                head_valid;
  logic [KEY_BITS-1:0] head_beat;
  logic [31:0]         head_rows;
  logic                head_take;

  gtpu_slice_input u_input (
    .clk        (clk),
    .reset_n    (reset_n),
    .key_valid  (key_valid),
    .key_data   (key_data),
    .key_credit (key_credit),
    .head_valid (head_valid),
    .head_beat  (head_beat),
    .head_rows  (head_rows),
    .head_take  (head_take)
  );

  // configuration window
  logic [255:0]        cmd_wdata;
  logic                cmd_request;
  logic [2:0]          cmd_target;
  logic                cmd_write;
  logic [9:0]          cmd_index;
  logic                cmd_slot;
  logic                table_done;
  logic [127:0]        table_rdata;
  logic                qos_done;
  logic [255:0]        qos_rdata_cmd;
  logic                ctx_request [2];
  logic                ctx_word;
  logic                ctx_slot    [2];
  logic                ctx_done    [2];
  logic [127:0]        context_rdata [2];

  gtpu_slice_config #(
    .SESSION_PIPES (SESSION_PIPES)
  ) u_config (
    .clk           (clk),
    .reset_n       (reset_n),
    .ready         (ready),
    .cfg_req_valid (cfg_req_valid),
    .cfg_req_write (cfg_req_write),
    .cfg_req_addr  (cfg_req_addr),
    .cfg_req_wdata (cfg_req_wdata),
    .cfg_req_epoch (cfg_req_epoch),
    .cfg_rsp_valid (cfg_rsp_valid),
    .cfg_rsp_rdata (cfg_rsp_rdata),
    .cfg_rsp_err   (cfg_rsp_err),
    .cfg_rsp_epoch (cfg_rsp_epoch),
    .wdata         (cmd_wdata),
    .cmd_request   (cmd_request),
    .cmd_target    (cmd_target),
    .cmd_write     (cmd_write),
    .cmd_index     (cmd_index),
    .cmd_slot      (cmd_slot),
    .table_done    (table_done),
    .table_rdata   (table_rdata),
    .qos_done      (qos_done),
    .qos_rdata     (qos_rdata_cmd),
    .ctx_request   (ctx_request),
    .ctx_word      (ctx_word),
    .ctx_slot      (ctx_slot),
    .ctx_done      (ctx_done),
    .ctx_rdata     (context_rdata)
  );

  // lookup front end
  logic                space_ok;
  logic                sel_valid;
  logic [1:0]          sel_op;
  logic                sel_pipe;
  logic [TAG_BITS-1:0] sel_tag;
  logic [9:0]          sel_session;
  logic [5:0]          sel_rule_set;
  logic [5:0]          sel_default_qfi;
  logic [31:0]         sel_teid;
  logic [9:0]          sel_endpoint;
  logic [15:0]         sel_length;
  logic                sel_old_valid;
  logic [103:0]        sel_tuple;
  logic                sel_qos_command;
  logic                sel_qos_write;
  logic                sel_qos_filter;
  logic [5:0]          sel_qos_index;

  gtpu_slice_lookup #(
    .SESSION_PIPES (SESSION_PIPES)
  ) u_lookup (
    .clk             (clk),
    .reset_n         (reset_n),
    .sweep           (sweep),
    .sweep_row       (sweep_row),
    .head_valid      (head_valid),
    .head_beat       (head_beat),
    .head_rows       (head_rows),
    .head_take       (head_take),
    .space_ok        (space_ok),
    .cmd_request     (cmd_request),
    .cmd_target      (cmd_target),
    .cmd_write       (cmd_write),
    .cmd_index       (cmd_index),
    .cmd_wdata       (cmd_wdata[127:0]),
    .cmd_slot        (cmd_slot),
    .cmd_table_done  (table_done),
    .cmd_table_rdata (table_rdata),
    .dl_ce           (dl_ce),
    .dl_we           (dl_we),
    .dl_addr         (dl_addr),
    .dl_wdata        (dl_wdata),
    .dl_rdata        (dl_rdata),
    .ul_ce           (ul_ce),
    .ul_we           (ul_we),
    .ul_addr         (ul_addr),
    .ul_wdata        (ul_wdata),
    .ul_rdata        (ul_rdata),
    .sel_valid       (sel_valid),
    .sel_op          (sel_op),
    .sel_pipe        (sel_pipe),
    .sel_tag         (sel_tag),
    .sel_session     (sel_session),
    .sel_rule_set    (sel_rule_set),
    .sel_default_qfi (sel_default_qfi),
    .sel_teid        (sel_teid),
    .sel_endpoint    (sel_endpoint),
    .sel_length      (sel_length),
    .sel_old_valid   (sel_old_valid),
    .sel_tuple       (sel_tuple),
    .sel_qos_command (sel_qos_command),
    .sel_qos_write   (sel_qos_write),
    .sel_qos_filter  (sel_qos_filter),
    .sel_qos_index   (sel_qos_index)
  );

  // QoS match
  logic                match_valid;
  logic                match_pipe;
  logic [5:0]          match_qfi;
  logic                match_closed;

  gtpu_slice_qos u_qos (
    .clk             (clk),
    .reset_n         (reset_n),
    .sweep           (sweep),
    .sweep_row       (sweep_row[5:0]),
    .sel_valid       (sel_valid),
    .sel_op          (sel_op),
    .sel_pipe        (sel_pipe),
    .sel_rule_set    (sel_rule_set),
    .sel_default_qfi (sel_default_qfi),
    .sel_tuple       (sel_tuple),
    .sel_qos_command (sel_qos_command),
    .sel_qos_write   (sel_qos_write),
    .sel_qos_filter  (sel_qos_filter),
    .sel_qos_index   (sel_qos_index),
    .cmd_wdata       (cmd_wdata),
    .qos_ce          (qos_ce),
    .qos_we          (qos_we),
    .qos_addr        (qos_addr),
    .qos_wdata       (qos_wdata),
    .qos_rdata       (qos_rdata),
    .match_valid     (match_valid),
    .match_pipe      (match_pipe),
    .match_qfi       (match_qfi),
    .match_closed    (match_closed),
    .cmd_done        (qos_done),
    .cmd_rdata       (qos_rdata_cmd)
  );

  // session pipes
  logic                queue_space  [2];
  logic                result_valid [2];
  logic [RES_BITS-1:0] result_data  [2];
  logic                result_space [2];
  logic                miss_space;

  if (SESSION_PIPES == 2) begin : g_two_pipes
    for (genvar pipe = 0; pipe < 2; pipe++) begin : g_pipe
      logic         bank_ce    [4];
      logic         bank_we    [4];
      logic [7:0]   bank_addr  [4];
      logic [127:0] bank_wdata [4];
      logic [127:0] bank_rdata [4];

      gtpu_slice_pipe #(
        .PIPE  (pipe),
        .PAIRS (2)
      ) u_pipe (
        .clk           (clk),
        .reset_n       (reset_n),
        .sweep         (sweep),
        .sweep_row     (sweep_row),
        .now           (cycle_count[35:4]),
        .sel_valid     (sel_valid),
        .sel_op        (sel_op),
        .sel_pipe      (sel_pipe),
        .sel_tag       (sel_tag),
        .sel_session   (sel_session),
        .sel_teid      (sel_teid),
        .sel_endpoint  (sel_endpoint),
        .sel_length    (sel_length),
        .sel_old_valid (sel_old_valid),
        .queue_space   (queue_space[pipe]),
        .match_valid   (match_valid),
        .match_pipe    (match_pipe),
        .match_qfi     (match_qfi),
        .match_closed  (match_closed),
        .ctx_request   (ctx_request[pipe]),
        .ctx_word      (ctx_word),
        .ctx_write     (cmd_write),
        .ctx_session   (cmd_index),
        .ctx_wdata     (cmd_wdata[127:0]),
        .ctx_slot      (ctx_slot[pipe]),
        .ctx_done      (ctx_done[pipe]),
        .ctx_rdata     (context_rdata[pipe]),
        .result_space  (result_space[pipe]),
        .result_valid  (result_valid[pipe]),
        .result_data   (result_data[pipe]),
        .bank_ce       (bank_ce),
        .bank_we       (bank_we),
        .bank_addr     (bank_addr),
        .bank_wdata    (bank_wdata),
        .bank_rdata    (bank_rdata)
      );

      for (genvar bank = 0; bank < 4; bank++) begin : g_bank
        assign ctx_ce[4*pipe+bank] = bank_ce[bank];
        assign ctx_we[4*pipe+bank] = bank_we[bank];
        assign ctx_addr[4*pipe+bank] = bank_addr[bank];
        assign ctx_wdata[4*pipe+bank] = bank_wdata[bank];
        assign bank_rdata[bank] = ctx_rdata[4*pipe+bank];
      end
    end
  end else begin : g_one_pipe
    gtpu_slice_pipe #(
      .PIPE  (0),
      .PAIRS (4)
    ) u_pipe (
      .clk           (clk),
      .reset_n       (reset_n),
      .sweep         (sweep),
      .sweep_row     (sweep_row),
      .now           (cycle_count[35:4]),
      .sel_valid     (sel_valid),
      .sel_op        (sel_op),
      .sel_pipe      (sel_pipe),
      .sel_tag       (sel_tag),
      .sel_session   (sel_session),
      .sel_teid      (sel_teid),
      .sel_endpoint  (sel_endpoint),
      .sel_length    (sel_length),
      .sel_old_valid (sel_old_valid),
      .queue_space   (queue_space[0]),
      .match_valid   (match_valid),
      .match_pipe    (match_pipe),
      .match_qfi     (match_qfi),
      .match_closed  (match_closed),
      .ctx_request   (ctx_request[0]),
      .ctx_word      (ctx_word),
      .ctx_write     (cmd_write),
      .ctx_session   (cmd_index),
      .ctx_wdata     (cmd_wdata[127:0]),
      .ctx_slot      (ctx_slot[0]),
      .ctx_done      (ctx_done[0]),
      .ctx_rdata     (context_rdata[0]),
      .result_space  (result_space[0]),
      .result_valid  (result_valid[0]),
      .result_data   (result_data[0]),
      .bank_ce       (ctx_ce),
      .bank_we       (ctx_we),
      .bank_addr     (ctx_addr),
      .bank_wdata    (ctx_wdata),
      .bank_rdata    (ctx_rdata)
    );

    assign queue_space[1] = 1'b1;
    assign ctx_slot[1] = 1'b0;
    assign ctx_done[1] = 1'b0;
    assign context_rdata[1] = '0;
    assign result_valid[1] = 1'b0;
    assign result_data[1] = '0;
  end

  assign space_ok = miss_space && queue_space[0] && queue_space[1];

  // result output
  gtpu_slice_output u_output (
    .clk          (clk),
    .reset_n      (reset_n),
    .miss_valid   (sel_valid && (sel_op == 2'd0)),
    .miss_tag     (sel_tag),
    .miss_space   (miss_space),
    .pipe_valid   (result_valid),
    .pipe_result  (result_data),
    .pipe_space   (result_space),
    .res_valid    (res_valid),
    .res_data     (res_data),
    .res_credit   (res_credit)
  );

  // scan chains are stitched in the layout
  assign scan_out = '0;

endmodule
