// Configuration window of the partition and owner of the endpoint bank ports.
// After reset all four banks are cleared together in a 256-cycle sweep. A
// window command then takes a cycle in which traffic leaves its bank idle, and
// if traffic holds the bank for COMMAND_WAIT_LIMIT cycles the merge skips one
// choice so that the next cycle is idle.
module gtpu_encap_config
  import gtpu_pkg::*;
  import gtpu_encap_pkg::*;
(
  input  logic                                               clk,
  input  logic                                               rst_n,

  input  logic                                               cfg_req_valid,
  input  logic                                               cfg_req_write,
  input  logic [CFG_ADDR_BITS-1:0]                           cfg_req_addr,
  input  logic [31:0]                                        cfg_req_wdata,
  input  logic                                               cfg_req_epoch,
  output logic                                               cfg_rsp_valid,
  output logic [31:0]                                        cfg_rsp_rdata,
  output logic                                               cfg_rsp_err,
  output logic                                               cfg_rsp_epoch,

  input  logic [ENDPOINT_BANKS-1:0]                          traffic_bank,
  input  logic [ENDPOINT_ROW_BITS-1:0]                       traffic_row,

  output logic [ENDPOINT_BANKS-1:0]                          endpoint_ce,
  output logic [ENDPOINT_BANKS-1:0]                          endpoint_we,
  output logic [ENDPOINT_BANKS-1:0][ENDPOINT_ROW_BITS-1:0]   endpoint_addr,
  output logic [ENDPOINT_ENTRY_BITS-1:0]                     endpoint_wdata,
  input  logic [ENDPOINT_BANKS-1:0][ENDPOINT_ENTRY_BITS-1:0] endpoint_rdata,

  output logic                                               hold,
  output logic                                               sweep_done
);

  localparam int COMMAND_WAIT_LIMIT = 4;
  localparam int WAIT_BITS = $clog2(COMMAND_WAIT_LIMIT + 1);
  localparam int ENTRY_WORDS = ENDPOINT_ENTRY_BITS / 32;

  logic                              request_valid;
  logic                              request_write;
  logic [CFG_ADDR_BITS-1:2]          request_addr;
  logic [31:0]                       request_wdata;
  logic                              request_epoch;
  logic [1:0]                        unused_byte_offset;

  logic                              at_cap;
  logic                              at_cmd;
  logic                              at_status;
  logic                              at_wdata;
  logic                              at_rdata;
  logic                              mapped;
  logic [2:0]                        word;
  logic                              start_command;
  logic                              respond_now;
  logic [31:0]                       read_value;

  logic [WDATA_WORDS-1:0][31:0]      write_data;
  logic [ENTRY_WORDS-1:0][31:0]      read_data;
  logic                              bad_command;

  logic                              command_pending;
  logic                              command_write;
  logic [ENDPOINT_BANKS-1:0]         command_bank;
  logic [ENDPOINT_ROW_BITS-1:0]      command_row;
  logic                              command_epoch;
  logic                              command_reading;
  logic [WAIT_BITS-1:0]              wait_count;
  logic [ENDPOINT_BANKS-1:0]         bank_grant;
  logic                              granted;
  logic                              waiting;
  logic [ENDPOINT_ENTRY_BITS-1:0]    command_entry;

  logic                              sweep_active;
  logic [ENDPOINT_ROW_BITS-1:0]      sweep_row;

  // request register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_valid <= 1'b0;
    end else begin
      request_valid <= cfg_req_valid;
    end
  end

  // Address bits 1:0 are ignored, so only the word offset is kept.
  always_ff @(posedge clk) begin
    request_write <= cfg_req_write;
    request_addr <= cfg_req_addr[CFG_ADDR_BITS-1:2];
    request_wdata <= cfg_req_wdata;
    request_epoch <= cfg_req_epoch;
  end

  assign unused_byte_offset = cfg_req_addr[1:0];

  // window decode
  assign at_cap = (request_addr == 10'h000);
  assign at_cmd = (request_addr == 10'h001);
  assign at_status = (request_addr == 10'h002);
  assign at_wdata = (request_addr[11:5] == 7'd1);
  assign at_rdata = (request_addr[11:5] == 7'd2);
  assign mapped = at_cap | at_cmd | at_status | at_wdata | at_rdata;
  assign word = request_addr[4:2];

  // Target 0 is the only one here, and every 10-bit index names an entry.
  assign start_command = request_valid & request_write & at_cmd & (request_wdata[3:0] == 4'd0);
  assign respond_now = request_valid & ~start_command;

  always_comb begin
    read_value = '0;
    if (at_cap) begin
      read_value = WINDOW_CAP;
    end else if (at_status) begin
      read_value[0] = bad_command;
    end else if (at_wdata) begin
      read_value = write_data[word];
    end else if (at_rdata && (word < 3'(ENTRY_WORDS))) begin
      read_value = read_data[word[1:0]];
    end
  end

  // window registers, cleared by the core reset
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_data <= '0;
    end else if (request_valid && request_write && at_wdata) begin
      write_data[word] <= request_wdata;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_data <= '0;
    end else if (command_reading) begin
      read_data <= command_entry;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bad_command <= 1'b0;
    end else if (request_valid && request_write && at_cmd) begin
      bad_command <= (request_wdata[3:0] != 4'd0);
    end
  end

  // command issue in an idle bank cycle
  always_comb begin
    for (int b = 0; b < ENDPOINT_BANKS; b++) begin
      bank_grant[b] = command_pending & command_bank[b] & ~traffic_bank[b] & ~sweep_active;
    end
  end

  assign granted = (bank_grant != '0);
  assign waiting = command_pending & ~granted & ~sweep_active;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      command_pending <= 1'b0;
      command_reading <= 1'b0;
      wait_count <= '0;
      hold <= 1'b0;
    end else begin
      command_reading <= granted & ~command_write;
      hold <= waiting & (wait_count == WAIT_BITS'(COMMAND_WAIT_LIMIT)) & ~hold;
      if (start_command) begin
        command_pending <= 1'b1;
        wait_count <= '0;
      end else if (granted) begin
        command_pending <= 1'b0;
      end else if (waiting && wait_count != WAIT_BITS'(COMMAND_WAIT_LIMIT)) begin
        wait_count <= wait_count + 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start_command) begin
      command_write <= request_wdata[4];
      command_bank <= ENDPOINT_BANKS'(1) << request_wdata[25:24];
      command_row <= request_wdata[23:16];
      command_epoch <= request_epoch;
    end
  end

  always_comb begin
    command_entry = '0;
    for (int b = 0; b < ENDPOINT_BANKS; b++) begin
      command_entry = command_entry | (endpoint_rdata[b] & {ENDPOINT_ENTRY_BITS{command_bank[b]}});
    end
  end

  // response register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_rsp_valid <= 1'b0;
    end else begin
      cfg_rsp_valid <= respond_now | (granted & command_write) | command_reading;
    end
  end

  always_ff @(posedge clk) begin
    cfg_rsp_err <= respond_now & ~mapped;
    cfg_rsp_rdata <= (respond_now && !request_write) ? read_value : '0;
    cfg_rsp_epoch <= respond_now ? request_epoch : command_epoch;
  end

  // endpoint sweep after reset
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sweep_active <= 1'b1;
      sweep_row <= '0;
      sweep_done <= 1'b0;
    end else if (sweep_active) begin
      sweep_row <= sweep_row + 1'b1;
      if (sweep_row == '1) begin
        sweep_active <= 1'b0;
        sweep_done <= 1'b1;
      end
    end
  end

  // endpoint bank ports
  always_comb begin
    for (int b = 0; b < ENDPOINT_BANKS; b++) begin
      endpoint_ce[b] = sweep_active | traffic_bank[b] | bank_grant[b];
      endpoint_we[b] = sweep_active | (bank_grant[b] & command_write);
      if (sweep_active) begin
        endpoint_addr[b] = sweep_row;
      end else if (traffic_bank[b]) begin
        endpoint_addr[b] = traffic_row;
      end else begin
        endpoint_addr[b] = command_row;
      end
    end
  end

  assign endpoint_wdata = sweep_active ? '0 : write_data[ENTRY_WORDS-1:0];

endmodule
