// Runs March C- through the TAP on a netlist and prints the MBIST fail record as read.
`timescale 1ns/1ps

module mbist_record_tb;

  localparam logic [3:0] IR_MBIST_CONTROL = 4'b0011;
  localparam logic [3:0] IR_MBIST_STATUS = 4'b0100;
  localparam int MAX_BITS = 160;
  localparam int READS = 12;              // status reads of 2.3 us each before giving up
  localparam logic [7:0] MARKER = 8'hB7;  // shifted in behind the record to prove its length

  // DUT
  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         tck = 1'b0;
  logic         trst_n = 1'b0;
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
  // clk at 850 MHz, tck at 50 MHz with an unrelated phase
  always #0.588 clk = ~clk;

  initial begin
    #3;
    forever #10 tck = ~tck;
  end

  // TAP
  logic sampled;

  task automatic tap_step(bit mode, bit data);
    @(negedge tck);
    tms = mode;
    tdi = data;
    @(posedge tck);
    sampled = tdo;
  endtask

  task automatic tap_reset();
    trst_n = 1'b0;
    tms = 1'b1;
    repeat (2) @(negedge tck);
    trst_n = 1'b1;
    tap_step(1'b0, 1'b0);
  endtask

  task automatic tap_instruction(logic [3:0] code);
    tap_step(1'b1, 1'b0);
    tap_step(1'b1, 1'b0);
    tap_step(1'b0, 1'b0);
    tap_step(1'b0, 1'b0);
    for (int i = 0; i < 4; i++) tap_step(i == 3, code[i]);
    tap_step(1'b1, 1'b0);
    tap_step(1'b0, 1'b0);
  endtask

  task automatic tap_data(int bits, logic [MAX_BITS-1:0] value, output logic [MAX_BITS-1:0] captured);
    captured = '0;
    tap_step(1'b1, 1'b0);
    tap_step(1'b0, 1'b0);
    tap_step(1'b0, 1'b0);
    for (int i = 0; i < bits; i++) begin
      tap_step(i == bits - 1, value[i]);
      captured[i] = sampled;
    end
    tap_step(1'b1, 1'b0);
    tap_step(1'b0, 1'b0);
  endtask

  // SEQUENCE
  int                  status_bits;
  logic [MAX_BITS-1:0] unused;
  logic [MAX_BITS-1:0] record;
  int                  cycles;

  initial begin
    if (!$value$plusargs("status_bits=%d", status_bits))
      status_bits = 100;
    if (status_bits < 2 || status_bits + 8 > MAX_BITS)
      $fatal(1, "mbist_record_tb: status length %0d out of range", status_bits);

    repeat (8) @(posedge clk);
    rst_n = 1'b1;
    tap_reset();

    // the memory initialization after reset ends with s_axis_tready
    cycles = 0;
    while (s_axis_tready !== 1'b1 && cycles < 3000) begin
      @(posedge clk);
      cycles++;
    end
    if (s_axis_tready !== 1'b1) begin
      $display("BENCH FAIL: s_axis_tready %b 3000 cycles after reset", s_axis_tready);
      $fatal(1, "mbist_record_tb: no ready after reset");
    end
    $display("MBIST ready %0d cycles after reset", cycles);

    // select, then run
    tap_instruction(IR_MBIST_CONTROL);
    tap_data(2, 2'b01, unused);
    tap_instruction(IR_MBIST_CONTROL);
    tap_data(2, 2'b11, unused);

    // Whole reads until done is set. The marker behind the record comes out
    // exactly status_bits later.
    tap_instruction(IR_MBIST_STATUS);
    record = '0;
    for (int read = 0; read < READS && record[0] !== 1'b1; read++) begin
      tap_data(status_bits + 8, MAX_BITS'(MARKER), record);
      if (record[0] !== 1'b1 && record[0] !== 1'b0) begin
        $display("BENCH FAIL: done bit %b", record[0]);
        $fatal(1, "mbist_record_tb: done unknown");
      end
    end
    $display("MBIST length %0d marker %h", status_bits, record[status_bits +: 8]);
    $display("MBIST status %s", bits_lsb_first(record, status_bits));

    tap_instruction(IR_MBIST_CONTROL);
    tap_data(2, 2'b00, unused);
    $display("BENCH END");
    $finish;
  end

  // Bit 0 first, so the text reads in the order of the record layout.
  function automatic string bits_lsb_first(logic [MAX_BITS-1:0] value, int bits);
    string text = "";
    for (int i = 0; i < bits; i++)
      text = {text, value[i] === 1'b1 ? "1" : value[i] === 1'b0 ? "0" : value[i] === 1'bz ? "z" : "x"};
    return text;
  endfunction

  initial begin
    #100us;
    $display("BENCH FAIL: time-out");
    $fatal(1, "mbist_record_tb: time-out");
  end

endmodule
