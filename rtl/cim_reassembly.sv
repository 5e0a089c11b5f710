// Per-flow handshake parser that deals certificate bytes to the lanes.
module cim_reassembly
  import cim_pkg::*;
#(
  parameter int LANES = 3
) (
  input  logic                 clk,
  input  logic                 reset,
  input  logic                 test_reset,
  input  logic                 scan_en,
  input  beat_t                beat,
  output logic                 beat_ready,
  input  logic [TIMEOUT_W-1:0] timeout_cycles,
  output lane_bus_t            lane_bus,
  input  logic [LANES-1:0]     lane_ready,
  input  logic [LANES-1:0]     lane_free,
  input  logic [LANES-1:0]     lane_spare,
  output record_t              record,
  input  logic                 record_ready,
  output logic                 init_done,
  input  bist_bus_t            bist,
  output logic                 bist_fail,
  output logic [7:0]           bist_fail_addr
);

  localparam int QUEUE = 4;
  localparam int REPORTS = 4;

  // CONTEXT PHASES
  localparam logic [3:0] PH_RESYNC       = 4'd0;
  localparam logic [3:0] PH_MSG_TYPE     = 4'd1;
  localparam logic [3:0] PH_OTHER_LEN    = 4'd2;
  localparam logic [3:0] PH_SKIP_MSG     = 4'd5;
  localparam logic [3:0] PH_CERT_LEN     = 4'd6;
  localparam logic [3:0] PH_CONTEXT_LEN  = 4'd9;
  localparam logic [3:0] PH_CONTEXT_SKIP = 4'd10;
  localparam logic [3:0] PH_LIST_LEN     = 4'd11;
  localparam logic [3:0] PH_IN_LIST      = 4'd14;
  localparam logic [3:0] PH_SKIP_LIST    = 4'd15;

  // ENTRY ELEMENTS
  localparam logic [1:0] EL_HEADER     = 2'd0;
  localparam logic [1:0] EL_CERT       = 2'd1;
  localparam logic [1:0] EL_EXT_LENGTH = 2'd2;
  localparam logic [1:0] EL_EXT        = 2'd3;

  typedef struct packed {
    logic [3:0]  phase;
    logic [23:0] value;
  } flow_context_t;

  typedef struct packed {
    logic [1:0]          element;
    logic [1:0]          seen;        // header bytes taken
    logic [15:0]         partial;     // last header bytes taken
    logic [LENGTH_W-1:0] left;        // certificate or extension bytes left
    logic [INDEX_W-1:0]  index;
    logic [LIST_W-1:0]   list_left;   // at the entry's first header byte
    logic                tls13;
    logic                bound;       // certificate open on its lane
    logic [LANE_W-1:0]   lane;
  } entry_t;

  typedef struct packed {
    flow_context_t flow_context;
    logic          has_entry;
    logic [2:0]    tracker;
    entry_t        entry;
  } flow_state_t;

  typedef struct packed {
    logic               release_tracker;
    logic [2:0]         release_index;
    logic               abort;
    logic [LANE_W-1:0]  abort_lane;
    logic               skip_report;
    logic [INDEX_W-1:0] skip_index;
  } start_action_t;

  typedef struct packed {
    logic [255:0]      data;
    logic [5:0]        count;
    logic [FLOW_W-1:0] flow;
    logic              new_conn;
    logic              tls13;
    logic [CONN_W-1:0] conn;
    logic [2:0]        slot;
  } queued_t;

  typedef struct packed {
    status_t             status;
    logic [FLOW_W-1:0]   flow;
    logic [CONN_W-1:0]   conn;
    logic [INDEX_W-1:0]  index;
    logic [LIST_W-1:0]   list_left;
    logic [LENGTH_W-1:0] length;
  } report_t;

  // LOCAL RESET
  logic reset_q;

  always_ff @(posedge clk)
    reset_q <= reset;

  // DECLARATIONS
  queued_t [QUEUE-1:0] queue;
  logic [2:0]          queue_count;
  logic                queue_room;
  logic                enqueue;
  logic                pop;

  queued_t             candidate;
  logic                active;
  logic [5:0]          remaining;
  logic [4:0]          offset;
  flow_state_t         state;
  start_action_t       action;
  flow_state_t         state_next;
  logic                advance;

  logic [TRACKERS-1:0]                tracker_valid;
  logic [TRACKERS-1:0][FLOW_W-1:0]    tracker_flow;
  entry_t [TRACKERS-1:0]              tracker_entry;
  logic [TRACKERS-1:0][TIMEOUT_W-1:0] tracker_timer;
  logic [TRACKERS-1:0]                expire;
  logic [FLOWS-1:0]                   timed_out;
  logic [FLOWS-1:0][1:0]              flow_header_taken;
  logic [FLOWS-1:0][CONN_W-1:0]       connection;

  lane_bus_t          transfer;
  logic               transfer_valid;
  lane_bus_t          lane_out;
  logic               lane_accept;
  logic               lane_open;
  logic [LANES-1:0]   lane_held;
  logic [LANES-1:0]   start_waiting;
  logic [LANES-1:0]   abort_pending;
  logic [LANES-1:0]   abort_timeout;

  report_t            report;
  logic               report_valid;
  report_t [REPORTS-1:0] reports;
  logic [1:0]         report_head;
  logic [1:0]         report_tail;
  logic [2:0]         report_count;
  logic               report_full;

  logic [7:0]         slot_ready;
  logic [2:0]         lookup_slot;
  logic [7:0]         pinned;
  logic               pending_write;
  logic [2:0]         pending_slot;
  flow_context_t      pending_context;
  logic               cache_room;
  logic [27:0]        read_context;
  logic               sram_ce;
  logic               sram_we;
  logic [5:0]         sram_addr;
  logic [27:0]        sram_wdata;
  logic [27:0]        sram_rdata;

  // INPUT QUEUE
  // Beats are looked up in the context cache as they enter, so a missing
  // context is read while the beats ahead of it are parsed.
  queued_t incoming;

  assign beat_ready = queue_room && cache_room;
  assign enqueue = beat.valid && beat_ready;

  always_comb begin
    incoming.data = beat.data;
    incoming.count = beat.count;
    incoming.flow = beat.flow;
    incoming.new_conn = beat.new_conn;
    incoming.tls13 = beat.tls13;
    incoming.conn = connection[beat.flow] + CONN_W'(beat.new_conn);
    incoming.slot = lookup_slot;
  end

  always_comb begin
    pinned = '0;
    for (int k = 0; k < QUEUE; k++)
      if (3'(k) < queue_count)
        pinned[queue[k].slot] = 1'b1;
    if (pending_write)
      pinned[pending_slot] = 1'b1;
  end

  logic [2:0] queue_count_next;
  logic [2:0] write_position;

  assign queue_count_next = queue_count + 3'(enqueue) - 3'(pop);
  assign write_position = queue_count - 3'(pop);

  always_ff @(posedge clk) begin
    for (int k = 0; k < QUEUE; k++) begin
      if (enqueue && write_position == 3'(k))
        queue[k] <= incoming;
      else if (pop && k < QUEUE - 1)
        queue[k] <= queue[k+1];
    end
  end

  always_ff @(posedge clk) begin
    if (reset_q) begin
      queue_count <= '0;
      queue_room <= 1'b0;
    end else begin
      queue_count <= queue_count_next;
      queue_room <= init_done && queue_count_next < 3'(QUEUE);
    end
  end

  always_ff @(posedge clk) begin
    if (reset_q) begin
      connection <= '0;
    end else if (enqueue && beat.new_conn) begin
      connection[beat.flow] <= incoming.conn;
    end
  end

  // CONTEXT CACHE
  // The parser's context reaches the cache one cycle later through the
  // pending register, which loads forward from and eviction passes over.
  always_ff @(posedge clk) begin
    if (reset_q)
      pending_write <= 1'b0;
    else
      pending_write <= advance;
    if (advance) begin
      pending_slot <= queue[0].slot;
      pending_context <= state_next.flow_context;
    end
  end

  cim_context_cache u_context_cache (
    .clk           (clk),
    .reset         (reset_q),
    .lookup_valid  (enqueue),
    .lookup_flow   (beat.flow),
    .lookup_slot   (lookup_slot),
    .pinned        (pinned),
    .room          (cache_room),
    .slot_ready    (slot_ready),
    .read_slot     (candidate.slot),
    .read_context  (read_context),
    .write         (pending_write),
    .write_slot    (pending_slot),
    .write_context (pending_context),
    .init_done     (init_done),
    .sram_ce       (sram_ce),
    .sram_we       (sram_we),
    .sram_addr     (sram_addr),
    .sram_wdata    (sram_wdata),
    .sram_rdata    (sram_rdata)
  );

  cim_sram_64x28 u_context_sram (
    .clk            (clk),
    .reset          (test_reset),
    .scan_en        (scan_en),
    .ce             (sram_ce),
    .we             (sram_we),
    .addr           (sram_addr),
    .wdata          (sram_wdata),
    .rdata          (sram_rdata),
    .bist           (bist),
    .bist_fail      (bist_fail),
    .bist_fail_addr (bist_fail_addr)
  );

  // HEAD BEAT
  queued_t      head;
  logic [127:0] shifted;
  logic [7:0]   byte0;
  logic [7:0]   byte1;
  logic [7:0]   byte2;
  logic [7:0]   byte3;

  assign head = queue[0];
  assign shifted = 128'(head.data >> {offset, 3'b000});
  assign byte0 = shifted[7:0];
  assign byte1 = shifted[15:8];
  assign byte2 = shifted[23:16];
  assign byte3 = shifted[31:24];

  // ELEMENT AT THE PARSE POINT
  flow_context_t      context_now;
  entry_t             entry;
  logic [LIST_W-1:0]  list_left;
  logic [INDEX_W-1:0] list_index;
  logic               pool_full;
  logic               list_short;
  logic               start_ok;
  logic [2:0]         free_tracker;

  assign context_now = state.flow_context;
  assign entry = state.entry;
  assign list_left = context_now.value[LIST_W-1:0];
  assign list_index = context_now.value[23:20];
  assign pool_full = &tracker_valid;
  assign list_short = list_left < LIST_W'(3);
  assign start_ok = !pool_full && !list_short;

  always_comb begin
    free_tracker = '0;
    for (int i = TRACKERS - 1; i >= 0; i--)
      if (!tracker_valid[i])
        free_tracker = 3'(i);
  end

  logic        is_header;
  logic        is_drop;
  logic [2:0]  header_left;
  logic [15:0] accumulator;
  logic [23:0] body_left;
  logic        capped;

  always_comb begin
    is_header = 1'b0;
    is_drop = 1'b0;
    header_left = 3'd1;
    accumulator = context_now.value[15:0];
    body_left = context_now.value;
    capped = 1'b0;
    case (context_now.phase)
      PH_RESYNC: begin
        is_drop = 1'b1;
      end
      PH_MSG_TYPE: begin
        is_header = 1'b1;
        header_left = 3'd4;
      end
      PH_OTHER_LEN, PH_CERT_LEN, PH_LIST_LEN: begin
        is_header = 1'b1;
        header_left = 3'd3;
      end
      PH_OTHER_LEN + 4'd1, PH_CERT_LEN + 4'd1, PH_LIST_LEN + 4'd1: begin
        is_header = 1'b1;
        header_left = 3'd2;
      end
      PH_OTHER_LEN + 4'd2, PH_CERT_LEN + 4'd2, PH_LIST_LEN + 4'd2, PH_CONTEXT_LEN: begin
        is_header = 1'b1;
        header_left = 3'd1;
      end
      PH_IN_LIST: begin
        accumulator = entry.partial;
        body_left = {4'd0, entry.left};
        if (!state.has_entry) begin
          is_header = start_ok;
          header_left = 3'd3;
          body_left = {4'd0, list_left};
        end else begin
          case (entry.element)
            EL_HEADER: begin
              is_header = 1'b1;
              header_left = 3'd3 - 3'(entry.seen);
            end
            EL_CERT: begin
              capped = entry.bound;
            end
            EL_EXT_LENGTH: begin
              is_header = 1'b1;
              header_left = 3'd2 - 3'(entry.seen);
            end
            default: begin
            end
          endcase
        end
      end
      default: begin
      end
    endcase
  end

  // SEGMENT
  // The segment is the shorter of the bytes left in the beat and the limit
  // of the element. Every difference below starts from registers, so that
  // only the final selects wait for the compare.
  logic [5:0]  cap;
  logic        body_closes;
  logic [5:0]  limit;
  logic        closes;
  logic        short;
  logic        fits;
  logic        took;
  logic        ends;
  logic        beat_done;
  logic [5:0]  segment;
  logic [5:0]  remaining_next;
  logic [4:0]  offset_next;
  logic [23:0] body_next;
  logic [LIST_W-1:0] list_after;

  assign cap = capped ? 6'd16 : 6'd32;
  assign body_closes = body_left <= 24'(cap);
  assign limit = is_drop ? 6'd32 : is_header ? 6'(header_left) : body_closes ? body_left[5:0] : cap;
  assign closes = !is_drop && (is_header || body_closes);
  assign short = limit < remaining;
  assign fits = !(remaining < limit);
  assign took = remaining != 6'd0;
  assign ends = closes && fits;
  assign beat_done = !short;
  assign segment = short ? limit : remaining;
  assign remaining_next = short ? remaining - limit : 6'd0;
  assign offset_next = offset + segment[4:0];

  logic [23:0]       body_minus_cap;
  logic [23:0]       body_minus_remaining;
  logic [LIST_W-1:0] list_minus_limit;
  logic [LIST_W-1:0] list_minus_remaining;

  assign body_minus_cap = body_left - 24'(cap);
  assign body_minus_remaining = body_left - 24'(remaining);
  assign list_minus_limit = list_left - LIST_W'(limit);
  assign list_minus_remaining = list_left - LIST_W'(remaining);
  assign body_next = short ? body_minus_cap : body_minus_remaining;
  assign list_after = short ? list_minus_limit : list_minus_remaining;

  // HEADER BYTES
  logic [23:0] header_value;
  logic [15:0] accumulated;
  logic [2:0]  header_seen_after;
  logic        message_is_cert;

  always_comb begin
    case (header_left)
      3'd1:    header_value = {accumulator, byte0};
      3'd2:    header_value = {accumulator[7:0], byte0, byte1};
      3'd3:    header_value = {byte0, byte1, byte2};
      default: header_value = {byte1, byte2, byte3};
    endcase
    case (remaining[1:0])
      2'd1:    accumulated = {accumulator[7:0], byte0};
      2'd2:    accumulated = {byte0, byte1};
      2'd3:    accumulated = {byte1, byte2};
      default: accumulated = accumulator;
    endcase
  end

  assign header_seen_after = 3'd3 - header_left + 3'(remaining[1:0]);
  assign message_is_cert = context_now.phase == PH_MSG_TYPE ? byte0 == 8'd11
                         : context_now.phase >= PH_CERT_LEN && context_now.phase <= PH_CERT_LEN + 4'd2;

  // ENTRY CHECKS
  // An entry starts only when its header fits in the list, so the list bytes
  // after the header never go below zero. A TLS 1.3 entry without room for its
  // extensions length fails the certificate check once its length is known.
  logic               entry_tls13;
  logic [INDEX_W-1:0] entry_index;
  logic [LIST_W-1:0]  entry_list_left;
  logic [LIST_W-1:0]  list_after_header;
  logic [LIST_W:0]    cert_room;
  logic               cert_malformed;
  logic               ext_malformed;
  logic [LENGTH_W-1:0] cert_length;

  assign entry_tls13 = state.has_entry ? entry.tls13 : head.tls13;
  assign entry_index = state.has_entry ? entry.index : list_index;
  assign entry_list_left = state.has_entry ? entry.list_left : list_left;
  assign list_after_header = list_left - LIST_W'(header_left);
  assign cert_room = {1'b0, list_after_header} - (entry_tls13 ? 21'd2 : 21'd0);
  assign cert_malformed = cert_room[LIST_W] || header_value > 24'(cert_room[LIST_W-1:0]);
  assign ext_malformed = 20'(header_value[15:0]) > list_after_header;
  assign cert_length = header_value[23:20] != 4'd0 ? {LENGTH_W{1'b1}} : header_value[LENGTH_W-1:0];

  // LANE CHOICE
  logic [LANES-1:0]  lane_candidates;
  logic              lane_any;
  logic [LANE_W-1:0] lane_pick;

  // A start still waiting in the lane bus register is not yet counted in
  // lane_free, so its lane needs room for one more.
  assign lane_candidates = (lane_free & ~start_waiting | lane_spare) & ~lane_held;
  assign lane_any = |lane_candidates;

  always_comb begin
    lane_pick = '0;
    for (int k = LANES - 1; k >= 0; k--)
      if (lane_candidates[k])
        lane_pick = LANE_W'(k);
  end

  // PARSE STEP
  // The description goes to the lane in a transfer of no bytes as soon as
  // the entry header is complete, so that a later abort always finds the
  // certificate open on its lane.
  logic allocate;
  logic bind_lane;
  logic entry_done;
  logic [1:0] header_taken;  // bytes of an incomplete entry header

  always_comb begin
    logic skip_rest;
    logic entry_header_done;
    logic ext_length_done;

    state_next = state;
    report = '0;
    report_valid = 1'b0;
    transfer = '0;
    transfer_valid = 1'b0;
    allocate = 1'b0;
    bind_lane = 1'b0;
    entry_done = 1'b0;
    header_taken = 2'd0;
    skip_rest = 1'b0;
    entry_header_done = 1'b0;
    ext_length_done = 1'b0;

    report.flow = head.flow;
    report.conn = head.conn;
    report.index = entry_index;
    report.list_left = entry_list_left;

    transfer.lane = entry.lane;
    transfer.abort_status = ST_OK;
    transfer.count = segment[4:0];
    transfer.data = shifted;
    transfer.info.flow = head.flow;
    transfer.info.conn = head.conn;
    transfer.info.index = entry_index;
    transfer.info.list_left = entry_list_left;
    transfer.info.length = cert_length;

    case (context_now.phase)
      PH_RESYNC: begin
      end

      PH_MSG_TYPE, PH_OTHER_LEN, PH_OTHER_LEN + 4'd1, PH_OTHER_LEN + 4'd2,
      PH_CERT_LEN, PH_CERT_LEN + 4'd1, PH_CERT_LEN + 4'd2: begin
        if (fits) begin
          if (message_is_cert)
            state_next.flow_context = {head.tls13 ? PH_CONTEXT_LEN : PH_LIST_LEN, 24'd0};
          else if (header_value == 24'd0)
            state_next.flow_context = {PH_MSG_TYPE, 24'd0};
          else
            state_next.flow_context = {PH_SKIP_MSG, header_value};
        end else if (took) begin
          state_next.flow_context.phase = (message_is_cert ? PH_CERT_LEN : PH_OTHER_LEN) + 4'(header_seen_after);
          state_next.flow_context.value = {8'd0, accumulated};
        end
      end

      PH_SKIP_MSG: begin
        if (ends)
          state_next.flow_context = {PH_MSG_TYPE, 24'd0};
        else
          state_next.flow_context.value = body_next;
      end

      PH_CONTEXT_LEN: begin
        if (fits) begin
          if (byte0 == 8'd0)
            state_next.flow_context = {PH_LIST_LEN, 24'd0};
          else
            state_next.flow_context = {PH_CONTEXT_SKIP, 16'd0, byte0};
        end
      end

      PH_CONTEXT_SKIP: begin
        if (ends)
          state_next.flow_context = {PH_LIST_LEN, 24'd0};
        else
          state_next.flow_context.value = body_next;
      end

      PH_LIST_LEN, PH_LIST_LEN + 4'd1, PH_LIST_LEN + 4'd2: begin
        if (fits) begin
          if (header_value[23:20] != 4'd0) begin
            report_valid = 1'b1;
            report.status = ST_OVERSIZE;
            report.index = '0;
            report.list_left = {LIST_W{1'b1}};
            state_next.flow_context = {PH_SKIP_LIST, header_value};
          end else if (header_value == 24'd0) begin
            state_next.flow_context = {PH_MSG_TYPE, 24'd0};
          end else begin
            state_next.flow_context = {PH_IN_LIST, 4'd0, header_value[LIST_W-1:0]};
          end
        end else if (took) begin
          state_next.flow_context.phase = PH_LIST_LEN + 4'(header_seen_after);
          state_next.flow_context.value = {8'd0, accumulated};
        end
      end

      PH_SKIP_LIST: begin
        if (ends)
          state_next.flow_context = {PH_MSG_TYPE, 24'd0};
        else
          state_next.flow_context.value = body_next;
      end

      default: begin
        state_next.flow_context.value[LIST_W-1:0] = list_after;
        if (!state.has_entry) begin
          if (took && start_ok) begin
            allocate = 1'b1;
            state_next.has_entry = 1'b1;
            state_next.tracker = free_tracker;
            state_next.entry = '0;
            state_next.entry.element = EL_HEADER;
            state_next.entry.seen = remaining[1:0];
            state_next.entry.partial = accumulated;
            state_next.entry.index = list_index;
            state_next.entry.list_left = list_left;
            state_next.entry.tls13 = head.tls13;
            entry_header_done = fits;
            header_taken = fits ? 2'd0 : remaining[1:0];
          end else if (took) begin
            report_valid = 1'b1;
            report.status = list_short ? ST_MALFORMED : ST_LIST_SKIPPED;
            if (ends)
              state_next.flow_context = {PH_MSG_TYPE, 24'd0};
            else
              state_next.flow_context = {PH_SKIP_LIST, 4'd0, list_after};
          end
        end else begin
          case (entry.element)
            EL_HEADER: begin
              if (fits) begin
                entry_header_done = 1'b1;
              end else begin
                state_next.entry.seen = entry.seen + remaining[1:0];
                state_next.entry.partial = accumulated;
                header_taken = entry.seen + remaining[1:0];
              end
            end
            EL_CERT: begin
              state_next.entry.left = body_next[LENGTH_W-1:0];
              if (entry.bound && took) begin
                transfer_valid = 1'b1;
                transfer.last = ends;
              end
              if (ends) begin
                state_next.entry.bound = 1'b0;
                if (entry.tls13) begin
                  state_next.entry.element = EL_EXT_LENGTH;
                  state_next.entry.seen = 2'd0;
                end else begin
                  entry_done = 1'b1;
                end
              end
            end
            EL_EXT_LENGTH: begin
              if (fits) begin
                ext_length_done = 1'b1;
              end else begin
                state_next.entry.seen = entry.seen + remaining[1:0];
                state_next.entry.partial = accumulated;
              end
            end
            default: begin
              state_next.entry.left = body_next[LENGTH_W-1:0];
              entry_done = ends;
            end
          endcase
        end

        // The chain index moves on only with a whole header, so a flow whose
        // tracker expires inside the header still holds the entry's own index.
        if (entry_header_done) begin
          state_next.flow_context.value[23:20] = list_index == 4'd15 ? list_index : list_index + 4'd1;
          report.length = cert_length;
          if (cert_malformed) begin
            report_valid = 1'b1;
            report.status = ST_MALFORMED;
            entry_done = 1'b1;
            skip_rest = 1'b1;
          end else begin
            if (lane_any) begin
              bind_lane = 1'b1;
              transfer_valid = 1'b1;
              transfer.lane = lane_pick;
              transfer.start = 1'b1;
              transfer.last = header_value == 24'd0;
              transfer.count = 5'd0;
              state_next.entry.bound = header_value != 24'd0;
              state_next.entry.lane = lane_pick;
            end else begin
              report_valid = 1'b1;
              report.status = ST_NO_LANE;
            end
            state_next.entry.left = header_value[LENGTH_W-1:0];
            state_next.entry.seen = 2'd0;
            if (header_value != 24'd0)
              state_next.entry.element = EL_CERT;
            else if (entry_tls13)
              state_next.entry.element = EL_EXT_LENGTH;
            else
              entry_done = 1'b1;
          end
        end

        if (ext_length_done) begin
          state_next.entry.left = LENGTH_W'(header_value[15:0]);
          state_next.entry.element = EL_EXT;
          if (ext_malformed) begin
            entry_done = 1'b1;
            skip_rest = 1'b1;
          end else if (header_value[15:0] == 16'd0) begin
            entry_done = 1'b1;
          end
        end

        if (entry_done)
          state_next.has_entry = 1'b0;
        if ((skip_rest || entry_done) && list_after == '0)
          state_next.flow_context = {PH_MSG_TYPE, 24'd0};
        else if (skip_rest)
          state_next.flow_context = {PH_SKIP_LIST, 4'd0, list_after};
      end
    endcase

    if (action.skip_report) begin
      report_valid = 1'b1;
      report.status = ST_LIST_SKIPPED;
      report.index = action.skip_index;
      report.list_left = list_left + LIST_W'(flow_header_taken[head.flow]);
      report.length = '0;
    end
  end

  // NEXT BEAT
  // The next beat's state comes from the parser itself when it continues a
  // flow, and from the cache and the trackers otherwise. A new connection or
  // a timed-out flow changes it before its first segment.
  logic          candidate_valid;
  logic          candidate_ready;
  logic          same_flow;
  logic          load;
  flow_state_t   loaded;
  flow_state_t   fresh_state;
  start_action_t fresh_action;
  flow_state_t   continued_state;
  start_action_t continued_action;
  flow_state_t   state_load;
  start_action_t action_load;

  assign candidate = active ? queue[1] : queue[0];
  assign candidate_valid = active ? queue_count > 3'd1 : queue_count > 3'd0;
  assign candidate_ready = candidate_valid && slot_ready[candidate.slot];
  assign same_flow = active && queue[1].flow == queue[0].flow;

  always_comb begin
    loaded = '0;
    loaded.flow_context = read_context;
    if (pending_write && pending_slot == candidate.slot)
      loaded.flow_context = pending_context;
    for (int i = 0; i < TRACKERS; i++) begin
      if (tracker_valid[i] && tracker_flow[i] == candidate.flow) begin
        loaded.has_entry = 1'b1;
        loaded.tracker = 3'(i);
        loaded.entry = tracker_entry[i];
      end
    end
  end

  always_comb begin
    fresh_state = loaded;
    fresh_action = '0;
    if (candidate.new_conn) begin
      fresh_state.flow_context = {PH_MSG_TYPE, 24'd0};
      fresh_state.has_entry = 1'b0;
      fresh_action.release_tracker = loaded.has_entry;
      fresh_action.release_index = loaded.tracker;
      fresh_action.abort = loaded.has_entry && loaded.entry.bound;
      fresh_action.abort_lane = loaded.entry.lane;
    end else if (timed_out[candidate.flow] && loaded.flow_context.phase == PH_IN_LIST) begin
      fresh_state.flow_context = {PH_SKIP_LIST, 4'd0, loaded.flow_context.value[LIST_W-1:0]};
      fresh_state.has_entry = 1'b0;
      fresh_action.skip_report = 1'b1;
      fresh_action.skip_index = loaded.flow_context.value[23:20];
    end
  end

  // A flow's own timed-out flag never rises while its beat is at the head,
  // so a continued flow needs only the new connection case.
  always_comb begin
    continued_state = state_next;
    continued_action = '0;
    if (candidate.new_conn) begin
      continued_state.flow_context = {PH_MSG_TYPE, 24'd0};
      continued_state.has_entry = 1'b0;
      continued_action.release_tracker = state_next.has_entry;
      continued_action.release_index = state_next.tracker;
      continued_action.abort = state_next.has_entry && state_next.entry.bound;
      continued_action.abort_lane = state_next.entry.lane;
    end
  end

  assign state_load = same_flow ? continued_state : fresh_state;
  assign action_load = same_flow ? continued_action : fresh_action;

  // PARSER REGISTERS
  logic lane_stall;

  assign advance = active && lane_open && !report_full && !(|abort_pending);
  assign pop = advance && beat_done;
  assign load = (!active || pop) && candidate_ready;
  assign lane_stall = !lane_open;

  always_ff @(posedge clk) begin
    if (reset_q)
      active <= 1'b0;
    else if (load)
      active <= 1'b1;
    else if (pop)
      active <= 1'b0;
  end

  always_ff @(posedge clk) begin
    if (load) begin
      state <= state_load;
      action <= action_load;
      remaining <= candidate.count;
      offset <= '0;
    end else if (advance) begin
      state <= state_next;
      action <= '0;
      remaining <= remaining_next;
      offset <= offset_next;
    end
  end

  // TRACKERS
  // A tracker whose flow is at the head of the queue, or next to it, never
  // expires, so the parser's copy of it stays true. The timer compare is
  // registered, so a tracker expires one cycle after reaching the limit.
  logic [TRACKERS-1:0] tracker_hold;
  logic [TRACKERS-1:0] tracker_reached;
  logic                freeze;
  logic                timeout_on;

  assign freeze = active && (lane_stall || report_full);
  assign timeout_on = timeout_cycles != '0;

  always_comb begin
    for (int i = 0; i < TRACKERS; i++) begin
      tracker_hold[i] = (queue_count > 3'd0 && tracker_flow[i] == queue[0].flow)
                     || (queue_count > 3'd1 && tracker_flow[i] == queue[1].flow);
      expire[i] = tracker_valid[i] && tracker_reached[i] && !tracker_hold[i];
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < TRACKERS; i++) begin
      logic own;
      own = advance && (allocate ? free_tracker == 3'(i) : state.has_entry && state.tracker == 3'(i));
      if (reset_q) begin
        tracker_valid[i] <= 1'b0;
      end else if (expire[i] || (advance && action.release_tracker && action.release_index == 3'(i))) begin
        tracker_valid[i] <= 1'b0;
      end else if (own) begin
        tracker_valid[i] <= !entry_done;
      end
      if (own) begin
        tracker_flow[i] <= head.flow;
        tracker_entry[i] <= state_next.entry;
      end
      if (own && (took || allocate)) begin
        tracker_timer[i] <= '0;
        tracker_reached[i] <= 1'b0;
      end else begin
        if (!freeze && tracker_timer[i] != '1)
          tracker_timer[i] <= tracker_timer[i] + TIMEOUT_W'(1);
        tracker_reached[i] <= timeout_on && tracker_timer[i] >= timeout_cycles;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset_q) begin
      timed_out <= '0;
    end else begin
      for (int i = 0; i < TRACKERS; i++)
        if (expire[i])
          timed_out[tracker_flow[i]] <= 1'b1;
      if (advance)
        timed_out[head.flow] <= 1'b0;
    end
  end

  // Header bytes of an unfinished entry header, as each flow's last segment
  // left them. The context already counts them as passed, so the flow's
  // LIST_SKIPPED report after a timeout adds them back.
  always_ff @(posedge clk) begin
    if (reset_q)
      flow_header_taken <= '0;
    else if (advance)
      flow_header_taken[head.flow] <= header_taken;
  end

  // LANE BUS
  // A transfer waits in the output register until its lane has room. Aborts
  // go ahead of the parser, which stands still for that cycle.
  localparam int LANE_CODES = 1 << LANE_W;

  logic [LANE_CODES-1:0] ready_by_lane;
  logic [LANE_CODES-1:0] timeout_by_lane;
  logic [LANE_W-1:0]     abort_lane;
  lane_bus_t             abort_transfer;

  assign ready_by_lane = LANE_CODES'(lane_ready);
  assign timeout_by_lane = LANE_CODES'(abort_timeout);
  assign lane_accept = lane_out.valid && ready_by_lane[lane_out.lane];
  assign lane_open = !lane_out.valid || lane_accept;

  always_comb begin
    abort_lane = '0;
    for (int k = LANES - 1; k >= 0; k--)
      if (abort_pending[k])
        abort_lane = LANE_W'(k);
    abort_transfer = '0;
    abort_transfer.valid = 1'b1;
    abort_transfer.lane = abort_lane;
    abort_transfer.abort = 1'b1;
    abort_transfer.abort_status = timeout_by_lane[abort_lane] ? ST_TIMEOUT : ST_ABORTED;
  end

  always_ff @(posedge clk) begin
    if (reset_q) begin
      lane_out.valid <= 1'b0;
    end else if (lane_open) begin
      if (|abort_pending) begin
        lane_out <= abort_transfer;
      end else if (advance && transfer_valid) begin
        lane_out <= transfer;
        lane_out.valid <= 1'b1;
      end else begin
        lane_out.valid <= 1'b0;
      end
    end
  end

  always_comb begin
    lane_bus = lane_out;
    lane_bus.valid = lane_accept;
  end

  // A lane is released when its last transfer is loaded, not when the lane
  // takes it, so the next entry of a chain can bind to it in the next cycle.
  always_ff @(posedge clk) begin
    for (int k = 0; k < LANES; k++) begin
      if (reset_q) begin
        lane_held[k] <= 1'b0;
        start_waiting[k] <= 1'b0;
        abort_pending[k] <= 1'b0;
      end else begin
        if (lane_open)
          start_waiting[k] <= advance && bind_lane && lane_pick == LANE_W'(k);
        if (advance && transfer_valid && transfer.lane == LANE_W'(k) && transfer.last)
          lane_held[k] <= 1'b0;
        else if (advance && bind_lane && lane_pick == LANE_W'(k))
          lane_held[k] <= 1'b1;
        else if (lane_open && |abort_pending && abort_lane == LANE_W'(k))
          lane_held[k] <= 1'b0;
        if (lane_open && |abort_pending && abort_lane == LANE_W'(k))
          abort_pending[k] <= 1'b0;
        for (int i = 0; i < TRACKERS; i++) begin
          if (expire[i] && tracker_entry[i].bound && tracker_entry[i].lane == LANE_W'(k)) begin
            abort_pending[k] <= 1'b1;
            abort_timeout[k] <= 1'b1;
          end
        end
        if (advance && action.abort && action.abort_lane == LANE_W'(k)) begin
          abort_pending[k] <= 1'b1;
          abort_timeout[k] <= 1'b0;
        end
      end
    end
  end

  // REPORT QUEUE
  logic          report_push;
  logic          report_pop;
  cert_record_t  report_record;

  assign report_push = advance && report_valid;
  assign report_pop = record.valid && record_ready;
  assign report_full = report_count == 3'(REPORTS);

  always_ff @(posedge clk) begin
    if (reset_q) begin
      report_head <= '0;
      report_tail <= '0;
      report_count <= '0;
    end else begin
      if (report_push)
        report_tail <= report_tail + 2'd1;
      if (report_pop)
        report_head <= report_head + 2'd1;
      report_count <= report_count + 3'(report_push) - 3'(report_pop);
    end
  end

  always_ff @(posedge clk)
    if (report_push)
      reports[report_tail] <= report;

  always_comb begin
    report_record = '0;
    report_record.rec_type = REC_CERT;
    report_record.status = reports[report_head].status;
    report_record.flow = reports[report_head].flow;
    report_record.conn = reports[report_head].conn;
    report_record.index = reports[report_head].index;
    report_record.list_left = reports[report_head].list_left;
    report_record.length = reports[report_head].length;
    record.valid = report_count != 3'd0;
    record.data = pack_cert(report_record);
  end

endmodule
