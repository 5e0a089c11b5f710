// Report stream receiver with a ready pattern, AXI4-Stream checks and record assembly.
package cim_tb_sink_pkg;

  import cim_pkg::*;
  import cim_tb_pkg::*;

  class cim_tb_sink;

    virtual cim_tb_if bus;

    report_t reports[$];
    int      ready_percent;             // 100 always ready, 0 never

    // COUNTS SINCE THE LAST RESET, as the block's counters keep them
    longint certs;
    longint hits;
    longint drops;

    // PROTOCOL STATE
    bit           armed;                // reset has acted
    bit           have_first;
    bit           across_reset;         // the first beat held left before the last rst_n
    logic [127:0] first_beat;
    logic         last_valid;
    logic         last_ready;
    logic [127:0] last_data;
    logic         last_tlast;

    function new(virtual cim_tb_if bus);
      this.bus = bus;
      ready_percent = 100;
      armed = 0;
      have_first = 0;
      across_reset = 0;
      first_beat = '0;
      last_valid = 1'b0;
      last_ready = 1'b0;
      last_data = '0;
      last_tlast = 1'b0;
      clear_counts();
    endfunction

    function void clear_counts();
      certs = 0;
      hits = 0;
      drops = 0;
    endfunction

    function void count_record(logic [255:0] r);
      if (r[3:0] != REC_CERT) return;
      certs++;
      if (r[71:68] != 0) hits++;
      if (r[7:4] inside {ST_ABORTED, ST_TIMEOUT, ST_NO_LANE, ST_LIST_SKIPPED, ST_OVERSIZE}) drops++;
    endfunction

    // MONITOR
    // Beats are taken at the rising edge, where the next tready is chosen.
    task run();
      forever begin
        @(posedge bus.clk);
        sample();
        if (bus.rst_n_next !== 1'b1 || ready_percent <= 0) bus.m_axis_tready_next = 1'b0;
        else if (ready_percent >= 100) bus.m_axis_tready_next = 1'b1;
        else bus.m_axis_tready_next = random_chance(ready_percent);
      end
    endtask

    // rst_n resets the block alone. The aggregator keeps running, so a record whose
    // first beat was taken before rst_n must still end with its second beat.
    function void sample();
      if (bus.rst_n !== 1'b1) begin
        armed = 1;
        if (have_first)
          across_reset = 1;
        last_valid = 1'b0;
        clear_counts();
        return;
      end
      if (!armed) return;

      if ($isunknown(bus.m_axis_tvalid))
        fail("m_axis_tvalid is unknown");
      else if (bus.m_axis_tvalid && $isunknown({bus.m_axis_tdata, bus.m_axis_tlast}))
        fail($sformatf("m_axis_tdata or tlast unknown with tvalid high: %h %b", bus.m_axis_tdata,
                       bus.m_axis_tlast));
      if (last_valid && !last_ready) begin
        if (bus.m_axis_tvalid !== 1'b1)
          fail("m_axis_tvalid fell before the beat was taken");
        else if (bus.m_axis_tdata !== last_data || bus.m_axis_tlast !== last_tlast)
          fail($sformatf("m_axis beat changed before it was taken: %h/%b to %h/%b", last_data,
                         last_tlast, bus.m_axis_tdata, bus.m_axis_tlast));
      end

      // records
      if (bus.m_axis_tvalid === 1'b1 && bus.m_axis_tready === 1'b1) begin
        if (!have_first) begin
          if (bus.m_axis_tlast !== 1'b0)
            fail($sformatf("m_axis_tlast on the first beat of a record: %h", bus.m_axis_tdata));
          first_beat = bus.m_axis_tdata;
          have_first = 1;
        end else begin
          logic [255:0] r = {bus.m_axis_tdata, first_beat};
          if (bus.m_axis_tlast !== 1'b1)
            fail($sformatf("m_axis_tlast missing on the second beat of a record: %h", bus.m_axis_tdata));
          // A record cut in two by rst_n belongs to the traffic that the reset ended,
          // and the block counted it before the reset.
          if (!across_reset) begin
            reports.push_back('{data: r, cycle: bus.cycle});
            count_record(r);
          end
          have_first = 0;
          across_reset = 0;
        end
      end

      last_valid = bus.m_axis_tvalid === 1'b1;
      last_ready = bus.m_axis_tready === 1'b1;
      last_data = bus.m_axis_tdata;
      last_tlast = bus.m_axis_tlast;
    endfunction

  endclass

endpackage
