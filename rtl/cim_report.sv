// Report queue and the 128-bit report stream.
module cim_report
  import cim_pkg::*;
#(
  parameter int SOURCES = 5
) (
  input  logic                    clk,
  input  logic                    reset,
  input  logic                    flush,          // with reset, drop a record in progress too
  input  record_t [SOURCES-1:0]   record,
  output logic [SOURCES-1:0]      record_ready,
  output logic                    m_axis_tvalid,
  input  logic                    m_axis_tready,
  output logic [127:0]            m_axis_tdata,
  output logic                    m_axis_tlast,
  output logic                    cert_sent,
  output logic                    hit_sent,
  output logic                    drop_sent
);

  localparam int DEPTH = 16;
  localparam int POINTER_W = $clog2(DEPTH);

  // LOCAL RESET
  logic reset_q;
  logic flush_q;

  always_ff @(posedge clk) begin
    reset_q <= reset;
    flush_q <= flush;
  end

  // QUEUE STATE
  logic [POINTER_W-1:0] write_pointer;
  logic [POINTER_W-1:0] read_pointer;
  logic [POINTER_W:0]   count;          // records not yet fully loaded into the output register
  logic                 full;
  logic                 have_head;

  assign full      = count == (POINTER_W+1)'(DEPTH);
  assign have_head = count != '0;

  // SOURCE ARBITER
  // Round-robin from the source after the one taken last. Ready depends only on
  // registered queue state, never on m_axis_tready.
  logic [SOURCES-1:0] source_valid;
  logic [SOURCES-1:0] last_source;
  logic [SOURCES-1:0] after_last;
  logic [SOURCES-1:0] first_pass;
  logic [SOURCES-1:0] candidates;
  logic [SOURCES-1:0] take;
  logic               push;

  always_comb begin
    for (int s = 0; s < SOURCES; s++)
      source_valid[s] = record[s].valid;
    after_last = ~((last_source << 1) - 1'b1);
    first_pass = source_valid & after_last;
    candidates = first_pass != '0 ? first_pass : source_valid;
    take       = full ? '0 : candidates & (~candidates + 1'b1);
  end

  assign push         = take != '0;
  assign record_ready = take;

  always_ff @(posedge clk) begin
    if (reset_q)
      last_source <= '0;
    else if (push)
      last_source <= take;
  end

  // QUEUE ENTRIES
  logic [255:0] entry [DEPTH];
  logic [255:0] incoming;

  always_comb begin
    incoming = '0;
    for (int s = 0; s < SOURCES; s++)
      incoming = incoming | ({256{take[s]}} & record[s].data);
  end

  always_ff @(posedge clk) begin
    if (push)
      entry[write_pointer] <= incoming;
  end

  always_ff @(posedge clk) begin
    if (reset_q)
      write_pointer <= '0;
    else if (push)
      write_pointer <= write_pointer + 1'b1;
  end

  // NEXT BEAT
  // Everything the output registers load is formed from registers, so that
  // m_axis_tready only selects between loading and holding.
  logic [255:0] head;
  logic         second_beat;    // the next beat to load is beat 1 of the head
  logic [127:0] next_data;
  logic         head_cert;
  logic         head_hit;
  logic         head_drop;
  logic         pop;

  assign head      = entry[read_pointer];
  assign next_data = have_head ? (second_beat ? head[255:128] : head[127:0]) : '0;
  assign head_cert = head[3:0] == REC_CERT;
  assign head_hit  = head[71:68] != '0;
  assign head_drop = head[7:4] inside {ST_ABORTED, ST_TIMEOUT, ST_NO_LANE, ST_LIST_SKIPPED, ST_OVERSIZE};
  assign pop       = have_head && second_beat;

  // OUTPUT REGISTERS
  logic load;
  logic beat_cert;
  logic beat_hit;
  logic beat_drop;

  assign load = !m_axis_tvalid || m_axis_tready;

  // In reset no record starts and a first beat not yet taken is withdrawn. A
  // first beat taken up to the first edge in reset still loads its second
  // beat, and a second beat is held until taken, so the aggregator's framing
  // survives rst_n. The data registers below load as usual for that beat.
  always_ff @(posedge clk) begin
    if (reset_q) begin
      m_axis_tvalid <= m_axis_tvalid && !flush_q && (load ? !m_axis_tlast : m_axis_tlast);
      second_beat   <= 1'b0;
      read_pointer  <= '0;
    end else if (load) begin
      m_axis_tvalid <= have_head;
      if (have_head)
        second_beat <= !second_beat;
      if (pop)
        read_pointer <= read_pointer + 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (load) begin
      m_axis_tdata <= next_data;
      m_axis_tlast <= second_beat;
      if (!second_beat) begin
        beat_cert <= have_head && head_cert;
        beat_hit  <= head_hit;
        beat_drop <= head_drop;
      end
    end
  end

  // The count is formed both ways and m_axis_tready picks one.
  logic [POINTER_W:0] count_held;
  logic [POINTER_W:0] count_popped;

  assign count_held   = count + push;
  assign count_popped = count + push - pop;

  always_ff @(posedge clk) begin
    if (reset_q)
      count <= '0;
    else if (load)
      count <= count_popped;
    else
      count <= count_held;
  end

  // SENT PULSES
  // A record's first beat has left when its second beat is newly shown, which
  // is a rising edge of tvalid and tlast together. A second beat held through
  // reset was counted before it, so last_shown follows it there.
  logic last_shown;
  logic first_left;

  always_ff @(posedge clk) begin
    if (reset_q && flush_q)
      last_shown <= 1'b0;
    else
      last_shown <= m_axis_tvalid && m_axis_tlast;
  end

  assign first_left = m_axis_tvalid && m_axis_tlast && !last_shown;

  always_ff @(posedge clk) begin
    if (reset_q) begin
      cert_sent <= 1'b0;
      hit_sent  <= 1'b0;
      drop_sent <= 1'b0;
    end else begin
      cert_sent <= first_left && beat_cert;
      hit_sent  <= first_left && beat_cert && beat_hit;
      drop_sent <= first_left && beat_cert && beat_drop;
    end
  end

endmodule
