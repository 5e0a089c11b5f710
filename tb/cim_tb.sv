// Self-checking top-level testbench of the certificate-chain indicator matcher.
module cim_tb;

  import cim_tb_pkg::*;
  import cim_tb_runs_pkg::*;

  cim_tb_if bus ();

  // CLOCKS
  // tck is 20 ns and free-running, with no fixed phase to clk.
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
  cim_matcher dut (
    .clk(bus.clk),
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

  // RESET MONITOR
  // s_axis_tready must be low from a few cycles after rst_n falls.
  int reset_low = 0;

  always @(posedge bus.clk) begin
    if (bus.rst_n !== 1'b1) begin
      reset_low++;
      if (reset_low > 6 && bus.s_axis_tready !== 1'b0)
        fail($sformatf("s_axis_tready is %b with rst_n held for %0d cycles", bus.s_axis_tready, reset_low));
    end else begin
      reset_low = 0;
    end
  end

  // TEST CASES
  // Certificates of the case generator, each a 3-byte length and its DER, ended by length 0xFFFFFF.
  byte unsigned case_file [65536];

  // RUN
  cim_tb_runs runs;
  string      test = "workload";
  bit         finished = 0;

  task automatic finish_run();
    if (finished) return;
    finished = 1;
    $display("run %s: %0d cycles, %0d beats taken, %0d records received, %0d checked, %0d errors",
             test, bus.cycle, runs.source.taken.size(), runs.sink.reports.size(),
             runs.checks.records_checked, errors);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors, first: %s", errors, first_error);
    $finish;
  endtask

  int unsigned seed = 1;
  longint      watchdog_cycles = 400_000;

  initial begin
    errors = 0;
    first_error = "";
    void'($value$plusargs("test=%s", test));
    void'($value$plusargs("seed=%d", seed));
    random_seed(seed);
    runs = new(bus);
    if (test == "certificates") begin
      foreach (case_file[i]) case_file[i] = 8'hFF;
      $readmemh("tests/cases/certificates.hex", case_file);
      runs.load_cases(case_file);
    end
    runs.start();
    runs.power_up();
    runs.run(test);
    finish_run();
  end

  // WATCHDOG
  initial begin
    void'($value$plusargs("watchdog=%d", watchdog_cycles));
    repeat (watchdog_cycles) @(posedge bus.clk);
    fail($sformatf("watchdog: run %s still going after %0d cycles", test, watchdog_cycles));
    finish_run();
  end

endmodule
