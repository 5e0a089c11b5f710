`timescale 1ns/1ps

module cim_reassembly_tb;
  import cim_pkg::*;

  localparam int LANES = 3;
  localparam int WATCHDOG_CYCLES = 400000;

  // CLOCK AND RESET
  logic clk = 1'b0;
  logic reset = 1'b1;
  int   cycle = 0;
  int   errors = 0;

  always #0.588 clk = !clk;

  always @(posedge clk)
    cycle <= cycle + 1;

  // DEVICE UNDER TEST
  beat_t                beat_in;
  logic                 beat_ready;
  logic [TIMEOUT_W-1:0] timeout_cycles;
  lane_bus_t            lane_bus;
  logic [LANES-1:0]     lane_ready;
  logic [LANES-1:0]     lane_free;
  logic [LANES-1:0]     lane_spare;
  record_t              record;
  logic                 record_ready;
  logic                 init_done;
  bist_bus_t            bist;
  logic                 bist_fail;
  logic [7:0]           bist_fail_addr;

  cim_reassembly #(
    .LANES (LANES)
  ) dut (
    .clk            (clk),
    .reset          (reset),
    .test_reset     (reset),
    .scan_en        (1'b0),
    .beat           (beat_in),
    .beat_ready     (beat_ready),
    .timeout_cycles (timeout_cycles),
    .lane_bus       (lane_bus),
    .lane_ready     (lane_ready),
    .lane_free      (lane_free),
    .lane_spare     (lane_spare),
    .record         (record),
    .record_ready   (record_ready),
    .init_done      (init_done),
    .bist           (bist),
    .bist_fail      (bist_fail),
    .bist_fail_addr (bist_fail_addr)
  );

  // The macro's gate enable is unknown until the first edge in reset, and the
  // four-state simulator takes the unknown gate output as a clock edge at the
  // macro. The wrapper's clock check is held off for that edge alone.
  initial begin
    $assertoff(0, dut.u_context_sram.clock_only_on_access);
    @(posedge clk);
    @(negedge clk);
    $asserton(0, dut.u_context_sram.clock_only_on_access);
  end

  task automatic fail(string message);
    errors++;
    $display("ERROR at cycle %0d: %s", cycle, message);
  endtask

  // EXPECTED ENTRIES
  // Outcome codes are the status codes, with 0 for a certificate that a
  // lane received whole and -1 where a lane or NO_LANE are both right.
  int  expect_outcome [string];
  int  expect_length  [string];
  int  expect_id      [string];
  int  got_outcome    [string];
  int  next_id = 1;
  int  last_list_length;
  int  conn_model [64];
  bit  corrupt = 1'b0;

  function automatic string entry_key(int flow, int conn, int index, int list_left);
    return $sformatf("%0d:%0d:%0d:%0d", flow, conn, index, list_left);
  endfunction

  function automatic logic [7:0] cert_byte(int id, int position);
    return 8'((id * 97) ^ (position * 13) ^ (position >> 8));
  endfunction

  task automatic expect_entry(int flow, int index, int list_left, int length, int outcome);
    string key;
    key = entry_key(flow, conn_model[flow], index, list_left);
    if (expect_outcome.exists(key))
      fail($sformatf("bench builds two entries with key %s", key));
    expect_outcome[key] = outcome;
    expect_length[key] = length;
    expect_id[key] = next_id;
    next_id++;
  endtask

  task automatic note_outcome(string key, int outcome, int length);
    if (!expect_outcome.exists(key)) begin
      fail($sformatf("outcome %0d for unknown entry %s", outcome, key));
    end else begin
      if (got_outcome.exists(key))
        fail($sformatf("second outcome %0d for entry %s", outcome, key));
      got_outcome[key] = outcome;
      if (outcome != 2 && outcome != 3 && outcome != 5 && outcome != 6 && length != expect_length[key])
        fail($sformatf("entry %s length %0d, expected %0d", key, length, expect_length[key]));
    end
  endtask

  // FLOW STREAMS
  logic [7:0] pending [64][$];
  bit         pending_new [64];
  bit         pending_tls13 [64];

  task automatic put_byte(int flow, int value);
    pending[flow].push_back(8'(value));
  endtask

  task automatic put_number(int flow, int value, int bytes);
    for (int i = bytes - 1; i >= 0; i--)
      put_byte(flow, value >> (8 * i));
  endtask

  task automatic new_connection(int flow, bit tls13);
    pending[flow].delete();
    pending_new[flow] = 1'b1;
    pending_tls13[flow] = tls13;
    conn_model[flow] = (conn_model[flow] + 1) % 256;
  endtask

  task automatic put_other_message(int flow, int kind, int length);
    put_byte(flow, kind);
    put_number(flow, length, 3);
    for (int i = 0; i < length; i++)
      put_byte(flow, 8'hA5 ^ i);
  endtask

  // A Certificate message. Entries get consecutive ids, so their bytes are
  // known to the lane models from the description alone.
  task automatic put_cert_message(int flow, bit tls13, int lengths[$], int ext_length, int outcome);
    int list_length;
    int list_left;
    int entry_size;
    list_length = 0;
    foreach (lengths[i])
      list_length += 3 + lengths[i] + (tls13 ? 2 + ext_length : 0);
    put_byte(flow, 11);
    put_number(flow, list_length + (tls13 ? 1 + 2 + 3 : 3), 3);
    if (tls13) begin
      put_byte(flow, 2);
      put_byte(flow, 8'h5C);
      put_byte(flow, 8'h5D);
    end
    put_number(flow, list_length, 3);
    last_list_length = list_length;
    list_left = list_length;
    foreach (lengths[i]) begin
      entry_size = 3 + lengths[i] + (tls13 ? 2 + ext_length : 0);
      expect_entry(flow, i > 15 ? 15 : i, list_left, lengths[i], outcome);
      put_number(flow, lengths[i], 3);
      for (int j = 0; j < lengths[i]; j++)
        put_byte(flow, cert_byte(next_id - 1, j));
      if (tls13) begin
        put_number(flow, ext_length, 2);
        for (int j = 0; j < ext_length; j++)
          put_byte(flow, 8'hE0 + j);
      end
      list_left -= entry_size;
    end
  endtask

  // BEAT DRIVER
  // Called at a falling edge; the beat is taken at a rising edge with
  // beat_ready high, and the task returns at the next falling edge.
  int accepted = 0;
  int first_accept_cycle = 0;
  int last_accept_cycle = 0;

  task automatic send_beat(int flow, int size);
    int bytes;
    bytes = size < pending[flow].size() ? size : pending[flow].size();
    beat_in.valid = 1'b1;
    beat_in.data = '0;
    for (int i = 0; i < bytes; i++)
      beat_in.data[8*i +: 8] = pending[flow].pop_front();
    beat_in.count = 6'(bytes);
    beat_in.flow = 6'(flow);
    beat_in.new_conn = pending_new[flow];
    beat_in.tls13 = pending_tls13[flow];
    pending_new[flow] = 1'b0;
    while (!beat_ready)
      @(negedge clk);
    if (accepted == 0)
      first_accept_cycle = cycle;
    last_accept_cycle = cycle;
    accepted++;
    @(negedge clk);
    beat_in.valid = 1'b0;
  endtask

  // Sends the given flows' pending bytes in turn, one beat each, with beat
  // sizes taken in rotation from the pattern.
  task automatic send_interleaved(int flows[$], int first_sizes[$], int pattern[$]);
    int position [$];
    bit busy;
    foreach (flows[i])
      position.push_back(-1);
    busy = 1'b1;
    while (busy) begin
      busy = 1'b0;
      foreach (flows[i]) begin
        if (pending[flows[i]].size() != 0 || pending_new[flows[i]]) begin
          if (position[i] < 0)
            send_beat(flows[i], first_sizes[i]);
          else
            send_beat(flows[i], pattern[(position[i] + i) % pattern.size()]);
          position[i] = position[i] + 1;
          busy = 1'b1;
        end
      end
    end
  endtask

  task automatic send_all(int flow, int size);
    while (pending[flow].size() != 0 || pending_new[flow])
      send_beat(flow, size);
  endtask

  task automatic send_bytes(int flow, int bytes, int size);
    int target;
    target = pending[flow].size() - bytes;
    while (pending[flow].size() > target) begin
      if (pending[flow].size() - target < size)
        send_beat(flow, pending[flow].size() - target);
      else
        send_beat(flow, size);
    end
  endtask

  task automatic idle(int cycles);
    repeat (cycles)
      @(negedge clk);
  endtask

  // LANE MODELS
  // Each lane checks the bus protocol, compares every byte with the entry's
  // known contents and keeps a descriptor count that drains at a set rate.
  bit    lane_blocked = 1'b0;
  int    lane_ready_percent = 100;
  int    lane_drain_cycles = 1;
  bit    lane_open [LANES];
  string lane_key [LANES];
  int    lane_received [LANES];
  int    lane_descriptors [LANES];
  int    lane_drain_count [LANES];

  always @(posedge clk) begin
    if (reset) begin
      lane_ready <= '0;
      lane_free <= '0;
      lane_spare <= '0;
      for (int k = 0; k < LANES; k++) begin
        lane_open[k] = 1'b0;
        lane_descriptors[k] = 0;
        lane_drain_count[k] = 0;
      end
    end else begin
      if (lane_bus.valid) begin
        int k;
        k = int'(lane_bus.lane);
        if (k >= LANES) begin
          fail("transfer to a lane that does not exist");
        end else begin
          if (!lane_ready[k])
            fail($sformatf("transfer to lane %0d while lane_ready is low", k));
          if (lane_bus.count > 16)
            fail("transfer of more than 16 bytes");
          if (lane_bus.abort) begin
            if (!lane_open[k])
              fail($sformatf("abort to lane %0d without an open certificate", k));
            else
              note_outcome(lane_key[k], int'(lane_bus.abort_status), 0);
            lane_open[k] = 1'b0;
          end else begin
            if (lane_bus.start) begin
              if (!lane_free[k] || lane_open[k])
                fail($sformatf("start to lane %0d while it is not free", k));
              lane_key[k] = entry_key(lane_bus.info.flow, lane_bus.info.conn, lane_bus.info.index, lane_bus.info.list_left);
              lane_received[k] = 0;
              lane_open[k] = 1'b1;
              lane_descriptors[k]++;
              if (!expect_id.exists(lane_key[k]))
                fail($sformatf("start of unknown entry %s", lane_key[k]));
              else if (int'(lane_bus.info.length) != expect_length[lane_key[k]])
                fail($sformatf("entry %s described with length %0d", lane_key[k], lane_bus.info.length));
            end
            if (!lane_open[k]) begin
              fail($sformatf("bytes to lane %0d without an open certificate", k));
            end else if (expect_id.exists(lane_key[k])) begin
              for (int i = 0; i < int'(lane_bus.count); i++) begin
                logic [7:0] wanted;
                wanted = cert_byte(expect_id[lane_key[k]], lane_received[k] + i);
                if (corrupt && lane_received[k] + i == 5)
                  wanted = ~wanted;
                if (lane_bus.data[8*i +: 8] !== wanted)
                  fail($sformatf("entry %s byte %0d is %h, expected %h", lane_key[k], lane_received[k] + i, lane_bus.data[8*i +: 8], wanted));
              end
              lane_received[k] += int'(lane_bus.count);
              if (lane_received[k] > expect_length[lane_key[k]])
                fail($sformatf("entry %s overruns its length", lane_key[k]));
              if (lane_bus.last) begin
                note_outcome(lane_key[k], 0, lane_received[k]);
                lane_open[k] = 1'b0;
              end
            end
          end
        end
      end
      for (int k = 0; k < LANES; k++) begin
        if (lane_descriptors[k] > 0) begin
          lane_drain_count[k]++;
          if (lane_drain_count[k] >= lane_drain_cycles) begin
            lane_descriptors[k]--;
            lane_drain_count[k] = 0;
          end
        end
        lane_free[k] <= !lane_blocked && !lane_open[k] && lane_descriptors[k] < 4;
        lane_spare[k] <= !lane_blocked && !lane_open[k] && lane_descriptors[k] < 3;
        lane_ready[k] <= $urandom_range(99) < lane_ready_percent;
      end
    end
  end

  // RECORD MONITOR
  int record_ready_percent = 100;

  always @(posedge clk) begin
    if (reset) begin
      record_ready <= 1'b0;
    end else begin
      if (record.valid && record_ready) begin
        string key;
        if (record.data[3:0] != REC_CERT)
          fail("record of a type other than certificate");
        if (record.data[255:68] != '0 || record.data[47:46] != '0)
          fail("record with nonzero lane, digests or hits");
        key = entry_key(record.data[13:8], record.data[21:14], record.data[25:22], record.data[45:26]);
        note_outcome(key, int'(record.data[7:4]), int'(record.data[67:48]));
      end
      record_ready <= $urandom_range(99) < record_ready_percent;
    end
  end

  // INGRESS CHECK
  logic         in_tvalid;
  logic         in_tready;
  logic [255:0] in_tdata;
  logic [31:0]  in_tkeep;
  logic [5:0]   in_tid;
  logic [2:0]   in_tuser;
  beat_t        in_payload;
  beat_t        in_config;
  logic         in_payload_ready;
  logic         in_config_ready;
  logic         in_init_done;
  beat_t        in_sent [$];
  int           in_received = 0;

  cim_ingress u_ingress (
    .clk           (clk),
    .reset         (reset),
    .init_done     (in_init_done),
    .s_axis_tvalid (in_tvalid),
    .s_axis_tready (in_tready),
    .s_axis_tdata  (in_tdata),
    .s_axis_tkeep  (in_tkeep),
    .s_axis_tid    (in_tid),
    .s_axis_tuser  (in_tuser),
    .s_axis_tlast  (1'b0),
    .payload       (in_payload),
    .payload_ready (in_payload_ready),
    .config_beat   (in_config),
    .config_ready  (in_config_ready)
  );

  always @(posedge clk) begin
    if (!reset) begin
      if (in_tready && !in_init_done)
        fail("ingress ready before initialization ends");
      if (in_payload.valid && in_config.valid)
        fail("ingress offers a payload and a configuration beat at once");
      if ((in_payload.valid && in_payload_ready) || (in_config.valid && in_config_ready)) begin
        beat_t got;
        beat_t wanted;
        got = in_payload.valid ? in_payload : in_config;
        wanted = in_sent.pop_front();
        if (got.data !== wanted.data || got.count !== wanted.count || got.flow !== wanted.flow
            || got.new_conn !== wanted.new_conn || got.tls13 !== wanted.tls13 || in_config.valid !== wanted.valid)
          fail($sformatf("ingress beat %0d differs from the beat sent", in_received));
        in_received++;
      end
    end
    in_payload_ready <= $urandom_range(3) != 0;
    in_config_ready <= $urandom_range(3) != 0;
  end

  task automatic run_ingress(int beats);
    int sent;
    sent = 0;
    in_init_done = 1'b1;
    while (sent < beats) begin
      int keep_bytes;
      beat_t record_beat;
      keep_bytes = $urandom_range(32);
      in_tvalid = $urandom_range(4) != 0;
      in_tdata = {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom};
      in_tkeep = keep_bytes == 32 ? '1 : (32'd1 << keep_bytes) - 32'd1;
      in_tid = 6'($urandom);
      in_tuser = 3'($urandom);
      if (in_tvalid) begin
        while (!in_tready)
          @(negedge clk);
        record_beat.valid = in_tuser[0];
        record_beat.data = in_tdata;
        record_beat.count = 6'(keep_bytes);
        record_beat.flow = in_tid;
        record_beat.new_conn = in_tuser[1];
        record_beat.tls13 = in_tuser[2];
        in_sent.push_back(record_beat);
        sent++;
      end
      @(negedge clk);
      in_tvalid = 1'b0;
    end
    idle(20);
    if (in_received != beats)
      fail($sformatf("ingress passed %0d of %0d beats", in_received, beats));
  endtask

  // RATE
  // Beats of 32 bytes inside a long skipped message are one segment each,
  // so the input rate shows the cost of context misses alone.
  task automatic measure_rate(int flows, int rounds, output real rate, output int stalls);
    int start_beats;
    int start_cycle;
    int ready_low;
    for (int f = 0; f < flows; f++) begin
      new_connection(f, 1'b0);
      put_byte(f, 2);
      put_number(f, 24'hFFFFFF, 3);
      for (int i = 0; i < 32 * (rounds + 2); i++)
        put_byte(f, i);
    end
    for (int f = 0; f < flows; f++)
      send_beat(f, 4);
    for (int f = 0; f < flows; f++)
      send_beat(f, 32);
    start_beats = accepted;
    start_cycle = cycle;
    ready_low = 0;
    for (int r = 0; r < rounds; r++) begin
      for (int f = 0; f < flows; f++) begin
        if (!beat_ready)
          ready_low++;
        send_beat(f, 32);
      end
    end
    rate = real'(accepted - start_beats) / real'(cycle - start_cycle);
    stalls = ready_low;
  endtask

  // FINAL CHECK
  task automatic check_outcomes();
    int count [8];
    foreach (count[i])
      count[i] = 0;
    foreach (got_outcome[key])
      count[got_outcome[key]]++;
    $display("FIGURE outcomes lane %0d malformed %0d aborted %0d timeout %0d no_lane %0d list_skipped %0d oversize %0d",
             count[0], count[1], count[2], count[3], count[4], count[5], count[6]);
    foreach (expect_outcome[key]) begin
      if (!got_outcome.exists(key)) begin
        if (expect_outcome[key] != 99)
          fail($sformatf("entry %s has no outcome, expected %0d", key, expect_outcome[key]));
      end else if (expect_outcome[key] == 99) begin
        fail($sformatf("entry %s should have no outcome but has %0d", key, got_outcome[key]));
      end else if (expect_outcome[key] == -1) begin
        if (got_outcome[key] != 0 && got_outcome[key] != 4)
          fail($sformatf("entry %s outcome %0d, expected a lane or NO_LANE", key, got_outcome[key]));
      end else if (got_outcome[key] != expect_outcome[key]) begin
        fail($sformatf("entry %s outcome %0d, expected %0d", key, got_outcome[key], expect_outcome[key]));
      end
    end
  endtask

  task automatic drain(int cycles);
    idle(cycles);
  endtask

  // TESTS
  int  pattern [$] = '{32, 5, 0, 32, 17, 3, 32, 1, 31, 16, 2, 32};
  real rate_two;
  real rate_eight;
  real rate_all;
  int  stalls_two;
  int  stalls_eight;
  int  stalls_all;
  int  list_length;

  initial begin
    if ($test$plusargs("corrupt"))
      corrupt = 1'b1;
    beat_in = '0;
    timeout_cycles = '0;
    bist = '0;
    in_tvalid = 1'b0;
    in_init_done = 1'b0;
    foreach (conn_model[f])
      conn_model[f] = 0;
    repeat (8)
      @(negedge clk);
    reset = 1'b0;
    while (!init_done)
      @(negedge clk);
    if (beat_ready !== 1'b0 && cycle < 60)
      fail("beat_ready before the contexts are written");
    @(negedge clk);

    // Ingress split and byte counts
    run_ingress(400);

    // Certificate messages split at every offset, two flows interleaved
    lane_ready_percent = 80;
    record_ready_percent = 70;
    for (int s = 0; s < 32; s++) begin
      int flows [$];
      int first [$];
      int a;
      int b;
      a = 1 + s % 6;
      b = 20 + s % 6;
      new_connection(a, s[0]);
      put_other_message(a, 2, 38);
      put_cert_message(a, s[0], '{1, 17 + s, 40, 200}, 5, 0);
      put_other_message(a, 14, 0);
      new_connection(b, !s[0]);
      put_cert_message(b, !s[0], '{16, 33, s == 7 ? 0 : 3}, 0, 0);
      put_other_message(b, 20, 12);
      flows = '{a, b};
      first = '{s, 31 - s};
      send_interleaved(flows, first, pattern);
    end

    // A list of 18 entries, whose index stays at 15
    new_connection(7, 1'b0);
    put_cert_message(7, 1'b0, '{5, 5, 5, 5, 5, 5, 5, 5, 5, 5, 5, 5, 5, 5, 5, 5, 5, 5}, 0, 0);
    send_all(7, 32);
    drain(100);

    // Contexts: two, eight and all 64 flows in turn
    lane_ready_percent = 100;
    record_ready_percent = 100;
    measure_rate(2, 40, rate_two, stalls_two);
    measure_rate(8, 20, rate_eight, stalls_eight);
    measure_rate(64, 6, rate_all, stalls_all);
    $display("FIGURE beats_per_cycle_2_flows %0.3f", rate_two);
    $display("FIGURE beats_per_cycle_8_flows %0.3f ready_low %0d", rate_eight, stalls_eight);
    $display("FIGURE beats_per_cycle_64_flows %0.3f", rate_all);
    if (rate_two < 0.99)
      fail("two flows in turn below one beat per cycle");
    if (rate_eight < 0.99 || stalls_eight != 0)
      fail("eight flows in turn below one beat per cycle");
    if (rate_all < 0.49)
      fail("64 flows in turn below one beat per two cycles");

    // New connection in the middle of a certificate
    lane_ready_percent = 90;
    new_connection(40, 1'b0);
    put_cert_message(40, 1'b0, '{100, 50}, 0, 99);
    expect_outcome[entry_key(40, conn_model[40], 0, last_list_length)] = ST_ABORTED;
    send_bytes(40, 4 + 3 + 3 + 40, 32);
    drain(20);
    new_connection(40, 1'b0);
    put_cert_message(40, 1'b0, '{30, 20}, 0, 0);
    send_all(40, 32);
    drain(50);

    // No free lane for one entry, a lane again for the next
    lane_blocked = 1'b1;
    new_connection(41, 1'b1);
    put_cert_message(41, 1'b1, '{20, 25}, 3, 0);
    expect_outcome[entry_key(41, conn_model[41], 0, last_list_length)] = ST_NO_LANE;
    send_bytes(41, 4 + 1 + 2 + 3 + 3 + 10, 32);
    drain(20);
    lane_blocked = 1'b0;
    drain(5);
    send_all(41, 32);
    drain(50);

    // Tracker pool full: eight flows hold trackers, the ninth skips its list
    for (int f = 48; f < 56; f++) begin
      new_connection(f, 1'b0);
      put_cert_message(f, 1'b0, '{60, 10}, 0, -1);
      send_bytes(f, 4 + 3 + 3 + 10, 32);
    end
    new_connection(56, 1'b0);
    put_cert_message(56, 1'b0, '{10, 10}, 0, 99);
    expect_outcome[entry_key(56, conn_model[56], 0, last_list_length)] = ST_LIST_SKIPPED;
    send_all(56, 32);
    drain(20);
    for (int f = 48; f < 56; f++)
      send_all(f, 32);
    put_cert_message(56, 1'b0, '{12}, 0, 0);
    send_all(56, 32);
    drain(100);

    // Nine and twelve flows in turn, eight of them with chains: every beat
    // misses, and each context comes back from the write-back buffer or the
    // SRAM. More than eight flows with open entries would fill the pool.
    for (int n = 9; n <= 12; n += 3) begin
      int flows [$];
      int first [$];
      int sizes [$];
      sizes = '{32};
      for (int f = 0; f < n; f++) begin
        new_connection(f, f[0]);
        put_other_message(f, 2, 5 + f);
        if (f < 8)
          put_cert_message(f, f[0], '{20 + f, 9, 40}, 1, -1);
        else
          put_other_message(f, 4, 90);
        put_other_message(f, 14, 0);
        flows.push_back(f);
        first.push_back(32);
      end
      send_interleaved(flows, first, sizes);
      drain(50);
    end

    // A stopped flow does not time out while the head beat of another flow
    // waits for a lane, and then for the report path
    timeout_cycles = 300;
    new_connection(61, 1'b0);
    put_cert_message(61, 1'b0, '{64}, 0, 0);
    send_bytes(61, 4 + 3 + 3 + 16, 32);
    drain(10);
    new_connection(59, 1'b0);
    put_cert_message(59, 1'b0, '{100}, 0, 0);
    send_bytes(59, 4 + 3 + 3 + 16, 32);
    drain(10);
    lane_ready_percent = 0;
    send_all(59, 32);
    drain(400);
    lane_ready_percent = 100;
    drain(20);
    record_ready_percent = 0;
    lane_blocked = 1'b1;
    new_connection(58, 1'b0);
    put_cert_message(58, 1'b0, '{1, 2, 3, 4, 5, 6, 7, 8}, 0, -1);
    send_all(58, 32);
    drain(400);
    record_ready_percent = 100;
    lane_blocked = 1'b0;
    drain(20);
    send_all(61, 32);
    drain(50);
    lane_ready_percent = 90;

    // Timeout of a stopped flow while other flows run
    new_connection(60, 1'b1);
    put_cert_message(60, 1'b1, '{200, 30}, 2, 99);
    list_length = last_list_length;
    expect_outcome[entry_key(60, conn_model[60], 0, list_length)] = ST_TIMEOUT;
    send_bytes(60, 4 + 3 + 3 + 3 + 50, 32);
    for (int round = 0; round < 6; round++) begin
      int flows [$];
      int first [$];
      for (int f = 1; f < 3; f++) begin
        new_connection(f, 1'b0);
        put_cert_message(f, 1'b0, '{30 + round, 50}, 0, -1);
        put_other_message(f, 2, 60);
      end
      flows = '{1, 2};
      first = '{32, 7};
      send_interleaved(flows, first, pattern);
      drain(60);
    end
    expect_entry(60, 1, list_length - 3 - 50, 0, ST_LIST_SKIPPED);
    put_cert_message(60, 1'b1, '{15}, 1, 0);
    send_all(60, 32);
    drain(50);
    timeout_cycles = '0;

    // Oversize list, then a new connection
    new_connection(62, 1'b0);
    put_byte(62, 11);
    put_number(62, 24'h100010, 3);
    put_number(62, 24'h100000, 3);
    for (int i = 0; i < 40; i++)
      put_byte(62, i);
    expect_entry(62, 0, 20'hFFFFF, 0, ST_OVERSIZE);
    send_all(62, 32);
    new_connection(62, 1'b0);
    put_cert_message(62, 1'b0, '{10}, 0, 0);
    send_all(62, 32);

    // Entry that runs past its list, then the next message
    new_connection(63, 1'b0);
    put_byte(63, 11);
    put_number(63, 23, 3);
    put_number(63, 20, 3);
    put_number(63, 30, 3);
    for (int i = 0; i < 17; i++)
      put_byte(63, i);
    expect_entry(63, 0, 20, 30, ST_MALFORMED);
    put_cert_message(63, 1'b0, '{8}, 0, 0);
    send_all(63, 9);
    drain(200);

    // Entries of length 0 fill lane 0's descriptor queue, and the next
    // entry's header completes in the cycle after the last of them
    lane_ready_percent = 100;
    lane_drain_cycles = 2000;
    new_connection(44, 1'b0);
    put_cert_message(44, 1'b0, '{0, 0, 0, 0, 40}, 0, 0);
    send_all(44, 32);
    drain(20);
    new_connection(45, 1'b0);
    put_cert_message(45, 1'b0, '{0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 30}, 0, -1);
    send_all(45, 32);
    drain(20);
    lane_drain_cycles = 1;
    drain(40);

    // TLS 1.3 entry header with 0 or 1 list bytes after it
    for (int extra = 0; extra < 2; extra++) begin
      new_connection(46, 1'b1);
      put_byte(46, 11);
      put_number(46, 1 + 3 + 3 + extra, 3);
      put_byte(46, 0);
      put_number(46, 3 + extra, 3);
      put_number(46, 72, 3);
      if (extra != 0)
        put_byte(46, 8'h33);
      expect_entry(46, 0, 3 + extra, 72, ST_MALFORMED);
      put_cert_message(46, 1'b1, '{9}, 2, 0);
      send_all(46, 32);
      drain(50);
    end

    // Timeout inside an entry header: the LIST_SKIPPED report names that
    // entry, and the rest of the list is skipped exactly
    timeout_cycles = 200;
    for (int taken = 1; taken < 3; taken++) begin
      bit tls13;
      tls13 = taken == 2;
      new_connection(47, tls13);
      put_cert_message(47, tls13, '{100, 120}, 1, 99);
      expect_outcome[entry_key(47, conn_model[47], 0, last_list_length)] = 0;
      expect_outcome[entry_key(47, conn_model[47], 1, last_list_length - 3 - 100 - (tls13 ? 3 : 0))] = ST_LIST_SKIPPED;
      send_bytes(47, 4 + (tls13 ? 3 : 0) + 3 + 3 + 100 + (tls13 ? 3 : 0) + taken, 32);
      drain(300);
      put_cert_message(47, tls13, '{12}, 1, 0);
      send_all(47, 32);
      drain(50);
    end
    timeout_cycles = '0;

    check_outcomes();
    $display("FIGURE entries_checked %0d cycles %0d", expect_outcome.size(), cycle);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL (%0d errors)", errors);
    $finish;
  end

  initial begin
    repeat (WATCHDOG_CYCLES)
      @(posedge clk);
    $display("BENCH FAIL (watchdog at cycle %0d)", cycle);
    $finish;
  end

endmodule
