`timescale 1ps / 1ps

module cim_reset_tb;

  import cim_pkg::*;
  import cim_tb_pkg::*;
  import cim_tb_build_pkg::*;
  import cim_tb_sink_pkg::*;
  import cim_tb_tap_pkg::*;

  localparam int PERIOD = 1176;                // 850 MHz
  localparam int FIRST_EDGE = PERIOD / 2;      // first rising clk edge
  localparam int INIT_CYCLES = 256;            // table rows written after rst_n
  localparam int READY_CLOSED = 1;             // s_axis_tready low from this edge after rst_n falls
  localparam int VALID_CLOSED = 4;             // m_axis_tvalid withdrawn from this edge
  localparam int READY_LIMIT = 3000;
  localparam longint WATCHDOG_CYCLES = 250_000;

  localparam logic [31:0] ID_READ = 32'hCD01_0001;
  localparam logic [31:0] TIMEOUT_READ = 32'h000F_FFFF;

  // A capture this long after rst_n falls must read all zero. The synchronizer
  // of done takes two tck edges, and this allows five.
  localparam int HELD_GAP = 100_000;

  localparam string RULE_REGISTER =
    "The port must come from a register and change only at rising clk edges (Doorframe-CIM interface, Ports).";
  localparam string RULE_RESET =
    "No port may accept a transfer while the logic behind it is in reset or initializing (Doorframe-CIM interface, Ports).";
  localparam string RULE_RECORD =
    "Every record is two beats, with m_axis_tlast on the second (Doorframe-CIM interface, Report records).";
  localparam string RULE_POWER_UP = {"rst_n together with trst_n low, as at power-up, drops a record in progress, ",
                                     "and its second beat is never offered (Doorframe-CIM interface, Ports)."};
  localparam string RULE_HELD = {"The second beat of a record whose first beat was taken stays offered, unchanged and with ",
    "m_axis_tlast, until taken and before any other beat (Doorframe-CIM interface, Ports and Report records)."};
  localparam string RULE_STATUS = {"The fail flags and addresses are stable before done rises, and read as zero until done ",
    "has been seen (TAP instruction map, Registers)."};

  function automatic void fail_rule(string what, string rule);
    fail({what, ". ", rule});
  endfunction

  cim_tb_if bus ();

  // CLOCKS
  initial begin
    bus.clk = 1'b0;
    forever #(PERIOD / 2) bus.clk = ~bus.clk;
  end

  initial begin
    bus.tck = 1'b0;
    #3_337;
    forever #10_000 bus.tck = ~bus.tck;
  end

  // RESET PIN
  // The interface moves rst_n at falling clk edges only. pin_rst_n takes it
  // down at any instant.
  logic pin_rst_n = 1'b1;
  wire  rst_n = bus.rst_n & pin_rst_n;

  // DESIGN UNDER TEST
  cim_matcher dut (
    .clk           (bus.clk),
    .rst_n         (rst_n),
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

  cim_tb_sink sink;
  cim_tb_tap  tap;

  // CASE SELECTION
  string cases = "edges,record,power_up,mbist";
  int    cases_run = 0;

  function automatic bit selected(string name);
    int start = 0;
    for (int i = 0; i <= cases.len(); i++)
      if (i == cases.len() || cases[i] == ",") begin
        if (cases.substr(start, i - 1) == name) return 1;
        start = i + 1;
      end
    return 0;
  endfunction

  function automatic void check_cases();
    int start = 0;
    for (int i = 0; i <= cases.len(); i++)
      if (i == cases.len() || cases[i] == ",") begin
        string name = cases.substr(start, i - 1);
        if (name != "edges" && name != "record" && name != "power_up" && name != "mbist") fail($sformatf("unknown case '%s' in +cases", name));
        start = i + 1;
      end
  endfunction

  // HANDSHAKES AT CLOCK EDGES
  // Registered ports change in the time step of a rising edge and at no other.
  bit     watch_edges = 0;
  longint rst_fall_time = 0;

  function automatic void check_edge(string port, logic value);
    longint offset = (longint'($time) - longint'(FIRST_EDGE)) % longint'(PERIOD);
    if (offset != 0)
      fail_rule($sformatf("%s changed to %b at %0d ps, %0d ps after a rising clk edge and %0d ps after rst_n fell",
                          port, value, $time, offset, $time - rst_fall_time), RULE_REGISTER);
  endfunction

  always @(bus.s_axis_tready) if (watch_edges) check_edge("s_axis_tready", bus.s_axis_tready);
  always @(bus.m_axis_tvalid) if (watch_edges) check_edge("m_axis_tvalid", bus.m_axis_tvalid);

  // RECORD FRAMING
  // Every beat taken must alternate tlast 0 and 1, across rst_n as well. After
  // a framing fault every later record of the burst is misframed, so the sink
  // rests until the next burst.
  bit frame_on = 0;
  bit frame_broken = 0;
  bit mid_record = 0;
  bit cut_by_reset = 0;

  always @(posedge bus.clk) begin
    if (frame_on && !frame_broken) sink.sample();
    if (frame_on) begin
      if (bus.rst_n !== 1'b1 || pin_rst_n !== 1'b1) begin
        if (mid_record) cut_by_reset = 1;
      end else if (bus.m_axis_tvalid === 1'b1 && bus.m_axis_tready === 1'b1) begin
        if (bus.m_axis_tlast !== mid_record) begin
          frame_broken = 1;
          if (cut_by_reset)
            fail_rule($sformatf("m_axis beat %h taken with tlast %b where the second beat of a record cut by rst_n was due",
                                bus.m_axis_tdata, bus.m_axis_tlast), RULE_RECORD);
          else
            fail_rule($sformatf("m_axis beat %h taken with tlast %b out of record order", bus.m_axis_tdata,
                                bus.m_axis_tlast), RULE_RECORD);
        end
        mid_record = bus.m_axis_tlast !== 1'b1;
        cut_by_reset = 0;
      end
    end
  end

  // STREAM HELPERS
  task automatic send_command(logic [255:0] command, string stage);
    input_beat_t beat = command_beat(command);
    bus.s_axis_tdata_next = beat.data;
    bus.s_axis_tkeep_next = beat.keep;
    bus.s_axis_tid_next = beat.flow;
    bus.s_axis_tuser_next = beat.user;
    bus.s_axis_tvalid_next = 1'b1;
    for (int c = 0; c < READY_LIMIT; c++) begin
      @(posedge bus.clk);
      if (bus.s_axis_tvalid === 1'b1 && bus.s_axis_tready === 1'b1) begin
        bus.s_axis_tvalid_next = 1'b0;
        return;
      end
    end
    bus.s_axis_tvalid_next = 1'b0;
    fail($sformatf("%s: command %h not taken in %0d cycles", stage, command[63:0], READY_LIMIT));
  endtask

  task automatic wait_ready(string stage);
    for (int c = 0; c < READY_LIMIT && bus.s_axis_tready !== 1'b1; c++) @(posedge bus.clk);
    if (bus.s_axis_tready !== 1'b1) fail($sformatf("%s: s_axis_tready still low after %0d cycles", stage, READY_LIMIT));
  endtask

  task automatic wait_record(string stage);
    for (int c = 0; c < 300 && bus.m_axis_tvalid !== 1'b1; c++) @(posedge bus.clk);
    if (bus.m_axis_tvalid !== 1'b1) fail($sformatf("%s: no record offered on m_axis in 300 cycles", stage));
  endtask

  // Takes every beat until m_axis has been quiet for 64 cycles.
  task automatic drain();
    int quiet = 0;
    bus.m_axis_tready_next = 1'b1;
    for (int c = 0; c < READY_LIMIT && quiet < 64; c++) begin
      @(posedge bus.clk);
      quiet = bus.m_axis_tvalid === 1'b1 ? 0 : quiet + 1;
    end
    bus.m_axis_tready_next = 1'b0;
    @(posedge bus.clk);
  endtask

  function automatic string beat_text(logic [127:0] data, logic last);
    return $sformatf("%h with tlast %b", data, last);
  endfunction

  // POWER-UP
  task automatic power_up();
    bus.rst_n_next = 1'b0;
    bus.trst_n_next = 1'b0;
    bus.tms_next = 1'b1;
    bus.m_axis_tready_next = 1'b0;
    repeat (30) @(posedge bus.clk);
    tap.release_trst();
    repeat (2) @(posedge bus.clk);
    bus.rst_n_next = 1'b1;
    wait_ready("power-up");
  endtask

  // EDGES: rst_n between clk edges
  // The input is idle with s_axis_tready high, and a register record waits for a
  // stalled aggregator with m_axis_tvalid high. rst_n falls before_edge ps ahead of
  // a rising edge and rises after_edge ps behind one.
  task automatic edges_case(int before_edge, int after_edge);
    string stage = $sformatf("edges, rst_n %0d ps before an edge", before_edge);
    logic  ready_after[1:12];
    logic  valid_after[1:12];
    int    ready_low = 0;
    int    valid_low = 0;

    bus.m_axis_tready_next = 1'b0;
    send_command(register_read_command(REG_ID), stage);
    wait_record(stage);
    wait_ready(stage);
    repeat (4) @(posedge bus.clk);
    if (bus.s_axis_tready !== 1'b1 || bus.m_axis_tvalid !== 1'b1)
      fail($sformatf("%s: s_axis_tready %b and m_axis_tvalid %b before rst_n, not both high", stage,
                     bus.s_axis_tready, bus.m_axis_tvalid));

    watch_edges = 1;
    @(posedge bus.clk);
    #(PERIOD - before_edge);
    pin_rst_n = 1'b0;
    rst_fall_time = $time;

    // Values after each edge, taken at the falling edge that follows it.
    for (int k = 1; k <= 12; k++) begin
      @(posedge bus.clk);
      @(negedge bus.clk);
      ready_after[k] = bus.s_axis_tready;
      valid_after[k] = bus.m_axis_tvalid;
    end
    for (int k = 12; k >= 1 && ready_after[k] === 1'b0; k--) ready_low = k;
    for (int k = 12; k >= 1 && valid_after[k] === 1'b0; k--) valid_low = k;
    if (ready_low != READY_CLOSED)
      fail_rule($sformatf("%s: s_axis_tready is not low from rising edge %0d after rst_n fell (after edges 1 to 6: %b%b%b%b%b%b)",
                          stage, READY_CLOSED, ready_after[1], ready_after[2], ready_after[3], ready_after[4], ready_after[5],
                          ready_after[6]), RULE_RESET);
    if (valid_low != VALID_CLOSED)
      fail_rule($sformatf("%s: m_axis_tvalid is not low from rising edge %0d after rst_n fell (after edges 1 to 6: %b%b%b%b%b%b)",
                          stage, VALID_CLOSED, valid_after[1], valid_after[2], valid_after[3], valid_after[4], valid_after[5],
                          valid_after[6]), RULE_RESET);
    $display("%s: s_axis_tready low from edge %0d, m_axis_tvalid low from edge %0d after rst_n fell",
             stage, ready_low, valid_low);

    @(posedge bus.clk);
    #(after_edge);
    pin_rst_n = 1'b1;
    wait_ready(stage);
    repeat (8) @(posedge bus.clk);
    watch_edges = 0;
    drain();
  endtask

  // RECORD: rst_n between the two beats of a record
  // The aggregator takes the first beat of an ID read, then holds m_axis_tready low.
  // rst_n falls delay cycles later for hold cycles. A TIMEOUT read is offered from the
  // fourth edge after rst_n falls, once s_axis_tready is low, and the aggregator is
  // ready again 16 cycles after s_axis_tready rises. The next beats taken must be the
  // ID read's second beat, then the TIMEOUT read's record, as the reference model
  // gives them.
  task automatic cut_record(int delay, int hold);
    string        stage = $sformatf("record, rst_n %0d cycles after the first beat for %0d cycles", delay, hold);
    logic [255:0] first = cim_model_pkg::register_record(REG_ID, ID_READ);
    logic [255:0] second = cim_model_pkg::register_record(REG_TIMEOUT, TIMEOUT_READ);
    logic [127:0] due_data[3] = '{first[255:128], second[127:0], second[255:128]};
    logic         due_last[3] = '{1'b1, 1'b0, 1'b1};
    string        due_name[3] = '{"the ID read's second beat", "the TIMEOUT read's first beat",
                                  "the TIMEOUT read's second beat"};
    input_beat_t  command = command_beat(register_read_command(REG_TIMEOUT));
    longint       fall_edge;
    longint       release_edge = -1;
    longint       ready_edge = -1;
    longint       taken_edge = -1;
    int           beats = 0;
    bit           held = 0;
    bit           broken = 0;

    bus.m_axis_tready_next = 1'b0;
    send_command(register_read_command(REG_ID), stage);
    wait_record(stage);
    if (bus.m_axis_tdata !== first[127:0] || bus.m_axis_tlast !== 1'b0) begin
      fail($sformatf("%s: first beat of the ID read is %s, not %s", stage,
                     beat_text(bus.m_axis_tdata, bus.m_axis_tlast), beat_text(first[127:0], 1'b0)));
      drain();
      return;
    end

    // one edge of ready
    bus.m_axis_tready_next = 1'b1;
    @(posedge bus.clk);
    if (bus.m_axis_tvalid !== 1'b1 || bus.m_axis_tready !== 1'b1)
      fail($sformatf("%s: the first beat was not taken", stage));
    bus.m_axis_tready_next = 1'b0;
    repeat (delay) @(posedge bus.clk);
    bus.rst_n_next = 1'b0;
    fall_edge = bus.cycle;

    for (int c = 0; c < 4000 && beats < 3 && !broken; c++) begin
      longint edge_index;
      longint after;
      @(posedge bus.clk);
      edge_index = bus.cycle;
      after = edge_index - fall_edge;
      if (after == hold) bus.rst_n_next = 1'b1;
      if (after == hold + 1) release_edge = edge_index;

      // input
      if (after == READY_CLOSED + 1) begin
        bus.s_axis_tdata_next = command.data;
        bus.s_axis_tkeep_next = command.keep;
        bus.s_axis_tid_next = command.flow;
        bus.s_axis_tuser_next = command.user;
        bus.s_axis_tvalid_next = 1'b1;
      end
      if (bus.s_axis_tvalid === 1'b1 && bus.s_axis_tready === 1'b1 && taken_edge < 0) begin
        taken_edge = edge_index;
        bus.s_axis_tvalid_next = 1'b0;
        if (release_edge < 0 && after > READY_CLOSED)
          fail_rule($sformatf("%s: s_axis beat taken %0d cycles after rst_n fell, with rst_n still low", stage, after),
                    RULE_RESET);
        else if (edge_index < release_edge + INIT_CYCLES)
          fail_rule($sformatf("%s: s_axis beat taken %0d cycles after rst_n rose, before the %0d-row initialization ended",
                              stage, edge_index - release_edge, INIT_CYCLES), RULE_RESET);
      end
      if (release_edge >= 0 && ready_edge < 0 && bus.s_axis_tready === 1'b1) ready_edge = edge_index;
      if (ready_edge >= 0 && edge_index == ready_edge + 16) bus.m_axis_tready_next = 1'b1;

      // report stream
      if (bus.m_axis_tvalid === 1'b1) begin
        if (bus.m_axis_tdata !== due_data[beats] || bus.m_axis_tlast !== due_last[beats]) begin
          if (beats == 0)
            fail_rule($sformatf("%s: m_axis offers %s where %s (%s) was due", stage,
                                beat_text(bus.m_axis_tdata, bus.m_axis_tlast), due_name[0],
                                beat_text(due_data[0], due_last[0])), RULE_HELD);
          else
            fail_rule($sformatf("%s: m_axis offers %s where %s (%s) was due", stage,
                                beat_text(bus.m_axis_tdata, bus.m_axis_tlast), due_name[beats],
                                beat_text(due_data[beats], due_last[beats])), RULE_RECORD);
          broken = 1;
        end else if (bus.m_axis_tready === 1'b1) begin
          beats++;
        end
      end else if (held && bus.rst_n === 1'b1) begin
        fail_rule($sformatf("%s: m_axis_tvalid fell with %s offered and not taken, outside reset", stage,
                            due_name[beats]), RULE_HELD);
        broken = 1;
      end
      held = bus.m_axis_tvalid === 1'b1 && bus.m_axis_tready !== 1'b1 && bus.rst_n === 1'b1;
    end

    if (!broken && beats == 0)
      fail_rule($sformatf("%s: the ID read's second beat never came after rst_n", stage), RULE_HELD);
    else if (!broken && beats < 3)
      fail($sformatf("%s: %s never came", stage, due_name[beats]));
    if (taken_edge < 0)
      fail($sformatf("%s: the TIMEOUT read offered through rst_n was never taken", stage));
    else begin
      string outcome = beats > 0 ? "taken first" : "missing";
      $display("%s: TIMEOUT read taken %0d cycles after rst_n fell (%0d low), the cut record's second beat %s", stage,
               taken_edge - fall_edge, hold, outcome);
    end

    bus.s_axis_tvalid_next = 1'b0;
    bus.rst_n_next = 1'b1;
    wait_ready(stage);
    drain();
  endtask

  // POWER-UP RESET: rst_n with trst_n low drops a record in progress
  // The aggregator takes the first beat of an ID read, then rst_n and trst_n fall
  // together, as at power-up. The ID read's second beat must not be offered, and
  // the next beat taken after the reset is the first beat of a TIMEOUT read.
  task automatic power_up_case();
    string        stage = "power-up reset with a record in progress";
    logic [255:0] next = cim_model_pkg::register_record(REG_TIMEOUT, TIMEOUT_READ);

    bus.m_axis_tready_next = 1'b0;
    send_command(register_read_command(REG_ID), stage);
    wait_record(stage);
    bus.m_axis_tready_next = 1'b1;
    @(posedge bus.clk);
    bus.m_axis_tready_next = 1'b0;
    bus.rst_n_next = 1'b0;
    bus.trst_n_next = 1'b0;
    repeat (VALID_CLOSED + 1) @(posedge bus.clk);
    for (int c = 0; c < 24; c++) begin
      @(posedge bus.clk);
      if (bus.m_axis_tvalid !== 1'b0)
        fail_rule($sformatf("%s: m_axis_tvalid is %b with rst_n and trst_n held", stage, bus.m_axis_tvalid),
                  RULE_POWER_UP);
    end
    tap.release_trst();
    repeat (2) @(posedge bus.clk);
    bus.rst_n_next = 1'b1;
    wait_ready(stage);
    send_command(register_read_command(REG_TIMEOUT), stage);
    wait_record(stage);
    if (bus.m_axis_tdata !== next[127:0] || bus.m_axis_tlast !== 1'b0)
      fail_rule($sformatf("%s: m_axis offers %s where the TIMEOUT read's first beat (%s) was due", stage,
                          beat_text(bus.m_axis_tdata, bus.m_axis_tlast), beat_text(next[127:0], 1'b0)),
                RULE_POWER_UP);
    drain();
  endtask

  // RECORD: rst_n in a burst of records leaving back to back
  // The report queue fills while the aggregator is stalled. The aggregator then
  // takes a beat in every cycle, and rst_n falls after beat offset of the burst, so
  // an odd offset cuts a record in two. The locked sink keeps the framing across
  // rst_n and sets aside a record cut in two.
  function automatic logic [7:0] burst_address(int i, bit after_reset);
    if (after_reset) return i % 2 == 0 ? REG_TIMEOUT : 8'(8'hA0 + i);
    return i % 2 == 0 ? REG_ID : 8'(8'h40 + i);
  endfunction

  function automatic logic [31:0] read_value(logic [7:0] address);
    if (address == REG_ID) return ID_READ;
    if (address == REG_TIMEOUT) return TIMEOUT_READ;
    return '0;
  endfunction

  task automatic burst_case(int offset);
    string        stage = $sformatf("record burst, rst_n after beat %0d of it", offset);
    int           first_report = sink.reports.size();
    logic [7:0]   sent[$];
    int           next_sent = 0;
    int           after_count = 0;

    // Each burst starts on a record boundary, so that a framing fault in one
    // burst does not carry into the next.
    sink.have_first = 0;
    sink.across_reset = 0;
    frame_broken = 0;
    mid_record = 0;
    cut_by_reset = 0;

    bus.m_axis_tready_next = 1'b0;
    for (int i = 0; i < 16; i++) begin
      send_command(register_read_command(burst_address(i, 0)), stage);
      sent.push_back(burst_address(i, 0));
    end
    repeat (40) @(posedge bus.clk);

    bus.m_axis_tready_next = 1'b1;
    repeat (offset) @(posedge bus.clk);
    bus.rst_n_next = 1'b0;
    bus.m_axis_tready_next = 1'b0;
    repeat (8) @(posedge bus.clk);
    bus.rst_n_next = 1'b1;
    @(posedge bus.clk);
    wait_ready(stage);
    bus.m_axis_tready_next = 1'b1;
    for (int i = 0; i < 6; i++) begin
      send_command(register_read_command(burst_address(i, 1)), stage);
      sent.push_back(burst_address(i, 1));
    end
    drain();

    if (frame_broken) begin
      $display("%s: framing lost, records not compared", stage);
      return;
    end

    // Each record must be one read's, in order. Reads before rst_n may be lost, those after may not.
    for (int r = first_report; r < sink.reports.size(); r++) begin
      logic [255:0] record = sink.reports[r].data;
      logic [7:0]   address = record[47:40];
      logic [255:0] expected = cim_model_pkg::register_record(address, read_value(address));
      if (record !== expected) begin
        fail_rule($sformatf("%s: record %h is not one read's, the model gives %h for register %0d", stage, record,
                            expected, address), RULE_RECORD);
        break;
      end
      while (next_sent < sent.size() && sent[next_sent] != address) begin
        if (next_sent >= 16) break;
        next_sent++;
      end
      if (next_sent >= sent.size() || sent[next_sent] != address) begin
        fail($sformatf("%s: record of register %0d out of order", stage, address));
        break;
      end
      if (next_sent >= 16) after_count++;
      next_sent++;
    end
    if (after_count != 6)
      fail($sformatf("%s: %0d of the 6 reads after rst_n came back as records", stage, after_count));
    $display("%s: %0d records, %0d of 16 reads from before rst_n", stage, sink.reports.size() - first_report,
             sink.reports.size() - first_report - after_count);
  endtask

  // MBIST: status captured after rst_n
  // Every macro reads one bit of a row stuck at 1. March C- runs through the TAP
  // until done, rst_n falls, and MBIST_STATUS is captured gap ps later, with rst_n
  // held through the capture or pulsed for pulse cycles. The capture must show done
  // only with the flags and addresses of that March, or all zero.
  function automatic logic [STATUS_BITS-1:0] failing_status(int row);
    logic [STATUS_BITS-1:0] status = '0;
    status[0] = 1'b1;
    for (int m = 0; m < MACROS; m++) begin
      status[1 + m] = 1'b1;
      status[1 + MACROS + 8 * m +: 8] = 8'(m == CONTEXT_MACRO ? row % 64 : row);
    end
    return status;
  endfunction

  task automatic mbist_case();
    int                     gaps[12] = '{2_000, 10_000, 18_000, 26_000, 34_000, 42_000, 50_000, 58_000, HELD_GAP,
                                         18_000, 30_000, 42_000};
    int                     pulses[12] = '{0, 0, 0, 0, 0, 0, 0, 0, 0, 8, 8, 8};
    int                     row = -1;
    logic [STATUS_BITS-1:0] march;
    logic [127:0]           status;
    bit                     done;

    if (!$value$plusargs("macro_sa1=%d", row) || row < 0 || row > 255) begin
      fail("mbist: the run needs +macro_sa1=ROW, one row stuck at 1 in every macro");
      return;
    end
    march = failing_status(row);
    tap.write_register(IR_MBIST_CONTROL, 2, 2'b01);
    repeat (30) @(posedge bus.clk);

    foreach (gaps[g]) begin
      string stage = pulses[g] == 0 ? $sformatf("mbist, capture %0d ns after rst_n fell, rst_n held", gaps[g] / 1000)
                     : $sformatf("mbist, capture %0d ns after rst_n fell for %0d cycles", gaps[g] / 1000, pulses[g]);
      tap.write_register(IR_MBIST_CONTROL, 2, 2'b11);
      tap.poll_status(400, status, done);
      if (!done || status[STATUS_BITS-1:0] !== march) begin
        fail($sformatf("%s: March C- with row %0d stuck at 1 reads done %b, status %h, not %h", stage, row, done,
                       status[STATUS_BITS-1:0], march));
        break;
      end

      // The driver's data scan starts at the next falling tck edge and captures at the
      // third rising edge, 70 ns on, so the capture here is 110 ns after this falling edge.
      @(negedge bus.tck);
      fork
        begin
          @(negedge bus.tck);
          @(negedge bus.tck);
          tap.scan_dr(STATUS_BITS, '0, status);
        end
        begin
          #(110_000 - gaps[g]);
          pin_rst_n = 1'b0;
          if (pulses[g] > 0) begin
            #(pulses[g] * PERIOD);
            pin_rst_n = 1'b1;
          end
        end
      join
      pin_rst_n = 1'b1;

      if (status[STATUS_BITS-1:0] !== '0 && status[STATUS_BITS-1:0] !== march)
        fail_rule($sformatf("%s: MBIST_STATUS reads done %b, fail flags %b, addresses %h, neither the March's nor all zero",
                            stage, status[0], status[MACROS:1], status[STATUS_BITS-1:MACROS+1]), RULE_STATUS);
      else if (pulses[g] == 0 && gaps[g] >= HELD_GAP && status[STATUS_BITS-1:0] !== '0)
        fail($sformatf("%s: MBIST_STATUS reads %h while rst_n is held, not all zero (TAP instruction map, Registers)",
                       stage, status[STATUS_BITS-1:0]));
      $display("%s: %s", stage, status[STATUS_BITS-1:0] === '0 ? "all zero" :
               status[STATUS_BITS-1:0] === march ? "the March's flags" : $sformatf("%h", status[STATUS_BITS-1:0]));
      tap.write_register(IR_MBIST_CONTROL, 2, 2'b01);
    end

    tap.write_register(IR_MBIST_CONTROL, 2, 2'b00);
    wait_ready("mbist exit");
  endtask

  // RUN
  bit finished = 0;

  task automatic finish_run();
    if (finished) return;
    finished = 1;
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors, first: %s", errors, first_error);
    $finish;
  endtask

  task automatic run_case(string name);
    int errors_before = errors;
    longint started = bus.cycle;
    if (!selected(name)) return;
    cases_run++;
    case (name)
      "edges": begin
        edges_case(475, 300);
        edges_case(100, 700);
        edges_case(1000, 1100);
      end
      "record": begin
        for (int delay = 0; delay <= 4; delay++) cut_record(delay, delay % 2 == 0 ? 8 : 20);
        cut_record(2, 13);
        sink.armed = 1;
        frame_on = 1;
        for (int offset = 1; offset <= 4; offset++) burst_case(offset);
        frame_on = 0;
      end
      "power_up": power_up_case();
      default: mbist_case();
    endcase
    $display("case %s: %s in %0d cycles", name,
             errors == errors_before ? "passed" : $sformatf("%0d errors", errors - errors_before), bus.cycle - started);
  endtask

  initial begin
    errors = 0;
    first_error = "";
    void'($value$plusargs("cases=%s", cases));
    check_cases();
    sink = new(bus);
    tap = new(bus);
    power_up();
    run_case("edges");
    run_case("record");
    run_case("power_up");
    run_case("mbist");
    if (cases_run == 0) fail("no case ran");
    finish_run();
  end

  // WATCHDOG
  initial begin
    repeat (WATCHDOG_CYCLES) @(posedge bus.clk);
    fail($sformatf("watchdog: the run is still going after %0d cycles", WATCHDOG_CYCLES));
    finish_run();
  end

endmodule
