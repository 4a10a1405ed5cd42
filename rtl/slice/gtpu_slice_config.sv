// Configuration window of the slice
//
// Requests are registered and served one at a time. CMD starts a table, QoS
// or context command, and its response waits until the memory access is done.
// Table and QoS commands go to the lookup front end, context commands to the
// session pipe that owns the session.
module gtpu_slice_config
  import gtpu_pkg::*;
#(
  parameter int SESSION_PIPES = 2
) (
  input  logic                     clk,
  input  logic                     reset_n,
  input  logic                     ready,

  input  logic                     cfg_req_valid,
  input  logic                     cfg_req_write,
  input  logic [CFG_ADDR_BITS-1:0] cfg_req_addr,
  input  logic [31:0]              cfg_req_wdata,
  input  logic                     cfg_req_epoch,
  output logic                     cfg_rsp_valid,
  output logic [31:0]              cfg_rsp_rdata,
  output logic                     cfg_rsp_err,
  output logic                     cfg_rsp_epoch,

  output logic [255:0]             wdata,

  // table and QoS commands
  output logic                     cmd_request,
  output logic [2:0]               cmd_target,
  output logic                     cmd_write,
  output logic [9:0]               cmd_index,
  input  logic                     cmd_slot,
  input  logic                     table_done,
  input  logic [127:0]             table_rdata,
  input  logic                     qos_done,
  input  logic [255:0]             qos_rdata,

  // context commands
  output logic                     ctx_request [2],
  output logic                     ctx_word,
  input  logic                     ctx_slot    [2],
  input  logic                     ctx_done    [2],
  input  logic [127:0]             ctx_rdata   [2]
);

  localparam logic [9:0] OFFSET_CAP = 10'h000;
  localparam logic [9:0] OFFSET_CMD = 10'h001;
  localparam logic [9:0] OFFSET_STATUS = 10'h002;

  typedef enum logic [1:0] {
    IDLE,
    SLOT,
    DONE
  } state_t;

  logic                     pending;
  logic                     req_write;
  logic [CFG_ADDR_BITS-1:2] req_addr;
  logic [31:0]              req_wdata;
  logic                     req_epoch;

  state_t                   state;
  logic                     context_command;
  logic                     context_pipe;
  logic                     bad;
  logic [31:0]              write_word [8];
  logic [255:0]             read_data;

  logic [9:0]               word_offset;
  logic                     serve;
  logic [3:0]               new_target;
  logic [9:0]               new_index;
  logic                     new_valid;
  logic                     slot_seen;
  logic                     done_seen;
  logic [31:0]              register_data;
  logic                     register_error;

  assign word_offset = req_addr;
  assign serve = pending && (state == IDLE) && ready;
  assign new_target = req_wdata[3:0];
  assign new_index = req_wdata[25:16];
  assign new_valid = (new_target <= 4'd3)
    || (((new_target == 4'd4) || (new_target == 4'd5)) && (new_index[9:6] == 4'd0));

  for (genvar word = 0; word < 8; word++) begin : g_wdata
    assign wdata[32*word +: 32] = write_word[word];
  end

  // register reads
  always_comb begin
    register_data = 32'd0;
    register_error = 1'b0;
    if (word_offset == OFFSET_CAP) begin
      register_data = {24'd0, 4'd1, 2'd0, 2'(SESSION_PIPES)};
    end else if (word_offset == OFFSET_CMD) begin
      register_data = 32'd0;
    end else if (word_offset == OFFSET_STATUS) begin
      register_data = {31'd0, bad};
    end else if (word_offset[9:3] == 7'h01) begin
      register_data = write_word[word_offset[2:0]];
    end else if (word_offset[9:3] == 7'h02) begin
      register_data = read_data[32*word_offset[2:0] +: 32];
    end else begin
      register_error = 1'b1;
    end
  end

  // command progress
  assign slot_seen = context_command ? ctx_slot[context_pipe] : cmd_slot;
  assign done_seen = context_command ? ctx_done[context_pipe] : (cmd_target[2] ? qos_done : table_done);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      pending <= 1'b0;
      state <= IDLE;
      cmd_request <= 1'b0;
      ctx_request[0] <= 1'b0;
      ctx_request[1] <= 1'b0;
      cfg_rsp_valid <= 1'b0;
      bad <= 1'b0;
    end else begin
      cfg_rsp_valid <= 1'b0;
      if (cfg_req_valid) begin
        pending <= 1'b1;
      end else if (serve) begin
        pending <= 1'b0;
      end
      case (state)
        IDLE: begin
          if (serve) begin
            if (req_write && (word_offset == OFFSET_CMD) && new_valid) begin
              bad <= 1'b0;
              state <= SLOT;
              if ((new_target == 4'd2) || (new_target == 4'd3)) begin
                ctx_request[(SESSION_PIPES == 2) ? new_index[0] : 1'b0] <= 1'b1;
              end else begin
                cmd_request <= 1'b1;
              end
            end else begin
              if (req_write && (word_offset == OFFSET_CMD)) begin
                bad <= 1'b1;
              end
              cfg_rsp_valid <= 1'b1;
            end
          end
        end
        SLOT: begin
          if (slot_seen) begin
            cmd_request <= 1'b0;
            ctx_request[0] <= 1'b0;
            ctx_request[1] <= 1'b0;
            state <= DONE;
          end
        end
        default: begin
          if (done_seen) begin
            cfg_rsp_valid <= 1'b1;
            state <= IDLE;
          end
        end
      endcase
    end
  end

  // request capture, the next request comes only after the response
  always_ff @(posedge clk) begin
    if (cfg_req_valid) begin
      req_write <= cfg_req_write;
      req_addr <= cfg_req_addr[CFG_ADDR_BITS-1:2];
      req_wdata <= cfg_req_wdata;
      req_epoch <= cfg_req_epoch;
    end
  end

  // command fields
  always_ff @(posedge clk) begin
    if (serve && req_write && (word_offset == OFFSET_CMD)) begin
      context_command <= (new_target == 4'd2) || (new_target == 4'd3);
      context_pipe <= (SESSION_PIPES == 2) ? new_index[0] : 1'b0;
      cmd_target <= new_target[2:0];
      cmd_write <= req_wdata[4];
      cmd_index <= new_index;
      ctx_word <= new_target[0];
    end
  end

  // write data registers, cleared by the core reset
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      write_word <= '{default: '0};
    end else if (serve && req_write && (word_offset[9:3] == 7'h01)) begin
      write_word[word_offset[2:0]] <= req_wdata;
    end
  end

  // read data of the last read command
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      read_data <= '0;
    end else if ((state == DONE) && done_seen && !cmd_write) begin
      if (context_command) begin
        read_data <= {128'd0, ctx_rdata[context_pipe]};
      end else if (cmd_target[2]) begin
        read_data <= qos_rdata;
      end else begin
        read_data <= {128'd0, table_rdata};
      end
    end
  end

  // response
  always_ff @(posedge clk) begin
    if (serve) begin
      cfg_rsp_epoch <= req_epoch;
      cfg_rsp_rdata <= req_write ? 32'd0 : register_data;
      cfg_rsp_err <= register_error;
    end
  end

endmodule
