// Four-state run from an unknown start that fails on an unknown control output after reset.
`timescale 1ns/10ps

module xcheck_tb;

  localparam real CLK_HALF = 0.588;
  localparam int RESET_CYCLES = 8;
  localparam int RUN_CYCLES = 600;
  localparam logic [31:0] IDCODE = 32'h1CD0_1001;

  // DUT
  logic         clk = 1'b0;
  logic         rst_n = 1'b1;
  logic         tck = 1'b0;
  logic         trst_n = 1'b1;
  logic         tms = 1'b1;
  logic         tdi = 1'b0;
  wire          tdo;
  wire  [15:0]  scan_out;
  wire          s_axis_tready;
  wire          m_axis_tvalid;
  wire  [127:0] m_axis_tdata;
  wire          m_axis_tlast;

  cim_matcher dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .s_axis_tvalid (1'b0),
    .s_axis_tready (s_axis_tready),
    .s_axis_tdata  (256'd0),
    .s_axis_tkeep  (32'd0),
    .s_axis_tid    (6'd0),
    .s_axis_tuser  (3'd0),
    .s_axis_tlast  (1'b0),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tready (1'b1),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tlast  (m_axis_tlast),
    .scan_in       (16'd0),
    .scan_out      (scan_out),
    .scan_en       (1'b0),
    .tck           (tck),
    .trst_n        (trst_n),
    .tms           (tms),
    .tdi           (tdi),
    .tdo           (tdo)
  );

  // CLOCKS
  always #(CLK_HALF) clk = ~clk;

  initial begin
    #7;
    forever #10 tck = ~tck;
  end

  // MONITORS
  // Each output is watched from the cycle after its own reset has acted.
  bit clk_watch = 1'b0;
  bit tap_watch = 1'b0;
  int unknown_stream = 0;
  int unknown_tdo = 0;
  int stream_samples = 0;
  int tdo_samples = 0;

  always @(negedge clk) begin
    if (clk_watch) begin
      stream_samples++;
      if ($isunknown({s_axis_tready, m_axis_tvalid, m_axis_tlast})) begin
        if (unknown_stream < 5)
          $display("xcheck_tb: %t s_axis_tready %b m_axis_tvalid %b m_axis_tlast %b",
                   $realtime, s_axis_tready, m_axis_tvalid, m_axis_tlast);
        unknown_stream++;
      end
    end
  end

  always @(posedge tck) begin
    if (tap_watch) begin
      tdo_samples++;
      if ($isunknown(tdo)) begin
        if (unknown_tdo < 5)
          $display("xcheck_tb: %t tdo %b", $realtime, tdo);
        unknown_tdo++;
      end
    end
  end

  // TAP
  task automatic tap_step(bit mode, bit data, output logic sampled);
    @(negedge tck);
    tms = mode;
    tdi = data;
    @(posedge tck);
    sampled = tdo;
  endtask

  // IDCODE is selected by the reset, so a data scan reads it.
  task automatic read_idcode(output logic [31:0] value);
    logic unused;
    tap_step(1'b0, 1'b0, unused);
    tap_step(1'b1, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
    for (int i = 0; i < 32; i++) tap_step(i == 31, 1'b0, value[i]);
    tap_step(1'b1, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
  endtask

  // SEQUENCE
  logic [31:0] idcode;
  int          ready_cycle = -1;
  int          failures = 0;

  initial begin
    $timeformat(-9, 2, " ns", 10);
    repeat (3) @(posedge clk);
    rst_n = 1'b0;
    trst_n = 1'b0;
    repeat (RESET_CYCLES) @(posedge clk);
    clk_watch = 1'b1;
    rst_n = 1'b1;
    @(negedge tck);
    trst_n = 1'b1;
    tap_watch = 1'b1;
    fork
      read_idcode(idcode);
      for (int cycle = 0; cycle < RUN_CYCLES; cycle++) begin
        @(posedge clk);
        if (ready_cycle < 0 && s_axis_tready === 1'b1) ready_cycle = cycle;
      end
    join

    // RESULTS
    $display("XCHECK stream samples=%0d unknown=%0d", stream_samples, unknown_stream);
    $display("XCHECK tdo samples=%0d unknown=%0d", tdo_samples, unknown_tdo);
    $display("XCHECK ready_cycle=%0d idcode=%h", ready_cycle, idcode);
    if (unknown_stream != 0 || unknown_tdo != 0) failures++;
    if (ready_cycle < 0 || s_axis_tready !== 1'b1) begin
      $display("xcheck_tb: initialization did not end within %0d cycles", RUN_CYCLES);
      failures++;
    end
    if (idcode !== IDCODE) begin
      $display("xcheck_tb: IDCODE read %h, expected %h", idcode, IDCODE);
      failures++;
    end
    if (failures != 0) begin
      $display("BENCH FAIL");
      $fatal(1, "xcheck_tb: %0d failures", failures);
    end
    $display("BENCH PASS");
    $finish;
  end

  initial begin
    #100us;
    $display("BENCH FAIL: time-out");
    $fatal(1, "xcheck_tb: time-out");
  end

endmodule
