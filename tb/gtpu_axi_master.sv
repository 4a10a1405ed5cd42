// AXI4-Lite master and port checker for the engine's register port.
// Inputs change on the falling edge of clk and the slave's outputs are sampled
// on strobe, a quarter period before each rising edge of clk. A rising edge
// of clk_axi is recognised at the next falling edge of clk, and the channel
// transfers at that edge are the ones sampled just before it.
module gtpu_axi_master (
  input  logic        clk,
  input  logic        strobe,
  input  logic        clk_axi,
  input  logic        rst_n,
  input  logic        axi_aresetn,

  output logic        awvalid,
  input  logic        awready,
  output logic [15:0] awaddr,
  output logic [2:0]  awprot,
  output logic        wvalid,
  input  logic        wready,
  output logic [31:0] wdata,
  output logic [3:0]  wstrb,
  input  logic        bvalid,
  output logic        bready,
  input  logic [1:0]  bresp,
  output logic        arvalid,
  input  logic        arready,
  output logic [15:0] araddr,
  output logic [2:0]  arprot,
  input  logic        rvalid,
  output logic        rready,
  input  logic [31:0] rdata,
  input  logic [1:0]  rresp
);
  timeunit 1ns;
  timeprecision 1ps;

  localparam int IDLE = 0;
  localparam int ADDRESS = 1;
  localparam int RESPONSE = 2;

  // AXI reset grace: capture flop and two synchronizer flops
  localparam int RESET_GRACE_EDGES = 3;
  localparam int RELEASE_HOLD_EDGES = 4;
  localparam int CORE_GRACE_CYCLES = 4;
  localparam int SWEEP_CYCLES = 256;
  localparam int TIMEOUT_CYCLES = 20000;

  // counters
  longint cycle = 0;
  longint edges = 0;
  int errors = 0;
  bit clk_axi_level = 0;

  // samples taken on strobe
  logic sample_awready = 0;
  logic sample_wready = 0;
  logic sample_bvalid = 0;
  logic [1:0] sample_bresp = 0;
  logic sample_arready = 0;
  logic sample_rvalid = 0;
  logic [31:0] sample_rdata = 0;
  logic [1:0] sample_rresp = 0;
  logic sample_rst_n = 0;
  logic sample_axi_aresetn = 0;

  // Both reset pins are low from time 0, so the power-up reset acts only at
  // the first clock edge. Each pin is judged from its first release on.
  bit rst_n_released = 0;
  bit axi_aresetn_released = 0;

  // samples before the previous clk_axi edge
  logic last_bvalid = 0;
  logic [1:0] last_bresp = 0;
  logic last_rvalid = 0;
  logic [31:0] last_rdata = 0;
  logic [1:0] last_rresp = 0;
  bit last_b_fire = 0;
  bit last_r_fire = 0;

  // reset tracking
  bit axi_reset_seen = 0;
  int axi_reset_edges = 0;
  int axi_release_edges = 100;
  bit core_reset_seen = 0;
  longint core_reset_cycle = 0;
  longint core_release_cycle = -1000;
  bit started = 0;

  // write channel
  int write_state = IDLE;
  bit write_request = 0;
  logic [15:0] write_address = 0;
  logic [31:0] write_data = 0;
  bit write_done = 0;
  logic [1:0] write_resp = 0;
  bit write_aborted = 0;
  bit aw_done = 0;
  bit w_done = 0;
  longint write_start = 0;
  longint write_accept = 0;
  longint write_latency = 0;
  longint write_offered = 0;
  int bready_wait = 0;

  // read channel
  int read_state = IDLE;
  bit read_request = 0;
  logic [15:0] read_address = 0;
  bit read_done = 0;
  logic [31:0] read_value = 0;
  logic [1:0] read_resp = 0;
  bit read_aborted = 0;
  longint read_start = 0;
  longint read_accept = 0;
  longint read_latency = 0;
  longint read_offered = 0;
  int rready_wait = 0;

  // responses are taken after 0 to max_ready_wait clk_axi cycles
  int max_ready_wait = 2;

  initial begin
    awvalid = 0;
    awaddr = 0;
    awprot = 0;
    wvalid = 0;
    wdata = 0;
    wstrb = 4'hf;
    bready = 0;
    arvalid = 0;
    araddr = 0;
    arprot = 0;
    rready = 0;
  end

  function automatic void fail(string text);
    errors++;
    $display("BENCH FAIL axi cycle %0d: %s", cycle, text);
  endfunction

  always @(posedge strobe) begin
    sample_awready = awready;
    sample_wready = wready;
    sample_bvalid = bvalid;
    sample_bresp = bresp;
    sample_arready = arready;
    sample_rvalid = rvalid;
    sample_rdata = rdata;
    sample_rresp = rresp;
    sample_rst_n = rst_n;
    sample_axi_aresetn = axi_aresetn;
    if (rst_n === 1'b1) rst_n_released = 1;
    if (axi_aresetn === 1'b1) axi_aresetn_released = 1;

    // first cycle in which a response is on the port, even with clk_axi stopped
    if (write_state == RESPONSE && bvalid === 1'b1 && write_offered == 0) write_offered = cycle;
    if (read_state == RESPONSE && rvalid === 1'b1 && read_offered == 0) read_offered = cycle;
  end

  // address acceptance is barred in reset, in the release hold-off and in the sweep
  function automatic bit address_barred();
    if (axi_reset_seen && axi_reset_edges > RESET_GRACE_EDGES) return 1;
    if (axi_release_edges <= RELEASE_HOLD_EDGES) return 1;
    if (core_reset_seen && cycle - core_reset_cycle > CORE_GRACE_CYCLES) return 1;
    if (cycle - core_release_cycle <= SWEEP_CYCLES) return 1;
    return 0;
  endfunction

  function automatic bit responses_barred();
    if (axi_reset_seen && axi_reset_edges > RESET_GRACE_EDGES) return 1;
    return 0;
  endfunction

  always @(negedge clk) begin
    bit rose;
    bit aw_fire;
    bit w_fire;
    bit b_fire;
    bit ar_fire;
    bit r_fire;

    cycle++;
    rose = (clk_axi === 1'b1) && !clk_axi_level;
    clk_axi_level = (clk_axi === 1'b1);

    // resets as driven by the bench
    if (!rst_n && !core_reset_seen) begin
      core_reset_seen = 1;
      core_reset_cycle = cycle;
    end
    if (rst_n && core_reset_seen) begin
      core_reset_seen = 0;
      core_release_cycle = cycle;
      started = 1;
    end
    if (!axi_aresetn && !axi_reset_seen) begin
      axi_reset_seen = 1;
      axi_reset_edges = 0;
      if (write_state != IDLE) begin
        write_aborted = 1;
        write_done = 1;
        write_state = IDLE;
        write_request = 0;
      end
      if (read_state != IDLE) begin
        read_aborted = 1;
        read_done = 1;
        read_state = IDLE;
        read_request = 0;
      end
      awvalid = 0;
      wvalid = 0;
      bready = 0;
      arvalid = 0;
      rready = 0;
    end
    if (axi_aresetn && axi_reset_seen) begin
      axi_reset_seen = 0;
      axi_release_edges = 0;
    end

    if (rose) begin
      edges++;
      aw_fire = awvalid && sample_awready;
      w_fire = wvalid && sample_wready;
      b_fire = bready && sample_bvalid;
      ar_fire = arvalid && sample_arready;
      r_fire = rready && sample_rvalid;

      // reset rules
      if (((rst_n_released && sample_rst_n !== 1'b1) || (axi_aresetn_released && sample_axi_aresetn !== 1'b1)) &&
          (sample_awready === 1'b1 || sample_wready === 1'b1 || sample_arready === 1'b1))
        fail($sformatf("awready %b wready %b arready %b at a clk_axi edge with rst_n %b and axi_aresetn %b",
                       sample_awready, sample_wready, sample_arready, sample_rst_n, sample_axi_aresetn));
      if (started && address_barred()) begin
        if (sample_awready === 1'b1) fail("awready high while a reset, its hold-off or the sweep is in progress");
        if (sample_arready === 1'b1) fail("arready high while a reset, its hold-off or the sweep is in progress");
      end
      if (started && responses_barred()) begin
        if (sample_bvalid === 1'b1) fail("bvalid high during the AXI reset");
        if (sample_rvalid === 1'b1) fail("rvalid high during the AXI reset");
      end

      // response rules, from which the first edges of an AXI reset are spared
      if (started && !axi_reset_seen) begin
        if (sample_bvalid === 1'b1 && write_state != RESPONSE) fail("write response with no write outstanding");
        if (sample_rvalid === 1'b1 && read_state != RESPONSE) fail("read response with no read outstanding");
        if (last_bvalid === 1'b1 && !last_b_fire && !(axi_reset_seen || axi_release_edges < 1)) begin
          if (sample_bvalid !== 1'b1 || sample_bresp !== last_bresp) fail("bvalid or bresp changed before bready");
        end
        if (last_rvalid === 1'b1 && !last_r_fire && !(axi_reset_seen || axi_release_edges < 1)) begin
          if (sample_rvalid !== 1'b1 || sample_rresp !== last_rresp || sample_rdata !== last_rdata)
            fail("rvalid, rdata or rresp changed before rready");
        end
        if ($isunknown(sample_bvalid)) fail("bvalid unknown");
        if ($isunknown(sample_rvalid)) fail("rvalid unknown");
        if ($isunknown(sample_awready)) fail("awready unknown");
        if ($isunknown(sample_arready)) fail("arready unknown");
        if ($isunknown(sample_wready)) fail("wready unknown");
      end
      last_bvalid = sample_bvalid;
      last_bresp = sample_bresp;
      last_rvalid = sample_rvalid;
      last_rdata = sample_rdata;
      last_rresp = sample_rresp;
      last_b_fire = b_fire;
      last_r_fire = r_fire;

      if (axi_reset_seen) axi_reset_edges++;
      else if (axi_release_edges <= 1000) axi_release_edges++;

      // write channel
      if (write_state == ADDRESS) begin
        if (aw_fire) begin
          aw_done = 1;
          awvalid = 0;
          write_accept = cycle;
        end
        if (w_fire) begin
          w_done = 1;
          wvalid = 0;
        end
        if (aw_done && w_done) begin
          write_state = RESPONSE;
          write_offered = 0;
          bready_wait = $urandom_range(max_ready_wait, 0);
        end
      end else if (write_state == RESPONSE) begin
        if (b_fire) begin
          write_resp = sample_bresp;
          write_latency = cycle - write_accept;
          bready = 0;
          write_state = IDLE;
          write_done = 1;
        end else if (sample_bvalid === 1'b1 && bready_wait > 0) begin
          bready_wait--;
        end
      end

      // read channel
      if (read_state == ADDRESS) begin
        if (ar_fire) begin
          arvalid = 0;
          read_accept = cycle;
          read_state = RESPONSE;
          read_offered = 0;
          rready_wait = $urandom_range(max_ready_wait, 0);
        end
      end else if (read_state == RESPONSE) begin
        if (r_fire) begin
          read_value = sample_rdata;
          read_resp = sample_rresp;
          read_latency = cycle - read_accept;
          rready = 0;
          read_state = IDLE;
          read_done = 1;
        end else if (sample_rvalid === 1'b1 && rready_wait > 0) begin
          rready_wait--;
        end
      end
    end

    // drive
    if (write_state == IDLE && write_request) begin
      write_request = 0;
      write_state = ADDRESS;
      aw_done = 0;
      w_done = 0;
      awvalid = 1;
      awaddr = write_address;
      awprot = 3'($urandom_range(7, 0));
      wvalid = 1;
      wdata = write_data;
      wstrb = 4'($urandom_range(15, 0));
      write_start = cycle;
    end
    if (write_state == RESPONSE) bready = (bready_wait == 0);
    if (read_state == IDLE && read_request) begin
      read_request = 0;
      read_state = ADDRESS;
      arvalid = 1;
      araddr = read_address;
      arprot = 3'($urandom_range(7, 0));
      read_start = cycle;
    end
    if (read_state == RESPONSE) rready = (rready_wait == 0);

    if (write_state != IDLE && cycle - write_start > TIMEOUT_CYCLES) begin
      fail($sformatf("write to 0x%04h did not complete", write_address));
      write_start = cycle;
    end
    if (read_state != IDLE && cycle - read_start > TIMEOUT_CYCLES) begin
      fail($sformatf("read of 0x%04h did not complete", read_address));
      read_start = cycle;
    end
  end

  // One write, returning its response, or aborted when an AXI reset cut it off
  task automatic write(input logic [15:0] address, input logic [31:0] data,
                       output logic [1:0] resp, output bit aborted);
    wait (write_state == IDLE && !write_request);
    write_address = address;
    write_data = data;
    write_done = 0;
    write_aborted = 0;
    write_request = 1;
    wait (write_done);
    resp = write_resp;
    aborted = write_aborted;
  endtask

  task automatic read(input logic [15:0] address, output logic [31:0] data,
                      output logic [1:0] resp, output bit aborted);
    wait (read_state == IDLE && !read_request);
    read_address = address;
    read_done = 0;
    read_aborted = 0;
    read_request = 1;
    wait (read_done);
    data = read_value;
    resp = read_resp;
    aborted = read_aborted;
  endtask

endmodule
