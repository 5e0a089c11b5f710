`timescale 1ns/1ps

package cim_top_cases_pkg;

  import cim_pkg::*;
  import cim_tb_pkg::*;
  import cim_tb_build_pkg::*;
  import cim_tb_checker_pkg::*;
  import cim_tb_source_pkg::*;
  import cim_tb_sink_pkg::*;

  class cim_top_cases;

    virtual cim_tb_if bus;
    cim_tb_source     source;
    cim_tb_sink       sink;
    cim_tb_checker    checks;
    int               lanes;
    int               conn_of[FLOWS];

    string case_name;
    string case_rule;
    int    case_errors;
    int    first_report;
    int    passed;
    int    failed;

    function new(virtual cim_tb_if bus, int lanes);
      this.bus = bus;
      this.lanes = lanes;
      source = new(bus);
      sink = new(bus);
      checks = new();
      passed = 0;
      failed = 0;
    endfunction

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
      repeat (30) @(posedge bus.clk);
      bus.trst_n_next = 1'b1;
    endtask

    // CASE FRAME
    // Every case starts from rst_n, so a block that a case left hung does not
    // spoil the next one.
    task begin_case(string name, string rule);
      case_name = name;
      case_rule = rule;
      case_errors = errors;
      $display("%0.1f ns case %s at %0d lanes", $realtime, name, lanes);

      @(posedge bus.clk);
      bus.rst_n_next = 1'b0;
      repeat (2) @(posedge bus.clk);
      source.queue.delete();
      source.holding = 0;
      sink.ready_percent = 100;
      repeat (10) @(posedge bus.clk);
      bus.rst_n_next = 1'b1;
      foreach (conn_of[i]) conn_of[i] = 0;
      for (int c = 0; c < 3000 && bus.s_axis_tready !== 1'b1; c++) @(posedge bus.clk);
      if (bus.s_axis_tready !== 1'b1)
        fail($sformatf("%s: s_axis_tready still low 3000 cycles after rst_n", name));
      new_checker();
    endtask

    function void new_checker();
      checks = new();
      checks.fed_beats = source.taken.size();
      checks.fed_epoch = source.epoch;
      checks.checked_reports = sink.reports.size();
      first_report = sink.reports.size();
    endfunction

    // A stalled input is the hang that some cases look for, so the wait is
    // bounded and its failure names the rule.
    task wait_input(string step, int limit);
      for (int c = 0; c < limit && !source.idle(); c++) @(posedge bus.clk);
      if (!source.idle())
        fail($sformatf("%s: %s: the input stalled for good, %0d beats still waiting after %0d cycles with s_axis_tready %b, last beat taken in cycle %0d. %s",
                       case_name, step, source.queue.size() + 1, limit, bus.s_axis_tready,
                       source.last_transfer, case_rule));
    endtask

    // Waits for the expected records of the beats taken so far, giving up once
    // none has come for quiet cycles.
    task check_step(string step, int quiet = 6000);
      int received;
      int silent = 0;
      wait_input(step, 30000);
      checks.feed(source.taken, source.epoch);
      received = sink.reports.size();
      while (silent < quiet) begin
        checks.take(sink.reports);
        if (checks.scoreboard.missing() == 0) break;
        repeat (8) @(posedge bus.clk);
        silent = sink.reports.size() == received ? silent + 8 : 0;
        received = sink.reports.size();
      end
      repeat (300) @(posedge bus.clk);
      checks.take(sink.reports);
      if (checks.scoreboard.missing() != 0 || checks.scoreboard.unexpected.size() != 0)
        fail($sformatf("%s: %s: %0d expected records missing and %0d unexpected. %s", case_name, step,
                       checks.scoreboard.missing(), checks.scoreboard.unexpected.size(), case_rule));
      checks.close($sformatf("%s: %s", case_name, step));
    endtask

    function void case_verdict();
      if (errors == case_errors) begin
        passed++;
        $display("%0.1f ns case %s at %0d lanes: PASS", $realtime, case_name, lanes);
      end else begin
        failed++;
        $display("%0.1f ns case %s at %0d lanes: FAIL, %0d errors", $realtime, case_name, lanes,
                 errors - case_errors);
      end
    endfunction

    // STIMULUS
    function flow_stream new_stream(int flow, bit tls13);
      flow_stream s = new(flow, tls13, 1);
      conn_of[flow] = (conn_of[flow] + 1) % 256;
      return s;
    endfunction

    function void send_upto(flow_stream s, int position);
      input_beat_t beats[$];
      s.upto(position, BEATS_FULL, beats);
      source.push_all(beats);
    endfunction

    function void send_all(flow_stream s);
      send_upto(s, s.data.size());
    endfunction

    function void write_timeout(int value);
      source.command(register_write_command(int'(REG_TIMEOUT), 32'(value)));
    endfunction

    function void expect_reassembly(status_t status, int flow, int index, int list_left, int length,
                                    bit lane_masked);
      checks.expect_record(cim_model_pkg::reassembly_record(int'(status), flow, conn_of[flow], index,
                                                            list_left, length), lane_masked);
    endfunction

    // CASES
    // A certificate longer than the ring stops half way, so the lane holds a
    // full ring and its staging buffer holds the last bytes that passed the
    // parser. A new connection on the flow then cuts it.
    task run_abort_full_ring();
      flow_stream s;
      flow_stream renewed;
      bytes_t certs[$];
      begin_case("abort_full_ring",
                 "A new connection frees the held tracker at once and the lane reports ABORTED (Doorframe-CIM interface, Where requests meet), and an aborted certificate is drained from the ring (Doorframe-CIM specification, Lane).");
      write_timeout(0);

      s = new_stream(7, 0);
      certs.push_back(cim_tb_builder::sized(12000, 6100));
      s.add_chain(certs);
      send_upto(s, s.span_start[0] + 3 + 6000);
      wait_input("first 6,000 certificate bytes", 20000);
      repeat (200) @(posedge bus.clk);

      renewed = new_stream(7, 0);
      certs.delete();
      certs.push_back(cim_tb_builder::sized(1000, 6101));
      renewed.add_chain(certs);
      renewed.add_other(8'd14, 0);
      send_all(renewed);
      check_step("new connection 200 cycles after the last beat");
      case_verdict();
    endtask

    // The same stop ends by the tracker's timer, and the next certificate is
    // dealt to the lane that holds the stopped one.
    task run_timeout_full_ring();
      flow_stream s;
      flow_stream next;
      bytes_t certs[$];
      int timeout = random_range(20, 60);
      begin_case("timeout_full_ring",
                 "A tracker whose timer expires ends its certificate with a TIMEOUT record (Doorframe-CIM specification, Timeout), the lane drains it from the ring (Doorframe-CIM specification, Lane), and the next certificate is hashed.");
      $display("%0.1f ns %s: TIMEOUT %0d", $realtime, case_name, timeout);
      write_timeout(timeout);

      s = new_stream(9, 0);
      certs.push_back(cim_tb_builder::sized(12000, 6200));
      s.add_chain(certs);
      send_upto(s, s.span_start[0] + 3 + 6000);
      wait_input("first 6,000 certificate bytes", 20000);
      expect_reassembly(ST_TIMEOUT, 9, 0, s.first_list_end() - s.span_start[0], certs[0].size(), 1);
      repeat (400) @(posedge bus.clk);

      next = new_stream(12, 0);
      certs.delete();
      certs.push_back(cim_tb_builder::sized(1000, 6201));
      next.add_chain(certs);
      next.add_other(8'd14, 0);
      send_all(next);
      check_step("next certificate after the timeout");
      case_verdict();
    endtask

    // Certificates of 1 to 6 KB on one flow, each cut by the next connection
    // 0 to 400 cycles after its last beat, a few of them sent whole.
    task run_abort_random();
      int flow = 50;
      int serial = 6600;
      bit stalled = 0;
      string previous = "";
      begin_case("abort_random",
                 "A new connection frees the held tracker at once and the lane reports ABORTED (Doorframe-CIM interface, Where requests meet), and an aborted certificate is drained from the ring (Doorframe-CIM specification, Lane).");
      write_timeout(0);
      for (int n = 0; n < 10 && !stalled; n++) begin
        flow_stream s = new_stream(flow, random_chance(40));
        bytes_t certs[$];
        string ending;
        int stop;
        int pause;
        certs.push_back(cim_tb_builder::random(1000, 6000, serial++));
        s.add_other(8'd2, random_range(20, 60));
        s.add_chain(certs, 0, s.tls13 ? random_range(0, 8) : 0);
        stop = s.data.size();
        pause = random_range(0, 400);
        ending = $sformatf("sent whole, then %0d idle cycles", pause);
        if (random_chance(80)) begin
          int sent = random_range(1, certs[0].size() - 1);
          stop = s.span_start[0] + 3 + sent;
          ending = $sformatf("cut after %0d of %0d certificate bytes and %0d idle cycles", sent,
                             certs[0].size(), pause);
        end
        send_upto(s, stop);
        wait_input($sformatf("connection %0d%s", n, previous), 20000);
        stalled = !source.idle();
        if (!stalled) begin
          repeat (pause) @(posedge bus.clk);
          previous = $sformatf(", after connection %0d %s", n, ending);
        end
      end
      if (!stalled) begin
        flow_stream s = new_stream(flow, 0);
        bytes_t certs[$];
        certs.push_back(cim_tb_builder::compact(serial, 1));
        s.add_chain(certs);
        send_all(s);
      end
      check_step($sformatf("last connection%s", previous));
      case_verdict();
    endtask

    // The entry that fills lane 0's descriptor queue is empty, and the next
    // entry's header completes in the cycle after, while that start still
    // waits on the lane bus. Lists of four empty entries and a certificate,
    // and of a certificate, three empty entries and a certificate.
    task run_zero_length_full_queue();
      bit lead_cert[2] = '{0, 1};
      begin_case("zero_length_full_queue",
                 "A lane is free only while no tracker is bound to it and its descriptor queue has room (Doorframe-CIM specification, Entry trackers), and every entry gets exactly one report (Doorframe-CIM specification, Reports).");
      foreach (lead_cert[k]) begin
        flow_stream s = new_stream(21 + k, 0);
        bytes_t list;
        string step = lead_cert[k] ? "certificate, three empty entries, certificate"
                                   : "four empty entries, certificate";
        if (lead_cert[k]) append(list, entry(cim_tb_builder::compact(6300 + k, 0), 0));
        repeat (lead_cert[k] ? 3 : 4) append(list, big_endian(0, 3));
        append(list, entry(cim_tb_builder::compact(6310 + k, 1), 0));
        s.add(certificate_message(0, list));
        s.add_other(8'd14, 0);
        checks.allow_no_lane = 1;
        send_all(s);
        check_step(step);

        // Entries 0 to 3 find lane 0 with room, and entry 4 finds its queue full.
        for (int i = first_report; i < sink.reports.size(); i++) begin
          logic [255:0] r = sink.reports[i].data;
          if (r[3:0] != REC_CERT || record_flow(r) != 21 + k) continue;
          if (record_index(r) < 4 && record_status(r) == int'(ST_NO_LANE))
            fail($sformatf("%s: %s: entry %0d got NO_LANE although lane 0 had room. %s", case_name, step,
                           record_index(r), case_rule));
          if (record_index(r) == 4)
            $display("%0.1f ns %s: %s: entry 4 gave %s", $realtime, case_name, step, describe(r));
          if (record_index(r) == 4 && record_status(r) != int'(ST_NO_LANE) && record_lane(r) == 0) begin
            fail($sformatf("%s: %s: entry 4 was reported from lane 0, whose descriptor queue held entries 0 to 3: %s. %s",
                           case_name, step, describe(r), case_rule));
            break;
          end
        end
        new_checker();
      end
      case_verdict();
    endtask

    // A TLS 1.3 list that ends 0 or 1 bytes after an entry header, with TLS
    // 1.3 at 2 bytes and TLS 1.2 at 0 bytes as the references.
    task run_header_at_list_end();
      int tail_bytes[4] = '{0, 1, 2, 0};
      bit tls13[4] = '{1, 1, 1, 0};
      begin_case("header_at_list_end",
                 "A MALFORMED record from reassembly gives the entry's certificate length and zeroes only lane, digests, lookups and hits (Doorframe-CIM interface, Report records).");
      foreach (tail_bytes[k]) begin
        flow_stream s = new_stream(30 + k, tls13[k]);
        bytes_t list = big_endian(72, 3);
        bytes_t certs[$];
        append(list, noise(tail_bytes[k]));
        s.add_other(8'd2, 40);
        s.add(certificate_message(tls13[k], list));
        certs.push_back(cim_tb_builder::compact(6400 + k, 1));
        s.add_chain(certs, 0, tls13[k] ? 4 : 0);
        send_all(s);
      end
      check_step("entry headers of 72 bytes at the end of lists of 3 to 5 bytes");
      case_verdict();
    endtask

    // The tracker of entry 1 expires after one or two of its header bytes, and
    // the flow then sends the rest of the list without a new connection.
    task run_timeout_in_header();
      begin_case("timeout_in_header",
                 "LIST_SKIPPED gives the index and list_left of the first skipped entry (Doorframe-CIM interface, Report records), and every certificate entry gets exactly one report (Doorframe-CIM specification, Reports).");
      write_timeout(200);
      for (int seen = 1; seen <= 2; seen++) begin
        flow_stream s = new_stream(40 + seen, 0);
        bytes_t certs[$];
        bytes_t later[$];
        certs.push_back(cim_tb_builder::compact(6500 + 4 * seen, 0));
        certs.push_back(cim_tb_builder::compact(6501 + 4 * seen, 1));
        later.push_back(cim_tb_builder::compact(6502 + 4 * seen, 2));
        s.add_chain(certs);
        s.add_chain(later);
        checks.substitute(s.flow, conn_of[s.flow], 1, SUB_LIST_SKIPPED);
        send_upto(s, s.span_start[1] + seen);
        wait_input($sformatf("entry 0 and %0d header bytes of entry 1", seen), 5000);
        repeat (300) @(posedge bus.clk);
        send_all(s);
        check_step($sformatf("timeout after %0d header bytes", seen));
      end
      case_verdict();
    endtask

    // RUN
    // which is "all" or a comma-separated list of case names.
    static function bit chosen(string which, string name);
      int from = 0;
      if (which == "all") return 1;
      for (int i = 0; i <= which.len(); i++)
        if (i == which.len() || which[i] == ",") begin
          if (which.substr(from, i - 1) == name) return 1;
          from = i + 1;
        end
      return 0;
    endfunction

    task run(string which);
      if (chosen(which, "abort_full_ring")) run_abort_full_ring();
      if (chosen(which, "timeout_full_ring")) run_timeout_full_ring();
      if (chosen(which, "abort_random")) run_abort_random();
      if (chosen(which, "zero_length_full_queue")) run_zero_length_full_queue();
      if (chosen(which, "header_at_list_end")) run_header_at_list_end();
      if (chosen(which, "timeout_in_header")) run_timeout_in_header();
      if (passed + failed == 0) fail($sformatf("no case named %s", which));
    endtask

  endclass

endpackage

module cim_top_tb #(
  parameter int LANES = 2
);

  cim_tb_if bus ();

  // CLOCKS
  real period_ns = 1.176;

  initial begin
    bus.clk = 1'b0;
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) bus.clk = ~bus.clk;
  end

  initial begin
    bus.tck = 1'b0;
    #3.3;
    forever #10.0 bus.tck = ~bus.tck;
  end

  // DESIGN UNDER TEST
  cim_matcher #(
    .LANES (LANES)
  ) dut (
    .clk           (bus.clk),
    .rst_n         (bus.rst_n),
    .s_axis_tvalid (bus.s_axis_tvalid),
    .s_axis_tready (bus.s_axis_tready),
    .s_axis_tdata  (bus.s_axis_tdata),
    .s_axis_tkeep  (bus.s_axis_tkeep),
    .s_axis_tid    (bus.s_axis_tid),
    .s_axis_tuser  (bus.s_axis_tuser),
    .s_axis_tlast  (bus.s_axis_tlast),
    .m_axis_tvalid (bus.m_axis_tvalid),
    .m_axis_tready (bus.m_axis_tready),
    .m_axis_tdata  (bus.m_axis_tdata),
    .m_axis_tlast  (bus.m_axis_tlast),
    .scan_in       (bus.scan_in),
    .scan_out      (bus.scan_out),
    .scan_en       (bus.scan_en),
    .tck           (bus.tck),
    .trst_n        (bus.trst_n),
    .tms           (bus.tms),
    .tdi           (bus.tdi),
    .tdo           (bus.tdo)
  );

  // RUN
  cim_top_cases_pkg::cim_top_cases cases;
  string       which = "all";
  int unsigned seed = 1;
  bit          finished = 0;

  task automatic finish_run();
    if (finished) return;
    finished = 1;
    $display("run at %0d lanes: %0d cycles, %0d cases passed, %0d failed, %0d beats taken, %0d records received, %0d errors",
             LANES, bus.cycle, cases.passed, cases.failed, cases.source.taken.size(),
             cases.sink.reports.size(), cim_tb_pkg::errors);
    if (cim_tb_pkg::errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors, first: %s", cim_tb_pkg::errors, cim_tb_pkg::first_error);
    $finish;
  endtask

  initial begin
    void'($value$plusargs("case=%s", which));
    void'($value$plusargs("seed=%d", seed));
    cim_tb_pkg::random_seed(seed);
    cases = new(bus, LANES);
    cases.start();
    cases.run(which);
    finish_run();
  end

  // WATCHDOG
  int watchdog_cycles = 400_000;

  initial begin
    void'($value$plusargs("watchdog=%d", watchdog_cycles));
    repeat (watchdog_cycles) @(posedge bus.clk);
    cim_tb_pkg::fail($sformatf("watchdog: case %s still going after %0d cycles", cases.case_name,
                               watchdog_cycles));
    finish_run();
  end

endmodule

// TOPS
module cim_top_tb_2lanes;
  cim_top_tb #(.LANES(2)) bench ();
endmodule

module cim_top_tb_4lanes;
  cim_top_tb #(.LANES(4)) bench ();
endmodule
