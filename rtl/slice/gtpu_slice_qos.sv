// QoS rule match: both filters of the rule set are read together, filter 0 wins
module gtpu_slice_qos (
  input  logic         clk,
  input  logic         reset_n,
  input  logic         sweep,
  input  logic [5:0]   sweep_row,

  // session select stage
  input  logic         sel_valid,
  input  logic [1:0]   sel_op,
  input  logic         sel_pipe,
  input  logic [5:0]   sel_rule_set,
  input  logic [5:0]   sel_default_qfi,
  input  logic [103:0] sel_tuple,
  input  logic         sel_qos_command,
  input  logic         sel_qos_write,
  input  logic         sel_qos_filter,
  input  logic [5:0]   sel_qos_index,
  input  logic [255:0] cmd_wdata,

  // filter memories
  output logic         qos_ce    [2],
  output logic         qos_we    [2],
  output logic [5:0]   qos_addr  [2],
  output logic [255:0] qos_wdata [2],
  input  logic [255:0] qos_rdata [2],

  // match result, one for every header and end marker in session order
  output logic         match_valid,
  output logic         match_pipe,
  output logic [5:0]   match_qfi,
  output logic         match_closed,

  // command completion
  output logic         cmd_done,
  output logic [255:0] cmd_rdata
);

  localparam logic [1:0] OP_MISS = 2'd0;

  logic         read_valid;
  logic         read_pipe;
  logic [5:0]   read_default_qfi;
  logic [103:0] read_tuple;
  logic         read_command;
  logic         read_filter;

  logic         filter_valid;
  logic         filter_pipe;
  logic [5:0]   filter_default_qfi;
  logic [103:0] filter_tuple;
  logic [255:0] filter [2];
  logic         filter_command;
  logic         filter_select;

  logic [1:0]   hit;

  // filter memory ports
  always_comb begin
    for (int index = 0; index < 2; index++) begin
      qos_ce[index] = 1'b0;
      qos_we[index] = 1'b0;
      qos_addr[index] = sel_rule_set;
      qos_wdata[index] = cmd_wdata;
      if (sweep) begin
        qos_ce[index] = 1'b1;
        qos_we[index] = 1'b1;
        qos_addr[index] = sweep_row;
        qos_wdata[index] = '0;
      end else if (sel_qos_command) begin
        qos_ce[index] = (sel_qos_filter == 1'(index));
        qos_we[index] = sel_qos_write;
        qos_addr[index] = sel_qos_index;
      end else begin
        qos_ce[index] = sel_valid && (sel_op != OP_MISS);
      end
    end
  end

  // read stage
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      read_valid <= 1'b0;
      read_command <= 1'b0;
    end else begin
      read_valid <= sel_valid && (sel_op != OP_MISS);
      read_command <= sel_qos_command;
    end
  end

  always_ff @(posedge clk) begin
    read_pipe <= sel_pipe;
    read_default_qfi <= sel_default_qfi;
    read_tuple <= sel_tuple;
    read_filter <= sel_qos_filter;
  end

  // filters registered
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      filter_valid <= 1'b0;
      filter_command <= 1'b0;
    end else begin
      filter_valid <= read_valid;
      filter_command <= read_command;
    end
  end

  always_ff @(posedge clk) begin
    filter_pipe <= read_pipe;
    filter_default_qfi <= read_default_qfi;
    filter_tuple <= read_tuple;
    filter_select <= read_filter;
    filter[0] <= qos_rdata[0];
    filter[1] <= qos_rdata[1];
  end

  assign cmd_done = filter_command;
  assign cmd_rdata = filter[filter_select];

  // filter compare
  always_comb begin
    for (int index = 0; index < 2; index++) begin
      hit[index] = filter[index][255]
        && ((filter_tuple[103:72] & filter[index][63:32]) == (filter[index][31:0] & filter[index][63:32]))
        && ((filter_tuple[71:40] & filter[index][127:96]) == (filter[index][95:64] & filter[index][127:96]))
        && (filter_tuple[39:24] >= filter[index][143:128])
        && (filter_tuple[39:24] <= filter[index][159:144])
        && (filter_tuple[23:8] >= filter[index][175:160])
        && (filter_tuple[23:8] <= filter[index][191:176])
        && ((filter_tuple[7:0] & filter[index][207:200]) == (filter[index][199:192] & filter[index][207:200]));
    end
  end

  // match result
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      match_valid <= 1'b0;
    end else begin
      match_valid <= filter_valid;
    end
  end

  always_ff @(posedge clk) begin
    match_pipe <= filter_pipe;
    if (hit[0]) begin
      match_qfi <= filter[0][213:208];
      match_closed <= filter[0][214];
    end else if (hit[1]) begin
      match_qfi <= filter[1][213:208];
      match_closed <= filter[1][214];
    end else begin
      match_qfi <= filter_default_qfi;
      match_closed <= 1'b0;
    end
  end

endmodule
