// Scan load and capture on the netlist, then leaving test mode and a checked certificate workload.
`timescale 1ns/1ps

module scan_exit_tb;

  import cim_pkg::*;
  import cim_tb_pkg::*;
  import cim_tb_build_pkg::*;
  import cim_tb_tap_pkg::*;
  import cim_tb_runs_pkg::*;

  localparam int CHAINS = 16;
  localparam int MAX_LENGTH = 4096;
  localparam int SHIFT_MARGIN = 256;
  localparam int READY_LIMIT = 3000;
  localparam int REPORT_LIMIT = 20000;

  localparam int PHASE_FUNCTION = 0;
  localparam int PHASE_TEST = 1;           // test mode set, chains loaded
  localparam int PHASE_CAPTURE = 2;        // from the fall of scan_en to the TAP update
  localparam int PHASE_EXIT = 3;           // from the TAP update to s_axis_tready high
  localparam int PHASE_WORK = 4;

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

  // The design's clock is the bench clock gated at its falling edge, so that it
  // can stop after the capture edge while the pin drivers and the TAP go on.
  logic clock_on = 1'b1;
  logic clock_on_next = 1'b1;
  wire  dut_clk = bus.clk & clock_on;

  always @(negedge bus.clk) clock_on <= clock_on_next;

  // DESIGN UNDER TEST
  cim_matcher dut (
    .clk(dut_clk),
    .rst_n(bus.rst_n),
    .s_axis_tvalid(bus.s_axis_tvalid),
    .s_axis_tready(bus.s_axis_tready),
    .s_axis_tdata(bus.s_axis_tdata),
    .s_axis_tkeep(bus.s_axis_tkeep),
    .s_axis_tid(bus.s_axis_tid),
    .s_axis_tuser(bus.s_axis_tuser),
    .s_axis_tlast(bus.s_axis_tlast),
    .m_axis_tvalid(bus.m_axis_tvalid),
    .m_axis_tready(bus.m_axis_tready),
    .m_axis_tdata(bus.m_axis_tdata),
    .m_axis_tlast(bus.m_axis_tlast),
    .scan_in(bus.scan_in),
    .scan_out(bus.scan_out),
    .scan_en(bus.scan_en),
    .tck(bus.tck),
    .trst_n(bus.trst_n),
    .tms(bus.tms),
    .tdi(bus.tdi),
    .tdo(bus.tdo)
  );

  // TEST WINDOW MONITORS
  int phase = PHASE_FUNCTION;
  bit powered = 0;
  int valid_in_test = 0;                   // from power-up to the TAP update
  int valid_at_exit = 0;                   // from the TAP update to s_axis_tready high
  int ready_in_test = 0;
  int capture_edges = 0;
  int exit_edges = 0;

  always @(posedge bus.clk) begin
    if (powered && phase != PHASE_WORK && bus.m_axis_tvalid !== 1'b0) begin
      if (valid_in_test + valid_at_exit < 5)
        $display("scan_exit_tb: %0.1f ns phase %0d: m_axis_tvalid %b before the workload", $realtime, phase,
                 bus.m_axis_tvalid);
      if (phase == PHASE_EXIT) valid_at_exit++;
      else valid_in_test++;
    end
    if ((phase == PHASE_TEST || phase == PHASE_CAPTURE) && bus.s_axis_tready !== 1'b0) begin
      if (ready_in_test < 5)
        $display("scan_exit_tb: %0.1f ns phase %0d: s_axis_tready %b in test mode", $realtime, phase,
                 bus.s_axis_tready);
      ready_in_test++;
    end
  end

  always @(posedge dut_clk) begin
    if (phase == PHASE_CAPTURE && bus.scan_en === 1'b0) capture_edges++;
    if (phase == PHASE_EXIT) exit_edges++;
  end

  // CHAIN LENGTHS
  // One word per chain, bit 16 the inversion at scan_out and bits 15:0 the flop count.
  logic [31:0] chain_word [CHAINS];
  int          length [CHAINS];
  bit          parity [CHAINS];
  int          longest = 1;

  function automatic void read_chains();
    string file;
    if (!$value$plusargs("chains=%s", file)) file = "chains.hex";
    foreach (chain_word[i]) chain_word[i] = 'x;
    $readmemh(file, chain_word);
    foreach (chain_word[i]) begin
      if ($isunknown(chain_word[i]) || chain_word[i][15:0] == 0 ||
          int'(chain_word[i][15:0]) > MAX_LENGTH - SHIFT_MARGIN)
        $fatal(1, "scan_exit_tb: no usable length for chain %0d in %s", i, file);
      length[i] = int'(chain_word[i][15:0]);
      parity[i] = chain_word[i][16];
      if (length[i] > longest) longest = length[i];
    end
  endfunction

  // SHIFT
  // scan_in is set at a rising edge, reaches the pin at the falling edge and is
  // taken at the next rising edge, so bit j leaves a chain of n flops in cycle j + n.
  logic [15:0] sent [MAX_LENGTH];
  logic [15:0] seen [MAX_LENGTH];
  int          chain_checked = 0;
  int          chain_errors = 0;

  task automatic shift_chains(int cycles);
    bus.scan_en_next = 1'b1;
    for (int j = 0; j < cycles; j++) begin
      @(posedge bus.clk);
      sent[j] = 16'(random_word());
      bus.scan_in_next = sent[j];
      @(negedge bus.clk);
      seen[j] = bus.scan_out;
    end
    for (int i = 0; i < CHAINS; i++)
      for (int j = length[i]; j < cycles; j++) begin
        chain_checked++;
        if (seen[j][i] !== (sent[j - length[i]][i] ^ parity[i])) begin
          if (chain_errors < 5)
            $display("scan_exit_tb: chain %0d cycle %0d: scan_out %b, expected %b", i, j, seen[j][i],
                     sent[j - length[i]][i] ^ parity[i]);
          chain_errors++;
        end
      end
  endtask

  // CAPTURE
  // scan_en falls at a falling edge, the next rising edge captures, and the
  // clock stops at the falling edge after it.
  task automatic capture();
    @(posedge bus.clk);
    bus.scan_en_next = 1'b0;
    bus.scan_in_next = '0;
    phase = PHASE_CAPTURE;
    @(negedge bus.clk);
    @(posedge bus.clk);
    clock_on_next = 1'b0;
    @(negedge bus.clk);
  endtask

  // WORKLOAD
  // Chains of three certificates on four flows among two flows of other
  // messages, then table and register reads.
  cim_tb_runs runs;
  int         workload_first;

  task automatic workload();
    flow_stream jobs[$];
    int chain_flows[4] = '{2, 9, 21, 40};
    int other_flows[2] = '{5, 33};
    int serial = 3000;
    foreach (chain_flows[i]) begin
      flow_stream s = runs.new_stream(chain_flows[i], i % 2);
      bytes_t certs[$];
      s.add_other(8'd2, random_range(60, 120));
      for (int n = 0; n < 3; n++) begin
        fault_t fault = serial % 5 == 2 ? FAULT_PAST_PARENT : FAULT_NONE;
        bytes_t c = cim_tb_builder::random(1000, 1700, serial, fault);
        certs.push_back(c);
        if (random_chance(50)) runs.table_entries(c, random_range(1, 2), 16'h0200 + serial);
        serial++;
      end
      s.add_chain(certs);
      if (s.tls13) s.add_other(8'd20, 32);
      else s.add_other(8'd14, 0);
      jobs.push_back(s);
    end
    foreach (other_flows[i]) begin
      flow_stream s = runs.new_stream(other_flows[i], 0);
      s.add_other(8'd1, random_range(200, 400));
      s.add_other(8'd4, random_range(100, 200));
      jobs.push_back(s);
    end
    runs.interleave(jobs, BEATS_MIXED, LANES);
    for (int n = 0; n < 3; n++)
      runs.source.command(table_read_command(random_range(0, BANKS - 1), random_range(0, 255)));
    runs.source.command(register_read_command(REG_ID));
  endtask

  // Every expected record must come within REPORT_LIMIT cycles of the last beat taken.
  int report_cycles = -1;
  int lanes_used = 0;

  task automatic check_workload(string stage);
    longint started;
    bit used[LANES_MAX];
    runs.wait_source(stage, 60000);
    runs.checks.feed(runs.source.taken, runs.source.epoch);
    started = bus.cycle;
    while (bus.cycle - started < REPORT_LIMIT) begin
      runs.checks.take(runs.sink.reports);
      if (runs.checks.scoreboard.missing() == 0) break;
      repeat (8) @(posedge bus.clk);
    end
    if (runs.checks.scoreboard.missing() == 0) report_cycles = int'(bus.cycle - started);
    else fail($sformatf("%s: %0d records still missing %0d cycles after the last beat", stage,
                        runs.checks.scoreboard.missing(), REPORT_LIMIT));
    repeat (300) @(posedge bus.clk);
    runs.checks.take(runs.sink.reports);
    runs.checks.close(stage);

    foreach (used[k]) used[k] = 0;
    for (int i = workload_first; i < runs.sink.reports.size(); i++) begin
      logic [255:0] r = runs.sink.reports[i].data;
      if (r[3:0] == REC_CERT && r[79:72] != 0 && record_status(r) inside {int'(ST_OK), int'(ST_MALFORMED)})
        used[record_lane(r)] = 1;
    end
    foreach (used[k]) lanes_used += used[k];
    if (lanes_used < LANES) fail($sformatf("%s: only %0d of %0d lanes hashed a certificate", stage, lanes_used, LANES));
  endtask

  // SEQUENCE
  int           seed = 1;
  int           ready_cycles = -1;
  int           records_in_test = 0;
  logic [127:0] value;

  initial begin
    errors = 0;
    first_error = "";
    void'($value$plusargs("seed=%d", seed));
    random_seed(seed);
    read_chains();
    runs = new(bus);
    runs.start();
    runs.power_up();
    powered = 1;

    // enter test mode, chain bypass off
    runs.tap.write_register(IR_SCAN_CONFIG, 17, {16'h0000, 1'b1});
    runs.functional_reset();
    repeat (8) @(posedge bus.clk);
    phase = PHASE_TEST;
    runs.expect_held("exit test mode", 40);
    runs.tap.read_register(IR_SCAN_CONFIG, 17, value);
    if (value[16:0] !== 17'h1) fail($sformatf("exit: SCAN_CONFIG reads %h in test mode", value[16:0]));

    // load every chain, capture once, leave test mode with the clock stopped
    shift_chains(longest + SHIFT_MARGIN);
    capture();
    runs.tap.write_register(IR_SCAN_CONFIG, 17, '0);
    phase = PHASE_EXIT;
    @(posedge bus.clk);
    clock_on_next = 1'b1;
    while (bus.s_axis_tready !== 1'b1 && exit_edges < READY_LIMIT) @(negedge bus.clk);
    if (bus.s_axis_tready === 1'b1) ready_cycles = exit_edges;
    else fail($sformatf("exit: s_axis_tready still low %0d cycles after leaving test mode", READY_LIMIT));
    $display("%0.1f ns exit: s_axis_tready high %0d cycles after the TAP update", $realtime, ready_cycles);
    records_in_test = runs.sink.reports.size();
    runs.sink.clear_counts();
    phase = PHASE_WORK;
    if (capture_edges != 1) fail($sformatf("exit: %0d capture edges, not one", capture_edges));

    // certificates after the exit
    workload_first = runs.sink.reports.size();
    workload();
    check_workload("exit workload");
    runs.check_counters("exit workload");

    // RESULTS
    $display("EXIT chain_bits_checked %0d", chain_checked);
    $display("EXIT chain_errors %0d", chain_errors);
    $display("EXIT capture_edges %0d", capture_edges);
    $display("EXIT valid_in_test %0d", valid_in_test);
    $display("EXIT valid_at_exit %0d", valid_at_exit);
    $display("EXIT ready_in_test %0d", ready_in_test);
    $display("EXIT records_in_test %0d", records_in_test);
    $display("EXIT ready_cycles %0d", ready_cycles);
    $display("EXIT reports_checked %0d", runs.checks.records_checked);
    $display("EXIT report_cycles %0d", report_cycles);
    $display("EXIT lanes_used %0d", lanes_used);
    if (chain_errors != 0) fail($sformatf("exit: %0d chain bits wrong while loading", chain_errors));
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors, first: %s", errors, first_error);
    $finish;
  end

  // WATCHDOG
  initial begin
    repeat (400_000) @(posedge bus.clk);
    $display("BENCH FAIL: watchdog after 400000 cycles, phase %0d", phase);
    $finish;
  end

endmodule
