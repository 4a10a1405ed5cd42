// gtpu_top from an unknown state through its resets, with no traffic
`timescale 1ns/1ps

module reset_top_tb;

  localparam string LEVEL = "gtpu_top";
  localparam realtime PERIOD = 680ps;
  localparam int CORE_RESET_CYCLES = 16;
  localparam int AXI_RESET_CYCLES = 8;
  localparam int SETTLE_CYCLES = 600;
  localparam int WATCHED = 11;

  logic          clk = 1'b0;
  logic          clk_axi_out;
  logic          rst_n;
  logic          axi_aresetn;
  logic          hdr_in_valid;
  logic          hdr_in_ready;
  logic [1023:0] hdr_in_data;
  logic [63:0]   hdr_in_meta;
  logic          hdr_out_valid;
  logic          hdr_out_ready;
  logic [1023:0] hdr_out_data;
  logic [63:0]   hdr_out_meta;
  logic          s_axi_awvalid;
  logic          s_axi_awready;
  logic [15:0]   s_axi_awaddr;
  logic [2:0]    s_axi_awprot;
  logic          s_axi_wvalid;
  logic          s_axi_wready;
  logic [31:0]   s_axi_wdata;
  logic [3:0]    s_axi_wstrb;
  logic          s_axi_bvalid;
  logic          s_axi_bready;
  logic [1:0]    s_axi_bresp;
  logic          s_axi_arvalid;
  logic          s_axi_arready;
  logic [15:0]   s_axi_araddr;
  logic [2:0]    s_axi_arprot;
  logic          s_axi_rvalid;
  logic          s_axi_rready;
  logic [31:0]   s_axi_rdata;
  logic [1:0]    s_axi_rresp;
  logic          irq;
  logic          scan_en;
  logic          test_mode;
  logic [7:0]    scan_in;
  logic [7:0]    scan_out;

  gtpu_top u_dut (.*);

  always #(PERIOD / 2) clk = ~clk;

  `include "reset_watch.svh"

  // Control outputs. scan_out is left out: in the functional mode it shows
  // the last flop of a chain, which holds data and may have no reset.
  `WATCH(0, hdr_in_ready)
  `WATCH(1, hdr_out_valid)
  `WATCH(2, s_axi_awready)
  `WATCH(3, s_axi_wready)
  `WATCH(4, s_axi_bvalid)
  `WATCH(5, s_axi_bresp)
  `WATCH(6, s_axi_arready)
  `WATCH(7, s_axi_rvalid)
  `WATCH(8, s_axi_rresp)
  `WATCH(9, irq)
  `WATCH(10, clk_axi_out)

  // The AXI handshakes must drop as soon as the AXI reset asserts. They are
  // sampled a quarter cycle after the falling edges on which the testbench
  // drives the reset.
  int handshakes_high = 0;
  always @(negedge clk) begin
    #(PERIOD / 4);
    if (axi_aresetn === 1'b0 && {s_axi_awready, s_axi_wready, s_axi_arready, s_axi_bvalid, s_axi_rvalid} !== '0) begin
      handshakes_high++;
    end
  end

  // hdr_in_ready must be high after each reset, once the sweep after a core
  // reset is done.
  `SETTLE_ON(hdr_in_ready)

  // Drop the chosen resets on a falling edge and raise them on a later one. A
  // core reset is counted in clk cycles, the AXI reset alone in clk_axi cycles.
  task automatic pulse_resets(string phase, bit core, bit axi);
    @(negedge clk);
    if (core) rst_n = 1'b0;
    if (axi) axi_aresetn = 1'b0;
    if (core) begin
      repeat (CORE_RESET_CYCLES) @(posedge clk);
    end else begin
      repeat (AXI_RESET_CYCLES) @(posedge clk_axi_out);
    end
    @(negedge clk);
    if (core) rst_n = 1'b1;
    if (axi) axi_aresetn = 1'b1;
    settle(phase);
  endtask

  initial begin
    automatic int failures;

    hdr_in_valid = 1'b0;
    hdr_in_data = '0;
    hdr_in_meta = '0;
    hdr_out_ready = 1'b1;
    s_axi_awvalid = 1'b0;
    s_axi_awaddr = '0;
    s_axi_awprot = '0;
    s_axi_wvalid = 1'b0;
    s_axi_wdata = '0;
    s_axi_wstrb = '0;
    s_axi_bready = 1'b1;
    s_axi_arvalid = 1'b0;
    s_axi_araddr = '0;
    s_axi_arprot = '0;
    s_axi_rready = 1'b1;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = '0;

    // Both resets at power-up. clk_axi is stopped while rst_n is low, so the
    // AXI reset gets the time of its eight clk_axi cycles and the design must
    // stretch it.
    rst_n = 1'b0;
    axi_aresetn = 1'b0;
    repeat (CORE_RESET_CYCLES) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    axi_aresetn = 1'b1;
    @(posedge clk);
    checking = 1'b1;
    settle("both resets");

    // each reset alone
    pulse_resets("AXI reset alone", 1'b0, 1'b1);
    pulse_resets("core reset alone", 1'b1, 1'b0);

    // both resets again together, at the core reset's minimum length
    pulse_resets("both resets together", 1'b1, 1'b1);

    // an AXI reset wholly inside a core reset, while clk_axi is stopped
    @(negedge clk);
    rst_n = 1'b0;
    repeat (4) @(posedge clk);
    @(negedge clk);
    axi_aresetn = 1'b0;
    repeat (AXI_RESET_CYCLES) @(posedge clk);
    @(negedge clk);
    axi_aresetn = 1'b1;
    repeat (CORE_RESET_CYCLES - AXI_RESET_CYCLES - 4) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    settle("AXI reset inside the core reset");

    failures = report_watched();
    $display("reset-sim gtpu_top %s AXI handshakes low in reset: %s, high in %0d cycles", view,
             handshakes_high == 0 ? "PASS" : "FAIL", handshakes_high);
    finish_run(failures + (handshakes_high != 0));
  end

endmodule
