// Crossbar from the lanes and the configuration unit to the eight hash-table banks.
module cim_xbar
  import cim_pkg::*;
  import cim_table_pkg::*;
#(
  parameter int LANES = 3
) (
  input  logic                    clk,
  input  logic                    reset,
  input  lookup_req_t [LANES-1:0] lookup_req,
  output logic [LANES-1:0]        lookup_grant,
  output lookup_rsp_t [LANES-1:0] lookup_rsp,
  input  table_req_t              table_req,
  output logic                    table_grant,
  output table_rsp_t              table_rsp,
  output bank_req_t [BANKS-1:0]   bank_req,
  input  bank_rsp_t [BANKS-1:0]   bank_rsp
);

  localparam int REQUESTERS = LANES + 1;
  localparam int CONFIG = LANES;                    // requester index of the configuration unit
  localparam int RESPONSE_STAGES = LOOKUP_LATENCY - 1;

  // LOCAL RESET
  logic reset_q;

  always_ff @(posedge clk)
    reset_q <= reset;

  // REQUESTS
  logic [REQUESTERS-1:0] request_valid;
  logic [BANK_W-1:0]     request_bank [REQUESTERS];
  logic [ROW_W-1:0]      request_row [REQUESTERS];
  logic [TAG_W-1:0]      request_tag [REQUESTERS];

  always_comb begin
    for (int r = 0; r < LANES; r++) begin
      request_valid[r] = lookup_req[r].valid;
      request_bank[r]  = key_bank(lookup_req[r].key);
      request_row[r]   = key_row(lookup_req[r].key);
      request_tag[r]   = key_tag(lookup_req[r].key);
    end
    request_valid[CONFIG] = table_req.valid;
    request_bank[CONFIG]  = table_req.bank;
    request_row[CONFIG]   = table_req.row;
    request_tag[CONFIG]   = '0;
  end

  // ARBITERS
  // Each bank serves the first requester after the one it granted last. The
  // order between two requesters depends on registers alone, so a grant only
  // waits for the bank compare against the other requesters.
  logic [REQUESTERS-1:0] after_last [BANKS];    // requesters numbered above the last grant
  logic                  ahead [BANKS][REQUESTERS][REQUESTERS];   // [bank][q][r]: q goes before r

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      for (int q = 0; q < REQUESTERS; q++)
        for (int r = 0; r < REQUESTERS; r++)
          ahead[b][q][r] = (after_last[b][q] && !after_last[b][r])
                           || (q < r && after_last[b][q] == after_last[b][r]);
    end
  end

  logic [REQUESTERS-1:0] granted;
  logic [REQUESTERS-1:0] bank_grant [BANKS];
  logic [BANKS-1:0]      bank_busy;

  always_comb begin
    for (int r = 0; r < REQUESTERS; r++) begin
      logic blocked;
      blocked = 1'b0;
      for (int q = 0; q < REQUESTERS; q++)
        if (q != r)
          blocked = blocked || (request_valid[q] && request_bank[q] == request_bank[r]
                                && ahead[request_bank[r]][q][r]);
      granted[r] = request_valid[r] && bank_rsp[request_bank[r]].ready && !blocked;
    end
    for (int b = 0; b < BANKS; b++) begin
      for (int r = 0; r < REQUESTERS; r++)
        bank_grant[b][r] = granted[r] && request_bank[r] == BANK_W'(b);
      bank_busy[b] = bank_grant[b] != '0;
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < BANKS; b++) begin
      if (reset_q)
        after_last[b] <= '0;
      else if (bank_busy[b])
        after_last[b] <= ~((bank_grant[b] << 1) - 1'b1);
    end
  end

  assign lookup_grant = granted[LANES-1:0];
  assign table_grant  = granted[CONFIG];

  // BANK REQUEST REGISTERS
  logic [BANKS-1:0] bank_valid_q;
  logic [BANKS-1:0] bank_write_q;
  logic [ROW_W-1:0] bank_row_q [BANKS];
  logic [TAG_W-1:0] bank_tag_q [BANKS];

  always_ff @(posedge clk) begin
    if (reset_q)
      bank_valid_q <= '0;
    else
      bank_valid_q <= bank_busy;
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < BANKS; b++) begin
      if (bank_busy[b]) begin
        logic [ROW_W-1:0] row;
        logic [TAG_W-1:0] tag;
        row = '0;
        tag = '0;
        for (int r = 0; r < REQUESTERS; r++) begin
          row = row | ({ROW_W{bank_grant[b][r]}} & request_row[r]);
          tag = tag | ({TAG_W{bank_grant[b][r]}} & request_tag[r]);
        end
        bank_write_q[b] <= bank_grant[b][CONFIG] && table_req.write;
        bank_row_q[b]   <= row;
        bank_tag_q[b]   <= tag;
      end
    end
  end

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      bank_req[b].valid = bank_valid_q[b];
      bank_req[b].write = bank_write_q[b];
      bank_req[b].row   = bank_row_q[b];
      bank_req[b].tag   = bank_tag_q[b];
      bank_req[b].word  = table_req.word;
    end
  end

  // LOOKUPS IN FLIGHT
  typedef struct packed {
    logic                    valid;
    logic [BANK_W-1:0]       bank;
    key_kind_t               kind;
    logic [LOOKUP_TAG_W-1:0] tag;
  } lookup_pending_t;

  lookup_pending_t lookup_pending [LANES][RESPONSE_STAGES];

  always_ff @(posedge clk) begin
    for (int r = 0; r < LANES; r++) begin
      if (reset_q)
        lookup_pending[r][0].valid <= 1'b0;
      else
        lookup_pending[r][0].valid <= granted[r];
      lookup_pending[r][0].bank <= request_bank[r];
      lookup_pending[r][0].kind <= lookup_req[r].kind;
      lookup_pending[r][0].tag  <= lookup_req[r].tag;
      for (int s = 1; s < RESPONSE_STAGES; s++) begin
        if (reset_q)
          lookup_pending[r][s].valid <= 1'b0;
        else
          lookup_pending[r][s].valid <= lookup_pending[r][s-1].valid;
        lookup_pending[r][s].bank <= lookup_pending[r][s-1].bank;
        lookup_pending[r][s].kind <= lookup_pending[r][s-1].kind;
        lookup_pending[r][s].tag  <= lookup_pending[r][s-1].tag;
      end
    end
  end

  // LOOKUP RESPONSE REGISTERS
  // Fields are zero in cycles without a response.
  always_ff @(posedge clk) begin
    for (int r = 0; r < LANES; r++) begin
      lookup_pending_t arriving;
      lookup_rsp_t     response;
      arriving = lookup_pending[r][RESPONSE_STAGES-1];
      response = '0;
      for (int b = 0; b < BANKS; b++) begin
        if (arriving.valid && arriving.bank == BANK_W'(b)) begin
          response.hit0 = bank_rsp[b].hit0;
          response.id0  = bank_rsp[b].id0;
          response.hit1 = bank_rsp[b].hit1;
          response.id1  = bank_rsp[b].id1;
        end
      end
      if (arriving.valid) begin
        response.kind = arriving.kind;
        response.tag  = arriving.tag;
      end
      response.valid = arriving.valid && !reset_q;
      lookup_rsp[r] <= response;
    end
  end

  // TABLE READS IN FLIGHT
  typedef struct packed {
    logic              valid;
    logic [BANK_W-1:0] bank;
    logic [ROW_W-1:0]  row;
  } table_pending_t;

  table_pending_t table_pending [RESPONSE_STAGES];

  always_ff @(posedge clk) begin
    if (reset_q)
      table_pending[0].valid <= 1'b0;
    else
      table_pending[0].valid <= table_grant && !table_req.write;
    table_pending[0].bank <= table_req.bank;
    table_pending[0].row  <= table_req.row;
    for (int s = 1; s < RESPONSE_STAGES; s++) begin
      if (reset_q)
        table_pending[s].valid <= 1'b0;
      else
        table_pending[s].valid <= table_pending[s-1].valid;
      table_pending[s].bank <= table_pending[s-1].bank;
      table_pending[s].row  <= table_pending[s-1].row;
    end
  end

  // TABLE RESPONSE REGISTER
  always_ff @(posedge clk) begin
    table_pending_t arriving;
    table_rsp_t     response;
    arriving = table_pending[RESPONSE_STAGES-1];
    response = '0;
    for (int b = 0; b < BANKS; b++) begin
      if (arriving.valid && arriving.bank == BANK_W'(b))
        response.word = bank_rsp[b].word;
    end
    if (arriving.valid) begin
      response.bank = arriving.bank;
      response.row  = arriving.row;
    end
    response.valid = arriving.valid && !reset_q;
    table_rsp <= response;
  end

endmodule
