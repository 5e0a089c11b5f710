// Certificate lane: ring buffer, SHA-1 and SHA-256, DER walker, key lookups and report.
module cim_lane
  import cim_pkg::*;
#(
  parameter int LANE = 0
) (
  input  logic        clk,
  input  logic        reset,
  input  logic        test_reset,
  input  logic        scan_en,
  input  lane_bus_t   lane_bus,
  output logic        lane_ready,
  output logic        lane_free,
  output logic        lane_spare,
  output lookup_req_t lookup_req,
  input  logic        lookup_grant,
  input  lookup_rsp_t lookup_rsp,
  output record_t     record,
  input  logic        record_ready,
  input  bist_bus_t   bist,
  output logic        bist_fail,
  output logic [7:0]  bist_fail_addr
);

  // CLOCK GATE
  // The enable comes from a register so the gate's latch sees a settled value. Reset
  // holds it high because the registers that form it are cleared by reset.
  logic gate_enable;
  logic gated_clk;
  logic busy;

  always_ff @(posedge clk)
    gate_enable <= reset || busy;

  cim_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (gate_enable),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // STAGING AND RING WRITER (free clock)
  logic             take;
  logic             read_en;
  logic [7:0]       read_addr;
  logic [8:0]       read_ptr;
  logic             write_en;
  logic [7:0]       write_addr;
  logic [63:0]      write_data;
  logic [8:0]       write_ptr;
  logic [2:0]       desc_head;
  logic [2:0]       desc_tail;
  logic             desc_pop;
  cert_info_t [3:0] desc_info;
  logic [3:0]       desc_aborted;
  status_t [3:0]    desc_status;
  logic [3:0][8:0]  desc_end;
  logic             staging_busy;

  cim_lane_staging #(
    .LANE (LANE)
  ) u_staging (
    .clk          (clk),
    .reset        (reset),
    .lane_bus     (lane_bus),
    .lane_ready   (lane_ready),
    .lane_free    (lane_free),
    .lane_spare   (lane_spare),
    .take         (take),
    .read_busy    (read_en),
    .read_ptr     (read_ptr),
    .write_en     (write_en),
    .write_addr   (write_addr),
    .write_data   (write_data),
    .write_ptr    (write_ptr),
    .desc_head    (desc_head),
    .desc_tail    (desc_tail),
    .desc_pop     (desc_pop),
    .desc_info    (desc_info),
    .desc_aborted (desc_aborted),
    .desc_status  (desc_status),
    .desc_end     (desc_end),
    .busy         (staging_busy)
  );

  // RING
  logic [63:0] read_data;

  cim_sram_256x64 u_ring_sram (
    .clk            (clk),
    .reset          (test_reset),
    .scan_en        (scan_en),
    .ce             (read_en || write_en),
    .we             (write_en),
    .addr           (read_en ? read_addr : write_addr),
    .wdata          (write_data),
    .rdata          (read_data),
    .bist           (bist),
    .bist_fail      (bist_fail),
    .bist_fail_addr (bist_fail_addr)
  );

  // BLOCK READER (gated clock from here on)
  logic         sha1_ready;
  logic         sha256_ready;
  logic         digest_room;
  logic         block_start;
  logic         block_first;
  logic         block_final;
  logic [511:0] block;
  logic         walker_ready;
  logic         walk_load;
  logic         walk_first;
  logic [6:0]   walk_bytes;
  logic [19:0]  walk_length;
  logic [511:0] walk_data;
  logic         reader_busy;

  cim_lane_reader u_reader (
    .clk          (gated_clk),
    .reset        (reset),
    .desc_head    (desc_head),
    .desc_info    (desc_info),
    .desc_aborted (desc_aborted),
    .desc_end     (desc_end),
    .write_ptr    (write_ptr),
    .read_en      (read_en),
    .read_addr    (read_addr),
    .read_ptr     (read_ptr),
    .read_data    (read_data),
    .sha1_ready   (sha1_ready),
    .sha256_ready (sha256_ready),
    .digest_room  (digest_room),
    .block_start  (block_start),
    .block_first  (block_first),
    .block_final  (block_final),
    .block        (block),
    .walker_ready (walker_ready),
    .walk_load    (walk_load),
    .walk_first   (walk_first),
    .walk_bytes   (walk_bytes),
    .walk_length  (walk_length),
    .walk_data    (walk_data),
    .busy         (reader_busy)
  );

  // HASHERS
  logic         sha1_done;
  logic [159:0] sha1_digest;
  logic         sha256_done;
  logic [255:0] sha256_digest;

  cim_sha1 u_sha1 (
    .clk    (gated_clk),
    .reset  (reset),
    .start  (block_start),
    .first  (block_first),
    .block  (block),
    .ready  (sha1_ready),
    .done   (sha1_done),
    .digest (sha1_digest)
  );

  cim_sha256 u_sha256 (
    .clk    (gated_clk),
    .reset  (reset),
    .start  (block_start),
    .first  (block_first),
    .block  (block),
    .ready  (sha256_ready),
    .done   (sha256_done),
    .digest (sha256_digest)
  );

  // DER WALKER
  logic        crc_clear;
  logic        crc_enable;
  logic [7:0]  crc_data;
  logic [63:0] crc;
  logic [2:0]  queue_free;
  logic        push;
  logic        push_end;
  logic        push_malformed;
  key_kind_t   push_kind;
  logic [63:0] push_key;
  logic        walker_busy;

  cim_der_walker u_walker (
    .clk            (gated_clk),
    .reset          (reset),
    .load           (walk_load),
    .load_first     (walk_first),
    .load_bytes     (walk_bytes),
    .load_length    (walk_length),
    .load_data      (walk_data),
    .ready          (walker_ready),
    .queue_free     (queue_free),
    .crc_clear      (crc_clear),
    .crc_enable     (crc_enable),
    .crc_data       (crc_data),
    .crc            (crc),
    .push           (push),
    .push_end       (push_end),
    .push_malformed (push_malformed),
    .push_kind      (push_kind),
    .push_key       (push_key),
    .busy           (walker_busy)
  );

  cim_crc64 u_crc (
    .clk    (gated_clk),
    .reset  (reset),
    .clear  (crc_clear),
    .enable (crc_enable),
    .data   (crc_data),
    .crc    (crc)
  );

  // LOOKUPS
  logic         aborted;
  logic         cert_done;
  logic         cert_malformed;
  logic         cert_taken;
  logic [7:0]   lookups;
  logic [3:0]   hit_count;
  logic [119:0] hits;
  logic [15:0]  sha1_lead;
  logic [31:0]  sha256_lead;
  logic         lookup_busy;

  cim_lane_lookup u_lookup (
    .clk            (gated_clk),
    .reset          (reset),
    .queue_free     (queue_free),
    .push           (push),
    .push_end       (push_end),
    .push_malformed (push_malformed),
    .push_kind      (push_kind),
    .push_key       (push_key),
    .block_start    (block_start),
    .block_final    (block_final),
    .sha1_done      (sha1_done),
    .sha1_key       (sha1_digest[159:96]),
    .sha256_done    (sha256_done),
    .sha256_key     (sha256_digest[255:192]),
    .digest_room    (digest_room),
    .lookup_req     (lookup_req),
    .lookup_grant   (lookup_grant),
    .lookup_rsp     (lookup_rsp),
    .aborted        (aborted),
    .cert_done      (cert_done),
    .cert_malformed (cert_malformed),
    .cert_taken     (cert_taken),
    .lookups        (lookups),
    .hit_count      (hit_count),
    .hits           (hits),
    .sha1_lead      (sha1_lead),
    .sha256_lead    (sha256_lead),
    .busy           (lookup_busy)
  );

  // REPORT
  logic report_busy;

  cim_lane_report #(
    .LANE (LANE)
  ) u_report (
    .clk            (gated_clk),
    .reset          (reset),
    .desc_info      (desc_info),
    .desc_aborted   (desc_aborted),
    .desc_status    (desc_status),
    .desc_tail      (desc_tail),
    .desc_pop       (desc_pop),
    .aborted        (aborted),
    .cert_done      (cert_done),
    .cert_malformed (cert_malformed),
    .cert_taken     (cert_taken),
    .lookups        (lookups),
    .hit_count      (hit_count),
    .hits           (hits),
    .sha1_lead      (sha1_lead),
    .sha256_lead    (sha256_lead),
    .record         (record),
    .record_ready   (record_ready),
    .busy           (report_busy)
  );

  // IDLE
  // A transfer for this lane opens the gate for the next cycle.
  assign busy = take || staging_busy || reader_busy || walker_busy || lookup_busy || report_busy;

  // ASSERTIONS
  // The gated registers see a response or a record handshake only on an open gate.
  response_on_open_gate: assert property (@(posedge clk) disable iff (reset)
    lookup_rsp.valid |-> gate_enable || scan_en);

  record_on_open_gate: assert property (@(posedge clk) disable iff (reset)
    record.valid && record_ready |-> gate_enable || scan_en);

  transfer_with_room: assert property (@(posedge clk) disable iff (reset)
    take |-> lane_ready);

  start_on_free_lane: assert property (@(posedge clk) disable iff (reset)
    take && lane_bus.start |-> lane_free);

endmodule
