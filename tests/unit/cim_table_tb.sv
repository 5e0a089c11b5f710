`timescale 1ns/1ps

module cim_table_tb;

  import cim_pkg::*;
  import cim_table_pkg::*;

  localparam int LANES = 3;
  localparam int SOURCES = LANES + 2;
  localparam int REQUESTERS = LANES + 1;
  localparam int REASSEMBLY_SOURCE = LANES;
  localparam int CONFIG_SOURCE = LANES + 1;
  localparam int QUEUE_DEPTH = 16;

  // CLOCK AND RESET
  real period_ns = 1.176;
  logic clk = 1'b0;
  logic reset = 1'b1;
  int cycle = 0;
  int errors = 0;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) clk = ~clk;
  end

  always @(posedge clk)
    cycle <= cycle + 1;

  initial begin
    #(60_000 * period_ns);
    $display("watchdog expired at cycle %0d", cycle);
    $display("BENCH FAIL");
    $fatal(1, "table bench watchdog");
  end

  function automatic void fail(string message);
    $display("ERROR cycle %0d: %s", cycle, message);
    errors++;
  endfunction

  // DESIGN UNDER TEST
  beat_t                   config_beat = '0;
  logic                    config_ready;
  table_req_t              table_req;
  logic                    table_grant;
  table_rsp_t              table_rsp;
  lookup_req_t [LANES-1:0] lookup_req = '0;
  logic [LANES-1:0]        lookup_grant;
  lookup_rsp_t [LANES-1:0] lookup_rsp;
  bank_req_t [BANKS-1:0]   bank_req;
  bank_rsp_t [BANKS-1:0]   bank_rsp;
  logic [BANKS-1:0]        bank_init_done;
  logic [BANKS-1:0]        bank_bist_fail;
  logic [7:0]              bank_bist_fail_addr [BANKS];
  record_t                 stand_in_record [SOURCES-1] = '{default: '0};
  record_t                 config_record;
  record_t [SOURCES-1:0]   record;
  logic [SOURCES-1:0]      record_ready;
  logic                    m_axis_tvalid;
  logic                    m_axis_tready = 1'b0;
  logic [127:0]            m_axis_tdata;
  logic                    m_axis_tlast;
  logic                    cert_sent;
  logic                    hit_sent;
  logic                    drop_sent;
  logic [TIMEOUT_W-1:0]    timeout_cycles;
  bist_bus_t               bist = '0;

  always_comb begin
    for (int s = 0; s < SOURCES - 1; s++)
      record[s] = stand_in_record[s];
    record[CONFIG_SOURCE] = config_record;
  end

  cim_config u_config (
    .clk            (clk),
    .reset          (reset),
    .beat           (config_beat),
    .beat_ready     (config_ready),
    .table_req      (table_req),
    .table_grant    (table_grant),
    .table_rsp      (table_rsp),
    .record         (config_record),
    .record_ready   (record_ready[CONFIG_SOURCE]),
    .timeout_cycles (timeout_cycles),
    .cert_sent      (cert_sent),
    .hit_sent       (hit_sent),
    .drop_sent      (drop_sent)
  );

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
      .test_reset     (reset),
      .scan_en        (1'b0),
      .req            (bank_req[b]),
      .rsp            (bank_rsp[b]),
      .init_done      (bank_init_done[b]),
      .bist           (bist),
      .bist_fail      (bank_bist_fail[b]),
      .bist_fail_addr (bank_bist_fail_addr[b])
    );

    // The gate enable is unknown until reset has passed through the bank's
    // local reset register to ce_q, two edges in, and the four-state simulator
    // takes the unknown gate output as a clock edge at the macro. The
    // wrapper's clock check is held off for those two edges.
    initial begin
      $assertoff(0, u_bank.u_sram.clock_only_on_access);
      repeat (2) @(posedge clk);
      @(negedge clk);
      $asserton(0, u_bank.u_sram.clock_only_on_access);
    end
  end

  cim_report #(
    .SOURCES (SOURCES)
  ) u_report (
    .clk           (clk),
    .reset         (reset),
    .flush         (reset),
    .record        (record),
    .record_ready  (record_ready),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tready (m_axis_tready),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tlast  (m_axis_tlast),
    .cert_sent     (cert_sent),
    .hit_sent      (hit_sent),
    .drop_sent     (drop_sent)
  );

  // TABLE MODEL
  // Accesses to one bank take effect in grant order, and one bank grants once a cycle.
  logic [127:0] table_model [BANKS][256];

  function automatic logic [63:0] make_key(int bank, int row, logic [TAG_W-1:0] tag);
    logic [63:0] key;
    key = {tag, 16'($urandom)};
    key[2:0] = 3'(bank);
    key[10:3] = 8'(row);
    return key;
  endfunction

  function automatic logic [63:0] make_way(logic [TAG_W-1:0] tag, logic [ID_W-1:0] id);
    return {tag, id};
  endfunction

  // LANE STAND-INS
  typedef struct {
    logic [63:0]             key;
    key_kind_t               kind;
    logic [LOOKUP_TAG_W-1:0] tag;
    int                      not_before;   // first cycle in which the request may be shown
  } lookup_t;

  typedef struct {
    int          due;
    lookup_rsp_t response;
  } expected_rsp_t;

  // Queues are rings of slots with running head and tail counts. An array of
  // queues is avoided because the Verilator release in use merges its elements.
  localparam int SLOTS = 512;

  lookup_t       lane_queue [LANES][SLOTS];
  int            lane_queue_head [LANES] = '{default: 0};
  int            lane_queue_tail [LANES] = '{default: 0};
  expected_rsp_t lane_expected [LANES][SLOTS];
  int            lane_expected_head [LANES] = '{default: 0};
  int            lane_expected_tail [LANES] = '{default: 0};
  int            lane_wait [REQUESTERS];
  int            lookups_answered = 0;
  int            lookups_hit = 0;

  always @(posedge clk) begin
    for (int r = 0; r < LANES; r++) begin
      if (reset) begin
        lookup_req[r] <= '0;
      end else if (!lookup_req[r].valid || lookup_grant[r]) begin
        if (lane_queue_tail[r] > lane_queue_head[r]
            && lane_queue[r][lane_queue_head[r] % SLOTS].not_before <= cycle + 1) begin
          lookup_t next;
          next = lane_queue[r][lane_queue_head[r] % SLOTS];
          lane_queue_head[r]++;
          lookup_req[r].valid <= 1'b1;
          lookup_req[r].key   <= next.key;
          lookup_req[r].kind  <= next.kind;
          lookup_req[r].tag   <= next.tag;
        end else begin
          lookup_req[r].valid <= 1'b0;
          lookup_req[r].key   <= 64'($urandom) << 32 | 64'($urandom);
        end
      end
    end
  end

  function automatic void queue_lookup(int lane, int bank, int row, logic [TAG_W-1:0] tag, int not_before = 0);
    lookup_t entry;
    entry.key = make_key(bank, row, tag);
    entry.kind = key_kind_t'($urandom_range(5, 0));
    entry.tag = 4'($urandom);
    entry.not_before = not_before;
    lane_queue[lane][lane_queue_tail[lane] % SLOTS] = entry;
    lane_queue_tail[lane]++;
  endfunction

  // CONFIGURATION EXPECTED RECORDS
  logic [255:0] expected_records [SOURCES][SLOTS];
  int           expected_head [SOURCES] = '{default: 0};
  int           expected_tail [SOURCES] = '{default: 0};

  function automatic void expect_record(int source, logic [255:0] data);
    expected_records[source][expected_tail[source] % SLOTS] = data;
    expected_tail[source]++;
  endfunction

  function automatic logic [255:0] table_record(int bank, int row, logic [127:0] word);
    logic [255:0] data;
    data = '0;
    data[3:0] = REC_TABLE;
    data[10:8] = 3'(bank);
    data[23:16] = 8'(row);
    data[255:128] = word;
    return data;
  endfunction

  function automatic logic [255:0] register_record(logic [7:0] address, logic [31:0] value);
    logic [255:0] data;
    data = '0;
    data[3:0] = REC_REGISTER;
    data[47:40] = address;
    data[159:128] = value;
    return data;
  endfunction

  // GRANT SCOREBOARD
  // Expected responses are taken from the model in grant order. A write granted
  // in a cycle changes the model after every lookup of that cycle, which cannot
  // meet it in its bank.
  int saturated_grants [REQUESTERS];

  always @(posedge clk) begin
    if (!reset) begin
      logic [REQUESTERS-1:0] valid_now;
      logic [REQUESTERS-1:0] grant_now;
      int                    bank_of [REQUESTERS];

      for (int r = 0; r < LANES; r++) begin
        valid_now[r] = lookup_req[r].valid;
        grant_now[r] = lookup_grant[r];
        bank_of[r] = key_bank(lookup_req[r].key);
      end
      valid_now[LANES] = table_req.valid;
      grant_now[LANES] = table_grant;
      bank_of[LANES] = table_req.bank;

      for (int r = 0; r < REQUESTERS; r++) begin
        if (grant_now[r] && !valid_now[r])
          fail($sformatf("requester %0d granted without a request", r));
        if (grant_now[r] && !bank_rsp[bank_of[r]].ready)
          fail($sformatf("requester %0d granted bank %0d before its initialization", r, bank_of[r]));
        if (valid_now[r] && !grant_now[r] && bank_rsp[bank_of[r]].ready)
          lane_wait[r]++;
        if (grant_now[r] && valid_now[LANES-1:0] == '1)
          saturated_grants[r]++;
        if (grant_now[r]) begin
          if (lane_wait[r] > REQUESTERS - 1)
            fail($sformatf("requester %0d waited %0d cycles for bank %0d", r, lane_wait[r], bank_of[r]));
          lane_wait[r] = 0;
        end
        for (int q = 0; q < r; q++)
          if (grant_now[r] && grant_now[q] && bank_of[r] == bank_of[q])
            fail($sformatf("requesters %0d and %0d granted bank %0d together", q, r, bank_of[r]));
      end

      for (int r = 0; r < LANES; r++) begin
        if (grant_now[r]) begin
          expected_rsp_t expected;
          logic [127:0]  word;
          logic [TAG_W-1:0] tag;
          word = table_model[bank_of[r]][key_row(lookup_req[r].key)];
          tag = key_tag(lookup_req[r].key);
          expected.due = cycle + LOOKUP_LATENCY;
          expected.response = '0;
          expected.response.valid = 1'b1;
          expected.response.kind = lookup_req[r].kind;
          expected.response.tag = lookup_req[r].tag;
          expected.response.id0 = word[15:0];
          expected.response.id1 = word[79:64];
          expected.response.hit0 = word[15:0] != 0 && word[63:16] == tag;
          expected.response.hit1 = word[79:64] != 0 && word[127:80] == tag;
          lane_expected[r][lane_expected_tail[r] % SLOTS] = expected;
          lane_expected_tail[r]++;
        end
      end

      if (table_grant) begin
        if (table_req.write) begin
          table_model[table_req.bank][table_req.row] = table_req.word;
        end else begin
          expect_record(CONFIG_SOURCE,
            table_record(table_req.bank, table_req.row, table_model[table_req.bank][table_req.row]));
        end
      end
    end
  end

  // LOOKUP RESPONSE CHECK
  always @(posedge clk) begin
    if (!reset) begin
      for (int r = 0; r < LANES; r++) begin
        bit            due;
        expected_rsp_t expected;
        expected = lane_expected[r][lane_expected_head[r] % SLOTS];
        due = lane_expected_tail[r] > lane_expected_head[r] && expected.due == cycle;
        if (lane_expected_tail[r] > lane_expected_head[r] && expected.due < cycle) begin
          fail($sformatf("lane %0d response due in cycle %0d never came", r, expected.due));
          lane_expected_head[r]++;
        end
        if (lookup_rsp[r].valid !== due) begin
          fail($sformatf("lane %0d response valid %b, expected %b", r, lookup_rsp[r].valid, due));
        end else if (due) begin
          lane_expected_head[r]++;
          if (lookup_rsp[r] !== expected.response)
            fail($sformatf("lane %0d response %h, expected %h", r, lookup_rsp[r], expected.response));
          lookups_answered++;
          lookups_hit += int'(lookup_rsp[r].hit0 || lookup_rsp[r].hit1);
        end
      end
    end
  end

  // RECORD STAND-INS
  logic [255:0] source_queue [SOURCES-1][SLOTS];
  int           source_head [SOURCES-1] = '{default: 0};
  int           source_tail [SOURCES-1] = '{default: 0};
  int           source_sequence [SOURCES-1];

  always @(posedge clk) begin
    for (int s = 0; s < SOURCES - 1; s++) begin
      if (reset) begin
        stand_in_record[s] <= '0;
      end else if (!stand_in_record[s].valid || record_ready[s]) begin
        if (source_tail[s] > source_head[s]) begin
          stand_in_record[s].valid <= 1'b1;
          stand_in_record[s].data  <= source_queue[s][source_head[s] % SLOTS];
          source_head[s]++;
        end else begin
          stand_in_record[s].valid <= 1'b0;
        end
      end
    end
  end

  function automatic void queue_record(int source);
    cert_record_t r;
    logic [255:0] data;
    r = '0;
    r.rec_type = REC_CERT;
    r.status = status_t'($urandom_range(6, 0));
    r.flow = 6'(source);
    r.conn = 8'(source_sequence[source]);
    r.index = 4'($urandom);
    r.list_left = 20'($urandom);
    r.lane = 2'($urandom);
    r.length = 20'($urandom);
    r.hit_count = $urandom_range(3, 0) == 0 ? 4'd0 : 4'($urandom);
    r.lookups = 8'($urandom);
    r.sha1_lead = 16'($urandom);
    r.sha256_lead = $urandom;
    for (int k = 0; k < 6; k++)
      r.hits[20*k +: 20] = 20'($urandom);
    data = pack_cert(r);
    source_sequence[source]++;
    source_queue[source][source_tail[source] % SLOTS] = data;
    source_tail[source]++;
    expect_record(source, data);
  endfunction

  // REPORT STREAM MONITOR
  int          records_taken = 0;
  int          ready_percent = 100;
  logic        shown_valid = 1'b0;
  logic        shown_ready = 1'b0;
  logic [127:0] shown_data;
  logic        shown_last;
  logic [127:0] first_beat;
  bit          expect_second = 1'b0;
  int          records_seen = 0;
  int          certs_seen = 0;
  int          hits_seen = 0;
  int          drops_seen = 0;
  int          cert_pulses = 0;
  int          hit_pulses = 0;
  int          drop_pulses = 0;

  always @(posedge clk) begin
    if (reset)
      m_axis_tready <= 1'b0;
    else
      m_axis_tready <= $urandom_range(99, 0) < ready_percent;
  end

  always @(posedge clk) begin
    if (!reset) begin
      if (shown_valid && !shown_ready) begin
        if (!m_axis_tvalid)
          fail("m_axis_tvalid withdrawn before the beat was taken");
        else if (m_axis_tdata !== shown_data || m_axis_tlast !== shown_last)
          fail("m_axis beat changed before it was taken");
      end
      shown_valid = m_axis_tvalid;
      shown_ready = m_axis_tready;
      shown_data = m_axis_tdata;
      shown_last = m_axis_tlast;

      if (m_axis_tvalid === 1'bx || m_axis_tlast === 1'bx && m_axis_tvalid)
        fail("m_axis control unknown");
      if (m_axis_tvalid && m_axis_tready) begin
        if (m_axis_tlast !== expect_second)
          fail($sformatf("m_axis_tlast %b on beat %0d of a record", m_axis_tlast, expect_second));
        if (!expect_second) begin
          first_beat = m_axis_tdata;
          expect_second = 1'b1;
        end else begin
          check_record({m_axis_tdata, first_beat});
          expect_second = 1'b0;
        end
      end

      for (int s = 0; s < SOURCES; s++)
        records_taken += int'(record[s].valid && record_ready[s]);
      cert_pulses += cert_sent;
      hit_pulses += hit_sent;
      drop_pulses += drop_sent;
    end
  end

  function automatic void check_record(logic [255:0] data);
    int source;
    records_seen++;
    if (data[3:0] == REC_CERT) begin
      source = data[13:8];
      certs_seen++;
      if (data[71:68] != 0)
        hits_seen++;
      if (data[7:4] inside {ST_ABORTED, ST_TIMEOUT, ST_NO_LANE, ST_LIST_SKIPPED, ST_OVERSIZE})
        drops_seen++;
    end else begin
      source = CONFIG_SOURCE;
    end
    if (source >= SOURCES) begin
      fail($sformatf("record %h from no source", data));
    end else if (expected_tail[source] == expected_head[source]) begin
      fail($sformatf("record %h from source %0d not expected", data, source));
    end else begin
      logic [255:0] expected;
      expected = expected_records[source][expected_head[source] % SLOTS];
      expected_head[source]++;
      if (data !== expected)
        fail($sformatf("source %0d record %h, expected %h", source, data, expected));
    end
  endfunction

  // CONFIGURATION DRIVER
  // The test process works at falling edges, where every registered output is
  // settled, so a ready seen there holds through the next rising edge.
  task automatic send_command(logic [255:0] data);
    config_beat.valid = 1'b1;
    config_beat.data = data;
    config_beat.count = 6'($urandom_range(32, 0));
    config_beat.flow = 6'($urandom);
    config_beat.new_conn = 1'($urandom);
    config_beat.tls13 = 1'($urandom);
    while (!config_ready)
      @(negedge clk);
    @(negedge clk);
    config_beat.valid = 1'b0;
    config_beat.data = {8{$urandom}};
  endtask

  task automatic table_write(int bank, int row, logic [127:0] word);
    logic [255:0] data;
    data = {8{$urandom}};
    data[7:0] = OP_TABLE_WRITE;
    data[10:8] = 3'(bank);
    data[23:16] = 8'(row);
    data[255:128] = word;
    send_command(data);
  endtask

  task automatic table_read(int bank, int row);
    logic [255:0] data;
    data = {8{$urandom}};
    data[7:0] = OP_TABLE_READ;
    data[10:8] = 3'(bank);
    data[23:16] = 8'(row);
    send_command(data);
  endtask

  task automatic register_write(logic [7:0] address, logic [31:0] value);
    logic [255:0] data;
    data = {8{$urandom}};
    data[7:0] = OP_REG_WRITE;
    data[47:40] = address;
    data[95:64] = value;
    send_command(data);
  endtask

  task automatic register_read(logic [7:0] address, logic [31:0] expected);
    logic [255:0] data;
    data = {8{$urandom}};
    data[7:0] = OP_REG_READ;
    data[47:40] = address;
    expect_record(CONFIG_SOURCE, register_record(address, expected));
    send_command(data);
  endtask

  // Waits until every lookup is answered and every record has left.
  task automatic drain(int limit = 2000);
    int waited;
    waited = 0;
    while (waited < limit) begin
      bit busy;
      busy = config_beat.valid || !config_ready || m_axis_tvalid;
      for (int r = 0; r < LANES; r++)
        busy |= lane_queue_tail[r] > lane_queue_head[r] || lane_expected_tail[r] > lane_expected_head[r]
                || lookup_req[r].valid;
      for (int s = 0; s < SOURCES - 1; s++)
        busy |= source_tail[s] > source_head[s] || stand_in_record[s].valid;
      for (int s = 0; s < SOURCES; s++)
        busy |= expected_tail[s] > expected_head[s];
      if (!busy)
        break;
      @(negedge clk);
      waited++;
    end
    if (waited == limit)
      fail("traffic did not drain");
    repeat (4)
      @(negedge clk);
  endtask

  // TESTS
  int reset_release_cycle;

  task automatic test_initialization();
    int ready_cycle;
    for (int b = 0; b < BANKS; b++)
      for (int row = 0; row < 256; row++)
        table_model[b][row] = '0;
    // A lookup waits from reset release until its bank is initialized.
    queue_lookup(0, 5, 17, 48'h1234_5678_9ABC);
    @(negedge clk);
    reset = 1'b0;
    reset_release_cycle = cycle;
    while (!(&bank_init_done))
      @(negedge clk);
    ready_cycle = cycle;
    if (ready_cycle - reset_release_cycle < 256)
      fail($sformatf("banks initialized %0d cycles after reset", ready_cycle - reset_release_cycle));
    $display("initialization: banks ready %0d cycles after reset", ready_cycle - reset_release_cycle);
    drain();
    // Rows 0 and 255 and a few others read back zero, and lookups miss.
    table_read(0, 0);
    table_read(7, 255);
    table_read(3, 128);
    for (int k = 0; k < 12; k++)
      queue_lookup(k % LANES, $urandom_range(7, 0), $urandom_range(255, 0), 48'($urandom));
    drain();
  endtask

  task automatic test_registers();
    register_read(REG_ID, ID_VALUE);
    register_read(REG_TIMEOUT, 32'(TIMEOUT_RESET));
    if (timeout_cycles !== TIMEOUT_RESET)
      fail($sformatf("timeout after reset %h", timeout_cycles));
    register_write(REG_TIMEOUT, 32'hAB12_3456);
    register_read(REG_TIMEOUT, 32'h0012_3456);
    register_write(REG_ID, 32'h0);
    register_write(REG_CERTS, 32'h55);
    register_read(REG_ID, ID_VALUE);
    register_read(REG_CERTS, 0);
    register_read(8'h7F, 0);
    send_command({248'h0, 8'h05});
    send_command({248'h0, 8'h00});
    drain();
    if (timeout_cycles !== 24'h12_3456)
      fail($sformatf("timeout after write %h", timeout_cycles));
    register_write(REG_TIMEOUT, 32'(TIMEOUT_RESET));
  endtask

  task automatic test_table_access();
    // Writes and reads of whole words in every bank, read back in stream order.
    for (int k = 0; k < 24; k++) begin
      int bank;
      int row;
      bank = k % BANKS;
      row = $urandom_range(255, 0);
      table_write(bank, row, {make_way(48'($urandom), 16'($urandom_range(65535, 1))),
                              make_way(48'($urandom), 16'($urandom))});
      if (k % 3 == 0)
        table_read(bank, row);
    end
    drain();
  endtask

  task automatic test_lookups();
    // Entries in both ways of several words, then lookups that hit either way,
    // both, or miss on the tag or on an empty way.
    logic [TAG_W-1:0] tags [8];
    for (int k = 0; k < 8; k++)
      tags[k] = {16'($urandom), $urandom};
    table_write(1, 40, {make_way(tags[1], 16'h0101), make_way(tags[0], 16'h0100)});
    table_write(2, 41, {make_way(tags[2], 16'h0201), make_way(tags[2], 16'h0200)});
    table_write(4, 42, {make_way(tags[3], 16'h0000), make_way(tags[4], 16'h0400)});
    table_write(6, 43, {make_way(tags[5], 16'hFFFF), make_way(48'h0, 16'h0000)});
    drain();
    for (int lane = 0; lane < LANES; lane++) begin
      queue_lookup(lane, 1, 40, tags[0]);
      queue_lookup(lane, 1, 40, tags[1]);
      queue_lookup(lane, 2, 41, tags[2]);
      queue_lookup(lane, 4, 42, tags[3]);
      queue_lookup(lane, 4, 42, tags[4]);
      queue_lookup(lane, 6, 43, tags[5]);
      queue_lookup(lane, 6, 43, 48'h0);
      queue_lookup(lane, 1, 40, tags[6]);
      queue_lookup(lane, 5, 40, tags[0]);
    end
    drain();
  endtask

  task automatic test_collisions();
    // A lookup and a write to the same word in the same cycle and one or two
    // cycles apart. A configuration beat shown two falling edges from now has
    // its table request sampled three rising edges from now.
    for (int trial = 0; trial < 20; trial++) begin
      int offset;
      int lane;
      int bank;
      int row;
      logic [TAG_W-1:0] tag;
      offset = trial % 5 - 2;
      lane = trial % LANES;
      bank = $urandom_range(7, 0);
      row = $urandom_range(255, 0);
      tag = 48'($urandom);
      table_write(bank, row, {make_way(48'($urandom), 16'h0), make_way(tag, 16'h1000 + 16'(trial))});
      drain();
      // Extra lookups from another lane to the same bank move its arbiter pointer.
      for (int k = 0; k < trial % 3; k++)
        queue_lookup((lane + 1) % LANES, bank, $urandom_range(255, 0), 48'($urandom));
      drain();
      queue_lookup(lane, bank, row, tag, cycle + 3 + offset);
      repeat (2)
        @(negedge clk);
      table_write(bank, row, {make_way(tag, 16'h2000 + 16'(trial)), make_way(48'($urandom), 16'h0)});
      drain();
      table_read(bank, row);
      drain();
    end
  endtask

  // Same-cycle meetings are counted to show that both grant orders were seen.
  int same_cycle_lane_first = 0;
  int same_cycle_write_first = 0;

  always @(posedge clk) begin
    if (!reset && table_req.valid && table_req.write) begin
      for (int r = 0; r < LANES; r++) begin
        if (lookup_req[r].valid && key_bank(lookup_req[r].key) == table_req.bank
            && key_row(lookup_req[r].key) == table_req.row) begin
          if (lookup_grant[r] && !table_grant)
            same_cycle_lane_first++;
          if (table_grant && !lookup_grant[r])
            same_cycle_write_first++;
        end
      end
    end
  end

  task automatic test_back_to_back_writes();
    // Two writes to one word back to back: the second word replaces both ways.
    logic [TAG_W-1:0] old_tags [2];
    logic [TAG_W-1:0] new_tags [2];
    for (int w = 0; w < 2; w++) begin
      old_tags[w] = 48'($urandom) ^ 48'h1;
      new_tags[w] = 48'($urandom) ^ 48'h2;
    end
    table_write(3, 99, {make_way(old_tags[1], 16'h3001), make_way(old_tags[0], 16'h3000)});
    table_write(3, 99, {make_way(new_tags[1], 16'h4001), make_way(new_tags[0], 16'h4000)});
    for (int w = 0; w < 2; w++) begin
      queue_lookup(0, 3, 99, new_tags[w]);
      queue_lookup(1, 3, 99, old_tags[w]);
    end
    table_read(3, 99);
    drain();
    if (table_model[3][99][15:0] != 16'h4000 || table_model[3][99][79:64] != 16'h4001)
      fail("back-to-back writes: model does not hold the second word");
  endtask

  task automatic test_saturation();
    // Every lane and the configuration unit keep one bank busy. Grants are
    // counted only in cycles in which every lane requests.
    for (int r = 0; r < REQUESTERS; r++)
      saturated_grants[r] = 0;
    for (int lane = 0; lane < LANES; lane++)
      for (int k = 0; k < 120; k++)
        queue_lookup(lane, 6, $urandom_range(255, 0), 48'($urandom));
    for (int k = 0; k < 40; k++)
      table_write(6, $urandom_range(255, 0), {4{$urandom}});
    drain();
    for (int r = 0; r < REQUESTERS; r++)
      $display("saturation: requester %0d granted %0d times", r, saturated_grants[r]);
    for (int r = 1; r < LANES; r++)
      if (saturated_grants[r] > saturated_grants[0] + 1 || saturated_grants[r] + 1 < saturated_grants[0])
        fail("saturation: lanes granted unequally");
    if (saturated_grants[LANES] < 30)
      fail("saturation: configuration writes starved");
  endtask

  task automatic test_report_queue();
    int accepted;
    // With m_axis_tready low the queue takes exactly its depth, then holds ready low.
    ready_percent = 0;
    repeat (4)
      @(negedge clk);
    accepted = records_taken;
    for (int s = 0; s < SOURCES - 1; s++)
      for (int k = 0; k < 8; k++)
        queue_record(s);
    repeat (80)
      @(negedge clk);
    accepted = records_taken - accepted;
    if (accepted != QUEUE_DEPTH)
      fail($sformatf("report queue took %0d records with m_axis_tready low", accepted));
    ready_percent = 40;
    drain();
    // Records from every source under a toggling m_axis_tready, with table reads mixed in.
    for (int round = 0; round < 6; round++) begin
      ready_percent = round % 2 == 0 ? 30 : 85;
      for (int s = 0; s < SOURCES - 1; s++)
        repeat ($urandom_range(6, 1))
          queue_record(s);
      table_read(round, 40 + round);
      repeat ($urandom_range(40, 5))
        @(negedge clk);
    end
    drain();
    ready_percent = 100;
  endtask

  task automatic test_counters();
    if (cert_pulses != certs_seen || hit_pulses != hits_seen || drop_pulses != drops_seen)
      fail($sformatf("sent pulses %0d/%0d/%0d, records %0d/%0d/%0d", cert_pulses, hit_pulses,
                     drop_pulses, certs_seen, hits_seen, drops_seen));
    register_read(REG_CERTS, certs_seen);
    register_read(REG_HITS, hits_seen);
    register_read(REG_DROPS, drops_seen);
    drain();
    $display("counters: %0d certificate records, %0d with hits, %0d drops", certs_seen, hits_seen, drops_seen);
  endtask

  initial begin
    repeat (10)
      @(negedge clk);
    test_initialization();
    test_registers();
    test_table_access();
    test_lookups();
    test_collisions();
    test_back_to_back_writes();
    test_saturation();
    test_report_queue();
    test_counters();

    if (same_cycle_lane_first == 0 || same_cycle_write_first == 0)
      fail($sformatf("same-cycle meetings: lane first %0d, write first %0d", same_cycle_lane_first,
                     same_cycle_write_first));
    $display("same-cycle meetings: lane first %0d, write first %0d", same_cycle_lane_first,
             same_cycle_write_first);
    if (lookups_hit < 20)
      fail($sformatf("only %0d lookups hit", lookups_hit));
    $display("%0d lookups answered, %0d hit, %0d records checked, cycle %0d", lookups_answered, lookups_hit,
             records_seen, cycle);
    if (errors == 0) begin
      $display("BENCH PASS");
      $finish;
    end else begin
      $display("BENCH FAIL");
      $fatal(1, "table bench: %0d errors", errors);
    end
  end

endmodule
