// Lane report builder that holds a finished certificate record for the report unit.
module cim_lane_report
  import cim_pkg::*;
#(
  parameter int LANE = 0
) (
  input  logic             clk,
  input  logic             reset,
  input  cert_info_t [3:0] desc_info,
  input  logic [3:0]       desc_aborted,
  input  status_t [3:0]    desc_status,
  output logic [2:0]       desc_tail,
  output logic             desc_pop,
  output logic             aborted,
  input  logic             cert_done,
  input  logic             cert_malformed,
  output logic             cert_taken,
  input  logic [7:0]       lookups,
  input  logic [3:0]       hit_count,
  input  logic [119:0]     hits,
  input  logic [15:0]      sha1_lead,
  input  logic [31:0]      sha256_lead,
  output record_t          record,
  input  logic             record_ready,
  output logic             busy
);

  logic         record_valid;
  cert_info_t   info;
  status_t      status;
  cert_record_t fields;

  assign aborted    = desc_aborted[desc_tail[1:0]];
  assign desc_pop   = cert_done;
  assign cert_taken = record_valid && record_ready;

  always_ff @(posedge clk) begin
    if (reset) begin
      record_valid <= 1'b0;
      desc_tail    <= '0;
    end else begin
      if (cert_done) begin
        record_valid <= 1'b1;
        desc_tail    <= desc_tail + 3'd1;
      end else if (record_ready) begin
        record_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (cert_done) begin
      info <= desc_info[desc_tail[1:0]];
      if (aborted)
        status <= desc_status[desc_tail[1:0]];
      else
        status <= cert_malformed ? ST_MALFORMED : ST_OK;
    end
  end

  // RECORD
  // The counts, hits and digest leads stay in the lookup queue's registers until the
  // record is taken, and are already zero for an aborted certificate.
  always_comb begin
    fields             = '0;
    fields.rec_type    = REC_CERT;
    fields.status      = status;
    fields.flow        = info.flow;
    fields.conn        = info.conn;
    fields.index       = info.index;
    fields.list_left   = info.list_left;
    fields.lane        = LANE_W'(LANE);
    fields.length      = info.length;
    fields.hit_count   = hit_count;
    fields.lookups     = lookups;
    fields.sha1_lead   = sha1_lead;
    fields.sha256_lead = sha256_lead;
    fields.hits        = hits;
  end

  assign record.valid = record_valid;
  assign record.data  = pack_cert(fields);

  assign busy = record_valid;

endmodule
