// gtpu_slice from an unknown state through two core resets, with no traffic
`timescale 1ns/1ps

module reset_slice_tb;

  localparam string LEVEL = "gtpu_slice";
  localparam realtime PERIOD = 680ps;
  // rst_n is the top's core reset after its synchronizer and registers, so it
  // lasts at least as long.
  localparam int RESET_CYCLES = 16;
  localparam int SETTLE_CYCLES = 600;
  localparam int WATCHED = 4;

  logic         clk = 1'b0;
  logic         rst_n;
  logic         key_valid;
  logic [159:0] key_data;
  logic         key_credit;
  logic         res_valid;
  logic [84:0]  res_data;
  logic         res_credit;
  logic         cfg_req_valid;
  logic         cfg_req_write;
  logic [11:0]  cfg_req_addr;
  logic [31:0]  cfg_req_wdata;
  logic         cfg_req_epoch;
  logic         cfg_rsp_valid;
  logic [31:0]  cfg_rsp_rdata;
  logic         cfg_rsp_err;
  logic         cfg_rsp_epoch;
  logic         ready;
  logic         scan_en;
  logic         test_mode;
  logic [7:0]   scan_in;
  logic [7:0]   scan_out;

  gtpu_slice u_dut (.*);

  always #(PERIOD / 2) clk = ~clk;

  `include "reset_watch.svh"

  // Control outputs. scan_out is left out: in the functional mode it shows
  // the last flop of a chain, which holds data and may have no reset.
  `WATCH(0, key_credit)
  `WATCH(1, res_valid)
  `WATCH(2, cfg_rsp_valid)
  `WATCH(3, ready)

  // ready must rise once the sweep after the reset is done.
  `SETTLE_ON(ready)

  initial begin
    key_valid = 1'b0;
    key_data = '0;
    res_credit = 1'b0;
    cfg_req_valid = 1'b0;
    cfg_req_write = 1'b0;
    cfg_req_addr = '0;
    cfg_req_wdata = '0;
    cfg_req_epoch = 1'b0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = '0;

    reset_twice(RESET_CYCLES);
    finish_run(report_watched());
  end

endmodule
