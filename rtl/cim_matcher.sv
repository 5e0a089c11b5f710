// Certificate-chain indicator matcher of one 200GbE port.
module cim_matcher
  import cim_pkg::*;
  import cim_table_pkg::*;
#(
  parameter int LANES = 2
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         s_axis_tvalid,
  output logic         s_axis_tready,
  input  logic [255:0] s_axis_tdata,
  input  logic [31:0]  s_axis_tkeep,
  input  logic [5:0]   s_axis_tid,
  input  logic [2:0]   s_axis_tuser,
  input  logic         s_axis_tlast,
  output logic         m_axis_tvalid,
  input  logic         m_axis_tready,
  output logic [127:0] m_axis_tdata,
  output logic         m_axis_tlast,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out,
  input  logic         scan_en,       // scan flops of the layout flow, and the clock gates' test enable
  input  logic         tck,
  input  logic         trst_n,
  input  logic         tms,
  input  logic         tdi,
  output logic         tdo
);

  localparam int MACROS = BANKS + 1 + LANES;
  localparam int CONTEXT_MACRO = BANKS;
  localparam int RING_MACRO = BANKS + 1;
  localparam int SOURCES = LANES + 2;
  localparam int REASSEMBLY_SOURCE = LANES;
  localparam int CONFIG_SOURCE = LANES + 1;

  // TEST ACCESS AND RESET
  logic                test_mode;
  logic [15:0]         chain_bypass;
  logic                bist_select;
  logic                bist_run;
  logic                bist_done;
  logic                bist_done_seen;
  logic [MACROS-1:0]   bist_fail;
  logic [8*MACROS-1:0] bist_fail_addr;
  logic                reset;
  logic                test_reset;
  logic                reset_hold;
  logic                ingress_open;
  logic                report_open;
  logic                report_flush;
  logic                bist_select_sync;
  logic                bist_run_sync;
  bist_bus_t           bist;

  cim_tap #(
    .MACROS (MACROS)
  ) u_tap (
    .tck            (tck),
    .trst_n         (trst_n),
    .tms            (tms),
    .tdi            (tdi),
    .tdo            (tdo),
    .test_mode      (test_mode),
    .chain_bypass   (chain_bypass),
    .bist_select    (bist_select),
    .bist_run       (bist_run),
    .bist_done      (bist_done),
    .bist_done_seen (bist_done_seen),
    .bist_fail      (bist_fail),
    .bist_fail_addr (bist_fail_addr)
  );

  cim_reset u_reset (
    .clk              (clk),
    .rst_n            (rst_n),
    .trst_n           (trst_n),
    .test_mode        (test_mode),
    .bist_select      (bist_select),
    .bist_run         (bist_run),
    .reset            (reset),
    .test_reset       (test_reset),
    .hold             (reset_hold),
    .ingress_open     (ingress_open),
    .report_open      (report_open),
    .flush            (report_flush),
    .bist_select_sync (bist_select_sync),
    .bist_run_sync    (bist_run_sync)
  );

  cim_mbist #(
    .MACROS (MACROS)
  ) u_mbist (
    .clk              (clk),
    .reset            (test_reset),
    .bist_select_sync (bist_select_sync),
    .bist_run_sync    (bist_run_sync),
    .bist             (bist),
    .done_seen        (bist_done_seen),
    .done             (bist_done)
  );

  cim_scan_bypass u_scan_bypass (
    .clk          (clk),
    .scan_in      (scan_in),
    .chain_bypass (chain_bypass),
    .scan_out     (scan_out)
  );

  // INITIALIZATION DONE
  // Registered here because the banks sit at both ends of the block.
  logic             reassembly_init_done;
  logic [BANKS-1:0] bank_init_done;
  logic             init_done;

  always_ff @(posedge clk) begin
    if (reset)
      init_done <= 1'b0;
    else
      init_done <= reassembly_init_done && bank_init_done == '1;
  end

  // INGRESS
  beat_t payload;
  logic  payload_ready;
  beat_t config_beat;
  logic  config_ready;
  logic  ingress_ready;

  cim_ingress u_ingress (
    .clk           (clk),
    .reset         (reset),
    .init_done     (init_done),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tready (ingress_ready),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tkeep  (s_axis_tkeep),
    .s_axis_tid    (s_axis_tid),
    .s_axis_tuser  (s_axis_tuser),
    .s_axis_tlast  (s_axis_tlast),
    .payload       (payload),
    .payload_ready (payload_ready),
    .config_beat   (config_beat),
    .config_ready  (config_ready)
  );

  // REASSEMBLY
  logic [TIMEOUT_W-1:0]  timeout_cycles;
  lane_bus_t             lane_bus;
  logic [LANES-1:0]      lane_ready;
  logic [LANES-1:0]      lane_free;
  logic [LANES-1:0]      lane_spare;
  record_t [SOURCES-1:0] record;
  logic [SOURCES-1:0]    record_ready;

  cim_reassembly #(
    .LANES (LANES)
  ) u_reassembly (
    .clk            (clk),
    .reset          (reset),
    .test_reset     (test_reset),
    .scan_en        (scan_en),
    .beat           (payload),
    .beat_ready     (payload_ready),
    .timeout_cycles (timeout_cycles),
    .lane_bus       (lane_bus),
    .lane_ready     (lane_ready),
    .lane_free      (lane_free),
    .lane_spare     (lane_spare),
    .record         (record[REASSEMBLY_SOURCE]),
    .record_ready   (record_ready[REASSEMBLY_SOURCE]),
    .init_done      (reassembly_init_done),
    .bist           (bist),
    .bist_fail      (bist_fail[CONTEXT_MACRO]),
    .bist_fail_addr (bist_fail_addr[8*CONTEXT_MACRO +: 8])
  );

  // LANES
  lookup_req_t [LANES-1:0] lookup_req;
  logic [LANES-1:0]        lookup_grant;
  lookup_rsp_t [LANES-1:0] lookup_rsp;

  for (genvar k = 0; k < LANES; k++) begin : g_lane
    cim_lane #(
      .LANE (k)
    ) u_lane (
      .clk            (clk),
      .reset          (reset),
      .test_reset     (test_reset),
      .scan_en        (scan_en),
      .lane_bus       (lane_bus),
      .lane_ready     (lane_ready[k]),
      .lane_free      (lane_free[k]),
      .lane_spare     (lane_spare[k]),
      .lookup_req     (lookup_req[k]),
      .lookup_grant   (lookup_grant[k]),
      .lookup_rsp     (lookup_rsp[k]),
      .record         (record[k]),
      .record_ready   (record_ready[k]),
      .bist           (bist),
      .bist_fail      (bist_fail[RING_MACRO + k]),
      .bist_fail_addr (bist_fail_addr[8*(RING_MACRO + k) +: 8])
    );
  end

  // CROSSBAR AND BANKS
  table_req_t            table_req;
  logic                  table_grant;
  table_rsp_t            table_rsp;
  bank_req_t [BANKS-1:0] bank_req;
  bank_rsp_t [BANKS-1:0] bank_rsp;

  cim_xbar #(
    .LANES (LANES)
  ) u_xbar (
    .clk          (clk),
    .reset        (reset),
    .lookup_req   (lookup_req),
    .lookup_grant (lookup_grant),
    .lookup_rsp   (lookup_rsp),
    .table_req    (table_req),
    .table_grant  (table_grant),
    .table_rsp    (table_rsp),
    .bank_req     (bank_req),
    .bank_rsp     (bank_rsp)
  );

  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    cim_bank u_bank (
      .clk            (clk),
      .reset          (reset),
      .test_reset     (test_reset),
      .scan_en        (scan_en),
      .req            (bank_req[b]),
      .rsp            (bank_rsp[b]),
      .init_done      (bank_init_done[b]),
      .bist           (bist),
      .bist_fail      (bist_fail[b]),
      .bist_fail_addr (bist_fail_addr[8*b +: 8])
    );
  end

  // REPORT AND CONFIGURATION
  logic report_valid;
  logic cert_sent;
  logic hit_sent;
  logic drop_sent;

  cim_report #(
    .SOURCES (SOURCES)
  ) u_report (
    .clk           (clk),
    .reset         (reset),
    .flush         (report_flush),
    .record        (record),
    .record_ready  (record_ready),
    .m_axis_tvalid (report_valid),
    .m_axis_tready (m_axis_tready),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tlast  (m_axis_tlast),
    .cert_sent     (cert_sent),
    .hit_sent      (hit_sent),
    .drop_sent     (drop_sent)
  );

  // HANDSHAKE OUTPUTS
  // Scan shift and capture load arbitrary data into the stream registers and
  // the scanned reset stages, so the handshakes are gated by unscanned
  // registers in cim_reset. These stay closed for the exit stretch, long
  // enough for the reset stages to clear the registers after a capture.
  assign s_axis_tready = ingress_ready && ingress_open;
  assign m_axis_tvalid = report_valid && report_open;

  cim_config u_config (
    .clk            (clk),
    .reset          (reset),
    .beat           (config_beat),
    .beat_ready     (config_ready),
    .table_req      (table_req),
    .table_grant    (table_grant),
    .table_rsp      (table_rsp),
    .record         (record[CONFIG_SOURCE]),
    .record_ready   (record_ready[CONFIG_SOURCE]),
    .timeout_cycles (timeout_cycles),
    .cert_sent      (cert_sent),
    .hit_sent       (hit_sent),
    .drop_sent      (drop_sent)
  );

endmodule
