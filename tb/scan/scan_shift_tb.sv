// Shifts a pattern through every scan chain of the netlist in several bypass settings.
`timescale 1ns/10ps

module scan_shift_tb;

  localparam int CHAINS = 16;
  localparam int MAX_LENGTH = 4096;
  localparam int SETTINGS = 4;
  localparam logic [3:0] IR_SCAN_CONFIG = 4'b0010;
  localparam logic [15:0] MASKS [SETTINGS] = '{16'h0000, 16'hFFFF, 16'h5555, 16'hAAAA};

  // DUT
  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         tck = 1'b0;
  logic         trst_n = 1'b0;
  logic         tms = 1'b1;
  logic         tdi = 1'b0;
  wire          tdo;
  logic         scan_en = 1'b0;
  logic [15:0]  scan_in = '0;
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
    .m_axis_tready (1'b0),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tlast  (m_axis_tlast),
    .scan_in       (scan_in),
    .scan_out      (scan_out),
    .scan_en       (scan_en),
    .tck           (tck),
    .trst_n        (trst_n),
    .tms           (tms),
    .tdi           (tdi),
    .tdo           (tdo)
  );

  // CLOCKS
  // clk at the 100 MHz shift rate, tck at 50 MHz with an unrelated phase
  always #5 clk = ~clk;

  initial begin
    #3;
    forever #10 tck = ~tck;
  end

  // EXPECTED CHAINS
  // One word per chain from the chain order file: bit 16 the inversion
  // parity at scan_out, bits 15:0 the number of flops.
  logic [31:0] chain_word [CHAINS];
  int          length [CHAINS];
  bit          parity [CHAINS];
  int          longest;

  initial begin
    string file;
    if (!$value$plusargs("chains=%s", file))
      file = "chains.hex";
    for (int i = 0; i < CHAINS; i++) chain_word[i] = 'x;
    $readmemh(file, chain_word);
    longest = 1;
    for (int i = 0; i < CHAINS; i++) begin
      if ($isunknown(chain_word[i]) || chain_word[i][15:0] == 0 || int'(chain_word[i][15:0]) > MAX_LENGTH - 256)
        $fatal(1, "scan_shift_tb: no usable length for chain %0d in %s", i, file);
      length[i] = int'(chain_word[i][15:0]);
      parity[i] = chain_word[i][16];
      if (length[i] > longest) longest = length[i];
    end
  end

  // TAP
  task automatic tap_step(bit mode, bit data);
    @(negedge tck);
    tms = mode;
    tdi = data;
    @(posedge tck);
  endtask

  task automatic tap_reset();
    trst_n = 1'b0;
    tms = 1'b1;
    repeat (2) @(negedge tck);
    trst_n = 1'b1;
    tap_step(1'b0, 1'b0);
  endtask

  // From Run-Test/Idle back to Run-Test/Idle
  task automatic tap_instruction(logic [3:0] code);
    tap_step(1'b1, 1'b0);
    tap_step(1'b1, 1'b0);
    tap_step(1'b0, 1'b0);
    tap_step(1'b0, 1'b0);
    for (int i = 0; i < 4; i++) tap_step(i == 3, code[i]);
    tap_step(1'b1, 1'b0);
    tap_step(1'b0, 1'b0);
  endtask

  task automatic tap_data(int bits, logic [31:0] value);
    tap_step(1'b1, 1'b0);
    tap_step(1'b0, 1'b0);
    tap_step(1'b0, 1'b0);
    for (int i = 0; i < bits; i++) tap_step(i == bits - 1, value[i]);
    tap_step(1'b1, 1'b0);
    tap_step(1'b0, 1'b0);
  endtask

  // SHIFT
  logic [15:0] sent [MAX_LENGTH];
  logic [15:0] seen [MAX_LENGTH];
  int          checked [SETTINGS][CHAINS];
  int          errors [SETTINGS][CHAINS];
  int          failures;

  // scan_out is sampled and scan_in driven at the falling clk edge, so the
  // bit driven in cycle j leaves a chain of n flops in cycle j + n.
  task automatic shift(int setting);
    int cycles;
    logic [15:0] mask;
    mask = MASKS[setting];
    cycles = longest + 256;
    for (int j = 0; j < cycles; j++) begin
      @(negedge clk);
      seen[j] = scan_out;
      sent[j] = 16'($urandom);
      scan_in = sent[j];
    end
    for (int i = 0; i < CHAINS; i++) begin
      int  flops;
      bit  invert;
      flops = mask[i] ? 1 : length[i];
      invert = mask[i] ? 1'b0 : parity[i];
      for (int j = flops; j < cycles; j++) begin
        checked[setting][i]++;
        if ($isunknown(seen[j][i]) || seen[j][i] !== (sent[j - flops][i] ^ invert)) begin
          if (errors[setting][i] < 3)
            $display("scan_shift_tb: mask %h chain %0d cycle %0d: scan_out %b, expected %b",
                     mask, i, j, seen[j][i], sent[j - flops][i] ^ invert);
          errors[setting][i]++;
        end
      end
    end
  endtask

  // SEQUENCE
  initial begin
    failures = 0;
    foreach (errors[s, i]) begin
      errors[s][i] = 0;
      checked[s][i] = 0;
    end
    repeat (8) @(posedge clk);
    rst_n = 1'b1;
    tap_reset();

    scan_en = 1'b1;
    for (int s = 0; s < SETTINGS; s++) begin
      tap_instruction(IR_SCAN_CONFIG);
      tap_data(17, {15'd0, MASKS[s], 1'b1});
      repeat (4) @(posedge clk);
      shift(s);
    end

    // RESULTS
    for (int s = 0; s < SETTINGS; s++) begin
      for (int i = 0; i < CHAINS; i++) begin
        $display("CHAIN mask=%h chain=%0d flops=%0d inverted=%0d checked=%0d errors=%0d",
                 MASKS[s], i, MASKS[s][i] ? 1 : length[i], MASKS[s][i] ? 0 : parity[i],
                 checked[s][i], errors[s][i]);
        if (errors[s][i] != 0 || checked[s][i] < 64) failures++;
      end
    end
    if (failures != 0) begin
      $display("BENCH FAIL: %0d chain runs failed", failures);
      $fatal(1, "scan_shift_tb: %0d chain runs failed", failures);
    end
    $display("BENCH PASS");
    $finish;
  end

  initial begin
    #1ms;
    $display("BENCH FAIL: time-out");
    $fatal(1, "scan_shift_tb: time-out");
  end

endmodule
