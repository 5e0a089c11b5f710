// Shared sizes, codes and interface records of the matcher.
package cim_pkg;

  // SIZES
  localparam int LANES_MAX = 4;
  localparam int LANE_W = 2;
  localparam int FLOWS = 64;
  localparam int FLOW_W = 6;
  localparam int CONN_W = 8;
  localparam int INDEX_W = 4;
  localparam int LIST_W = 20;
  localparam int LENGTH_W = 20;
  localparam int TRACKERS = 8;
  localparam int BANKS = 8;
  localparam int BANK_W = 3;
  localparam int ROW_W = 8;
  localparam int TAG_W = 48;
  localparam int ID_W = 16;
  localparam int KEY_W = 64;
  localparam int HITS_MAX = 6;
  localparam int LOOKUP_TAG_W = 4;
  localparam int TIMEOUT_W = 24;

  // STATUS CODES
  typedef enum logic [3:0] {
    ST_OK           = 4'd0,
    ST_MALFORMED    = 4'd1,
    ST_ABORTED      = 4'd2,
    ST_TIMEOUT      = 4'd3,
    ST_NO_LANE      = 4'd4,
    ST_LIST_SKIPPED = 4'd5,
    ST_OVERSIZE     = 4'd6
  } status_t;

  // KEY KINDS
  typedef enum logic [3:0] {
    KEY_SERIAL  = 4'd0,
    KEY_ISSUER  = 4'd1,
    KEY_SUBJECT = 4'd2,
    KEY_SAN     = 4'd3,
    KEY_SHA1    = 4'd4,
    KEY_SHA256  = 4'd5
  } key_kind_t;

  // RECORD TYPES
  localparam logic [3:0] REC_CERT = 4'd1;
  localparam logic [3:0] REC_TABLE = 4'd2;
  localparam logic [3:0] REC_REGISTER = 4'd3;

  // CONFIGURATION OPCODES
  localparam logic [7:0] OP_TABLE_WRITE = 8'h01;
  localparam logic [7:0] OP_TABLE_READ = 8'h02;
  localparam logic [7:0] OP_REG_WRITE = 8'h03;
  localparam logic [7:0] OP_REG_READ = 8'h04;

  // REGISTER ADDRESSES
  localparam logic [7:0] REG_ID = 8'h00;
  localparam logic [7:0] REG_TIMEOUT = 8'h01;
  localparam logic [7:0] REG_CERTS = 8'h02;
  localparam logic [7:0] REG_HITS = 8'h03;
  localparam logic [7:0] REG_DROPS = 8'h04;
  localparam logic [31:0] ID_VALUE = 32'hCD01_0001;
  localparam logic [TIMEOUT_W-1:0] TIMEOUT_RESET = 24'd1_048_575;

  // INPUT BEAT, ingress to reassembly and configuration
  typedef struct packed {
    logic               valid;
    logic [255:0]       data;         // byte 0 in data[7:0]
    logic [5:0]         count;        // valid bytes, 0 to 32, from tkeep's prefix
    logic [FLOW_W-1:0]  flow;
    logic               new_conn;     // tuser[1]
    logic               tls13;        // tuser[2]
  } beat_t;

  // CERTIFICATE DESCRIPTION, sent with the first bytes of a certificate
  typedef struct packed {
    logic [FLOW_W-1:0]   flow;
    logic [CONN_W-1:0]   conn;
    logic [INDEX_W-1:0]  index;
    logic [LIST_W-1:0]   list_left;   // list bytes left at the entry's first header byte
    logic [LENGTH_W-1:0] length;      // certificate (DER) length in bytes
  } cert_info_t;

  // LANE BUS, reassembly to lanes
  typedef struct packed {
    logic               valid;
    logic [LANE_W-1:0]  lane;
    logic               start;        // first bytes of a certificate, info valid
    logic               last;         // last bytes of the certificate
    logic               abort;        // ends the lane's open certificate, count is 0
    status_t            abort_status; // ST_ABORTED or ST_TIMEOUT
    logic [4:0]         count;        // bytes in data, 0 to 16, byte 0 in data[7:0]
    logic [127:0]       data;
    cert_info_t         info;
  } lane_bus_t;

  // LOOKUP REQUEST, lane to crossbar
  typedef struct packed {
    logic                    valid;
    logic [KEY_W-1:0]        key;
    key_kind_t               kind;
    logic [LOOKUP_TAG_W-1:0] tag;
  } lookup_req_t;

  // LOOKUP RESPONSE, crossbar to lane
  typedef struct packed {
    logic                    valid;
    key_kind_t               kind;
    logic [LOOKUP_TAG_W-1:0] tag;
    logic                    hit0;
    logic [ID_W-1:0]         id0;
    logic                    hit1;
    logic [ID_W-1:0]         id1;
  } lookup_rsp_t;

  // TABLE ACCESS, configuration to crossbar
  typedef struct packed {
    logic              valid;
    logic              write;
    logic [BANK_W-1:0] bank;
    logic [ROW_W-1:0]  row;
    logic [127:0]      word;
  } table_req_t;

  typedef struct packed {
    logic              valid;
    logic [BANK_W-1:0] bank;
    logic [ROW_W-1:0]  row;
    logic [127:0]      word;
  } table_rsp_t;

  // REPORT RECORD, two 128-bit beats, beat 0 in bits [127:0]
  typedef struct packed {
    logic [119:0] hits;               // six of {kind[3:0], id[15:0]}, hit 0 in [19:0]; beat 1
    logic [31:0]  sha256_lead;        // digest bits 255:224
    logic [15:0]  sha1_lead;          // digest bits 159:144
    logic [7:0]   lookups;            // lookups issued for the certificate
    logic [3:0]   hit_count;          // saturates at 15
    logic [LENGTH_W-1:0] length;
    logic [LANE_W-1:0]   lane;
    logic [LIST_W-1:0]   list_left;
    logic [INDEX_W-1:0]  index;
    logic [CONN_W-1:0]   conn;
    logic [FLOW_W-1:0]   flow;
    status_t             status;
    logic [3:0]          rec_type;
  } cert_record_t;

  typedef struct packed {
    logic         valid;
    logic [255:0] data;               // beat 0 in [127:0], beat 1 in [255:128]
  } record_t;

  function automatic logic [255:0] pack_cert(cert_record_t r);
    logic [255:0] d;
    d = '0;
    d[3:0] = r.rec_type;
    d[7:4] = r.status;
    d[13:8] = r.flow;
    d[21:14] = r.conn;
    d[25:22] = r.index;
    d[45:26] = r.list_left;
    d[47:46] = r.lane;
    d[67:48] = r.length;
    d[71:68] = r.hit_count;
    d[79:72] = r.lookups;
    d[95:80] = r.sha1_lead;
    d[127:96] = r.sha256_lead;
    d[247:128] = r.hits;
    return d;
  endfunction

  // KEY FIELDS
  function automatic logic [BANK_W-1:0] key_bank(logic [KEY_W-1:0] key);
    return key[2:0];
  endfunction

  function automatic logic [ROW_W-1:0] key_row(logic [KEY_W-1:0] key);
    return key[10:3];
  endfunction

  function automatic logic [TAG_W-1:0] key_tag(logic [KEY_W-1:0] key);
    return key[63:16];
  endfunction

  // MEMORY TEST BROADCAST
  typedef struct packed {
    logic       active;               // BIST owns every macro port
    logic       clear;                // clears fail flags and addresses
    logic       ce;
    logic       we;
    logic [7:0] addr;
    logic       data;                 // background, every bit of the word
    logic       check;                // compare this read against data
  } bist_bus_t;

endpackage
