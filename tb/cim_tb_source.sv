// Input stream driver with a beat queue, a log of accepted beats and stall counts.
package cim_tb_source_pkg;

  import cim_tb_pkg::*;

  class cim_tb_source;

    virtual cim_tb_if bus;

    input_beat_t queue[$];
    taken_t      taken[$];
    input_beat_t current;
    bit          holding;
    int          epoch;                 // resets seen, rst_n and functional
    bit          in_reset;
    bit          armed;
    logic        ready_before;

    // STATISTICS
    longint stalls;                     // cycles with tvalid high and tready low
    longint transfers;
    longint first_offer;                // cycle of the first beat offered after clear_stats
    longint last_transfer;
    longint release_cycle;              // first cycle with rst_n high after a reset
    longint ready_rise;                 // last cycle in which s_axis_tready rose

    function new(virtual cim_tb_if bus);
      this.bus = bus;
      holding = 0;
      epoch = 0;
      in_reset = 0;
      armed = 0;
      ready_before = 1'b0;
      release_cycle = -1;
      ready_rise = -1;
      current = pause_beat(0);
      clear_stats();
    endfunction

    // QUEUE
    function void push(input_beat_t b);
      queue.push_back(b);
    endfunction

    function void push_all(input_beat_t beats[$]);
      foreach (beats[i]) queue.push_back(beats[i]);
    endfunction

    function void command(logic [255:0] value);
      queue.push_back(command_beat(value));
    endfunction

    function void pause(int cycles);
      queue.push_back(pause_beat(cycles));
    endfunction

    function bit idle();
      return queue.size() == 0 && !holding;
    endfunction

    function void clear_stats();
      stalls = 0;
      transfers = 0;
      first_offer = -1;
      last_transfer = -1;
    endfunction

    // A functional reset that rst_n does not show (test mode, BIST select).
    function void new_epoch();
      epoch++;
    endfunction

    // DRIVER
    // Transfers are judged at the rising edge, where the next beat is chosen, and the
    // interface puts it on the pins at the falling edge. tvalid is low while rst_n is low,
    // and a held beat is offered again afterwards.
    task run();
      forever begin
        @(posedge bus.clk);
        sample();
        drive();
      end
    endtask

    function void sample();
      longint cycle = bus.cycle;
      if (bus.rst_n !== 1'b1) begin
        if (!in_reset) epoch++;
        in_reset = 1;
        armed = 1;
        ready_before = 1'b0;
        return;
      end
      if (in_reset) release_cycle = cycle;
      in_reset = 0;
      if (armed && $isunknown(bus.s_axis_tready)) fail("s_axis_tready is unknown");
      if (bus.s_axis_tready === 1'b1 && ready_before !== 1'b1) ready_rise = cycle;
      ready_before = bus.s_axis_tready;
      if (bus.s_axis_tvalid === 1'b1 && bus.s_axis_tready === 1'b1) begin
        taken.push_back('{beat: current, cycle: cycle, epoch: epoch});
        transfers++;
        last_transfer = cycle;
        holding = 0;
      end else if (bus.s_axis_tvalid === 1'b1) begin
        stalls++;
      end
    endfunction

    function void drive();
      if (bus.rst_n_next !== 1'b1) begin
        bus.s_axis_tvalid_next = 1'b0;
        return;
      end
      while (!holding && queue.size() > 0) begin
        if (queue[0].gap > 0) begin
          queue[0].gap--;
          break;
        end
        current = queue.pop_front();
        if (current.present) begin
          holding = 1;
          if (first_offer < 0) first_offer = bus.cycle + 1;
        end
      end
      bus.s_axis_tvalid_next = holding;
      if (holding) begin
        bus.s_axis_tdata_next = current.data;
        bus.s_axis_tkeep_next = current.keep;
        bus.s_axis_tid_next = current.flow;
        bus.s_axis_tuser_next = current.user;
      end
    endfunction

  endclass

endpackage
