// Lane block reader: ring prefetch, SHA padding and block starts.
module cim_lane_reader
  import cim_pkg::*;
(
  input  logic             clk,
  input  logic             reset,
  input  logic [2:0]       desc_head,
  input  cert_info_t [3:0] desc_info,
  input  logic [3:0]       desc_aborted,
  input  logic [3:0][8:0]  desc_end,
  input  logic [8:0]       write_ptr,
  output logic             read_en,
  output logic [7:0]       read_addr,
  output logic [8:0]       read_ptr,
  input  logic [63:0]      read_data,
  input  logic             sha1_ready,
  input  logic             sha256_ready,
  input  logic             digest_room,          // a digest slot is free for a final block
  output logic             block_start,
  output logic             block_first,
  output logic             block_final,
  output logic [511:0]     block,
  input  logic             walker_ready,
  output logic             walk_load,
  output logic             walk_first,
  output logic [6:0]       walk_bytes,
  output logic [19:0]      walk_length,
  output logic [511:0]     walk_data,
  output logic             busy
);

  // CERTIFICATE STATE
  logic        active;
  logic [2:0]  cert_ptr;
  logic [19:0] cert_length;
  logic [20:0] left;                              // certificate bytes from this block on, signed
  logic        first;
  logic [3:0]  fetched;
  logic        land_valid;
  logic [2:0]  land_slot;
  logic [63:0] prefetch [8];

  // BLOCK SHAPE
  logic       left_small;                         // 0 to 63 bytes left
  logic       left_large;                         // 64 or more
  logic [3:0] need_words;
  logic [6:0] block_bytes;
  logic       aborted;
  logic       filled;
  logic       drain;
  logic [8:0] abort_end;
  logic       end_written;
  logic       skip;                               // pass over the written words of an aborted certificate

  assign left_small  = !left[20] && left[19:6] == '0;
  assign left_large  = !left[20] && left[19:6] != '0;
  assign need_words  = left_large ? 4'd8 : left_small ? 4'(({1'b0, left[5:0]} + 7'd7) >> 3) : 4'd0;
  assign block_bytes = left_large ? 7'd64 : left_small ? {1'b0, left[5:0]} : 7'd0;
  assign block_final = left[20] || (left_small && left[5:0] < 6'd56);
  assign aborted     = desc_aborted[cert_ptr[1:0]];
  assign filled      = fetched == need_words && !land_valid;

  // An aborted certificate is dropped once every word it left in the ring is written.
  // Until then the reader skips the words already written, since its last words can wait
  // in the staging buffer behind a full ring that only the reader frees. The skip is
  // registered to keep the compare off the pointer's input. The write pointer one cycle
  // later still lies within the certificate, since the writer adds at most one word a cycle.
  assign abort_end   = desc_end[cert_ptr[1:0]];
  assign end_written = 9'(abort_end - read_ptr) <= 9'(write_ptr - read_ptr);
  assign drain       = active && aborted && walker_ready && end_written;

  assign read_en     = active && !aborted && fetched != need_words && write_ptr != read_ptr;
  assign read_addr   = read_ptr[7:0];
  assign block_start = active && !aborted && filled && sha1_ready && sha256_ready && walker_ready
                    && (!block_final || digest_room);
  assign block_first = first;

  always_ff @(posedge clk) begin
    if (reset) begin
      active     <= 1'b0;
      cert_ptr   <= '0;
      read_ptr   <= '0;
      fetched    <= '0;
      land_valid <= 1'b0;
      skip       <= 1'b0;
    end else begin
      land_valid <= read_en;
      skip       <= active && aborted && !end_written;
      if (read_en) begin
        read_ptr <= read_ptr + 9'd1;
        fetched  <= fetched + 4'd1;
      end
      if (!active && cert_ptr != desc_head) begin
        active  <= 1'b1;
        fetched <= '0;
      end else if (block_start) begin
        fetched <= '0;
        if (block_final) begin
          active   <= 1'b0;
          cert_ptr <= cert_ptr + 3'd1;
        end
      end else if (drain) begin
        active   <= 1'b0;
        cert_ptr <= cert_ptr + 3'd1;
        read_ptr <= abort_end;
      end else if (skip) begin
        read_ptr <= write_ptr;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!active) begin
      cert_length <= desc_info[cert_ptr[1:0]].length;
      left        <= {1'b0, desc_info[cert_ptr[1:0]].length};
      first       <= 1'b1;
    end else if (block_start) begin
      left  <= left - 21'd64;
      first <= 1'b0;
    end
    if (read_en)
      land_slot <= fetched[2:0];
    if (land_valid)
      prefetch[land_slot] <= read_data;
  end

  // PADDING
  // Bytes past the certificate are 0x80 and zeros, and a final block ends with the
  // 64-bit big-endian bit length, of which only the low 23 bits can be set.
  logic [23:0] bit_length;

  assign bit_length = {1'b0, cert_length, 3'd0};

  always_comb begin
    for (int i = 0; i < 64; i++) begin
      if (left_large || (left_small && 6'(i) < left[5:0]))
        block[8*i +: 8] = prefetch[i / 8][8*(i % 8) +: 8];
      else if (left_small && 6'(i) == left[5:0])
        block[8*i +: 8] = 8'h80;
      else if (block_final && i >= 61)
        block[8*i +: 8] = bit_length[8*(63 - i) +: 8];
      else
        block[8*i +: 8] = 8'h00;
    end
  end

  // WALKER HAND-OFF
  always_comb begin
    for (int w = 0; w < 8; w++)
      walk_data[64*w +: 64] = prefetch[w];
  end

  assign walk_load   = block_start || drain;
  assign walk_first  = first;
  assign walk_bytes  = drain ? 7'd0 : block_bytes;
  assign walk_length = cert_length;

  assign busy = active || land_valid;

endmodule
