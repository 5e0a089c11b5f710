`timescale 1ps / 1ps

module cim_test_tb;

  localparam int MACROS = 12;
  localparam int STATUS_W = 1 + 9 * MACROS;
  localparam int BANK_INDEX = 0;
  localparam int CONTEXT_INDEX = 8;
  localparam int LANE_INDEX = 9;
  localparam int FAULT_ADDRESS = 77;
  localparam int FAULT_BIT = 9;
  localparam int STRETCH_CYCLES = 8;

  localparam logic [31:0] IDCODE_VALUE = 32'h1CD0_1001;
  localparam logic [3:0] IR_IDCODE = 4'b0001;
  localparam logic [3:0] IR_SCAN_CONFIG = 4'b0010;
  localparam logic [3:0] IR_MBIST_CONTROL = 4'b0011;
  localparam logic [3:0] IR_MBIST_STATUS = 4'b0100;
  localparam logic [3:0] IR_BYPASS = 4'b1111;

  // CLOCKS
  // clk runs at 850 MHz and tck at 50 MHz with an offset, so the two never line up.
  logic clk = 1'b0;
  logic tck = 1'b0;

  always #588 clk = ~clk;

  initial begin
    #3_337;
    forever #10_000 tck = ~tck;
  end

  // DEVICE UNDER TEST
  logic                     rst_n;
  logic                     trst_n;
  logic                     tms;
  logic                     tdi;
  logic                     tdo;
  logic                     test_mode;
  logic                     scan_en;
  logic [15:0]              chain_bypass;
  logic                     bist_select;
  logic                     bist_run;
  logic                     reset;
  logic                     test_reset;
  logic                     hold;
  logic                     bist_select_sync;
  logic                     bist_run_sync;
  cim_pkg::bist_bus_t       bist;
  logic                     bist_done;
  logic                     bist_done_seen;
  logic [MACROS-1:0]        bist_fail;
  logic [8*MACROS-1:0]      bist_fail_addr;
  logic [15:0]              scan_in;
  logic [15:0]              scan_out;
  logic                     gate_enable;
  logic                     gated_clk;

  logic                     bank_ce;
  logic                     bank_we;
  logic [7:0]               bank_addr;
  logic [127:0]             bank_wdata;
  logic [127:0]             bank_rdata;
  logic                     lane_ce;
  logic                     lane_we;
  logic [7:0]               lane_addr;
  logic [63:0]              lane_wdata;
  logic [63:0]              lane_rdata;
  logic                     context_ce;
  logic                     context_we;
  logic [5:0]               context_addr;
  logic [27:0]              context_wdata;
  logic [27:0]              context_rdata;

  cim_tap #(
    .MACROS (MACROS)
  ) u_tap (
    .tck            (tck),
    .trst_n         (trst_n),
    .tms            (tms),
    .tdi            (tdi),
    .tdo            (tdo),
    .test_mode      (test_mode),
    .chain_bypass   (chain_bypass),
    .bist_select    (bist_select),
    .bist_run       (bist_run),
    .bist_done      (bist_done),
    .bist_done_seen (bist_done_seen),
    .bist_fail      (bist_fail),
    .bist_fail_addr (bist_fail_addr)
  );

  cim_reset u_reset (
    .clk              (clk),
    .rst_n            (rst_n),
    .test_mode        (test_mode),
    .bist_select      (bist_select),
    .bist_run         (bist_run),
    .reset            (reset),
    .test_reset       (test_reset),
    .hold             (hold),
    .bist_select_sync (bist_select_sync),
    .bist_run_sync    (bist_run_sync)
  );

  cim_mbist #(
    .MACROS (MACROS)
  ) u_mbist (
    .clk              (clk),
    .reset            (test_reset),
    .bist_select_sync (bist_select_sync),
    .bist_run_sync    (bist_run_sync),
    .done_seen        (bist_done_seen),
    .bist             (bist),
    .done             (bist_done)
  );

  logic [MACROS-1:0]   macro_fail;
  logic [7:0]          macro_fail_addr [MACROS];

  cim_sram_256x128 u_bank (
    .clk            (clk),
    .reset          (test_reset),
    .scan_en        (scan_en),
    .ce             (bank_ce),
    .we             (bank_we),
    .addr           (bank_addr),
    .wdata          (bank_wdata),
    .rdata          (bank_rdata),
    .bist           (bist),
    .bist_fail      (macro_fail[BANK_INDEX]),
    .bist_fail_addr (macro_fail_addr[BANK_INDEX])
  );

  cim_sram_64x28 u_context (
    .clk            (clk),
    .reset          (test_reset),
    .scan_en        (scan_en),
    .ce             (context_ce),
    .we             (context_we),
    .addr           (context_addr),
    .wdata          (context_wdata),
    .rdata          (context_rdata),
    .bist           (bist),
    .bist_fail      (macro_fail[CONTEXT_INDEX]),
    .bist_fail_addr (macro_fail_addr[CONTEXT_INDEX])
  );

  cim_sram_256x64 u_lane (
    .clk            (clk),
    .reset          (test_reset),
    .scan_en        (scan_en),
    .ce             (lane_ce),
    .we             (lane_we),
    .addr           (lane_addr),
    .wdata          (lane_wdata),
    .rdata          (lane_rdata),
    .bist           (bist),
    .bist_fail      (macro_fail[LANE_INDEX]),
    .bist_fail_addr (macro_fail_addr[LANE_INDEX])
  );

  // Only one macro of each kind is present, the other status slots read zero.
  for (genvar i = 0; i < MACROS; i++) begin : g_status
    if (i != BANK_INDEX && i != CONTEXT_INDEX && i != LANE_INDEX) begin : g_absent
      assign macro_fail[i] = 1'b0;
      assign macro_fail_addr[i] = 8'd0;
    end
    assign bist_fail[i] = macro_fail[i];
    assign bist_fail_addr[8*i +: 8] = macro_fail_addr[i];
  end

  cim_scan_bypass u_scan_bypass (
    .clk          (clk),
    .scan_in      (scan_in),
    .chain_bypass (chain_bypass),
    .scan_out     (scan_out)
  );

  cim_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (gate_enable),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // The collar's BIST register is unknown until test_reset has been taken at
  // an edge, and the four-state simulator takes the unknown gate output as a
  // clock edge at the macro. The wrappers' clock checks start after that edge.
  initial begin
    $assertoff(0, u_bank.clock_only_on_access);
    $assertoff(0, u_context.clock_only_on_access);
    $assertoff(0, u_lane.clock_only_on_access);
    wait (test_reset === 1'b1);
    @(posedge clk);
    @(negedge clk);
    $asserton(0, u_bank.clock_only_on_access);
    $asserton(0, u_context.clock_only_on_access);
    $asserton(0, u_lane.clock_only_on_access);
  end

  // CHECKING
  int errors = 0;

  task automatic check(input bit condition, input string message);
    if (!condition) begin
      errors++;
      $display("ERROR at %0t ps: %s", $time, message);
    end
  endtask

  initial begin
    #2_000_000_000;
    $display("ERROR: watchdog expired at %0t ps", $time);
    $display("BENCH FAIL");
    $finish;
  end

  // TAP DRIVER
  // TMS and TDI change on the falling edge of tck, and TDO is sampled on the
  // rising edge, as a board-level controller does.
  task automatic tap_step(input logic tms_value, input logic tdi_value, output logic tdo_value);
    @(negedge tck);
    tms = tms_value;
    tdi = tdi_value;
    @(posedge tck);
    tdo_value = tdo;
  endtask

  task automatic tap_idle(input int cycles);
    logic unused;
    repeat (cycles) tap_step(1'b0, 1'b0, unused);
  endtask

  task automatic tap_reset_by_tms;
    logic unused;
    repeat (5) tap_step(1'b1, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
  endtask

  // Starts and ends in Run-Test/Idle.
  task automatic tap_shift(input bit instruction, input int length,
                           input logic [127:0] data_in, output logic [127:0] data_out);
    logic unused;
    data_out = '0;
    tap_step(1'b1, 1'b0, unused);
    if (instruction)
      tap_step(1'b1, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
    for (int i = 0; i < length; i++)
      tap_step(i == length - 1, data_in[i], data_out[i]);
    tap_step(1'b1, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
  endtask

  task automatic load_instruction(input logic [3:0] code);
    logic [127:0] captured;
    tap_shift(1'b1, 4, 128'(code), captured);
    check(captured[3:0] == 4'b0101, $sformatf("IR capture %b, expected 0101", captured[3:0]));
  endtask

  task automatic write_data(input logic [3:0] code, input int length, input logic [127:0] value);
    logic [127:0] unused;
    load_instruction(code);
    tap_shift(1'b0, length, value, unused);
  endtask

  // Update-DR follows every shift, so a read shifts in the value to keep.
  task automatic read_data(input logic [3:0] code, input int length, input logic [127:0] keep,
                           output logic [127:0] value);
    load_instruction(code);
    tap_shift(1'b0, length, keep, value);
  endtask

  task automatic read_idcode(input string when);
    logic [127:0] value;
    tap_shift(1'b0, 32, '0, value);
    check(value[31:0] == IDCODE_VALUE, $sformatf("IDCODE %h after %s", value[31:0], when));
  endtask

  // Loads IDCODE and reads it through Pause-IR and Pause-DR.
  task automatic read_idcode_with_pauses;
    logic         unused;
    logic [127:0] captured;
    tap_step(1'b1, 1'b0, unused);
    tap_step(1'b1, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
    for (int i = 0; i < 4; i++)
      tap_step(i == 3, IR_IDCODE[i], captured[i]);
    check(captured[3:0] == 4'b0101, "IR capture with pause");
    tap_step(1'b0, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
    tap_step(1'b1, 1'b0, unused);
    tap_step(1'b1, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);

    captured = '0;
    tap_step(1'b1, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
    for (int i = 0; i < 16; i++)
      tap_step(i == 15, 1'b0, captured[i]);
    tap_step(1'b0, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
    tap_step(1'b1, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
    for (int i = 16; i < 32; i++)
      tap_step(i == 31, 1'b0, captured[i]);
    tap_step(1'b0, 1'b0, unused);
    tap_step(1'b1, 1'b0, unused);
    tap_step(1'b1, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
    check(captured[31:0] == IDCODE_VALUE, $sformatf("IDCODE %h read through pauses", captured[31:0]));
  endtask

  // MBIST
  int unsigned bank_reads;
  int unsigned bank_writes;
  int unsigned context_accesses;
  int unsigned lane_reads;

  always @(posedge clk) begin
    if (u_bank.u_macro.ce_in === 1'b1) begin
      if (u_bank.u_macro.we_in)
        bank_writes++;
      else
        bank_reads++;
    end
    if (u_context.u_macro.ce_in === 1'b1)
      context_accesses++;
    if (u_lane.u_macro.ce_in === 1'b1 && u_lane.u_macro.we_in === 1'b0)
      lane_reads++;
  end

  // clk cycles from the broadcast clear to done
  int run_cycles;

  always @(posedge clk) begin
    if (bist.clear)
      run_cycles <= 0;
    else if (!bist_done)
      run_cycles <= run_cycles + 1;
  end

  task automatic run_mbist(output logic [STATUS_W-1:0] status);
    logic [127:0] value;
    int           polls;
    bank_reads = 0;
    bank_writes = 0;
    context_accesses = 0;
    lane_reads = 0;
    clear_macro_edges();
    write_data(IR_MBIST_CONTROL, 2, 128'b11);
    load_instruction(IR_MBIST_STATUS);
    polls = 0;
    do begin
      tap_idle(20);
      tap_shift(1'b0, STATUS_W, '0, value);
      polls++;
    end while (!value[0] && polls < 100);
    status = value[STATUS_W-1:0];
  endtask

  function automatic logic [7:0] status_address(input logic [STATUS_W-1:0] status, input int index);
    return status[1 + MACROS + 8 * index +: 8];
  endfunction

  function automatic string macro_name(input int index);
    case (index)
      BANK_INDEX:    return "bank";
      CONTEXT_INDEX: return "context";
      LANE_INDEX:    return "lane";
      default:       return $sformatf("absent %0d", index);
    endcase
  endfunction

  // Each flag is checked on its own and named, so a failing run shows which
  // macro March C- found.
  task automatic check_fail_flags(input logic [STATUS_W-1:0] status, input logic [MACROS-1:0] expected,
                                  input string when);
    for (int m = 0; m < MACROS; m++)
      check(status[1 + m] == expected[m],
            $sformatf("MBIST fail flag of the %s macro (status bit %0d) is %b %s, expected %b",
                      macro_name(m), 1 + m, status[1 + m], when, expected[m]));
  endtask

  // FAULT INJECTION
  // Once the first read pass reaches FAULT_ADDRESS, one read data bit of the
  // lane macro is stuck at one, so that address is the first to fail.
  bit fault_armed = 1'b0;

  initial begin
    wait (fault_armed);
    forever begin
      @(negedge clk);
      if (u_lane.u_macro.ce_in && !u_lane.u_macro.we_in && u_lane.u_macro.addr_in == 8'(FAULT_ADDRESS))
        break;
    end
    @(posedge clk);
    #20;
    force u_lane.u_macro.rd_out[FAULT_BIT] = 1'b1;
    wait (!fault_armed);
    release u_lane.u_macro.rd_out[FAULT_BIT];
  end

  // SCAN BYPASS MONITOR
  logic [15:0] scan_in_sampled;
  bit          scan_check_on = 1'b0;
  int          scan_checks = 0;

  always @(posedge clk) begin
    scan_in_sampled <= scan_in;
    if (scan_check_on) begin
      #50;
      for (int i = 0; i < 16; i++)
        if (chain_bypass[i])
          check(scan_out[i] == scan_in_sampled[i], $sformatf("scan_out[%0d] is not scan_in delayed by one cycle", i));
        else
          check(scan_out[i] == 1'b0, $sformatf("scan_out[%0d] does not show the tied chain tail", i));
      scan_checks++;
    end
  end

  // CLOCK GATE MONITOR
  int gated_edges = 0;

  always @(posedge gated_clk)
    gated_edges++;

  task automatic count_gated_edges(input int cycles, output int edges);
    @(negedge clk);
    gated_edges = 0;
    repeat (cycles) @(negedge clk);
    edges = gated_edges;
  endtask

  // MACRO CLOCK MONITOR
  int bank_clock_edges = 0;
  int context_clock_edges = 0;
  int lane_clock_edges = 0;

  always @(posedge u_bank.macro_clk)
    bank_clock_edges++;

  always @(posedge u_context.macro_clk)
    context_clock_edges++;

  always @(posedge u_lane.macro_clk)
    lane_clock_edges++;

  task automatic clear_macro_edges;
    bank_clock_edges = 0;
    context_clock_edges = 0;
    lane_clock_edges = 0;
  endtask

  task automatic check_macro_edges(input int expected, input string when);
    check(bank_clock_edges == expected && context_clock_edges == expected && lane_clock_edges == expected,
          $sformatf("macro clock edges %0d, %0d and %0d (bank, context, lane) %s, expected %0d each",
                    bank_clock_edges, context_clock_edges, lane_clock_edges, when, expected));
  endtask

  task automatic count_macro_edges(input int cycles, input int expected, input string when);
    @(negedge clk);
    clear_macro_edges();
    repeat (cycles) @(negedge clk);
    check_macro_edges(expected, when);
  endtask

  // March C- accesses a 256-row macro in all 2,560 operations and the
  // context macro in the 640 that fall on its 64 rows. A macro must see one
  // clock edge for each access and none between them.
  task automatic check_march_edges(input string when);
    check(bank_clock_edges == 10 * 256 && context_clock_edges == 10 * 64 && lane_clock_edges == 10 * 256,
          $sformatf("macro clock edges %0d, %0d and %0d (bank, context, lane) over March C- %s, expected 2560, 640 and 2560",
                    bank_clock_edges, context_clock_edges, lane_clock_edges, when));
  endtask

  // RESET MEASUREMENT
  // Counts clk cycles from the first cycle with hold low to the first with
  // reset low, sampling between the edges.
  task automatic measure_stretch(output int cycles);
    @(negedge clk);
    while (hold !== 1'b0)
      @(negedge clk);
    cycles = 0;
    while (reset !== 1'b0) begin
      @(negedge clk);
      cycles++;
    end
  endtask

  // FUNCTIONAL ACCESS
  task automatic functional_access;
    logic [127:0] bank_word;
    logic [63:0]  lane_word;
    logic [27:0]  context_word;
    bank_word = {$urandom, $urandom, $urandom, $urandom};
    lane_word = {$urandom, $urandom};
    context_word = 28'($urandom);

    @(negedge clk);
    clear_macro_edges();
    {bank_ce, bank_we, bank_addr, bank_wdata} = {2'b11, 8'd200, bank_word};
    {lane_ce, lane_we, lane_addr, lane_wdata} = {2'b11, 8'd31, lane_word};
    {context_ce, context_we, context_addr, context_wdata} = {2'b11, 6'd63, context_word};
    @(negedge clk);
    {bank_we, lane_we, context_we} = '0;
    @(negedge clk);
    {bank_ce, lane_ce, context_ce} = '0;
    check(bank_rdata == bank_word, "bank wrapper functional read");
    check(lane_rdata == lane_word, "lane wrapper functional read");
    check(context_rdata == context_word, "context wrapper functional read");
    check_macro_edges(2, "over a write and a read");
  endtask

  // STATUS AGAINST RST_N
  // Every macro reads one bit of row STUCK_ROW stuck at 1, as the models give
  // with +macro_sa1, so each March sets all three flags with that address.
  localparam int STUCK_ROW = 5;

  task automatic stick_row(input bit on);
    u_bank.u_macro.stuck_mask[STUCK_ROW][0] = on;
    u_bank.u_macro.stuck_value[STUCK_ROW][0] = on;
    u_bank.u_macro.faulty = on;
    u_context.u_macro.stuck_mask[STUCK_ROW][0] = on;
    u_context.u_macro.stuck_value[STUCK_ROW][0] = on;
    u_context.u_macro.faulty = on;
    u_lane.u_macro.stuck_mask[STUCK_ROW][0] = on;
    u_lane.u_macro.stuck_value[STUCK_ROW][0] = on;
    u_lane.u_macro.faulty = on;
  endtask

  // A capture takes done_sync and the flags as they are just before a rising
  // tck edge, so while done_sync is high at such an edge the flags must be
  // those of the March that raised done.
  bit                  status_watch = 1'b0;
  logic [STATUS_W-1:0] march_status;
  int                  watch_edges;
  int                  shown_march;
  int                  shown_zero;

  always @(posedge tck) begin
    if (status_watch && u_tap.done_sync !== 1'b0) begin
      watch_edges++;
      check({bist_fail_addr, bist_fail} === march_status[STATUS_W-1:1],
            $sformatf("TAP sees done %b with fail flags %h and addresses %h after rst_n, not those of the March",
                      u_tap.done_sync, bist_fail, bist_fail_addr));
    end
  end

  // With select and run still set, the March must start again from its clear
  // and end with the same flags.
  task automatic wait_restart(input string when);
    int waited = 0;
    while (bist_done !== 1'b0 && waited < 400) begin
      @(posedge clk);
      waited++;
    end
    while (bist_done !== 1'b1 && waited < 4000) begin
      @(posedge clk);
      waited++;
    end
    check(bist_done === 1'b1 && run_cycles == 10 * 256 + 4,
          $sformatf("March after rst_n %s: done %b, %0d cycles from clear, expected a whole run of 2564",
                    when, bist_done, run_cycles));
    check({bist_fail_addr, bist_fail} === march_status[STATUS_W-1:1],
          $sformatf("March after rst_n %s ended with flags %h", when, bist_fail));
  endtask

  // rst_n falls before_capture ps ahead of the rising tck edge that captures
  // MBIST_STATUS and is held for held_cycles clk cycles, or to the end of the scan.
  task automatic reset_before_capture(input int before_capture, input int held_cycles,
                                      output logic [STATUS_W-1:0] captured);
    logic [127:0] value;
    @(posedge tck);
    fork
      begin
        #(5 * 20_000 - before_capture);
        rst_n = 1'b0;
        if (held_cycles > 0) begin
          #(held_cycles * 1176);
          rst_n = 1'b1;
        end
      end
      begin
        tap_idle(2);
        tap_shift(1'b0, STATUS_W, '0, value);
      end
    join
    rst_n = 1'b1;
    captured = value[STATUS_W-1:0];
  endtask

  // SEQUENCE
  logic [127:0]          value;
  logic [STATUS_W-1:0]   status;
  logic [16:0]           scan_config;
  int                    cycles;
  int                    edges;

  initial begin
    rst_n = 1'b0;
    trst_n = 1'b0;
    tms = 1'b1;
    tdi = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    gate_enable = 1'b0;
    {bank_ce, bank_we, bank_addr, bank_wdata} = '0;
    {lane_ce, lane_we, lane_addr, lane_wdata} = '0;
    {context_ce, context_we, context_addr, context_wdata} = '0;

    // Power-on reset, both resets at their minimum length
    repeat (8) @(posedge clk);
    check(reset === 1'b1 && test_reset === 1'b1, "reset and test_reset asserted during rst_n");
    #100 rst_n = 1'b1;
    repeat (2) @(posedge tck);
    #100 trst_n = 1'b1;
    repeat (12) @(posedge clk);
    check(reset === 1'b0 && test_reset === 1'b0, "reset and test_reset released after rst_n");
    check(hold === 1'b0 && test_mode === 1'b0 && bist_select === 1'b0, "test controls low after trst_n");

    // IDCODE after trst_n
    tap_idle(1);
    read_idcode("trst_n");

    // BYPASS with a one-bit delay
    load_instruction(IR_BYPASS);
    tap_shift(1'b0, 24, 128'h5A_C3E1, value);
    check(value[23:0] == 24'({24'h5A_C3E1, 1'b0}), $sformatf("BYPASS returned %h", value[23:0]));

    // An unassigned code selects BYPASS as well
    load_instruction(4'b1010);
    tap_shift(1'b0, 8, 128'h96, value);
    check(value[7:0] == 8'h2C, $sformatf("unassigned code returned %h", value[7:0]));

    // SCAN_CONFIG write and read back, test mode off
    write_data(IR_SCAN_CONFIG, 17, {16'hA5C3, 1'b0});
    tap_idle(2);
    check(chain_bypass == 16'hA5C3 && test_mode == 1'b0, "SCAN_CONFIG update");
    read_data(IR_SCAN_CONFIG, 17, {16'hA5C3, 1'b0}, value);
    check(value[16:0] == {16'hA5C3, 1'b0}, $sformatf("SCAN_CONFIG read back %h", value[16:0]));

    // TMS reset clears the data registers and selects IDCODE
    load_instruction(IR_BYPASS);
    tap_reset_by_tms();
    check(chain_bypass == 16'h0, "chain bypass cleared by TMS reset");
    read_idcode("TMS reset");
    load_instruction(IR_BYPASS);
    read_idcode_with_pauses();

    // Test mode holds the functional reset, and scan_en alone opens the clock gates
    scan_config = {16'h3C5A, 1'b1};
    write_data(IR_SCAN_CONFIG, 17, 128'(scan_config));
    tap_idle(1);
    check(test_mode === 1'b1 && chain_bypass == 16'h3C5A, "test mode set");
    repeat (6) @(posedge clk);
    check(hold === 1'b1 && reset === 1'b1, "reset held in test mode");
    count_gated_edges(10, edges);
    check(edges == 0, $sformatf("clock gate in test mode without scan_en gave %0d edges", edges));
    count_macro_edges(10, 0, "in test mode without scan_en");
    @(negedge clk);
    scan_en = 1'b1;
    count_gated_edges(10, edges);
    check(edges == 10, $sformatf("clock gate in scan shift gave %0d edges out of 10", edges));
    count_macro_edges(10, 10, "in scan shift");

    // Scan bypass flops in shift
    scan_check_on = 1'b1;
    repeat (40) begin
      @(negedge clk);
      scan_in = 16'($urandom);
    end
    @(negedge clk);
    scan_check_on = 1'b0;
    scan_en = 1'b0;
    check(scan_checks >= 39, "scan bypass checks ran");

    // Leaving test mode stretches the reset
    fork
      measure_stretch(cycles);
      write_data(IR_SCAN_CONFIG, 17, '0);
    join
    check(cycles == STRETCH_CYCLES + 2,
          $sformatf("reset fell %0d cycles after hold, expected %0d", cycles, STRETCH_CYCLES + 2));

    // Clock gate in functional mode
    count_gated_edges(10, edges);
    check(edges == 0, $sformatf("closed clock gate gave %0d edges", edges));
    gate_enable = 1'b1;
    count_gated_edges(10, edges);
    check(edges >= 9, $sformatf("open clock gate gave %0d edges out of 10", edges));
    gate_enable = 1'b0;

    // Macro clocks stop without an access
    count_macro_edges(10, 0, "with no access");

    // Functional access through the wrappers
    functional_access();

    // MBIST select holds the functional reset
    write_data(IR_MBIST_CONTROL, 2, 128'b01);
    read_data(IR_MBIST_CONTROL, 2, 128'b01, value);
    check(value[1:0] == 2'b01, $sformatf("MBIST_CONTROL read back %b", value[1:0]));
    repeat (6) @(posedge clk);
    check(hold === 1'b1 && reset === 1'b1 && bist.active === 1'b1,
          $sformatf("BIST select gave hold %b, reset %b, bus active %b", hold, reset, bist.active));
    count_macro_edges(10, 0, "with MBIST selected and no access");

    // MBIST run on good macros
    run_mbist(status);
    $display("MBIST run took %0d clk cycles from clear to done", run_cycles);
    check(status[0] == 1'b1, "MBIST done seen");
    check(run_cycles == 10 * 256 + 4, $sformatf("MBIST run took %0d cycles, expected 2564", run_cycles));
    check_fail_flags(status, '0, "with good macros");
    check_march_edges("with good macros");
    check(bank_writes == 5 * 256 && bank_reads == 5 * 256,
          $sformatf("bank macro saw %0d writes and %0d reads, expected 1280 each", bank_writes, bank_reads));
    check(context_accesses == 10 * 64,
          $sformatf("context macro saw %0d accesses, expected 640", context_accesses));
    check(lane_reads == 5 * 256, $sformatf("lane macro saw %0d reads, expected 1280", lane_reads));

    // done falls with bist_run
    write_data(IR_MBIST_CONTROL, 2, 128'b01);
    tap_idle(4);
    read_data(IR_MBIST_STATUS, STATUS_W, '0, value);
    check(value[0] == 1'b0, "MBIST done cleared after bist_run falls");

    // MBIST run with a stuck read data bit in the lane macro
    fault_armed = 1'b1;
    run_mbist(status);
    fault_armed = 1'b0;
    check(status[0] == 1'b1, "MBIST done seen with fault");
    check_fail_flags(status, MACROS'(1) << LANE_INDEX, "with a stuck lane bit");
    check_march_edges("with a stuck lane bit");
    check(status_address(status, LANE_INDEX) == 8'(FAULT_ADDRESS),
          $sformatf("first failing address %0d, expected %0d", status_address(status, LANE_INDEX), FAULT_ADDRESS));
    check(status_address(status, BANK_INDEX) == 8'd0 && status_address(status, CONTEXT_INDEX) == 8'd0,
          "no failing address on good macros");

    // rst_n against a finished March
    write_data(IR_MBIST_CONTROL, 2, 128'b01);
    stick_row(1'b1);
    run_mbist(status);
    march_status = status;
    check(status[0] == 1'b1, "MBIST done seen with stuck rows");
    check_fail_flags(status, (MACROS'(1) << BANK_INDEX) | (MACROS'(1) << CONTEXT_INDEX) | (MACROS'(1) << LANE_INDEX),
                     "with row 5 stuck");
    for (int m = 0; m < MACROS; m++)
      check(status_address(status, m) == (status[1 + m] ? 8'(STUCK_ROW) : 8'd0),
            $sformatf("first failing address of the %s macro %0d with row 5 stuck", macro_name(m),
                      status_address(status, m)));
    load_instruction(IR_MBIST_STATUS);
    status_watch = 1'b1;
    watch_edges = 0;
    shown_march = 0;
    shown_zero = 0;

    // Held through the scan. done falls at the third clk edge after rst_n and
    // done_sync at the second tck edge after that, so a capture up to 42 ns
    // after rst_n shows the March and one from 44 ns on reads zero.
    for (int ahead = 1_300; ahead < 100_000; ahead += 4_700) begin
      logic [STATUS_W-1:0] captured;
      reset_before_capture(ahead, 0, captured);
      check(captured == march_status || captured == '0,
            $sformatf("MBIST_STATUS %h captured %0d ps after rst_n fell", captured, ahead));
      check(ahead > 42_000 || captured == march_status,
            $sformatf("MBIST_STATUS %h captured %0d ps after rst_n fell, before done_sync can fall", captured, ahead));
      check(ahead < 44_000 || captured == '0,
            $sformatf("MBIST_STATUS %h captured %0d ps after rst_n fell, with rst_n held", captured, ahead));
      if (captured == march_status)
        shown_march++;
      else if (captured == '0)
        shown_zero++;
      wait_restart($sformatf("held, capture %0d ps later", ahead));
    end

    // Pulses of eight cycles, after which the March starts again at once
    // unless it waits for the TAP.
    for (int ahead = 2_100; ahead < 60_000; ahead += 3_900) begin
      logic [STATUS_W-1:0] captured;
      reset_before_capture(ahead, 8, captured);
      check(captured == march_status || captured == '0,
            $sformatf("MBIST_STATUS %h captured %0d ps after an rst_n pulse", captured, ahead));
      wait_restart($sformatf("pulse, capture %0d ps later", ahead));
    end

    // Pulses just after done rises, before the TAP has seen it
    for (int delay = 0; delay < 40; delay++) begin
      @(posedge clk iff bist_done === 1'b1);
      #(delay * 1176 + 37 * delay % 1176);
      rst_n = 1'b0;
      #(8 * 1176);
      rst_n = 1'b1;
      wait_restart($sformatf("pulse %0d ps after done", delay * 1176 + 37 * delay % 1176));
    end
    @(posedge clk iff bist_done === 1'b1);
    repeat (4) @(posedge tck);
    status_watch = 1'b0;
    $display("rst_n against a finished March: %0d captures showed the March, %0d read zero, %0d edges with done watched",
             shown_march, shown_zero, watch_edges);
    check(watch_edges > 100, $sformatf("only %0d tck edges with done seen were checked", watch_edges));
    read_data(IR_MBIST_STATUS, STATUS_W, '0, value);
    check(value[STATUS_W-1:0] == march_status, $sformatf("MBIST_STATUS %h after the rst_n runs", value[STATUS_W-1:0]));
    stick_row(1'b0);

    // Leaving MBIST stretches the reset
    fork
      measure_stretch(cycles);
      write_data(IR_MBIST_CONTROL, 2, '0);
    join
    check(cycles == STRETCH_CYCLES + 2,
          $sformatf("reset fell %0d cycles after BIST select, expected %0d", cycles, STRETCH_CYCLES + 2));

    // An rst_n pulse of the minimum length resets and clears the MBIST status
    @(negedge clk);
    #211 rst_n = 1'b0;
    fork
      #(8 * 1176) rst_n = 1'b1;
      begin
        repeat (7) @(posedge clk);
        #50;
        check(reset === 1'b1 && test_reset === 1'b1, "rst_n pulse of 8 cycles asserts both resets");
      end
    join
    cycles = 0;
    while (reset !== 1'b0 && cycles < 50) begin
      @(posedge clk);
      cycles++;
    end
    check(reset === 1'b0 && test_reset === 1'b0, "resets released after the rst_n pulse");
    read_data(IR_MBIST_STATUS, STATUS_W, '0, value);
    check(value[STATUS_W-1:0] == '0, "MBIST status cleared by rst_n");

    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL (%0d errors)", errors);
    $finish;
  end

endmodule
