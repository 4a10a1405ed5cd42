// gtpu_encap from an unknown state through two core resets, with no traffic
`timescale 1ns/1ps

module reset_encap_tb;

  localparam string LEVEL = "gtpu_encap";
  localparam realtime PERIOD = 680ps;
  // rst_n is the top's core reset after its synchronizer and registers, so it
  // lasts at least as long.
  localparam int RESET_CYCLES = 16;
  localparam int SETTLE_CYCLES = 600;
  localparam int WATCHED = 8;

  logic          clk = 1'b0;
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

  gtpu_encap u_dut (.*);

  always #(PERIOD / 2) clk = ~clk;

  `include "reset_watch.svh"

  // Control outputs. scan_out is left out: in the functional mode it shows
  // the last flop of a chain, which holds data and may have no reset.
  `WATCH(0, res0_credit)
  `WATCH(1, res1_credit)
  `WATCH(2, res2_credit)
  `WATCH(3, res3_credit)
  `WATCH(4, hout_valid)
  `WATCH(5, tag_valid)
  `WATCH(6, cfg_rsp_valid)
  `WATCH(7, ready)

  // ready must rise once the sweep after the reset is done.
  `SETTLE_ON(ready)

  initial begin
    hin_valid = 1'b0;
    hin_tag = '0;
    hin_data = '0;
    res0_valid = 1'b0;
    res0_data = '0;
    res1_valid = 1'b0;
    res1_data = '0;
    res2_valid = 1'b0;
    res2_data = '0;
    res3_valid = 1'b0;
    res3_data = '0;
    hout_credit = 1'b0;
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
