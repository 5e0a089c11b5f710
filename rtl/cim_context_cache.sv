// Eight-entry write-back cache of flow contexts in front of the context SRAM.
module cim_context_cache
  import cim_pkg::*;
(
  input  logic              clk,
  input  logic              reset,

  input  logic              lookup_valid,     // a beat is accepted this cycle
  input  logic [FLOW_W-1:0] lookup_flow,
  output logic [2:0]        lookup_slot,
  input  logic [7:0]        pinned,           // slots that queued beats still name
  output logic              room,             // the next lookup may miss and evict

  output logic [7:0]        slot_ready,       // slot holds its flow's context
  input  logic [2:0]        read_slot,
  output logic [27:0]       read_context,
  input  logic              write,
  input  logic [2:0]        write_slot,
  input  logic [27:0]       write_context,

  output logic              init_done,

  output logic              sram_ce,
  output logic              sram_we,
  output logic [5:0]        sram_addr,
  output logic [27:0]       sram_wdata,
  input  logic [27:0]       sram_rdata
);

  localparam int SLOTS = 8;
  localparam int WRITE_BACKS = 2;

  // ENTRIES
  logic [SLOTS-1:0]             valid;
  logic [SLOTS-1:0]             ready;
  logic [SLOTS-1:0]             dirty;
  logic [SLOTS-1:0][FLOW_W-1:0] tag;
  logic [SLOTS-1:0][27:0]       word;

  logic [WRITE_BACKS-1:0]             back_valid;
  logic [WRITE_BACKS-1:0][FLOW_W-1:0] back_flow;
  logic [WRITE_BACKS-1:0][27:0]       back_word;

  logic       fill_valid;
  logic [2:0] fill_slot;
  logic [6:0] init_count;

  assign slot_ready   = ready;
  assign read_context = word[read_slot];

  // TAG COMPARE
  logic [SLOTS-1:0]       hit_vector;
  logic                   hit;
  logic [2:0]             hit_slot;
  logic [WRITE_BACKS-1:0] back_hit;
  logic                   forward;
  logic [27:0]            forward_word;

  always_comb begin
    hit_vector = '0;
    hit_slot = '0;
    for (int i = 0; i < SLOTS; i++) begin
      hit_vector[i] = valid[i] && tag[i] == lookup_flow;
      if (hit_vector[i])
        hit_slot = 3'(i);
    end
    hit = |hit_vector;
  end

  always_comb begin
    forward_word = back_word[0];
    for (int j = 0; j < WRITE_BACKS; j++) begin
      back_hit[j] = back_valid[j] && back_flow[j] == lookup_flow;
      if (back_hit[j])
        forward_word = back_word[j];
    end
    forward = |back_hit;
  end

  // VICTIM
  // The least recently used slot that no queued beat names is replaced, so
  // eight flows in turn settle into the eight slots. The ages are a
  // permutation of 0 to 7, with 0 for the slot used last.
  logic [SLOTS-1:0][2:0] age;
  logic [2:0]            victim;

  always_comb begin
    logic [2:0] oldest;
    logic       found;
    victim = '0;
    oldest = '0;
    found = 1'b0;
    for (int i = 0; i < SLOTS; i++) begin
      if (!pinned[i] && (!found || age[i] > oldest)) begin
        victim = 3'(i);
        oldest = age[i];
        found = 1'b1;
      end
    end
  end

  // MISS HANDLING
  // Two write-back entries let a miss follow every hit at full rate. The
  // entry of a flow that misses again is taken back into the cache.
  logic                   miss;
  logic                   evict;
  logic                   sram_read;
  logic                   drain;
  logic [0:0]             drain_index;
  logic [0:0]             push_index;
  logic [WRITE_BACKS-1:0] back_valid_next;

  assign miss = lookup_valid && !hit;
  assign evict = miss && valid[victim] && dirty[victim];
  assign sram_read = miss && !forward;
  assign drain_index = back_valid[0] ? 1'b0 : 1'b1;
  assign drain = init_done && !sram_read && |back_valid;
  assign push_index = back_valid[0] ? 1'b1 : 1'b0;
  assign lookup_slot = hit ? hit_slot : victim;

  always_comb begin
    back_valid_next = back_valid;
    if (drain)
      back_valid_next[drain_index] = 1'b0;
    if (miss)
      back_valid_next = back_valid_next & ~back_hit;
    if (evict)
      back_valid_next[push_index] = 1'b1;
  end

  // SRAM PORT
  always_comb begin
    sram_ce = 1'b0;
    sram_we = 1'b0;
    sram_addr = lookup_flow;
    sram_wdata = back_word[drain_index];
    if (!init_done) begin
      sram_ce = !reset;
      sram_we = 1'b1;
      sram_addr = init_count[5:0];
      sram_wdata = '0;
    end else if (sram_read) begin
      sram_ce = 1'b1;
    end else if (drain) begin
      sram_ce = 1'b1;
      sram_we = 1'b1;
      sram_addr = back_flow[drain_index];
    end
  end

  // INITIALIZATION
  // Context word zero is RESYNC with an unused value.
  always_ff @(posedge clk) begin
    if (reset) begin
      init_count <= '0;
      init_done <= 1'b0;
    end else if (!init_done) begin
      init_count <= init_count + 7'd1;
      init_done <= init_count == 7'd63;
    end
  end

  // CONTROL STATE
  always_ff @(posedge clk) begin
    if (reset) begin
      valid <= '0;
      ready <= '0;
      dirty <= '0;
      back_valid <= '0;
      fill_valid <= 1'b0;
      for (int i = 0; i < SLOTS; i++)
        age[i] <= 3'(i);
      room <= 1'b0;
    end else begin
      back_valid <= back_valid_next;
      room <= init_done && !(&back_valid_next);
      fill_valid <= sram_read;
      if (fill_valid) begin
        ready[fill_slot] <= 1'b1;
        dirty[fill_slot] <= 1'b0;
      end
      if (write)
        dirty[write_slot] <= 1'b1;
      if (miss) begin
        valid[victim] <= 1'b1;
        ready[victim] <= forward;
        dirty[victim] <= forward;
      end
      if (lookup_valid) begin
        for (int i = 0; i < SLOTS; i++) begin
          if (3'(i) == lookup_slot)
            age[i] <= '0;
          else if (age[i] < age[lookup_slot])
            age[i] <= age[i] + 3'd1;
        end
      end
    end
  end

  // DATA
  always_ff @(posedge clk) begin
    if (sram_read)
      fill_slot <= victim;
    if (evict) begin
      back_flow[push_index] <= tag[victim];
      back_word[push_index] <= word[victim];
    end
    if (miss)
      tag[victim] <= lookup_flow;
    for (int i = 0; i < SLOTS; i++) begin
      if (fill_valid && fill_slot == 3'(i))
        word[i] <= sram_rdata;
      else if (miss && forward && victim == 3'(i))
        word[i] <= forward_word;
      else if (write && write_slot == 3'(i))
        word[i] <= write_context;
    end
  end

endmodule
