// March C- controller that broadcasts one memory operation per cycle to every collar.
module cim_mbist #(
  parameter int MACROS = 12
) (
  input  logic               clk,
  input  logic               reset,
  input  logic               bist_select_sync,
  input  logic               bist_run_sync,
  input  logic               done_seen,       // tck domain
  output cim_pkg::bist_bus_t bist,
  output logic               done
);

  // The last operation reaches the collars' fail registers four edges after
  // it leaves the sequencer, and done rises two edges after that.
  localparam logic [2:0] DRAIN_CYCLES = 3'd4;
  localparam logic [2:0] LAST_ELEMENT = 3'd5;

  typedef enum logic [1:0] {
    IDLE,
    CLEAR,
    MARCH,
    DRAIN
  } mbist_state_t;

  // DONE ECHO
  logic done_seen_sync;

  cim_sync u_done_seen_sync (
    .clk (clk),
    .d   (done_seen),
    .q   (done_seen_sync)
  );

  mbist_state_t state;
  logic [2:0]   element;       // 0 up(w0), 1 up(r0,w1), 2 up(r1,w0), 3 down(r0,w1), 4 down(r1,w0), 5 up(r0)
  logic [7:0]   address;
  logic         second;        // write half of a read-write element
  logic [2:0]   drain_count;

  // OPERATION DECODE
  logic single;
  logic descending;
  logic write_op;
  logic op_value;
  logic last_address;
  logic last_op;

  assign single       = element == 3'd0 || element == LAST_ELEMENT;
  assign descending   = element == 3'd3 || element == 3'd4;
  assign write_op     = element == 3'd0 || second;
  assign op_value     = write_op ? (element == 3'd1 || element == 3'd3)
                                 : (element == 3'd2 || element == 3'd4);
  assign last_address = descending ? address == 8'd0 : address == 8'd255;
  assign last_op      = element == LAST_ELEMENT && last_address;

  // SEQUENCER
  always_ff @(posedge clk) begin
    if (reset || !bist_select_sync || !bist_run_sync) begin
      state       <= IDLE;
      element     <= '0;
      address     <= '0;
      second      <= 1'b0;
      drain_count <= '0;
    end else begin
      case (state)
        // The clear waits until the TAP no longer shows done, whose flags it
        // would change under a capture.
        IDLE:
          if (!done && !done_seen_sync)
            state <= CLEAR;
        CLEAR:
          state <= MARCH;
        MARCH: begin
          if (!single && !second) begin
            second <= 1'b1;
          end else begin
            second <= 1'b0;
            if (last_op) begin
              state <= DRAIN;
            end else if (last_address) begin
              element <= element + 3'd1;
              address <= (element == 3'd2 || element == 3'd3) ? 8'd255 : 8'd0;
            end else begin
              address <= descending ? address - 8'd1 : address + 8'd1;
            end
          end
        end
        default:
          if (drain_count != DRAIN_CYCLES)
            drain_count <= drain_count + 3'd1;
      endcase
    end
  end

  // BROADCAST REGISTER
  always_ff @(posedge clk) begin
    if (reset) begin
      bist <= '0;
    end else begin
      bist.active <= bist_select_sync;
      bist.clear  <= state == CLEAR;
      bist.ce     <= state == MARCH;
      bist.we     <= state == MARCH && write_op;
      bist.addr   <= address;
      bist.data   <= op_value;
      bist.check  <= state == MARCH && !write_op;
    end
  end

  // DONE
  // done crosses into tck through a synchronizer, so it comes straight from a flop.
  // Once up it stays until the TAP has echoed it, so that a reset cannot leave
  // a pulse in the synchronizer to arrive after the flags are cleared.
  always_ff @(posedge clk) begin
    if (done && !done_seen_sync)
      done <= 1'b1;
    else if (reset || !bist_select_sync || !bist_run_sync)
      done <= 1'b0;
    else
      done <= state == DRAIN && drain_count == DRAIN_CYCLES;
  end

endmodule
