// IEEE 1149.1 driver for the block's TAP.
package cim_tb_tap_pkg;

  import cim_tb_pkg::*;

  localparam logic [3:0] IR_IDCODE = 4'b0001;
  localparam logic [3:0] IR_SCAN_CONFIG = 4'b0010;
  localparam logic [3:0] IR_MBIST_CONTROL = 4'b0011;
  localparam logic [3:0] IR_MBIST_STATUS = 4'b0100;
  localparam logic [3:0] IR_BYPASS = 4'b1111;
  localparam logic [3:0] IR_CAPTURE = 4'b0101;

  class cim_tb_tap;

    virtual cim_tb_if bus;
    int updates;                        // rising tck edges that entered Update-DR
    longint polls;

    function new(virtual cim_tb_if bus);
      this.bus = bus;
      updates = 0;
      polls = 0;
    endfunction

    // One tck cycle, with tms and tdi set after the falling edge and tdo taken at the rising edge.
    task step(bit mode, bit data, output bit sampled);
      @(negedge bus.tck);
      bus.tms_next = mode;
      bus.tdi_next = data;
      @(posedge bus.tck);
      sampled = bus.tdo;
    endtask

    task move(bit mode);
      bit unused;
      step(mode, 1'b0, unused);
    endtask

    // RESETS
    function void hold_trst();
      bus.trst_n_next = 1'b0;
      bus.tms_next = 1'b0;
    endfunction

    task release_trst();
      bus.trst_n_next = 1'b1;
      bus.tms_next = 1'b0;
      move(1'b0);
    endtask

    // trst_n low for one tck period, and never less once the pin driver's delay is counted
    task pulse_trst();
      @(negedge bus.tck);
      hold_trst();
      @(negedge bus.tck);
      @(posedge bus.clk);
      release_trst();
    endtask

    task reset_by_tms();
      repeat (5) move(1'b1);
      move(1'b0);
    endtask

    // SCANS, from and back to Run-Test/Idle
    task instruction(logic [3:0] code);
      bit sampled;
      logic [3:0] captured;
      move(1'b1);
      move(1'b1);
      move(1'b0);
      move(1'b0);
      for (int i = 0; i < 4; i++) begin
        step(i == 3, code[i], sampled);
        captured[i] = sampled;
      end
      move(1'b1);
      move(1'b0);
      if (captured !== IR_CAPTURE)
        fail($sformatf("TAP instruction register captured %b, not %b", captured, IR_CAPTURE));
    endtask

    task scan_dr(int bits, logic [127:0] data_in, output logic [127:0] data_out);
      bit sampled;
      data_out = '0;
      move(1'b1);
      move(1'b0);
      move(1'b0);
      for (int i = 0; i < bits; i++) begin
        step(i == bits - 1, data_in[i], sampled);
        data_out[i] = sampled;
      end
      move(1'b1);
      updates++;
      move(1'b0);
    endtask

    // A scan of the instruction (ir = 1) or data register that pauses after bit split,
    // from and back to Run-Test/Idle.
    task scan_paused(bit ir, int bits, int split, logic [127:0] data_in, output logic [127:0] data_out);
      bit sampled;
      data_out = '0;
      move(1'b1);
      if (ir) move(1'b1);
      move(1'b0);
      move(1'b0);
      for (int i = 0; i < bits; i++) begin
        step(i == split || i == bits - 1, data_in[i], sampled);
        data_out[i] = sampled;
        if (i == split && i != bits - 1) begin
          move(1'b0);
          move(1'b0);
          move(1'b0);
          move(1'b1);
          move(1'b0);
        end
      end
      move(1'b1);
      move(1'b0);
    endtask

    // Capture and straight to Exit1 and Update, shifting nothing.
    task scan_empty(bit ir);
      move(1'b1);
      if (ir) move(1'b1);
      move(1'b0);
      move(1'b1);
      move(1'b1);
      move(1'b0);
    endtask

    task write_register(logic [3:0] code, int bits, logic [127:0] value);
      logic [127:0] unused;
      instruction(code);
      scan_dr(bits, value, unused);
    endtask

    // Each bit is shifted back in as it comes out, so a RW register keeps its value.
    task read_register(logic [3:0] code, int bits, output logic [127:0] value);
      instruction(code);
      value = '0;
      move(1'b1);
      move(1'b0);
      move(1'b0);
      for (int i = 0; i < bits; i++) begin
        @(negedge bus.tck);
        #1;
        bus.tms_next = i == bits - 1;
        bus.tdi_next = bus.tdo;
        @(posedge bus.tck);
        value[i] = bus.tdo;
      end
      move(1'b1);
      move(1'b0);
    endtask

    task read_idcode(output logic [31:0] value);
      logic [127:0] bits;
      instruction(IR_IDCODE);
      scan_dr(32, '0, bits);
      value = bits[31:0];
    endtask

    // MBIST_STATUS is captured every five tck cycles, and only its done bit is shifted out
    // until done is seen. The capture that first shows done is then shifted out in full.
    task poll_status(int limit, output logic [127:0] status, output bit done);
      bit sampled;
      done = 0;
      status = '0;
      instruction(IR_MBIST_STATUS);
      move(1'b1);
      for (int attempt = 0; attempt < limit && !done; attempt++) begin
        polls++;
        move(1'b0);
        move(1'b0);
        @(negedge bus.tck);
        #1;
        if (bus.tdo === 1'b1) begin
          done = 1;
          status[0] = 1'b1;
          bus.tms_next = 1'b0;
          bus.tdi_next = 1'b0;
          @(posedge bus.tck);
          for (int i = 1; i < STATUS_BITS; i++) begin
            step(i == STATUS_BITS - 1, 1'b0, sampled);
            status[i] = sampled;
          end
          move(1'b1);
          move(1'b0);
        end else begin
          if (bus.tdo !== 1'b0) fail($sformatf("MBIST_STATUS done bit is %b", bus.tdo));
          bus.tms_next = 1'b1;
          bus.tdi_next = 1'b0;
          @(posedge bus.tck);
          move(1'b1);
          move(1'b1);
        end
      end
      if (!done) begin
        move(1'b0);
        move(1'b1);
        move(1'b1);
        move(1'b0);
      end
    endtask

  endclass

endpackage
