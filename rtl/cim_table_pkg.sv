// Crossbar to bank records and the table access latency.
package cim_table_pkg;

  import cim_pkg::*;

  // LATENCY
  // A bank answers BANK_LATENCY cycles after its request, and the crossbar adds
  // one register leaving it and one for the response arriving. A lookup granted
  // in cycle t has its lookup_rsp valid in cycle t + LOOKUP_LATENCY, and a table
  // read granted in cycle t has its table_rsp valid in that same cycle.
  localparam int BANK_LATENCY = 3;
  localparam int LOOKUP_LATENCY = BANK_LATENCY + 2;

  // BANK REQUEST, crossbar to bank
  // The write word is shared by all banks and is not registered in the
  // crossbar. The configuration unit holds it from its request until the end
  // of the cycle after the grant, which is when the bank takes it.
  typedef struct packed {
    logic              valid;
    logic              write;
    logic [ROW_W-1:0]  row;
    logic [TAG_W-1:0]  tag;         // lookups
    logic [127:0]      word;        // writes
  } bank_req_t;

  // BANK RESPONSE, bank to crossbar
  typedef struct packed {
    logic              ready;       // initialized, requests may be granted
    logic              hit0;
    logic [ID_W-1:0]   id0;
    logic              hit1;
    logic [ID_W-1:0]   id1;
    logic [127:0]      word;        // the word read, for table reads
  } bank_rsp_t;

endpackage
