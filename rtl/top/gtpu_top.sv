// Conesus-GTPU engine top level
//
// The ingress hashes each header's key to one of four lookup slices and sends
// the header to the encapsulation partition's park, which rewrites it when the
// slice's result arrives. Stations keep every long bus to one register hop per
// cycle, and the AXI4-Lite slave runs on clk divided by two.
module gtpu_top
  import gtpu_pkg::*;
  import gtpu_top_pkg::*;
(
  input  logic                   clk,
  output logic                   clk_axi_out,
  input  logic                   rst_n,
  input  logic                   axi_aresetn,

  input  logic                   hdr_in_valid,
  output logic                   hdr_in_ready,
  input  logic [WINDOW_BITS-1:0] hdr_in_data,
  input  logic [META_BITS-1:0]   hdr_in_meta,

  output logic                   hdr_out_valid,
  input  logic                   hdr_out_ready,
  output logic [WINDOW_BITS-1:0] hdr_out_data,
  output logic [META_BITS-1:0]   hdr_out_meta,

  input  logic                   s_axi_awvalid,
  output logic                   s_axi_awready,
  input  logic [15:0]            s_axi_awaddr,
  input  logic [2:0]             s_axi_awprot,
  input  logic                   s_axi_wvalid,
  output logic                   s_axi_wready,
  input  logic [31:0]            s_axi_wdata,
  input  logic [3:0]             s_axi_wstrb,
  output logic                   s_axi_bvalid,
  input  logic                   s_axi_bready,
  output logic [1:0]             s_axi_bresp,
  input  logic                   s_axi_arvalid,
  output logic                   s_axi_arready,
  input  logic [15:0]            s_axi_araddr,
  input  logic [2:0]             s_axi_arprot,
  output logic                   s_axi_rvalid,
  input  logic                   s_axi_rready,
  output logic [31:0]            s_axi_rdata,
  output logic [1:0]             s_axi_rresp,
  output logic                   irq,

  input  logic                   scan_en,
  input  logic                   test_mode,
  input  logic [7:0]             scan_in,
  output logic [7:0]             scan_out
);

  // clocks and resets
  logic                     clk_axi;
  logic                     clk_div;
  logic                     axi_quiet;
  logic                     core_sync_n;
  logic                     core_reset_n;
  logic                     axi_request_n;
  logic                     axi_ports_n;
  logic                     axi_reset_n;
  logic                     axi_request_core_n;
  logic                     axi_core_sync_n;
  logic                     reset_east_n;
  logic                     reset_centre_n;

  // header bus
  logic                     header_valid;
  logic [TAG_BITS-1:0]      header_tag;
  logic [HEADER_BITS-1:0]   header_data;
  logic                     hin_valid;
  logic [TAG_BITS-1:0]      hin_tag;
  logic [HEADER_BITS-1:0]   hin_data;
  logic                     encap_tag_valid;
  logic [TAG_BITS-1:0]      encap_tag_id;
  logic                     free_tag_valid;
  logic [TAG_BITS-1:0]      free_tag_id;

  // dispatch bus
  logic [SLICES-1:0]        dispatch_valid;
  logic [KEY_BITS-1:0]      dispatch_data;
  logic [SLICES-1:0]        dispatch_credit;
  logic [1:0]               far_key_valid;
  logic [KEY_BITS-1:0]      far_key_data;
  logic [1:0]               far_key_credit;
  logic [SLICES-1:0]        slice_key_credit;

  // result bus
  logic [SLICES-1:0]        slice_res_valid;
  logic [RES_BITS-1:0]      slice_res_data [SLICES];
  logic [SLICES-1:0]        slice_res_credit;
  logic [RES_BITS-1:0]      near_res_in [2];
  logic [1:0]               near_res_valid;
  logic [RES_BITS-1:0]      near_res_data [2];
  logic [1:0]               near_res_credit;
  logic [SLICES-1:0]        encap_res_valid;
  logic [RES_BITS-1:0]      encap_res_data [SLICES];
  logic [SLICES-1:0]        encap_res_credit;

  // output
  logic                     hout_valid;
  logic [HEADER_BITS-1:0]   hout_data;
  logic                     hout_credit;
  logic [SLICES-1:0]        end_marker;

  // AXI domain to core domain
  logic                     request_toggle;
  logic [1:0]               request_kind;
  logic [2:0]               request_target;
  logic                     request_write;
  logic [CFG_ADDR_BITS-1:0] request_addr;
  logic [31:0]              request_wdata;
  logic [TOKEN_BITS-1:0]    staging_token [SLICES];
  logic                     response_toggle;
  logic [31:0]              response_rdata;
  logic                     response_err;
  logic                     core_ok;
  logic                     engine_ready;
  logic [SLICES-1:0]        commit_busy;
  logic                     drain_busy;
  logic                     epoch;
  logic [SLICES-1:0]        done_toggle;

  // configuration path
  logic [CFG_TARGETS-1:0]   bridge_req_valid;
  logic                     bridge_req_write;
  logic [CFG_ADDR_BITS-1:0] bridge_req_addr;
  logic [31:0]              bridge_req_wdata;
  logic                     bridge_req_epoch;
  logic                     bridge_commit_valid;
  logic [1:0]               bridge_commit_slice;
  logic [TOKEN_BITS-1:0]    bridge_commit_token;
  logic                     bridge_drain_toggle;

  logic [SLICES-1:0]        east_req_valid;
  logic                     east_req_write;
  logic [CFG_ADDR_BITS-1:0] east_req_addr;
  logic [31:0]              east_req_wdata;
  logic                     east_req_epoch;
  logic                     east_commit_valid;
  logic [1:0]               east_commit_slice;
  logic [TOKEN_BITS-1:0]    east_commit_token;
  logic                     east_drain_toggle;
  logic                     east_engine_ready;
  logic                     east_rsp_valid;
  logic [31:0]              east_rsp_rdata;
  logic                     east_rsp_err;
  logic                     east_rsp_epoch;
  logic                     east_ready;
  logic                     east_drain_echo;
  logic                     east_drain_busy;

  logic [SLICES-1:0]        unused_centre_req_valid;
  logic                     centre_req_write;
  logic [CFG_ADDR_BITS-1:0] centre_req_addr;
  logic [31:0]              centre_req_wdata;
  logic                     centre_req_epoch;
  logic                     centre_commit_valid;
  logic [1:0]               centre_commit_slice;
  logic [TOKEN_BITS-1:0]    centre_commit_token;
  logic                     centre_drain_toggle;
  logic                     centre_engine_ready;
  logic                     centre_rsp_valid;
  logic [31:0]              centre_rsp_rdata;
  logic                     centre_rsp_err;
  logic                     centre_rsp_epoch;
  logic                     centre_ready;
  logic                     centre_drain_echo;
  logic                     centre_drain_busy;
  logic                     ingress_drain_echo;
  logic                     ingress_drain_busy;

  logic [SLICES-1:0]        slice_key_valid;
  logic [KEY_BITS-1:0]      slice_key_data [SLICES];
  logic [SLICES-1:0]        slice_cfg_req_valid;
  logic [SLICES-1:0]        slice_cfg_req_write;
  logic [CFG_ADDR_BITS-1:0] slice_cfg_req_addr [SLICES];
  logic [31:0]              slice_cfg_req_wdata [SLICES];
  logic [SLICES-1:0]        slice_cfg_req_epoch;
  logic [SLICES-1:0]        slice_cfg_rsp_valid;
  logic [31:0]              slice_cfg_rsp_rdata [SLICES];
  logic [SLICES-1:0]        slice_cfg_rsp_err;
  logic [SLICES-1:0]        slice_cfg_rsp_epoch;
  logic [SLICES-1:0]        slice_ready;
  logic [SLICES-1:0]        slice_rst_n;

  logic                     encap_cfg_rsp_valid;
  logic [31:0]              encap_cfg_rsp_rdata;
  logic                     encap_cfg_rsp_err;
  logic                     encap_cfg_rsp_epoch;
  logic                     encap_ready;

  // scan chains, slices then the partition
  logic [7:0]               scan_chain [SLICES];

  // AXI4-Lite inputs the engine ignores
  logic                     unused_axi_inputs;

  // clocks and resets
  gtpu_top_reset u_reset (
    .clk                (clk),
    .clk_axi            (clk_axi),
    .rst_n              (rst_n),
    .axi_aresetn        (axi_aresetn),
    .test_mode          (test_mode),
    .core_sync_n        (core_sync_n),
    .core_reset_n       (core_reset_n),
    .axi_request_n      (axi_request_n),
    .axi_reset_n        (axi_reset_n),
    .axi_ports_n        (axi_ports_n),
    .axi_request_core_n (axi_request_core_n),
    .axi_core_sync_n    (axi_core_sync_n)
  );

  gtpu_clkdiv u_clkdiv (
    .clk       (clk),
    .reset_n   (core_reset_n),
    .clk_div   (clk_div),
    .axi_quiet (axi_quiet)
  );

  gtpu_clkmux u_clkmux (
    .clk_func  (clk_div),
    .clk_test  (clk),
    .test_mode (test_mode),
    .clk_out   (clk_axi)
  );

  assign clk_axi_out = clk_axi;

  // ingress
  gtpu_ingress u_ingress (
    .clk           (clk),
    .reset_n       (reset_centre_n),
    .rst_n         (rst_n),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .hdr_in_valid  (hdr_in_valid),
    .hdr_in_ready  (hdr_in_ready),
    .hdr_in_data   (hdr_in_data),
    .hdr_in_meta   (hdr_in_meta),
    .header_valid  (header_valid),
    .header_tag    (header_tag),
    .header_data   (header_data),
    .tag_valid     (free_tag_valid),
    .tag_id        (free_tag_id),
    .key_valid     (dispatch_valid),
    .key_data      (dispatch_data),
    .key_credit    (dispatch_credit),
    .engine_ready  (centre_engine_ready),
    .commit_valid  (centre_commit_valid),
    .commit_slice  (centre_commit_slice),
    .commit_token  (centre_commit_token),
    .drain_toggle  (centre_drain_toggle),
    .drain_echo    (ingress_drain_echo),
    .drain_busy    (ingress_drain_busy)
  );

  // stations
  gtpu_header_station u_header_station (
    .clk           (clk),
    .reset_n       (reset_centre_n),
    .header_valid  (header_valid),
    .header_tag    (header_tag),
    .header_data   (header_data),
    .hin_valid     (hin_valid),
    .hin_tag       (hin_tag),
    .hin_data      (hin_data),
    .tag_valid_in  (encap_tag_valid),
    .tag_id_in     (encap_tag_id),
    .tag_valid_out (free_tag_valid),
    .tag_id_out    (free_tag_id)
  );

  gtpu_dispatch_station u_dispatch_station (
    .clk            (clk),
    .reset_n        (reset_centre_n),
    .key_valid_in   ({dispatch_valid[3], dispatch_valid[1]}),
    .key_data_in    (dispatch_data),
    .key_valid_out  (far_key_valid),
    .key_data_out   (far_key_data),
    .key_credit_in  ({slice_key_credit[3], slice_key_credit[1]}),
    .key_credit_out (far_key_credit)
  );

  assign dispatch_credit = {far_key_credit[1], slice_key_credit[2], far_key_credit[0], slice_key_credit[0]};

  assign near_res_in[0] = slice_res_data[0];
  assign near_res_in[1] = slice_res_data[2];

  gtpu_result_station u_result_station (
    .clk            (clk),
    .reset_n        (reset_centre_n),
    .res_valid_in   ({slice_res_valid[2], slice_res_valid[0]}),
    .res_data_in    (near_res_in),
    .res_valid_out  (near_res_valid),
    .res_data_out   (near_res_data),
    .res_credit_in  ({encap_res_credit[2], encap_res_credit[0]}),
    .res_credit_out (near_res_credit)
  );

  assign encap_res_valid = {slice_res_valid[3], near_res_valid[1], slice_res_valid[1], near_res_valid[0]};
  assign encap_res_data[0] = near_res_data[0];
  assign encap_res_data[1] = slice_res_data[1];
  assign encap_res_data[2] = near_res_data[1];
  assign encap_res_data[3] = slice_res_data[3];
  assign slice_res_credit = {encap_res_credit[3], near_res_credit[1], encap_res_credit[1], near_res_credit[0]};

  gtpu_cfg_station #(
    .SLICE_A (1),
    .SLICE_B (3)
  ) u_cfg_station_east (
    .clk               (clk),
    .reset_in_n        (core_reset_n),
    .reset_out_n       (reset_east_n),
    .req_valid_in      (bridge_req_valid[SLICES-1:0]),
    .req_write_in      (bridge_req_write),
    .req_addr_in       (bridge_req_addr),
    .req_wdata_in      (bridge_req_wdata),
    .req_epoch_in      (bridge_req_epoch),
    .commit_valid_in   (bridge_commit_valid),
    .commit_slice_in   (bridge_commit_slice),
    .commit_token_in   (bridge_commit_token),
    .drain_toggle_in   (bridge_drain_toggle),
    .engine_ready_in   (engine_ready),
    .req_valid_out     (east_req_valid),
    .req_write_out     (east_req_write),
    .req_addr_out      (east_req_addr),
    .req_wdata_out     (east_req_wdata),
    .req_epoch_out     (east_req_epoch),
    .commit_valid_out  (east_commit_valid),
    .commit_slice_out  (east_commit_slice),
    .commit_token_out  (east_commit_token),
    .drain_toggle_out  (east_drain_toggle),
    .engine_ready_out  (east_engine_ready),
    .slice_req_valid_a (slice_cfg_req_valid[1]),
    .slice_req_valid_b (slice_cfg_req_valid[3]),
    .slice_rsp_valid_a (slice_cfg_rsp_valid[1]),
    .slice_rsp_rdata_a (slice_cfg_rsp_rdata[1]),
    .slice_rsp_err_a   (slice_cfg_rsp_err[1]),
    .slice_rsp_epoch_a (slice_cfg_rsp_epoch[1]),
    .slice_ready_a     (slice_ready[1]),
    .slice_rsp_valid_b (slice_cfg_rsp_valid[3]),
    .slice_rsp_rdata_b (slice_cfg_rsp_rdata[3]),
    .slice_rsp_err_b   (slice_cfg_rsp_err[3]),
    .slice_rsp_epoch_b (slice_cfg_rsp_epoch[3]),
    .slice_ready_b     (slice_ready[3]),
    .rsp_valid_in      (centre_rsp_valid),
    .rsp_rdata_in      (centre_rsp_rdata),
    .rsp_err_in        (centre_rsp_err),
    .rsp_epoch_in      (centre_rsp_epoch),
    .ready_in          (centre_ready),
    .drain_echo_in     (centre_drain_echo),
    .drain_busy_in     (centre_drain_busy),
    .rsp_valid_out     (east_rsp_valid),
    .rsp_rdata_out     (east_rsp_rdata),
    .rsp_err_out       (east_rsp_err),
    .rsp_epoch_out     (east_rsp_epoch),
    .ready_out         (east_ready),
    .drain_echo_out    (east_drain_echo),
    .drain_busy_out    (east_drain_busy)
  );

  gtpu_cfg_station #(
    .SLICE_A (0),
    .SLICE_B (2)
  ) u_cfg_station_centre (
    .clk               (clk),
    .reset_in_n        (reset_east_n),
    .reset_out_n       (reset_centre_n),
    .req_valid_in      (east_req_valid),
    .req_write_in      (east_req_write),
    .req_addr_in       (east_req_addr),
    .req_wdata_in      (east_req_wdata),
    .req_epoch_in      (east_req_epoch),
    .commit_valid_in   (east_commit_valid),
    .commit_slice_in   (east_commit_slice),
    .commit_token_in   (east_commit_token),
    .drain_toggle_in   (east_drain_toggle),
    .engine_ready_in   (east_engine_ready),
    .req_valid_out     (unused_centre_req_valid),
    .req_write_out     (centre_req_write),
    .req_addr_out      (centre_req_addr),
    .req_wdata_out     (centre_req_wdata),
    .req_epoch_out     (centre_req_epoch),
    .commit_valid_out  (centre_commit_valid),
    .commit_slice_out  (centre_commit_slice),
    .commit_token_out  (centre_commit_token),
    .drain_toggle_out  (centre_drain_toggle),
    .engine_ready_out  (centre_engine_ready),
    .slice_req_valid_a (slice_cfg_req_valid[0]),
    .slice_req_valid_b (slice_cfg_req_valid[2]),
    .slice_rsp_valid_a (slice_cfg_rsp_valid[0]),
    .slice_rsp_rdata_a (slice_cfg_rsp_rdata[0]),
    .slice_rsp_err_a   (slice_cfg_rsp_err[0]),
    .slice_rsp_epoch_a (slice_cfg_rsp_epoch[0]),
    .slice_ready_a     (slice_ready[0]),
    .slice_rsp_valid_b (slice_cfg_rsp_valid[2]),
    .slice_rsp_rdata_b (slice_cfg_rsp_rdata[2]),
    .slice_rsp_err_b   (slice_cfg_rsp_err[2]),
    .slice_rsp_epoch_b (slice_cfg_rsp_epoch[2]),
    .slice_ready_b     (slice_ready[2]),
    .rsp_valid_in      (1'b0),
    .rsp_rdata_in      (32'd0),
    .rsp_err_in        (1'b0),
    .rsp_epoch_in      (1'b0),
    .ready_in          (1'b1),
    .drain_echo_in     (ingress_drain_echo),
    .drain_busy_in     (ingress_drain_busy),
    .rsp_valid_out     (centre_rsp_valid),
    .rsp_rdata_out     (centre_rsp_rdata),
    .rsp_err_out       (centre_rsp_err),
    .rsp_epoch_out     (centre_rsp_epoch),
    .ready_out         (centre_ready),
    .drain_echo_out    (centre_drain_echo),
    .drain_busy_out    (centre_drain_busy)
  );

  assign slice_rst_n = {reset_east_n, reset_centre_n, reset_east_n, reset_centre_n};

  // slices
  assign slice_key_valid = {far_key_valid[1], dispatch_valid[2], far_key_valid[0], dispatch_valid[0]};
  assign slice_key_data[0] = dispatch_data;
  assign slice_key_data[1] = far_key_data;
  assign slice_key_data[2] = dispatch_data;
  assign slice_key_data[3] = far_key_data;

  assign slice_cfg_req_write = {east_req_write, centre_req_write, east_req_write, centre_req_write};
  assign slice_cfg_req_addr[0] = centre_req_addr;
  assign slice_cfg_req_addr[1] = east_req_addr;
  assign slice_cfg_req_addr[2] = centre_req_addr;
  assign slice_cfg_req_addr[3] = east_req_addr;
  assign slice_cfg_req_wdata[0] = centre_req_wdata;
  assign slice_cfg_req_wdata[1] = east_req_wdata;
  assign slice_cfg_req_wdata[2] = centre_req_wdata;
  assign slice_cfg_req_wdata[3] = east_req_wdata;
  assign slice_cfg_req_epoch = {east_req_epoch, centre_req_epoch, east_req_epoch, centre_req_epoch};

  gtpu_slice u_slice0 (
    .clk           (clk),
    .rst_n         (slice_rst_n[0]),
    .key_valid     (slice_key_valid[0]),
    .key_data      (slice_key_data[0]),
    .key_credit    (slice_key_credit[0]),
    .res_valid     (slice_res_valid[0]),
    .res_data      (slice_res_data[0]),
    .res_credit    (slice_res_credit[0]),
    .cfg_req_valid (slice_cfg_req_valid[0]),
    .cfg_req_write (slice_cfg_req_write[0]),
    .cfg_req_addr  (slice_cfg_req_addr[0]),
    .cfg_req_wdata (slice_cfg_req_wdata[0]),
    .cfg_req_epoch (slice_cfg_req_epoch[0]),
    .cfg_rsp_valid (slice_cfg_rsp_valid[0]),
    .cfg_rsp_rdata (slice_cfg_rsp_rdata[0]),
    .cfg_rsp_err   (slice_cfg_rsp_err[0]),
    .cfg_rsp_epoch (slice_cfg_rsp_epoch[0]),
    .ready         (slice_ready[0]),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_chain[0])
  );

  gtpu_slice u_slice1 (
    .clk           (clk),
    .rst_n         (slice_rst_n[1]),
    .key_valid     (slice_key_valid[1]),
    .key_data      (slice_key_data[1]),
    .key_credit    (slice_key_credit[1]),
    .res_valid     (slice_res_valid[1]),
    .res_data      (slice_res_data[1]),
    .res_credit    (slice_res_credit[1]),
    .cfg_req_valid (slice_cfg_req_valid[1]),
    .cfg_req_write (slice_cfg_req_write[1]),
    .cfg_req_addr  (slice_cfg_req_addr[1]),
    .cfg_req_wdata (slice_cfg_req_wdata[1]),
    .cfg_req_epoch (slice_cfg_req_epoch[1]),
    .cfg_rsp_valid (slice_cfg_rsp_valid[1]),
    .cfg_rsp_rdata (slice_cfg_rsp_rdata[1]),
    .cfg_rsp_err   (slice_cfg_rsp_err[1]),
    .cfg_rsp_epoch (slice_cfg_rsp_epoch[1]),
    .ready         (slice_ready[1]),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_chain[0]),
    .scan_out      (scan_chain[1])
  );

  gtpu_slice u_slice2 (
    .clk           (clk),
    .rst_n         (slice_rst_n[2]),
    .key_valid     (slice_key_valid[2]),
    .key_data      (slice_key_data[2]),
    .key_credit    (slice_key_credit[2]),
    .res_valid     (slice_res_valid[2]),
    .res_data      (slice_res_data[2]),
    .res_credit    (slice_res_credit[2]),
    .cfg_req_valid (slice_cfg_req_valid[2]),
    .cfg_req_write (slice_cfg_req_write[2]),
    .cfg_req_addr  (slice_cfg_req_addr[2]),
    .cfg_req_wdata (slice_cfg_req_wdata[2]),
    .cfg_req_epoch (slice_cfg_req_epoch[2]),
    .cfg_rsp_valid (slice_cfg_rsp_valid[2]),
    .cfg_rsp_rdata (slice_cfg_rsp_rdata[2]),
    .cfg_rsp_err   (slice_cfg_rsp_err[2]),
    .cfg_rsp_epoch (slice_cfg_rsp_epoch[2]),
    .ready         (slice_ready[2]),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_chain[1]),
    .scan_out      (scan_chain[2])
  );

  gtpu_slice u_slice3 (
    .clk           (clk),
    .rst_n         (slice_rst_n[3]),
    .key_valid     (slice_key_valid[3]),
    .key_data      (slice_key_data[3]),
    .key_credit    (slice_key_credit[3]),
    .res_valid     (slice_res_valid[3]),
    .res_data      (slice_res_data[3]),
    .res_credit    (slice_res_credit[3]),
    .cfg_req_valid (slice_cfg_req_valid[3]),
    .cfg_req_write (slice_cfg_req_write[3]),
    .cfg_req_addr  (slice_cfg_req_addr[3]),
    .cfg_req_wdata (slice_cfg_req_wdata[3]),
    .cfg_req_epoch (slice_cfg_req_epoch[3]),
    .cfg_rsp_valid (slice_cfg_rsp_valid[3]),
    .cfg_rsp_rdata (slice_cfg_rsp_rdata[3]),
    .cfg_rsp_err   (slice_cfg_rsp_err[3]),
    .cfg_rsp_epoch (slice_cfg_rsp_epoch[3]),
    .ready         (slice_ready[3]),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_chain[2]),
    .scan_out      (scan_chain[3])
  );

  // encapsulation partition
  gtpu_encap u_encap (
    .clk           (clk),
    .rst_n         (core_reset_n),
    .hin_valid     (hin_valid),
    .hin_tag       (hin_tag),
    .hin_data      (hin_data),
    .res0_valid    (encap_res_valid[0]),
    .res0_data     (encap_res_data[0]),
    .res0_credit   (encap_res_credit[0]),
    .res1_valid    (encap_res_valid[1]),
    .res1_data     (encap_res_data[1]),
    .res1_credit   (encap_res_credit[1]),
    .res2_valid    (encap_res_valid[2]),
    .res2_data     (encap_res_data[2]),
    .res2_credit   (encap_res_credit[2]),
    .res3_valid    (encap_res_valid[3]),
    .res3_data     (encap_res_data[3]),
    .res3_credit   (encap_res_credit[3]),
    .hout_valid    (hout_valid),
    .hout_data     (hout_data),
    .hout_credit   (hout_credit),
    .tag_valid     (encap_tag_valid),
    .tag_id        (encap_tag_id),
    .cfg_req_valid (bridge_req_valid[CFG_TARGET_ENCAP]),
    .cfg_req_write (bridge_req_write),
    .cfg_req_addr  (bridge_req_addr),
    .cfg_req_wdata (bridge_req_wdata),
    .cfg_req_epoch (bridge_req_epoch),
    .cfg_rsp_valid (encap_cfg_rsp_valid),
    .cfg_rsp_rdata (encap_cfg_rsp_rdata),
    .cfg_rsp_err   (encap_cfg_rsp_err),
    .cfg_rsp_epoch (encap_cfg_rsp_epoch),
    .ready         (encap_ready),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_chain[3]),
    .scan_out      (scan_out)
  );

  // output
  gtpu_output_stage u_output_stage (
    .clk           (clk),
    .reset_n       (core_reset_n),
    .port_reset_n  (core_sync_n),
    .scan_en       (scan_en),
    .hout_valid    (hout_valid),
    .hout_data     (hout_data),
    .hout_credit   (hout_credit),
    .hdr_out_valid (hdr_out_valid),
    .hdr_out_ready (hdr_out_ready),
    .hdr_out_data  (hdr_out_data),
    .hdr_out_meta  (hdr_out_meta),
    .end_marker    (end_marker)
  );

  // register interface
  assign unused_axi_inputs = ^{s_axi_awprot, s_axi_arprot, s_axi_wstrb};


  gtpu_axi_slave u_axi_slave (
    .clk_axi         (clk_axi),
    .reset_n         (axi_reset_n),
    .request_n       (axi_request_n),
    .ports_n         (axi_ports_n),
    .core_ports_n    (axi_core_sync_n),
    .s_axi_awvalid   (s_axi_awvalid),
    .s_axi_awready   (s_axi_awready),
    .s_axi_awaddr    (s_axi_awaddr),
    .s_axi_wvalid    (s_axi_wvalid),
    .s_axi_wready    (s_axi_wready),
    .s_axi_wdata     (s_axi_wdata),
    .s_axi_bvalid    (s_axi_bvalid),
    .s_axi_bready    (s_axi_bready),
    .s_axi_bresp     (s_axi_bresp),
    .s_axi_arvalid   (s_axi_arvalid),
    .s_axi_arready   (s_axi_arready),
    .s_axi_araddr    (s_axi_araddr),
    .s_axi_rvalid    (s_axi_rvalid),
    .s_axi_rready    (s_axi_rready),
    .s_axi_rdata     (s_axi_rdata),
    .s_axi_rresp     (s_axi_rresp),
    .irq             (irq),
    .core_ok         (core_ok),
    .commit_busy     (commit_busy),
    .drain_busy      (drain_busy),
    .epoch           (epoch),
    .response_toggle (response_toggle),
    .response_rdata  (response_rdata),
    .response_err    (response_err),
    .done_toggle     (done_toggle),
    .request_toggle  (request_toggle),
    .request_kind    (request_kind),
    .request_target  (request_target),
    .request_write   (request_write),
    .request_addr    (request_addr),
    .request_wdata   (request_wdata),
    .staging_token   (staging_token)
  );

  gtpu_cfg_bridge u_cfg_bridge (
    .clk               (clk),
    .reset_n           (core_reset_n),
    .core_sync_n       (core_sync_n),
    .axi_quiet         (axi_quiet),
    .axi_reset_n       (axi_reset_n),
    .axi_request_n     (axi_request_core_n),
    .request_toggle    (request_toggle),
    .request_kind      (request_kind),
    .request_target    (request_target),
    .request_write     (request_write),
    .request_addr      (request_addr),
    .request_wdata     (request_wdata),
    .staging_token     (staging_token),
    .core_ok           (core_ok),
    .response_toggle   (response_toggle),
    .response_rdata    (response_rdata),
    .response_err      (response_err),
    .commit_busy       (commit_busy),
    .drain_busy        (drain_busy),
    .epoch             (epoch),
    .done_toggle       (done_toggle),
    .engine_ready      (engine_ready),
    .req_valid         (bridge_req_valid),
    .req_write         (bridge_req_write),
    .req_addr          (bridge_req_addr),
    .req_wdata         (bridge_req_wdata),
    .req_epoch         (bridge_req_epoch),
    .commit_valid      (bridge_commit_valid),
    .commit_slice      (bridge_commit_slice),
    .commit_token      (bridge_commit_token),
    .drain_toggle      (bridge_drain_toggle),
    .station_rsp_valid (east_rsp_valid),
    .station_rsp_rdata (east_rsp_rdata),
    .station_rsp_err   (east_rsp_err),
    .station_rsp_epoch (east_rsp_epoch),
    .station_ready     (east_ready),
    .drain_echo        (east_drain_echo),
    .drain_pending     (east_drain_busy),
    .encap_rsp_valid   (encap_cfg_rsp_valid),
    .encap_rsp_rdata   (encap_cfg_rsp_rdata),
    .encap_rsp_err     (encap_cfg_rsp_err),
    .encap_rsp_epoch   (encap_cfg_rsp_epoch),
    .encap_ready       (encap_ready),
    .end_marker        (end_marker)
  );

endmodule
