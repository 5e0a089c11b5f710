// Lane lookup queue, digest keys, crossbar requests and hit collection.
module cim_lane_lookup
  import cim_pkg::*;
(
  input  logic         clk,
  input  logic         reset,
  output logic [2:0]   queue_free,
  input  logic         push,
  input  logic         push_end,
  input  logic         push_malformed,
  input  key_kind_t    push_kind,
  input  logic [63:0]  push_key,
  input  logic         block_start,
  input  logic         block_final,
  input  logic         sha1_done,
  input  logic [63:0]  sha1_key,
  input  logic         sha256_done,
  input  logic [63:0]  sha256_key,
  output logic         digest_room,
  output lookup_req_t  lookup_req,
  input  logic         lookup_grant,
  input  lookup_rsp_t  lookup_rsp,
  input  logic         aborted,                   // the certificate being finished was aborted
  output logic         cert_done,
  output logic         cert_malformed,
  input  logic         cert_taken,
  output logic [7:0]   lookups,
  output logic [3:0]   hit_count,
  output logic [119:0] hits,
  output logic [15:0]  sha1_lead,
  output logic [31:0]  sha256_lead,
  output logic         busy
);

  // FIELD QUEUE
  // Fields of one certificate in walk order, closed by an end entry.
  logic [63:0] queue_key [4];
  key_kind_t   queue_kind [4];
  logic [3:0]  queue_end;
  logic [3:0]  queue_malformed;
  logic [2:0]  queue_head;
  logic [2:0]  queue_tail;
  logic        queue_pop;
  logic        queue_valid;
  logic [1:0]  head_slot;

  assign queue_valid = queue_head != queue_tail;
  assign queue_free  = 3'd4 - 3'(queue_tail - queue_head);
  assign head_slot   = queue_head[1:0];

  always_ff @(posedge clk) begin
    if (reset) begin
      queue_head <= '0;
      queue_tail <= '0;
    end else begin
      queue_tail <= queue_tail + 3'(push);
      queue_head <= queue_head + 3'(queue_pop);
    end
  end

  always_ff @(posedge clk) begin
    if (push) begin
      queue_key[queue_tail[1:0]]       <= push_key;
      queue_kind[queue_tail[1:0]]      <= push_kind;
      queue_end[queue_tail[1:0]]       <= push_end;
      queue_malformed[queue_tail[1:0]] <= push_malformed;
    end
  end

  // DIGEST KEYS
  // Both cores keep up to two blocks in flight and finish them in order. The final
  // flag of each started block marks the done pulse whose digest is a certificate's.
  logic [1:0]  sha1_flags;
  logic [1:0]  sha1_blocks;
  logic [1:0]  sha256_flags;
  logic [1:0]  sha256_blocks;
  logic [63:0] sha1_slot [2];
  logic [63:0] sha256_slot [2];
  logic [1:0]  sha1_write;
  logic [1:0]  sha256_write;
  logic [1:0]  digest_read;
  logic [1:0]  reserved;                          // final blocks started, digests not yet taken
  logic        digest_valid;
  logic        digest_pop;

  function automatic logic [3:0] track(logic [1:0] flags, logic [1:0] blocks,
                                       logic started, logic final_block, logic finished);
    logic [1:0] next_flags;
    logic [1:0] next_blocks;
    next_flags  = flags;
    next_blocks = blocks + 2'(started) - 2'(finished);
    if (finished)
      next_flags[0] = flags[1];
    if (started)
      next_flags[1'(next_blocks - 2'd1)] = final_block;
    return {next_flags, next_blocks};
  endfunction

  always_ff @(posedge clk) begin
    if (reset) begin
      sha1_blocks   <= '0;
      sha256_blocks <= '0;
      sha1_write    <= '0;
      sha256_write  <= '0;
      digest_read   <= '0;
      reserved      <= '0;
    end else begin
      {sha1_flags, sha1_blocks}     <= track(sha1_flags, sha1_blocks, block_start, block_final, sha1_done);
      {sha256_flags, sha256_blocks} <= track(sha256_flags, sha256_blocks, block_start, block_final, sha256_done);
      sha1_write   <= sha1_write + 2'(sha1_done && sha1_flags[0]);
      sha256_write <= sha256_write + 2'(sha256_done && sha256_flags[0]);
      digest_read  <= digest_read + 2'(digest_pop);
      reserved     <= reserved + 2'(block_start && block_final) - 2'(digest_pop);
    end
  end

  always_ff @(posedge clk) begin
    if (sha1_done && sha1_flags[0])
      sha1_slot[sha1_write[0]] <= sha1_key;
    if (sha256_done && sha256_flags[0])
      sha256_slot[sha256_write[0]] <= sha256_key;
  end

  assign digest_room  = reserved != 2'd2;
  assign digest_valid = sha1_write != digest_read && sha256_write != digest_read;

  // ISSUE
  typedef enum logic [2:0] {
    ISSUE_FIELDS,
    ISSUE_SHA1,
    ISSUE_SHA256,
    ISSUE_WAIT,
    ISSUE_HELD
  } issue_t;

  issue_t      issue;
  logic        req_valid;
  logic [63:0] req_key;
  key_kind_t   req_kind;
  logic        slot_free;
  logic       load_field;
  logic       load_sha1;
  logic       load_sha256;
  logic [3:0] outstanding;
  logic       head_end;

  assign head_end    = queue_valid && queue_end[head_slot];
  assign slot_free   = !req_valid || lookup_grant;
  assign load_field  = issue == ISSUE_FIELDS && queue_valid && !head_end && !aborted && slot_free;
  assign load_sha1   = issue == ISSUE_SHA1 && !aborted && digest_valid && slot_free;
  assign load_sha256 = issue == ISSUE_SHA256 && slot_free;
  assign queue_pop   = issue == ISSUE_FIELDS && queue_valid && (head_end || aborted || slot_free);
  assign digest_pop  = load_sha256;
  assign cert_done   = issue == ISSUE_WAIT && !req_valid && outstanding == '0;

  always_ff @(posedge clk) begin
    if (reset) begin
      issue            <= ISSUE_FIELDS;
      req_valid        <= 1'b0;
      outstanding      <= '0;
    end else begin
      outstanding <= outstanding + 4'(req_valid && lookup_grant) - 4'(lookup_rsp.valid);
      if (load_field || load_sha1 || load_sha256)
        req_valid <= 1'b1;
      else if (lookup_grant)
        req_valid <= 1'b0;
      case (issue)
        ISSUE_FIELDS:
          if (head_end)
            issue <= aborted ? ISSUE_WAIT : ISSUE_SHA1;
        ISSUE_SHA1:
          if (aborted)
            issue <= ISSUE_WAIT;
          else if (load_sha1)
            issue <= ISSUE_SHA256;
        ISSUE_SHA256:
          if (load_sha256)
            issue <= ISSUE_WAIT;
        ISSUE_WAIT:
          if (cert_done)
            issue <= ISSUE_HELD;
        default:
          if (cert_taken)
            issue <= ISSUE_FIELDS;
      endcase
    end
  end

  assign lookup_req.valid = req_valid;
  assign lookup_req.key   = req_key;
  assign lookup_req.kind  = req_kind;
  assign lookup_req.tag   = lookups[3:0];            // index of the request in its certificate

  always_ff @(posedge clk) begin
    if (load_field) begin
      req_key  <= queue_key[head_slot];
      req_kind <= queue_kind[head_slot];
    end else if (load_sha1) begin
      req_key  <= sha1_slot[digest_read[0]];
      req_kind <= KEY_SHA1;
    end else if (load_sha256) begin
      req_key  <= sha256_slot[digest_read[0]];
      req_kind <= KEY_SHA256;
    end
    if (issue == ISSUE_FIELDS && head_end)
      cert_malformed <= queue_malformed[head_slot];
  end

  // HIT COLLECTION
  // Hits are kept in lookup order, way 0 before way 1, until the record is taken.
  // An aborted certificate clears them when it finishes.
  logic        clear;
  logic [19:0] entry0;
  logic [19:0] entry1;
  logic [4:0]  second_index;
  logic [4:0]  hit_sum;

  assign clear        = cert_taken || cert_done && aborted;
  assign entry0       = {lookup_rsp.kind, lookup_rsp.id0};
  assign entry1       = {lookup_rsp.kind, lookup_rsp.id1};
  assign second_index = {1'b0, hit_count} + 5'(lookup_rsp.hit0);
  assign hit_sum      = second_index + 5'(lookup_rsp.hit1);

  always_ff @(posedge clk) begin
    if (reset || clear) begin
      lookups     <= '0;
      hit_count   <= '0;
      hits        <= '0;
      sha1_lead   <= '0;
      sha256_lead <= '0;
    end else begin
      if (req_valid && lookup_grant)
        lookups <= lookups + 8'd1;
      if (load_sha1) begin
        sha1_lead   <= sha1_slot[digest_read[0]][63:48];
        sha256_lead <= sha256_slot[digest_read[0]][63:32];
      end
      if (lookup_rsp.valid) begin
        for (int k = 0; k < HITS_MAX; k++) begin
          if (lookup_rsp.hit0 && hit_count == 4'(k))
            hits[20*k +: 20] <= entry0;
          else if (lookup_rsp.hit1 && second_index == 5'(k))
            hits[20*k +: 20] <= entry1;
        end
        hit_count <= hit_sum[4] ? 4'd15 : hit_sum[3:0];
      end
    end
  end

  assign busy = queue_valid || req_valid || outstanding != '0 || issue != ISSUE_FIELDS
             || sha1_blocks != '0 || sha256_blocks != '0 || reserved != '0;

endmodule
