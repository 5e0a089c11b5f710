// Lane staging buffer, ring writer and descriptor queue on the free clock.
module cim_lane_staging
  import cim_pkg::*;
#(
  parameter int LANE = 0
) (
  input  logic                clk,
  input  logic                reset,
  input  lane_bus_t           lane_bus,
  output logic                lane_ready,
  output logic                lane_free,
  output logic                lane_spare,         // room for a second start
  output logic                take,
  input  logic                read_busy,          // the block reader has the ring port
  input  logic [8:0]          read_ptr,
  output logic                write_en,
  output logic [7:0]          write_addr,
  output logic [63:0]         write_data,
  output logic [8:0]          write_ptr,
  output logic [2:0]          desc_head,          // next descriptor to be written
  input  logic [2:0]          desc_tail,          // oldest descriptor in use
  input  logic                desc_pop,
  output cert_info_t [3:0]    desc_info,
  output logic [3:0]          desc_aborted,
  output status_t [3:0]       desc_status,
  output logic [3:0][8:0]     desc_end,           // ring word after an aborted certificate
  output logic                busy
);

  // INPUT TRANSFER
  logic       start;
  logic       close;                              // last bytes or abort
  logic [4:0] count;

  assign take  = lane_bus.valid && lane_bus.lane == LANE_W'(LANE);
  assign start = take && lane_bus.start;
  assign close = take && (lane_bus.last || lane_bus.abort);
  assign count = lane_bus.abort ? 5'd0 : lane_bus.count;

  // STAGING OCCUPANCY
  logic [8:0] input_ptr;
  logic [3:0] stage_count;
  logic       stage_full;

  assign stage_count = 4'(input_ptr - write_ptr);
  assign stage_full  = stage_count[3];

  // WORD ASSEMBLY
  // A word holds eight bytes of one certificate, and every certificate starts on a new word.
  logic [63:0]  partial;                          // bytes above partial_bytes are zero
  logic [2:0]   partial_bytes;
  logic         flush_pending;                    // third word of a closing transfer
  logic [4:0]   byte_sum;
  logic [1:0]   full_words;
  logic [2:0]   rest_bytes;
  logic [191:0] window;
  logic [63:0]  keep_mask;
  logic [63:0]  word0;
  logic [63:0]  word1;
  logic [63:0]  next_partial;
  logic [2:0]   next_partial_bytes;
  logic         next_flush;
  logic [1:0]   push_words;

  assign byte_sum   = {2'd0, partial_bytes} + count;
  assign full_words = byte_sum[4:3];
  assign rest_bytes = byte_sum[2:0];
  assign window     = ({64'd0, lane_bus.data} << {partial_bytes, 3'd0}) | {128'd0, partial};
  assign word0      = flush_pending ? partial : window[63:0];
  assign word1      = window[127:64];

  always_comb begin
    for (int i = 0; i < 8; i++)
      keep_mask[8*i +: 8] = {8{3'(i) < rest_bytes}};
  end

  always_comb begin
    push_words         = 2'd0;
    next_partial       = partial;
    next_partial_bytes = partial_bytes;
    next_flush         = flush_pending;
    if (flush_pending) begin
      if (!stage_full) begin
        push_words         = 2'd1;
        next_partial       = '0;
        next_partial_bytes = '0;
        next_flush         = 1'b0;
      end
    end else if (close) begin
      if (full_words == 2'd2 && rest_bytes != '0) begin
        push_words         = 2'd2;
        next_partial       = window[191:128] & keep_mask;
        next_partial_bytes = rest_bytes;
        next_flush         = 1'b1;
      end else begin
        push_words         = full_words + 2'(rest_bytes != '0);
        next_partial       = '0;
        next_partial_bytes = '0;
      end
    end else if (take) begin
      push_words         = full_words;
      next_partial       = (full_words == 2'd0 ? window[63:0] :
                            full_words == 2'd1 ? window[127:64] : window[191:128]) & keep_mask;
      next_partial_bytes = rest_bytes;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      partial_bytes <= '0;
      flush_pending <= 1'b0;
      partial       <= '0;
    end else begin
      partial_bytes <= next_partial_bytes;
      flush_pending <= next_flush;
      partial       <= next_partial;
    end
  end

  // STAGING WORDS
  // Word n of the ring stays in slot n mod 8, so two new words always land in different
  // halves and each half needs only one data multiplexer.
  logic [63:0] slot [8];
  logic [63:0] even_data;
  logic [63:0] odd_data;
  logic [7:0]  slot_write;

  assign even_data   = input_ptr[0] ? word1 : word0;
  assign odd_data    = input_ptr[0] ? word0 : word1;

  always_comb begin
    for (int s = 0; s < 8; s++)
      slot_write[s] = (push_words != 2'd0 && 3'(s) == input_ptr[2:0])
                   || (push_words == 2'd2 && 3'(s) == input_ptr[2:0] + 3'd1);
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < 8; s++)
      if (slot_write[s])
        slot[s] <= s[0] ? odd_data : even_data;
  end

  // RING WRITER
  // The block reader has priority on the single port.
  logic ring_full;

  assign ring_full  = write_ptr[8] != read_ptr[8] && write_ptr[7:0] == read_ptr[7:0];
  assign write_en   = stage_count != '0 && !ring_full && !read_busy;
  assign write_addr = write_ptr[7:0];
  assign write_data = slot[write_ptr[2:0]];

  always_ff @(posedge clk) begin
    if (reset) begin
      input_ptr <= '0;
      write_ptr <= '0;
    end else begin
      input_ptr <= input_ptr + 9'(push_words);
      write_ptr <= write_ptr + 9'(write_en);
    end
  end

  // DESCRIPTOR QUEUE
  logic       open;                               // a certificate is being received
  logic       next_open;
  logic [1:0] open_slot;
  logic [2:0] next_used;
  logic [3:0] next_stage_count;

  assign open_slot = 2'(desc_head - 3'd1);
  assign next_open = start ? !close : open && !close;
  assign next_used = desc_head + 3'(start) - desc_tail - 3'(desc_pop);
  assign next_stage_count = stage_count + 4'(push_words) - 4'(write_en);

  always_ff @(posedge clk) begin
    if (reset) begin
      desc_head    <= '0;
      open         <= 1'b0;
      desc_aborted <= '0;
      lane_ready   <= 1'b0;
      lane_free    <= 1'b0;
      lane_spare   <= 1'b0;
    end else begin
      open       <= next_open;
      lane_ready <= !next_flush && next_stage_count <= 4'd6;
      lane_free  <= next_used < 3'd4;
      lane_spare <= next_used < 3'd3;
      if (start) begin
        desc_head                   <= desc_head + 3'd1;
        desc_aborted[desc_head[1:0]] <= 1'b0;
      end
      if (take && lane_bus.abort && open)
        desc_aborted[open_slot] <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (start)
      desc_info[desc_head[1:0]] <= lane_bus.info;
    if (take && lane_bus.abort && open) begin
      desc_status[open_slot] <= lane_bus.abort_status;
      desc_end[open_slot]    <= input_ptr + 9'(push_words);
    end
  end

  assign busy = stage_count != '0 || partial_bytes != '0 || flush_pending || open
             || write_ptr != read_ptr || desc_head != desc_tail;

endmodule
