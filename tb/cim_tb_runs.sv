// Test scenarios of the matcher testbench, one task for each run.
package cim_tb_runs_pkg;

  import cim_pkg::*;
  import cim_tb_pkg::*;
  import cim_tb_build_pkg::*;
  import cim_tb_checker_pkg::*;
  import cim_tb_source_pkg::*;
  import cim_tb_sink_pkg::*;
  import cim_tb_tap_pkg::*;

  localparam logic [31:0] IDCODE = 32'h1CD0_1001;

  // A chain that is not bypassed is flushed for longer than the longest chain and then
  // takes a pattern shorter than the shortest (1,456 to 1,457 flops in the release layout).
  localparam int FLUSH_CYCLES = 2048;
  localparam int PATTERN_CYCLES = 256;

  class cim_tb_runs;

    virtual cim_tb_if bus;
    cim_tb_source     source;
    cim_tb_sink       sink;
    cim_tb_tap        tap;
    cim_tb_checker    checks;
    int               conn_of[FLOWS];

    function new(virtual cim_tb_if bus);
      this.bus = bus;
      source = new(bus);
      sink = new(bus);
      tap = new(bus);
      checks = new();
      reset_conns();
    endfunction

    // Both resets asserted, scan idle, and the drivers started.
    task start();
      bus.rst_n_next = 1'b0;
      bus.trst_n_next = 1'b0;
      bus.tms_next = 1'b1;
      bus.tdi_next = 1'b0;
      bus.scan_in_next = '0;
      bus.scan_en_next = 1'b0;
      fork
        source.run();
        sink.run();
      join_none
    endtask

    task run(string test);
      case (test)
        "workload":     run_workload();
        "contexts":     run_contexts();
        "chains":       run_chains();
        "certificates": run_certificates();
        "lanes":        run_lanes();
        "backpressure": run_backpressure();
        "timeout":      run_timeout();
        "table":        run_table();
        "resets":       run_resets();
        "mbist":        run_mbist();
        "mbist_fault":  run_mbist_fault();
        "bypass":       run_bypass();
        default:        fail($sformatf("unknown test %s", test));
      endcase
    endtask

    // TEST CASES
    bytes_t cases[$];

    function void load_cases(byte unsigned file[65536]);
      int at = 0;
      forever begin
        int length = (int'(file[at]) << 16) | (int'(file[at + 1]) << 8) | int'(file[at + 2]);
        bytes_t cert;
        if (length == 'hFFFFFF) break;
        if (at + 3 + length > 65536) begin
          fail("test case file: a length runs past the file, or the file was not read");
          break;
        end
        for (int i = 0; i < length; i++) cert.push_back(file[at + 3 + i]);
        cases.push_back(cert);
        at += 3 + length;
      end
      if (cases.size() == 0) fail("test case file holds no certificate");
    endfunction

    // CONNECTIONS
    function int open_conn(int flow);
      conn_of[flow] = (conn_of[flow] + 1) % 256;
      return conn_of[flow];
    endfunction

    function void reset_conns();
      foreach (conn_of[i]) conn_of[i] = 0;
    endfunction

    function flow_stream new_stream(int flow, bit tls13);
      flow_stream s = new(flow, tls13, 1);
      void'(open_conn(flow));
      return s;
    endfunction

    // WAITING
    task wait_source(string stage, int limit);
      for (int c = 0; c < limit && !source.idle(); c++) @(posedge bus.clk);
      if (!source.idle())
        fail($sformatf("%s: input still holds %0d beats after %0d cycles (s_axis_tready %b)", stage,
                       source.queue.size() + 1, limit, bus.s_axis_tready));
    endtask

    // Waits for the expected records, giving up once none has come for quiet cycles.
    task check_reports(string stage, int quiet = 6000, int settle = 300);
      int received = sink.reports.size();
      int silent = 0;
      wait_source(stage, 60000);
      checks.feed(source.taken, source.epoch);
      while (silent < quiet) begin
        checks.take(sink.reports);
        if (checks.scoreboard.missing() == 0) break;
        repeat (8) @(posedge bus.clk);
        silent = sink.reports.size() == received ? silent + 8 : 0;
        received = sink.reports.size();
      end
      repeat (settle) @(posedge bus.clk);
      checks.take(sink.reports);
      checks.close(stage);
    endtask

    task wait_ready(string stage, int limit);
      for (int c = 0; c < limit && bus.s_axis_tready !== 1'b1; c++) @(posedge bus.clk);
      if (bus.s_axis_tready !== 1'b1) fail($sformatf("%s: s_axis_tready still low after %0d cycles", stage, limit));
    endtask

    task expect_held(string stage, int cycles);
      repeat (cycles) begin
        @(posedge bus.clk);
        if (bus.s_axis_tready !== 1'b0 || bus.m_axis_tvalid !== 1'b0) begin
          fail($sformatf("%s: s_axis_tready %b, m_axis_tvalid %b while the block should be held in reset",
                         stage, bus.s_axis_tready, bus.m_axis_tvalid));
          break;
        end
      end
    endtask

    // rst_n falls at a falling clk edge and stays low for the given number of cycles.
    task pulse_rst(int cycles);
      @(posedge bus.clk);
      bus.rst_n_next = 1'b0;
      repeat (cycles) @(posedge bus.clk);
      bus.rst_n_next = 1'b1;
      reset_conns();
    endtask

    // A functional reset from test mode or BIST select, with rst_n high.
    function void functional_reset();
      source.new_epoch();
      sink.clear_counts();
      reset_conns();
    endfunction

    // STIMULUS
    function void send_beat(flow_stream s, int size);
      source.push(s.beat(size));
    endfunction

    function void send_upto(flow_stream s, int position, int policy);
      input_beat_t beats[$];
      s.upto(position, policy, beats);
      source.push_all(beats);
    endfunction

    function void send_all(flow_stream s, int policy);
      send_upto(s, s.data.size(), policy);
    endfunction

    function void interleave(flow_stream jobs[$], int policy, int entry_limit);
      input_beat_t beats[$];
      flow_stream::interleave(jobs, policy, entry_limit, beats);
      source.push_all(beats);
    endfunction

    function void table_entries(bytes_t cert, int count, int first_id);
      logic [255:0] commands[$];
      checks.table_entries(cert, count, first_id, commands);
      foreach (commands[i]) source.command(commands[i]);
    endfunction

    task write_timeout(int value);
      source.command(register_write_command(REG_TIMEOUT, 32'(value)));
    endtask

    // Counter reads at a quiet moment, checked against the records received since reset.
    task check_counters(string stage);
      check_reports({stage, " before counters"});
      checks.counter_records.push_back(cim_model_pkg::register_record(REG_CERTS, 32'(sink.certs)));
      checks.counter_records.push_back(cim_model_pkg::register_record(REG_HITS, 32'(sink.hits)));
      checks.counter_records.push_back(cim_model_pkg::register_record(REG_DROPS, 32'(sink.drops)));
      $display("%0.1f ns %s: counters expected CERTS %0d HITS %0d DROPS %0d", $realtime, stage,
               sink.certs, sink.hits, sink.drops);
      source.command(register_read_command(REG_CERTS));
      source.command(register_read_command(REG_HITS));
      source.command(register_read_command(REG_DROPS));
      check_reports({stage, " counters"});
    endtask

    // START
    task power_up();
      repeat (30) @(posedge bus.clk);
      tap.release_trst();
      repeat (2) @(posedge bus.clk);
      bus.rst_n_next = 1'b1;
      reset_conns();
      wait_ready("power-up", 3000);
      checks.fed_epoch = source.epoch;
    endtask

    // RUNS
    // A small chain on a fresh connection of each flow, to show that traffic works.
    task traffic_check(string stage, int flow_a, int flow_b, int certs_each = 2);
      flow_stream a = new_stream(flow_a, 0);
      flow_stream b = new_stream(flow_b, 1);
      bytes_t ca[$];
      bytes_t cb[$];
      for (int n = 0; n < certs_each; n++) begin
        ca.push_back(cim_tb_builder::compact(5000 + flow_a * 8 + n, n + 1));
        cb.push_back(cim_tb_builder::compact(5400 + flow_b * 8 + n, n));
      end
      a.add_other(8'd2, 40);
      a.add_chain(ca);
      a.add_other(8'd14, 0);
      b.add_other(8'd2, 40);
      b.add_chain(cb, 0, 2);
      b.add_other(8'd20, 32);
      while (!a.done() || !b.done()) begin
        if (!a.done()) send_beat(a, flow_stream::beat_size(-32));
        if (!b.done()) send_beat(b, flow_stream::beat_size(-32));
      end
      check_reports(stage);
    endtask

    // WORKLOAD
    // Six flows carry chains of three large certificates among fourteen flows of other
    // messages. At most one flow a lane is inside an entry at once, so every entry finds a lane.
    task run_workload();
      flow_stream jobs[$];
      int chain_flows[$] = '{3, 10, 17, 24, 31, 38};
      int other_flows[$] = '{0, 5, 8, 12, 14, 20, 27, 33, 36, 41, 49, 55, 60, 63};
      int serial = 1000;
      int first_report;
      longint started;

      foreach (chain_flows[i]) begin
        flow_stream s = new_stream(chain_flows[i], i % 2);
        bytes_t certs[$];
        s.add_other(8'd2, random_range(60, 120));
        if (s.tls13) s.add_other(8'd8, random_range(10, 60));
        for (int n = 0; n < 3; n++) begin
          fault_t fault = serial % 10 == 4 ? FAULT_SAN_INDEFINITE : serial % 10 == 8 ? FAULT_PAST_PARENT : FAULT_NONE;
          bytes_t c = cim_tb_builder::random(1000, 1700, serial, fault);
          certs.push_back(c);
          if (random_chance(40)) table_entries(c, random_range(1, 2), 16'h0100 + serial);
          serial++;
        end
        begin
          int context_bytes = s.tls13 && random_chance(50) ? 4 : 0;
          s.add_chain(certs, context_bytes, s.tls13 ? random_range(0, 24) : 0);
        end
        if (s.tls13) begin
          s.add_other(8'd15, random_range(70, 110));
          s.add_other(8'd20, 32);
        end else begin
          s.add_other(8'd12, random_range(100, 300));
          s.add_other(8'd14, 0);
        end
        jobs.push_back(s);
      end
      foreach (other_flows[i]) begin
        flow_stream s = new_stream(other_flows[i], random_chance(50));
        s.add_other(8'd1, random_range(200, 500));
        s.add_other(8'd4, random_range(100, 250));
        s.add_other(8'd4, random_range(100, 250));
        s.add_other(8'd24, 1);
        s.add_other(8'd20, 36);
        jobs.push_back(s);
      end

      first_report = sink.reports.size();
      started = bus.cycle;
      source.clear_stats();
      interleave(jobs, BEATS_MIXED, LANES);
      source.command(register_read_command(REG_ID));
      check_reports("workload", 6000, 400);
      $display("workload: %0d beats in %0d cycles, input stalled in %0d cycles", source.transfers,
               bus.cycle - started, source.stalls);
      block_figure(first_report);
    endtask

    // Lane cycles per block, from report times. For each lane, the cycles between its first
    // and last report over the blocks of the certificates reported after the first.
    function void block_figure(int first);
      longint start[LANES_MAX];
      longint stop[LANES_MAX];
      longint blocks_sum[LANES_MAX];
      int     count[LANES_MAX];
      longint cycles_total = 0;
      longint blocks_total = 0;
      int     lanes_used = 0;
      for (int k = 0; k < LANES_MAX; k++) begin
        start[k] = 0;
        stop[k] = 0;
        blocks_sum[k] = 0;
        count[k] = 0;
      end
      for (int i = first; i < sink.reports.size(); i++) begin
        logic [255:0] r = sink.reports[i].data;
        int lane = record_lane(r);
        if (r[3:0] != REC_CERT || r[79:72] == 0) continue;
        if (!(record_status(r) inside {int'(ST_OK), int'(ST_MALFORMED)})) continue;
        if (count[lane] == 0) start[lane] = sink.reports[i].cycle;
        else blocks_sum[lane] += cim_model_pkg::blocks(record_length(r));
        stop[lane] = sink.reports[i].cycle;
        count[lane]++;
      end
      for (int k = 0; k < LANES_MAX; k++) begin
        if (count[k] == 0) continue;
        lanes_used++;
        if (count[k] < 2) continue;
        cycles_total += stop[k] - start[k];
        blocks_total += blocks_sum[k];
        $display("workload lane %0d: %0d certificates, %0d blocks in %0d cycles, %0.2f cycles per block",
                 k, count[k], blocks_sum[k], stop[k] - start[k],
                 real'(stop[k] - start[k]) / real'(blocks_sum[k]));
      end
      if (lanes_used < 2 || blocks_total == 0)
        fail($sformatf("workload: only %0d lanes reported certificates", lanes_used));
      else
        $display("FIGURE block_cycles %0.2f", real'(cycles_total) / real'(blocks_total));
    endfunction

    // CONTEXT CACHE
    task run_contexts();
      // two flows beat by beat
      begin
        flow_stream a = new_stream(1, 0);
        flow_stream b = new_stream(2, 1);
        bytes_t ca[$];
        bytes_t cb[$];
        for (int n = 0; n < 3; n++) begin
          ca.push_back(cim_tb_builder::random(500, 900, 100 + n, FAULT_NONE));
          cb.push_back(cim_tb_builder::random(500, 900, 200 + n, FAULT_NONE));
        end
        a.add_other(8'd2, 70);
        a.add_chain(ca);
        a.add_other(8'd14, 0);
        b.add_other(8'd2, 70);
        b.add_other(8'd8, 30);
        b.add_chain(cb, 3, 8);
        b.add_other(8'd20, 32);
        while (!a.done() || !b.done()) begin
          if (!a.done()) send_beat(a, flow_stream::beat_size(-32));
          if (!b.done()) send_beat(b, flow_stream::beat_size(-32));
        end
        check_reports("contexts A B A B");
      end

      // eight flows, one beat per cycle
      begin
        flow_stream jobs[$];
        longint cycles;
        for (int f = 0; f < 8; f++) begin
          flow_stream s = new_stream(8 + f, 0);
          bytes_t certs[$];
          certs.push_back(cim_tb_builder::sized(1700, 300 + f));
          s.add_chain(certs);
          jobs.push_back(s);
          if (f >= LANES) checks.substitute(8 + f, conn_of[8 + f], 0, SUB_NO_LANE);
        end
        foreach (jobs[f]) send_upto(jobs[f], jobs[f].span_start[0] + 3, BEATS_FULL);
        wait_source("contexts eight flows headers", 2000);
        repeat (64) @(posedge bus.clk);
        source.clear_stats();
        for (int round = 0; round < 100; round++)
          foreach (jobs[f]) send_beat(jobs[f], 16);
        wait_source("contexts eight flows", 4000);
        cycles = source.last_transfer - source.first_offer + 1;
        $display("contexts eight flows: %0d beats in %0d cycles, %0d stall cycles", source.transfers,
                 cycles, source.stalls);
        if (source.stalls != 0)
          fail($sformatf("contexts eight flows: s_axis_tready low in %0d cycles of %0d single-segment beats",
                         source.stalls, source.transfers));
        foreach (jobs[f]) send_all(jobs[f], BEATS_FULL);
        check_reports("contexts eight flows");
      end

      // twenty flows in pairs of beats
      begin
        flow_stream jobs[$];
        for (int f = 0; f < 20; f++) begin
          flow_stream s = new_stream(20 + f, f % 2);
          s.add_other(8'd4, 2 * 32 * 4);
          jobs.push_back(s);
        end
        foreach (jobs[f]) send_upto(jobs[f], 4, BEATS_FULL);
        wait_source("contexts pairs headers", 2000);
        repeat (64) @(posedge bus.clk);
        source.clear_stats();
        for (int round = 0; round < 4; round++)
          foreach (jobs[f]) begin
            send_beat(jobs[f], 32);
            send_beat(jobs[f], 32);
          end
        wait_source("contexts pairs", 4000);
        $display("contexts pairs: %0d beats in %0d cycles, %0d stall cycles", source.transfers,
                 source.last_transfer - source.first_offer + 1, source.stalls);
        if (source.stalls != 0)
          fail($sformatf("contexts pairs: s_axis_tready low in %0d cycles with at most every other beat missing",
                         source.stalls));
        check_reports("contexts pairs");
      end

      // 64 flows in turn
      begin
        flow_stream jobs[$];
        longint cycles;
        for (int f = 0; f < FLOWS; f++) begin
          flow_stream s = new_stream(f, f % 2);
          s.add_other(8'd4, 10 * 32);
          jobs.push_back(s);
        end
        foreach (jobs[f]) send_upto(jobs[f], 4, BEATS_FULL);
        wait_source("contexts 64 flows headers", 4000);
        repeat (64) @(posedge bus.clk);
        source.clear_stats();
        for (int round = 0; round < 10; round++)
          foreach (jobs[f]) send_beat(jobs[f], 32);
        wait_source("contexts 64 flows", 4000);
        cycles = source.last_transfer - source.first_offer + 1;
        $display("contexts 64 flows: %0d beats in %0d cycles, %0.3f cycles per beat", source.transfers,
                 cycles, real'(cycles) / real'(source.transfers));
        if (cycles > 2 * source.transfers + 4)
          fail($sformatf("contexts 64 flows: %0d beats took %0d cycles, more than two a beat",
                         source.transfers, cycles));

        // a certificate on each flow
        checks.allow_no_lane = 1;
        foreach (jobs[f]) begin
          bytes_t certs[$];
          certs.push_back(cim_tb_builder::compact(400 + f, f % 3));
          jobs[f].add_chain(certs, jobs[f].tls13 ? f % 3 : 0, jobs[f].tls13 ? f % 5 : 0);
          send_all(jobs[f], BEATS_FULL);
        end
        check_reports("contexts 64 flows certificates");
        checks.allow_no_lane = 0;
      end
    endtask

    // CHAINS AND FRAMING
    task run_chains();
      // chains of three interleaved with another flow, every entry ending on a beat boundary
      for (int version = 0; version < 2; version++) begin
        flow_stream a = new_stream(3, version);
        flow_stream b = new_stream(4, !version);
        bytes_t ca[$];
        bytes_t cb[$];
        for (int n = 0; n < 3; n++) begin
          ca.push_back(cim_tb_builder::random(300, 900, 500 + n + 10 * version, FAULT_NONE));
          cb.push_back(cim_tb_builder::random(300, 900, 520 + n + 10 * version, FAULT_NONE));
        end
        a.add_other(8'd2, 80);
        a.add_chain(ca, version ? 5 : 0, version ? 11 : 0);
        a.add_other(8'd14, 0);
        b.add_other(8'd2, 50);
        b.add_chain(cb, 0, 0);
        b.add_other(8'd20, 12);
        while (!a.done() || !b.done()) begin
          if (!a.done()) begin
            int size = flow_stream::beat_size(-32);
            if (size > a.next_entry_end() - a.position) size = a.next_entry_end() - a.position;
            send_beat(a, size);
          end
          if (!b.done()) send_beat(b, flow_stream::beat_size(-32));
        end
        check_reports($sformatf("chains interleaved, TLS 1.%0d", version ? 3 : 2));
      end

      // oversize lists, and the largest list that is not
      begin
        flow_stream s = new_stream(5, 0);
        bytes_t certs[$];
        s.add(certificate_message(0, noise(200), 0, 1 << 20));
        send_all(s, -32);
        s = new_stream(5, 0);
        certs.push_back(cim_tb_builder::compact(600, 1));
        s.add_chain(certs);
        send_all(s, -32);
        s = new_stream(6, 1);
        s.add(certificate_message(1, noise(100), 2, 24'hFFFFFF));
        send_all(s, BEATS_FULL);
        s = new_stream(6, 1);
        s.add_chain(certs, 0, 1);
        send_all(s, BEATS_FULL);
        s = new_stream(7, 0);
        s.add(certificate_message(0, entry(cim_tb_builder::compact(601, 2), 0), 0, 20'hFFFFF));
        send_all(s, -32);
        s = new_stream(7, 0);
        s.add_chain(certs);
        send_all(s, -32);
        check_reports("chains oversize lists");
      end

      // empty list, Certificate message length not used, empty beats, message lengths
      begin
        flow_stream s = new_stream(9, 0);
        flow_stream t = new_stream(10, 1);
        flow_stream u = new_stream(11, 0);
        bytes_t certs[$];
        bytes_t list;
        bytes_t wrong;
        s.add(certificate_message(0, list));
        certs.push_back(cim_tb_builder::compact(610, 1));
        s.add_chain(certs);
        list = entry(cim_tb_builder::compact(611, 0), 0);
        append(list, entry(cim_tb_builder::compact(612, 3), 0));
        wrong = certificate_message(0, list);
        wrong[1] = 8'h00;
        wrong[2] = 8'h00;
        wrong[3] = 8'h00;
        s.add(wrong);
        s.add_other(8'd20, 0);
        s.add_other(8'd4, 1000);
        s.add_chain(certs);
        t.add_other(8'd2, 90);
        certs.delete();
        certs.push_back(cim_tb_builder::compact(613, 4));
        t.add_chain(certs, 255, 300);
        t.add_other(8'd20, 32);
        u.add_other(8'd2, 20);
        certs.delete();
        certs.push_back(cim_tb_builder::compact(614, 2));
        u.add_chain(certs);
        send_beat(u, 0);
        while (!s.done() || !t.done()) begin
          if (!s.done()) send_beat(s, flow_stream::beat_size(BEATS_RANDOM));
          if (!t.done()) send_beat(t, flow_stream::beat_size(BEATS_RANDOM));
        end
        send_all(u, BEATS_RANDOM);
        check_reports("chains framing");
      end

      // an entry past the list end, and TLS 1.3 extensions past it
      begin
        flow_stream s = new_stream(12, 0);
        flow_stream t = new_stream(13, 1);
        bytes_t certs[$];
        bytes_t list = entry(cim_tb_builder::compact(620, 1), 0);
        bytes_t cert = cim_tb_builder::compact(622, 2);
        append(list, big_endian(5000, 3));
        append(list, noise(40));
        s.add(certificate_message(0, list));
        s.add_other(8'd14, 0);
        certs.push_back(cim_tb_builder::compact(621, 1));
        s.add_chain(certs);
        send_all(s, -32);
        list = big_endian(cert.size(), 3);
        append(list, cert);
        append(list, big_endian(900, 2));
        append(list, noise(10));
        t.add(certificate_message(1, list, 0));
        t.add_chain(certs, 0, 4);
        send_all(t, -32);
        check_reports("chains past the list end");
      end

      // eighteen entries
      begin
        flow_stream s = new_stream(15, 1);
        bytes_t certs[$];
        int first = sink.reports.size();
        int last_left = 1 << 21;
        int count = 0;
        for (int n = 0; n < 18; n++) certs.push_back(cim_tb_builder::compact(700 + n, n % 4));
        s.add_chain(certs, 0, 2);
        checks.allow_no_lane = 1;
        foreach (s.span_end[i]) begin
          send_upto(s, s.span_end[i], BEATS_FULL);
          source.pause(150);
        end
        send_all(s, BEATS_FULL);
        check_reports("chains eighteen entries");
        checks.allow_no_lane = 0;
        for (int i = first; i < sink.reports.size(); i++) begin
          logic [255:0] r = sink.reports[i].data;
          if (r[3:0] != REC_CERT || record_flow(r) != 15) continue;
          count++;
        end
        // the records in list order, by falling list_left
        for (int expected_index = 0; expected_index < 18; expected_index++) begin
          int best = -1;
          int best_left = -1;
          for (int i = first; i < sink.reports.size(); i++) begin
            logic [255:0] r = sink.reports[i].data;
            if (r[3:0] != REC_CERT || record_flow(r) != 15) continue;
            if (record_list_left(r) < last_left && record_list_left(r) > best_left) begin
              best = i;
              best_left = record_list_left(r);
            end
          end
          if (best < 0) begin
            fail($sformatf("chains eighteen entries: no record for entry %0d", expected_index));
            break;
          end
          if (record_index(sink.reports[best].data) != (expected_index < 15 ? expected_index : 15))
            fail($sformatf("chains eighteen entries: entry %0d has index %0d", expected_index,
                           record_index(sink.reports[best].data)));
          last_left = best_left;
        end
        if (count != 18) fail($sformatf("chains eighteen entries: %0d records, not 18", count));
      end

      // an entry of zero length
      begin
        flow_stream s = new_stream(16, 0);
        bytes_t list = big_endian(0, 3);
        append(list, entry(cim_tb_builder::compact(630, 1), 0));
        s.add(certificate_message(0, list));
        s.add_other(8'd14, 0);
        send_all(s, -32);
        check_reports("chains empty entry");
      end
    endtask

    // CERTIFICATE ENCODINGS
    // Batches of one certificate fewer than the lanes' descriptor queues hold, from one flow,
    // so that a lane is always free.
    task send_batch(string stage, int flow, bit tls13, bytes_t certs[$]);
      flow_stream s = new_stream(flow, tls13);
      int batch = 4 * LANES - 1;
      for (int i = 0; i < certs.size(); i += batch) begin
        bytes_t part[$];
        for (int k = i; k < i + batch && k < certs.size(); k++) part.push_back(certs[k]);
        s.add_chain(part, tls13 ? i % 7 : 0, tls13 ? i % 9 : 0);
        s.add_other(8'd20, 12);
        send_all(s, BEATS_RANDOM);
        check_reports($sformatf("%s, entries %0d to %0d", stage, i, i + part.size() - 1));
      end
    endtask

    task run_certificates();
      bytes_t certs[$];
      cert_options_t o;
      int serial = 2000;
      int san_counts[$] = '{0, 1, 2, 15, 16, 17, 25};
      int nesting[$] = '{8, 9, 12, 20};

      foreach (san_counts[i]) begin
        o = plain_options(random_range(50, 300));
        o.san_names = san_counts[i];
        o.san_critical = i % 2;
        certs.push_back(cim_tb_builder::build(o, serial++));
      end
      send_batch("certificates SAN lists", 17, 0, certs);

      certs.delete();
      for (int f = int'(FAULT_HIGH_TAG); f <= int'(FAULT_SAN_INDEFINITE); f++) begin
        o = plain_options(random_range(50, 300));
        o.san_names = 5;
        o.fault = fault_t'(f);
        certs.push_back(cim_tb_builder::build(o, serial++));
      end
      send_batch("certificates malformed", 18, 1, certs);

      // A certificate early in a batch goes to lane 0 and a late one to lane 1.
      certs.delete();
      o = plain_options(70);
      o.second_list = 1;
      certs.push_back(cim_tb_builder::build(o, serial++));
      foreach (nesting[i]) begin
        o = plain_options(100);
        o.nesting = nesting[i];
        certs.push_back(cim_tb_builder::build(o, serial++));
        o = plain_options(100);
        o.issuer_nesting = nesting[i];
        certs.push_back(cim_tb_builder::build(o, serial++));
      end
      for (int form = 1; form <= 3; form++) begin
        o = plain_options(150);
        o.form = form;
        certs.push_back(cim_tb_builder::build(o, serial++));
      end
      o = plain_options(80);
      o.unique_ids = 1;
      o.version = 0;
      certs.push_back(cim_tb_builder::build(o, serial++));
      o = plain_options(90);
      o.second_list = 1;
      certs.push_back(cim_tb_builder::build(o, serial++));
      o = plain_options(80);
      o.serial_bytes = 1;
      o.extra_extensions = 0;
      certs.push_back(cim_tb_builder::build(o, serial++));
      o = plain_options(80);
      o.serial_bytes = 20;
      o.san_names = 0;
      o.extra_extensions = 0;
      certs.push_back(cim_tb_builder::build(o, serial++));
      send_batch("certificates nesting and lengths", 19, 0, certs);

      certs.delete();
      for (int n = 0; n < 20; n++) certs.push_back(cim_tb_builder::random(200, 3000, serial++));
      send_batch("certificates random", 20, 1, certs);

      send_batch("certificates from the case generator", 21, 1, cases);
    endtask

    // LANES AND TRACKERS
    task run_lanes();
      // no free lane
      begin
        flow_stream holders[$];
        flow_stream d = new_stream(13, 0);
        bytes_t certs[$];
        for (int f = 0; f < LANES; f++) begin
          flow_stream s = new_stream(10 + f, f == 1);
          bytes_t one_cert[$];
          one_cert.push_back(cim_tb_builder::random(3000, 3500, 800 + f));
          s.add_chain(one_cert);
          s.add_other(8'd14, 0);
          holders.push_back(s);
          send_upto(s, s.span_start[0] + 300, BEATS_FULL);
        end
        for (int n = 0; n < 3; n++) certs.push_back(cim_tb_builder::compact(810 + n, 2));
        d.add_chain(certs);
        checks.substitute(13, conn_of[13], 0, SUB_NO_LANE);
        send_upto(d, d.span_end[0], BEATS_FULL);
        send_all(holders[0], BEATS_FULL);
        send_upto(d, d.span_end[1], BEATS_FULL);
        send_all(d, BEATS_FULL);
        for (int f = 1; f < LANES; f++) send_all(holders[f], BEATS_FULL);
        check_reports("lanes no free lane");
      end

      // every tracker held
      begin
        flow_stream holders[$];
        flow_stream m = new_stream(28, 0);
        flow_stream renewed;
        bytes_t certs[$];
        for (int f = 0; f < 8; f++) begin
          flow_stream s = new_stream(20 + f, f % 2);
          bytes_t one_cert[$];
          one_cert.push_back(cim_tb_builder::random(2000, 2400, 900 + f));
          s.add_chain(one_cert);
          s.add_other(8'd14, 0);
          holders.push_back(s);
          send_upto(s, s.span_start[0] + 43, BEATS_FULL);
          if (f >= LANES) checks.substitute(20 + f, conn_of[20 + f], 0, SUB_NO_LANE);
        end
        for (int n = 0; n < 2; n++) certs.push_back(cim_tb_builder::compact(920 + n, 1));
        m.add_chain(certs);
        m.add_other(8'd14, 0);
        checks.substitute(28, conn_of[28], 0, SUB_LIST_SKIPPED);
        checks.substitute(28, conn_of[28], 1, SUB_DROP);
        send_all(m, -32);

        // new connection on a skipping flow
        renewed = new_stream(27, 0);
        certs.delete();
        certs.push_back(cim_tb_builder::compact(930, 2));
        renewed.add_other(8'd2, 60);
        renewed.add_chain(certs);
        renewed.add_other(8'd14, 0);
        send_upto(renewed, renewed.span_start[0], BEATS_FULL);
        for (int f = 0; f < 7; f++) send_all(holders[f], BEATS_FULL);
        send_all(renewed, BEATS_FULL);
        certs.delete();
        certs.push_back(cim_tb_builder::compact(931, 0));
        m.add_chain(certs);
        send_all(m, BEATS_FULL);
        check_reports("lanes tracker pool full");
      end

      // a flow ID reused mid-certificate, TLS 1.3 and 1.2
      begin
        flow_stream s = new_stream(30, 1);
        flow_stream t;
        bytes_t certs[$];
        certs.push_back(cim_tb_builder::random(2000, 2400, 950));
        s.add_other(8'd2, 60);
        s.add_chain(certs, 0, 6);
        send_upto(s, s.span_start[0] + 1000, BEATS_FULL);
        t = new_stream(30, 1);
        certs.delete();
        certs.push_back(cim_tb_builder::compact(951, 1));
        certs.push_back(cim_tb_builder::compact(952, 2));
        t.add_chain(certs, 0, 3);
        t.add_other(8'd20, 32);
        send_all(t, BEATS_FULL);

        s = new_stream(31, 0);
        certs.delete();
        certs.push_back(cim_tb_builder::random(1500, 1800, 953));
        s.add_chain(certs);
        send_upto(s, s.span_start[0] + 700, -32);
        t = new_stream(31, 0);
        certs.delete();
        certs.push_back(cim_tb_builder::compact(954, 1));
        t.add_chain(certs);
        send_all(t, -32);

        // a new connection inside an entry header, then during TLS 1.3 extensions
        s = new_stream(32, 0);
        certs.delete();
        certs.push_back(cim_tb_builder::compact(955, 1));
        s.add_chain(certs);
        send_upto(s, s.span_start[0] + 2, BEATS_FULL);
        s = new_stream(32, 1);
        certs.delete();
        certs.push_back(cim_tb_builder::compact(956, 1));
        s.add_chain(certs, 0, 40);
        send_upto(s, s.span_end[0] - 20, BEATS_FULL);
        s = new_stream(32, 0);
        certs.delete();
        certs.push_back(cim_tb_builder::compact(957, 1));
        s.add_chain(certs);
        send_all(s, BEATS_FULL);
        check_reports("lanes new connection mid-certificate");
      end

      // two connections on one flow ID with certificates in flight at once
      begin
        bytes_t certs[$];
        flow_stream p;
        certs.push_back(cim_tb_builder::random(1400, 1600, 960));
        certs.push_back(cim_tb_builder::random(1400, 1600, 961));
        p = new_stream(33, 0);
        p.add_chain(certs);
        send_all(p, BEATS_FULL);
        p = new_stream(33, 0);
        p.add_chain(certs);
        send_all(p, BEATS_FULL);
        check_reports("lanes two connections on one flow");
      end
    endtask

    // REPORT BACKPRESSURE
    // Flows with a chain each between other messages, and table entries for half the certificates.
    function void chain_jobs(ref flow_stream jobs[$], input int first_flow, int flows,
                                       int certs_each, int low, int high, int serial, bit hits);
      for (int f = 0; f < flows; f++) begin
        flow_stream s = new_stream(first_flow + f, f % 2);
        bytes_t certs[$];
        for (int n = 0; n < certs_each; n++) begin
          bytes_t c = cim_tb_builder::random(low, high, serial + f * 100 + n);
          if (hits && random_chance(50)) table_entries(c, 2, 16'h0300 + f * 16 + n);
          certs.push_back(c);
        end
        s.add_other(8'd2, random_range(20, 80));
        s.add_chain(certs, s.tls13 ? f : 0, s.tls13 ? (f * 7) % 13 : 0);
        s.add_other(8'd14, 0);
        jobs.push_back(s);
      end
    endfunction

    // With m_axis_tready low the lanes keep finished certificates and their descriptor
    // queues fill, so an entry may meet no free lane. Every entry must still give one record.
    task run_backpressure();
      checks.allow_no_lane = 1;

      // certificates finish while m_axis_tready is low and lookups are in flight
      begin
        flow_stream jobs[$];
        chain_jobs(jobs, 40, 2, 3, 700, 1100, 3000, 1);
        sink.ready_percent = 0;
        interleave(jobs, BEATS_FULL, LANES);
        repeat (5000) @(posedge bus.clk);
        sink.ready_percent = 100;
        check_reports("backpressure held ready");
      end

      // ready low and high in long and short runs
      begin
        flow_stream jobs[$];
        chain_jobs(jobs, 40, 3, 3, 300, 1500, 3100, 1);
        interleave(jobs, BEATS_MIXED, LANES);
        repeat (40) begin
          sink.ready_percent = 0;
          repeat (random_range(20, 400)) @(posedge bus.clk);
          sink.ready_percent = 100;
          repeat (random_range(1, 120)) @(posedge bus.clk);
        end
        check_reports("backpressure ready runs");
      end

      // random ready with table reads among the certificate records
      for (int i = 0; i < 3; i++) begin
        int percent[3] = '{50, 15, 85};
        flow_stream jobs[$];
        chain_jobs(jobs, 44, 3, 2, 300, 1200, 3200 + 1000 * i, 1);
        sink.ready_percent = percent[i];
        for (int n = 0; n < 6; n++) begin
          int bank = random_range(0, 7);
          source.command(table_read_command(bank, random_range(0, 255)));
        end
        interleave(jobs, BEATS_MIXED, LANES);
        source.command(register_read_command(REG_ID));
        check_reports($sformatf("backpressure ready %0d%%", percent[i]));
        sink.ready_percent = 100;
      end

      // ready low past the timeout
      // Oversize lists nearly fill the report queue first. Certificates larger than a ring
      // then stop mid-entry once the lanes hold finished certificates, so every tracker
      // waits through the stall.
      begin
        flow_stream jobs[$];
        write_timeout(2000);
        sink.ready_percent = 0;
        for (int f = 0; f < 12; f++) begin
          flow_stream s = new_stream(20 + f, 0);
          s.add(certificate_message(0, noise(8), 0, 1 << 20));
          send_all(s, BEATS_FULL);
        end
        chain_jobs(jobs, 50, LANES, 4, 2600, 3000, 3600, 0);
        interleave(jobs, BEATS_FULL, LANES);
        repeat (16000) @(posedge bus.clk);
        $display("%0.1f ns backpressure: no beat taken for %0d cycles, %0d beats waiting, after 16000 cycles of m_axis_tready low",
                 $realtime, bus.cycle - source.last_transfer, source.queue.size());
        if (source.idle() || bus.cycle - source.last_transfer < 4000)
          fail("backpressure longer than the timeout: the input did not stall for twice the timeout, so the case was not reached");
        sink.ready_percent = 100;
        check_reports("backpressure longer than the timeout");
        checks.allow_no_lane = 0;
      end

      // 16 KB certificate
      begin
        flow_stream holders[$];
        flow_stream a = new_stream(55, 0);
        bytes_t certs[$];
        write_timeout(6000);
        for (int f = 0; f < LANES - 1; f++) begin
          flow_stream s = new_stream(53 - f, f % 2);
          certs.delete();
          certs.push_back(cim_tb_builder::random(3000, 3200, 3700 + f));
          s.add_chain(certs, 0, f % 2 ? 5 : 0);
          send_upto(s, s.span_start[0] + 500, BEATS_FULL);
          holders.push_back(s);
        end
        certs.delete();
        certs.push_back(cim_tb_builder::sized(16384, 3702));
        a.add_chain(certs);
        send_all(a, BEATS_FULL);
        foreach (holders[f]) send_all(holders[f], BEATS_FULL);
        check_reports("backpressure 16 KB certificate", 30000);
        write_timeout(TIMEOUT_RESET);
        check_reports("backpressure timeout restored");
      end
    endtask

    // TIMEOUT
    // The TIMEOUT record of an entry that stopped, and the LIST_SKIPPED record of its resumption.
    function void expect_timeout(flow_stream s, int cert_length, int stop, bit resumes);
      int conn = conn_of[s.flow];
      int list_last = s.first_list_end();
      checks.expect_record(cim_model_pkg::reassembly_record(ST_TIMEOUT, s.flow, conn, 0,
                                                            list_last - s.span_start[0], cert_length), 1);
      if (resumes) begin
        checks.expect_record(cim_model_pkg::reassembly_record(ST_LIST_SKIPPED, s.flow, conn, 1,
                                                              list_last - stop, 0), 0);
        checks.substitute(s.flow, conn, 0, SUB_DROP);
        checks.substitute(s.flow, conn, 1, SUB_DROP);
      end
    endfunction

    task run_timeout();
      // a true timeout, then the flow resumes
      begin
        flow_stream s = new_stream(50, 0);
        bytes_t certs[$];
        bytes_t later[$];
        int stop;
        int first = sink.reports.size();
        longint last_byte;
        write_timeout(1000);
        certs.push_back(cim_tb_builder::sized(800, 4000));
        certs.push_back(cim_tb_builder::compact(4001, 1));
        later.push_back(cim_tb_builder::compact(4002, 2));
        s.add_chain(certs);
        s.add_other(8'd14, 0);
        s.add_chain(later);
        stop = s.span_start[0] + 3 + 300;
        send_upto(s, stop, BEATS_FULL);
        wait_source("timeout true", 2000);
        last_byte = source.last_transfer;
        repeat (1600) @(posedge bus.clk);
        for (int i = first; i < sink.reports.size(); i++)
          if (record_status(sink.reports[i].data) == int'(ST_TIMEOUT)) begin
            longint after = sink.reports[i].cycle - last_byte;
            $display("timeout true: TIMEOUT record %0d cycles after the last byte", after);
            if (after < 1000 || after > 1200)
              fail($sformatf("timeout true: TIMEOUT record %0d cycles after the last byte, TIMEOUT is 1000", after));
          end
        expect_timeout(s, certs[0].size(), stop, 1);
        send_all(s, BEATS_FULL);
        check_reports("timeout true timeout and resume");
      end

      // flows stop holding every lane while other flows keep the input busy
      begin
        flow_stream held[$];
        flow_stream busy[$];
        flow_stream g = new_stream(54, 0);
        flow_stream late = new_stream(62, 1);
        flow_stream renewed;
        bytes_t certs[$];
        int stops[LANES];
        int lengths[LANES];
        int stop_g;
        write_timeout(600);
        for (int f = 0; f < LANES; f++) begin
          flow_stream s = new_stream(51 + f, f % 2);
          certs.delete();
          certs.push_back(cim_tb_builder::sized(1000, 4100 + f));
          certs.push_back(cim_tb_builder::compact(4110 + f, 1));
          lengths[f] = certs[0].size();
          s.add_chain(certs);
          s.add_other(8'd20, 12);
          certs.delete();
          certs.push_back(cim_tb_builder::compact(4120 + f, 2));
          s.add_chain(certs);
          stops[f] = s.span_start[0] + 3 + 200;
          send_upto(s, stops[f], BEATS_FULL);
          held.push_back(s);
        end
        certs.delete();
        certs.push_back(cim_tb_builder::sized(900, 4130));
        certs.push_back(cim_tb_builder::compact(4131, 1));
        g.add_chain(certs);
        stop_g = g.span_start[0] + 3 + 100;
        send_upto(g, stop_g, BEATS_FULL);
        checks.expect_record(cim_model_pkg::reassembly_record(ST_NO_LANE, 54, conn_of[54], 0,
                                                              g.first_list_end() - g.span_start[0],
                                                              certs[0].size()), 0);
        for (int f = 0; f < 6; f++) begin
          flow_stream s = new_stream(56 + f, f % 2);
          s.add_other(8'd4, 8000);
          busy.push_back(s);
        end
        for (int n = 0; n < 1000; n++) send_beat(busy[n % 6], 32);
        certs.delete();
        certs.push_back(cim_tb_builder::compact(4140, 1));
        certs.push_back(cim_tb_builder::compact(4141, 3));
        late.add_chain(certs, 0, 2);
        send_all(late, BEATS_FULL);
        foreach (busy[f]) send_all(busy[f], 32);
        for (int f = 0; f < LANES; f++)
          expect_timeout(held[f], lengths[f], stops[f], 0);
        check_reports("timeout under sustained traffic");

        // a resumed flow skips its list once, a skipping flow the same, a new connection is clean
        checks.expect_record(cim_model_pkg::reassembly_record(ST_LIST_SKIPPED, 51, conn_of[51], 1,
                                                              held[0].first_list_end() - stops[0], 0), 0);
        checks.substitute(51, conn_of[51], 0, SUB_DROP);
        checks.substitute(51, conn_of[51], 1, SUB_DROP);
        send_all(held[0], -32);
        checks.substitute(54, conn_of[54], 0, SUB_DROP);
        checks.substitute(54, conn_of[54], 1, SUB_DROP);
        checks.expect_record(cim_model_pkg::reassembly_record(ST_LIST_SKIPPED, 54, conn_of[54], 1,
                                                              g.span_end[1] - stop_g, 0), 0);
        send_all(g, -32);
        checks.substitute(52, conn_of[52], 0, SUB_DROP);
        renewed = new_stream(52, 0);
        certs.delete();
        certs.push_back(cim_tb_builder::compact(4150, 1));
        renewed.add_chain(certs);
        send_all(renewed, -32);
        check_reports("timeout resume and new connection");
      end

      // TIMEOUT 0 disables the timeout
      begin
        flow_stream s = new_stream(63, 0);
        bytes_t certs[$];
        write_timeout(0);
        certs.push_back(cim_tb_builder::compact(4200, 1));
        s.add_chain(certs);
        send_upto(s, s.span_start[0] + 100, BEATS_FULL);
        wait_source("timeout disabled", 2000);
        repeat (3000) @(posedge bus.clk);
        send_all(s, BEATS_FULL);
        write_timeout(TIMEOUT_RESET);
        check_reports("timeout disabled");
      end
    endtask

    // TABLE AND REGISTERS
    function logic [127:0] random_word128();
      logic [127:0] word;
      for (int i = 0; i < 4; i++) word[32 * i +: 32] = random_word();
      return word;
    endfunction

    task run_table();
      // registers
      begin
        logic [255:0] odd = register_read_command(8'h05);
        source.command(register_read_command(REG_ID));
        source.command(register_read_command(REG_TIMEOUT));
        source.command(register_read_command(8'h05));
        source.command(register_read_command(8'h40));
        source.command(register_read_command(8'hFF));
        source.command(register_write_command(REG_TIMEOUT, 32'hFF12_3456));
        source.command(register_read_command(REG_TIMEOUT));
        source.command(register_write_command(REG_ID, 32'h0));
        source.command(register_write_command(REG_CERTS, 32'd77));
        source.command(register_write_command(8'h22, 32'h1234));
        source.command(register_read_command(REG_ID));
        odd[7:0] = 8'h00;
        source.command(odd);
        odd[7:0] = 8'h05;
        source.command(odd);
        odd[7:0] = 8'h81;
        source.command(odd);
        odd[7:0] = 8'hFF;
        odd[255:100] = '1;
        source.command(odd);
        check_counters("table registers");
        write_timeout(TIMEOUT_RESET);
        source.command(register_read_command(REG_TIMEOUT));
        check_reports("table timeout restored");
      end

      // back-to-back writes to one word, a read, then lookups of both ways
      begin
        int bank = 5;
        int row = 60;
        int serial_x = cim_tb_builder::serial_at(bank, row, 1 << 20);
        int serial_y = cim_tb_builder::serial_at(bank, row, serial_x + 1);
        cert_options_t o = plain_options(200);
        bytes_t certs[$];
        flow_stream s = new_stream(34, 0);
        logic [127:0] word;
        if (serial_x < 0 || serial_y < 0) fail("table: no serial number found for the chosen word");
        o.serial_bytes = 4;
        word = checks.table_model.entry_word(cim_tb_builder::serial_key(serial_x), 16'h1111, cim_tb_builder::serial_key(serial_y), 16'h2222);
        source.command(table_write_command(bank, row, random_word128()));
        source.command(table_write_command(bank, row, word));
        source.command(table_read_command(bank, row));
        certs.push_back(cim_tb_builder::build(o, serial_x));
        certs.push_back(cim_tb_builder::build(o, serial_y));
        s.add_chain(certs);
        send_all(s, BEATS_FULL);
        check_reports("table back-to-back writes");

        // a write to the word after those lookups, a read, and the same certificates again
        source.command(table_write_command(bank, row, checks.table_model.entry_word(
                         cim_tb_builder::serial_key(serial_y), 16'h3333, 64'h0, 16'h0)));
        source.command(table_read_command(bank, row));
        s = new_stream(35, 1);
        s.add_chain(certs, 0, 1);
        send_all(s, BEATS_FULL);
        check_reports("table rewritten word");
      end

      // writes and reads over every bank, and words never written
      begin
        for (int n = 0; n < 32; n++) begin
          int bank = n % 8;
          int row = random_range(0, 255);
          source.command(table_write_command(bank, row, random_word128()));
          if (random_chance(70)) source.command(table_read_command(bank, row));
        end
        for (int n = 0; n < 8; n++) source.command(table_read_command(n, 255 - n));
        check_reports("table writes and reads");
      end

      // writes that meet the lookups of certificates in flight, and reads among the lookups
      begin
        flow_stream first[$];
        flow_stream second[$];
        logic [63:0] keys[$];
        for (int f = 0; f < 3; f++) begin
          flow_stream s = new_stream(36 + f, f % 2);
          flow_stream t = new(36 + f, f % 2, 0);
          bytes_t a[$];
          bytes_t b[$];
          for (int n = 0; n < 3; n++) begin
            bytes_t c = cim_tb_builder::random(600, 1200, 4300 + f * 10 + n);
            keys.push_back(cim_tb_checker::sha256_key(c));
            if (n < 2) a.push_back(c); else b.push_back(c);
          end
          s.add_chain(a);
          t.add_chain(b);
          first.push_back(s);
          second.push_back(t);
        end
        foreach (keys[i])
          source.command(table_write_command(int'(keys[i][2:0]), int'(keys[i][10:3]),
                                               checks.table_model.entry_word(keys[i], 16'h4000 + 16'(i), 64'h0, 16'h0)));
        check_reports("table entries for the lookups");
        checks.collisions = 1;
        checks.old_taken = 0;
        interleave(first, BEATS_FULL, LANES);
        foreach (keys[i]) begin
          source.command(table_write_command(int'(keys[i][2:0]), int'(keys[i][10:3]),
                                               checks.table_model.entry_word(64'h0, 16'h0, keys[i], 16'h5000 + 16'(i))));
          source.command(table_read_command(int'(keys[i][2:0]), int'(keys[i][10:3])));
        end
        interleave(second, BEATS_FULL, LANES);
        check_reports("table writes meet lookups");
        checks.collisions = 0;
      end

      // a configuration beat carries connection bits and an empty tkeep, mid-certificate
      begin
        flow_stream s = new_stream(45, 0);
        bytes_t certs[$];
        input_beat_t command;
        certs.push_back(cim_tb_builder::random(1000, 1200, 4400));
        s.add_chain(certs);
        send_upto(s, s.span_start[0] + 500, BEATS_FULL);
        command = command_beat(table_read_command(1, 2));
        command.user = 3'b111;
        command.flow = 6'd45;
        command.keep = '0;
        source.push(command);
        send_all(s, BEATS_FULL);
        check_reports("table command beat with connection bits");
      end

      // an oversize list counts as a drop
      begin
        flow_stream s = new_stream(46, 0);
        s.add(certificate_message(0, noise(64), 0, 1 << 20));
        send_all(s, BEATS_FULL);
        check_counters("table counters");
      end
    endtask

    // RESETS
    task run_resets();
      // rst_n alone at its minimum length in mid-traffic
      begin
        flow_stream jobs[$];
        bytes_t marked = cim_tb_builder::random(600, 800, 5000);
        bytes_t certs[$];
        flow_stream s;
        int target;
        longint first_after = -1;
        table_entries(marked, 3, 16'h0600);
        write_timeout(24'h05_4321);
        chain_jobs(jobs, 2, 3, 3, 1000, 1500, 5100, 0);
        certs.push_back(marked);
        jobs[0].add_chain(certs);
        target = source.taken.size();
        interleave(jobs, BEATS_FULL, LANES);
        target += source.queue.size() / 2;
        for (int c = 0; c < 20000 && source.taken.size() < target; c++) @(posedge bus.clk);
        pulse_rst(8);
        wait_ready("resets rst_n", 3000);
        for (int i = 0; i < source.taken.size(); i++)
          if (source.taken[i].epoch == source.epoch) begin
            first_after = source.taken[i].cycle;
            break;
          end
        $display("resets rst_n: s_axis_tready rose %0d cycles after rst_n, first beat taken in cycle %0d, ready in %0d",
                 source.ready_rise - source.release_cycle, first_after, source.ready_rise);
        if (source.ready_rise - source.release_cycle < 256)
          fail($sformatf("resets rst_n: s_axis_tready rose %0d cycles after rst_n, before the 256-row initialization",
                         source.ready_rise - source.release_cycle));
        if (first_after != source.ready_rise)
          fail($sformatf("resets rst_n: a beat offered through initialization was taken in cycle %0d, ready rose in %0d",
                         first_after, source.ready_rise));
        s = new_stream(2, 0);
        s.add_chain(certs);
        send_all(s, BEATS_FULL);
        traffic_check("resets rst_n new connections", 3, 4);
        source.command(register_read_command(REG_TIMEOUT));
        check_counters("resets rst_n");
      end

      // trst_n alone at its minimum length in mid-traffic, then a TAP access
      begin
        flow_stream jobs[$];
        logic [31:0] id;
        tap.instruction(IR_BYPASS);
        chain_jobs(jobs, 6, 2, 3, 600, 1200, 5200, 0);
        interleave(jobs, BEATS_FULL, LANES);
        repeat (300) @(posedge bus.clk);
        tap.pulse_trst();
        tap.read_idcode(id);
        if (id !== IDCODE) fail($sformatf("resets trst_n: IDCODE %h after trst_n", id));
        check_reports("resets trst_n");
      end

      // both resets together in mid-traffic
      begin
        flow_stream jobs[$];
        logic [31:0] id;
        chain_jobs(jobs, 8, 2, 3, 600, 1200, 5300, 0);
        interleave(jobs, BEATS_FULL, LANES);
        repeat (300) @(posedge bus.clk);
        bus.rst_n_next = 1'b0;
        tap.hold_trst();
        repeat (20) @(posedge bus.clk);
        bus.rst_n_next = 1'b1;
        reset_conns();
        tap.release_trst();
        tap.read_idcode(id);
        if (id !== IDCODE) fail($sformatf("resets both: IDCODE %h after trst_n", id));
        wait_ready("resets both", 3000);
        traffic_check("resets both then traffic", 8, 9);
      end

      // rst_n swept across the clk cycles around a TAP write of MBIST_CONTROL
      for (int offset = 0; offset <= 16; offset++) begin
        logic [127:0] status;
        logic [127:0] control;
        bit done;
        string stage = $sformatf("resets sweep %0d", offset);
        tap.write_register(IR_MBIST_CONTROL, 2, 2'b01);
        functional_reset();
        repeat (30) @(posedge bus.clk);
        expect_held(stage, 20);
        fork
          tap.write_register(IR_MBIST_CONTROL, 2, 2'b11);
          begin
            int updates = tap.updates;
            while (tap.updates == updates) @(posedge bus.clk);
            repeat (offset) @(posedge bus.clk);
            pulse_rst(8);
          end
        join
        tap.poll_status(60, status, done);
        if (done && status[STATUS_BITS-1:1] != '0)
          fail($sformatf("%s: BIST failed, status %h", stage, status[STATUS_BITS-1:0]));
        tap.read_register(IR_MBIST_CONTROL, 2, control);
        if (control[1:0] !== 2'b11) fail($sformatf("%s: MBIST_CONTROL reads %b, not 11", stage, control[1:0]));
        $display("%s: BIST %s", stage, done ? "ran and passed" : "did not finish");
        tap.write_register(IR_MBIST_CONTROL, 2, 2'b00);
        wait_ready(stage, 3000);
        traffic_check({stage, " traffic"}, 10 + offset, 11 + offset, 1);
      end
    endtask

    // TAP AND MEMORY BIST
    function void check_status(string stage, logic [127:0] status, bit done);
      if (!done) fail($sformatf("%s: MBIST_STATUS done never rose", stage));
      else if (status[MACROS:1] !== '0)
        fail($sformatf("%s: March C- fail flags %b", stage, status[MACROS:1]));
      else if (status[STATUS_BITS-1:MACROS+1] !== '0)
        fail($sformatf("%s: first failing addresses %h with no fail flag", stage, status[STATUS_BITS-1:MACROS+1]));
    endfunction

    task start_bist(string stage);
      tap.write_register(IR_MBIST_CONTROL, 2, 2'b01);
      functional_reset();
      repeat (30) @(posedge bus.clk);
      expect_held({stage, " select"}, 40);
      tap.write_register(IR_MBIST_CONTROL, 2, 2'b11);
    endtask

    task run_bist(string stage);
      logic [127:0] status;
      bit done;
      longint started = bus.cycle;
      start_bist(stage);
      tap.poll_status(400, status, done);
      check_status(stage, status, done);
      $display("%0.1f ns %s: done seen %0d cycles after select, status %h", $realtime, stage, bus.cycle - started,
               status[STATUS_BITS-1:0]);
      tap.write_register(IR_MBIST_CONTROL, 2, 2'b00);
      wait_ready({stage, " exit"}, 3000);
    endtask

    // SCAN CHAIN BYPASS
    // Every chain shifts whatever its bypass bit. The write and the flush fill it with one value
    // and the pattern stays inside it, so a chain that is not bypassed must hold scan_out at its
    // tail value, which is the tie in the RTL and the last flop in a stitched netlist.
    // A value set at a rising edge reaches scan_in at the falling edge, is taken at the next
    // rising edge and shows at the falling edge after that.
    logic [15:0] tail_after[2];            // by flush value

    task check_chains(string stage, logic [15:0] mask, bit flush);
      logic [15:0] driven = {16{flush}};
      logic [15:0] tail;
      longint flush_start = bus.cycle;
      bus.scan_en_next = 1'b1;
      bus.scan_in_next = driven;
      tap.write_register(IR_SCAN_CONFIG, 17, {mask, 1'b1});
      repeat (4) @(posedge bus.clk);
      if (mask != '1)
        while (bus.cycle - flush_start < FLUSH_CYCLES) @(posedge bus.clk);

      for (int c = 0; c < PATTERN_CYCLES; c++) begin
        logic [15:0] earlier = driven;
        @(posedge bus.clk);
        driven = 16'(random_word());
        bus.scan_in_next = driven;
        @(negedge bus.clk);
        if (c == 0) begin
          tail = bus.scan_out;
          if ($isunknown(tail & ~mask))
            fail($sformatf("%s: scan_out %b is unknown after the flush", stage, tail));
        end
        if ((bus.scan_out & mask) !== (earlier & mask)) begin
          fail($sformatf("%s: scan_out %h, bypass flops should show %h", stage, bus.scan_out & mask,
                         earlier & mask));
          break;
        end
        if ((bus.scan_out & ~mask) !== (tail & ~mask)) begin
          fail($sformatf("%s: chains %b left their tail value %b during a pattern shorter than any chain",
                         stage, (bus.scan_out ^ tail) & ~mask, tail & ~mask));
          break;
        end
      end
      tail_after[flush] = (tail_after[flush] & mask) | (tail & ~mask);
      $display("%0.1f ns %s: %0d pattern bits on each chain after a flush of %0ds, tails %b", $realtime, stage,
               PATTERN_CYCLES, flush, tail & ~mask);

      @(posedge bus.clk);
      bus.scan_en_next = 1'b0;
      bus.scan_in_next = '0;
    endtask

    // Test mode through SCAN_CONFIG with clocks running, every chain bypassed in two masks and
    // flushed with zeros and with ones in the other two, then leaving test mode.
    task test_mode(string prefix);
      logic [15:0] masks[4] = '{16'h5555, 16'hAAAA, 16'h0000, 16'hFFFF};
      bit          flush[4] = '{1'b0, 1'b0, 1'b1, 1'b0};
      logic [15:0] changed;
      logic [127:0] value;
      longint left;
      int updates_before = tap.updates;
      int ready_fall = -1;
      // The ready count starts at the falling tck edge of Update-DR that sets test mode.
      if (bus.s_axis_tready !== 1'b1) fail($sformatf("%s test mode: s_axis_tready not high before test mode", prefix));
      fork
        begin
          wait (tap.updates != updates_before);
          @(negedge bus.tck);
          for (int c = 1; c <= 16 && ready_fall < 0; c++) begin
            @(posedge bus.clk);
            if (bus.s_axis_tready === 1'b0) ready_fall = c;
          end
        end
      join_none
      tap.write_register(IR_SCAN_CONFIG, 17, {masks[0], 1'b1});
      repeat (20) @(posedge bus.clk);
      if (ready_fall < 0 || ready_fall > ENTRY_READY_CYCLES)
        fail($sformatf("%s test mode: s_axis_tready fell %0d cycles after the update, not within %0d",
                       prefix, ready_fall, ENTRY_READY_CYCLES));
      $display("%s test mode entry: s_axis_tready low %0d cycles after the TAP update", prefix, ready_fall);
      functional_reset();
      repeat (30) @(posedge bus.clk);
      expect_held($sformatf("%s test mode", prefix), 40);

      // chain select at every level
      foreach (masks[m])
        check_chains($sformatf("%s test mode, mask %h", prefix, masks[m]), masks[m], flush[m]);
      expect_held($sformatf("%s test mode after the chains", prefix), 1);
      tap.read_register(IR_SCAN_CONFIG, 17, value);
      if (value[16:0] !== {16'hFFFF, 1'b1})
        fail($sformatf("%s test mode: SCAN_CONFIG reads %h", prefix, value[16:0]));

      // Tied tails read 0 after either flush, as in the RTL. A stitched chain shows the flush
      // value, inverted or not, so a tail that stays put among stitched chains is a broken select.
      changed = tail_after[0] ^ tail_after[1];
      if (changed != '1 && (changed != '0 || tail_after[0] != '0))
        fail($sformatf("%s test mode: chains %b keep their tail value when the flush changes and the others do not",
                       prefix, ~changed));

      tap.write_register(IR_SCAN_CONFIG, 17, '0);
      left = bus.cycle;
      wait_ready($sformatf("%s test mode exit", prefix), 3000);
      $display("%s test mode exit: s_axis_tready high %0d cycles after the TAP update", prefix, bus.cycle - left);
      traffic_check($sformatf("%s after test mode", prefix), 5, 6);
    endtask

    task run_bypass();
      test_mode("bypass");
    endtask

    task run_mbist();
      logic [31:0]  id;
      logic [127:0] value;
      logic [127:0] out;
      logic [3:0]   codes[5] = '{4'b1111, 4'b0110, 4'b1010, 4'b0000, 4'b0101};

      // identification, bypass and read-back
      tap.pulse_trst();
      tap.scan_dr(32, '0, out);
      if (out[31:0] !== IDCODE) fail($sformatf("mbist: IDCODE %h after trst_n", out[31:0]));
      foreach (codes[i]) begin
        logic [127:0] pattern = 128'(random_word());
        tap.instruction(codes[i]);
        tap.scan_dr(16, pattern, out);
        if (out[15:0] !== {pattern[14:0], 1'b0})
          fail($sformatf("mbist: instruction %b shifts %h for %h, not one bit of delay", codes[i], out[15:0], pattern[15:0]));
      end
      // scans through Pause and straight from Capture to Exit1
      begin
        logic [127:0] captured;
        tap.scan_paused(1'b1, 4, 1, 128'(IR_IDCODE), captured);
        if (captured[3:0] !== IR_CAPTURE) fail($sformatf("mbist: paused instruction scan captured %b", captured[3:0]));
        tap.scan_paused(1'b0, 32, 13, '0, out);
        if (out[31:0] !== IDCODE) fail($sformatf("mbist: IDCODE %h through a paused scan", out[31:0]));
        tap.scan_empty(1'b0);
        tap.scan_empty(1'b1);
        tap.instruction(IR_IDCODE);
        tap.scan_dr(32, '0, out);
        if (out[31:0] !== IDCODE) fail($sformatf("mbist: IDCODE %h after scans that shift nothing", out[31:0]));
      end

      // register lengths
      begin
        logic [3:0] code[4] = '{IR_IDCODE, IR_SCAN_CONFIG, IR_MBIST_CONTROL, IR_MBIST_STATUS};
        int bits[4] = '{32, 17, 2, STATUS_BITS};
        foreach (code[i]) begin
          tap.instruction(code[i]);
          tap.scan_dr(bits[i] + 8, 128'hB7, out);
          if (out[bits[i] +: 8] !== 8'hB7)
            fail($sformatf("mbist: instruction %b selects a register that is not %0d bits long (%h)", code[i],
                           bits[i], out[bits[i] +: 8]));
        end
      end
      tap.write_register(IR_SCAN_CONFIG, 17, {16'hA5C3, 1'b0});
      tap.read_register(IR_SCAN_CONFIG, 17, value);
      if (value[16:0] !== {16'hA5C3, 1'b0}) fail($sformatf("mbist: SCAN_CONFIG reads %h", value[16:0]));
      tap.read_register(IR_MBIST_CONTROL, 2, value);
      if (value[1:0] !== 2'b00) fail($sformatf("mbist: MBIST_CONTROL reads %b after reset", value[1:0]));
      tap.reset_by_tms();
      tap.scan_dr(32, '0, out);
      if (out[31:0] !== IDCODE) fail($sformatf("mbist: IDCODE %h after Test-Logic-Reset", out[31:0]));
      tap.read_register(IR_SCAN_CONFIG, 17, value);
      if (value[16:0] !== '0) fail($sformatf("mbist: SCAN_CONFIG reads %h after Test-Logic-Reset", value[16:0]));
      tap.instruction(IR_IDCODE);
      traffic_check("mbist TAP only", 1, 2);

      // March C- on every macro, then traffic without rst_n
      run_bist("mbist");
      traffic_check("mbist then traffic", 3, 4);

      test_mode("mbist");

      // trst_n in mid-March
      begin
        start_bist("mbist trst_n");
        repeat (1200) @(posedge bus.clk);
        tap.pulse_trst();
        tap.read_idcode(id);
        if (id !== IDCODE) fail($sformatf("mbist trst_n: IDCODE %h", id));
        wait_ready("mbist trst_n", 3000);
        traffic_check("mbist after trst_n", 7, 8);
        run_bist("mbist again after trst_n");
        traffic_check("mbist after the second run", 9, 10);
      end

      // rst_n during the March
      begin
        logic [127:0] status;
        bit done;
        start_bist("mbist rst_n");
        repeat (1000) @(posedge bus.clk);
        bus.rst_n_next = 1'b0;
        tap.instruction(IR_MBIST_STATUS);
        tap.scan_dr(STATUS_BITS, '0, status);
        if (status[STATUS_BITS-1:0] !== '0)
          fail($sformatf("mbist rst_n: MBIST_STATUS %h while rst_n is held", status[STATUS_BITS-1:0]));
        @(posedge bus.clk);
        bus.rst_n_next = 1'b1;
        reset_conns();
        expect_held("mbist rst_n released", 300);
        tap.write_register(IR_MBIST_CONTROL, 2, 2'b01);
        tap.write_register(IR_MBIST_CONTROL, 2, 2'b11);
        tap.poll_status(400, status, done);
        check_status("mbist rerun after rst_n", status, done);
        tap.write_register(IR_MBIST_CONTROL, 2, 2'b00);
        wait_ready("mbist rst_n exit", 3000);
        traffic_check("mbist after rst_n", 11, 12);
      end
    endtask

    // MEMORY FAULTS
    // Rows with a bit stuck at 0 and at 1, from the plusargs that the macro models read.
    bit stuck_row [2][256];

    function bit read_faults();
      string rows;
      bit any = 0;
      foreach (stuck_row[value, row]) stuck_row[value][row] = 0;
      for (int value = 0; value < 2; value++) begin
        int start = 0;
        if (!$value$plusargs(value ? "macro_sa1=%s" : "macro_sa0=%s", rows)) continue;
        for (int i = 0; i <= rows.len(); i++) begin
          if (i == rows.len() || rows[i] == ",") begin
            int address = rows.substr(start, i - 1).atoi();
            if (address < 0 || address > 255) fail($sformatf("mbist_fault: row %0d is not an 8-bit address", address));
            else stuck_row[value][address] = 1;
            any = 1;
            start = i + 1;
          end
        end
      end
      return any;
    endfunction

    // Address of the first March C- read that meets a stuck bit, or -1. A macro of depth
    // rows is read only at the addresses below its depth, and row r holds the faults of
    // every address r + k x depth.
    function int first_failing_address(int depth);
      bit read_value [6] = '{0, 0, 1, 0, 1, 0};
      for (int element = 1; element < 6; element++) begin
        for (int step = 0; step < 256; step++) begin
          int address = element == 3 || element == 4 ? 255 - step : step;
          if (address >= depth) continue;
          for (int alias_row = address; alias_row < 256; alias_row += depth)
            if (stuck_row[!read_value[element]][alias_row]) return address;
        end
      end
      return -1;
    endfunction

    function string macro_name(int m);
      if (m < CONTEXT_MACRO) return $sformatf("bank %0d", m);
      if (m == CONTEXT_MACRO) return "context SRAM";
      return $sformatf("lane ring %0d", m - CONTEXT_MACRO - 1);
    endfunction

    task run_mbist_fault();
      logic [127:0] status;
      bit done;
      longint started;
      if (!read_faults()) begin
        fail("mbist_fault: no row given by +macro_sa0=ROWS or +macro_sa1=ROWS");
        return;
      end

      // Every stuck bit has been read once up(r1,w0) ends, 1,280 cycles into the March, and
      // done rises near cycle 2,570. A capture at 1,600 must still read all zero.
      start_bist("mbist_fault");
      started = bus.cycle;
      tap.instruction(IR_MBIST_STATUS);
      while (bus.cycle < started + 1600) @(posedge bus.clk);
      tap.scan_dr(STATUS_BITS, '0, status);
      if (status[STATUS_BITS-1:0] !== '0)
        fail($sformatf("mbist_fault: MBIST_STATUS %h before done", status[STATUS_BITS-1:0]));

      // flags and first failing addresses
      tap.poll_status(400, status, done);
      $display("%0.1f ns mbist_fault: done seen %0d cycles after run was set, status %h", $realtime, bus.cycle - started,
               status[STATUS_BITS-1:0]);
      if (!done) fail("mbist_fault: MBIST_STATUS done never rose");
      else begin
        for (int m = 0; m < MACROS; m++) begin
          int expected = first_failing_address(m == CONTEXT_MACRO ? 64 : 256);
          logic flag = status[1 + m];
          logic [7:0] first = status[1 + MACROS + 8 * m +: 8];
          if (flag !== (expected >= 0))
            fail($sformatf("mbist_fault: %s fail flag %b", macro_name(m), flag));
          else if (first !== (expected >= 0 ? 8'(expected) : 8'd0))
            fail($sformatf("mbist_fault: %s first failing address %0d, not %0d", macro_name(m), first, expected));
        end
      end
      tap.write_register(IR_MBIST_CONTROL, 2, 2'b00);
      wait_ready("mbist_fault exit", 3000);
    endtask

  endclass

endpackage
