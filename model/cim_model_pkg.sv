// Reference model of the matcher's hashing, DER walk, table, stream parsing and records.
package cim_model_pkg;

  import cim_pkg::*;

  typedef byte unsigned bytes_t[$];
  typedef bytes_t cert_list_t[$];

  // Most functions are marked no_inline_task, because Verilator otherwise copies a function's
  // body into every call and a bench calls these many times. A function so marked can call
  // neither an inlined function, such as those of cim_pkg, nor a class method.

  // SHA-1
  function automatic bytes_t sha_pad(bytes_t m);
    /* verilator no_inline_task */
    bytes_t p = m;
    longint unsigned bits = 64'(m.size()) * 8;
    p.push_back(8'h80);
    while (p.size() % 64 != 56) p.push_back(8'h00);
    for (int i = 7; i >= 0; i--) p.push_back(8'(bits >> (8 * i)));
    return p;
  endfunction

  function automatic logic [31:0] rotl(logic [31:0] x, int n);
    /* verilator no_inline_task */
    return (x << n) | (x >> (32 - n));
  endfunction

  function automatic logic [31:0] rotr(logic [31:0] x, int n);
    /* verilator no_inline_task */
    return (x >> n) | (x << (32 - n));
  endfunction

  function automatic logic [159:0] sha1(bytes_t m);
    /* verilator no_inline_task */
    bytes_t p = sha_pad(m);
    logic [31:0] h [5] = '{32'h67452301, 32'hEFCDAB89, 32'h98BADCFE, 32'h10325476, 32'hC3D2E1F0};
    logic [31:0] w [80];
    logic [31:0] a, b, c, d, e, f, k, t;

    for (int block = 0; block < p.size() / 64; block++) begin
      for (int i = 0; i < 16; i++)
        for (int j = 0; j < 4; j++) w[i] = {w[i][23:0], p[64 * block + 4 * i + j]};
      for (int i = 16; i < 80; i++) w[i] = rotl(w[i-3] ^ w[i-8] ^ w[i-14] ^ w[i-16], 1);

      {a, b, c, d, e} = {h[0], h[1], h[2], h[3], h[4]};
      for (int i = 0; i < 80; i++) begin
        if (i < 20) begin
          f = (b & c) | (~b & d);
          k = 32'h5A827999;
        end else if (i < 40) begin
          f = b ^ c ^ d;
          k = 32'h6ED9EBA1;
        end else if (i < 60) begin
          f = (b & c) | (b & d) | (c & d);
          k = 32'h8F1BBCDC;
        end else begin
          f = b ^ c ^ d;
          k = 32'hCA62C1D6;
        end
        t = rotl(a, 5) + f + e + k + w[i];
        e = d;
        d = c;
        c = rotl(b, 30);
        b = a;
        a = t;
      end
      h[0] += a;
      h[1] += b;
      h[2] += c;
      h[3] += d;
      h[4] += e;
    end
    return {h[0], h[1], h[2], h[3], h[4]};
  endfunction

  // SHA-256
  localparam logic [31:0] SHA256_K [64] = '{
    32'h428a2f98, 32'h71374491, 32'hb5c0fbcf, 32'he9b5dba5, 32'h3956c25b, 32'h59f111f1, 32'h923f82a4, 32'hab1c5ed5,
    32'hd807aa98, 32'h12835b01, 32'h243185be, 32'h550c7dc3, 32'h72be5d74, 32'h80deb1fe, 32'h9bdc06a7, 32'hc19bf174,
    32'he49b69c1, 32'hefbe4786, 32'h0fc19dc6, 32'h240ca1cc, 32'h2de92c6f, 32'h4a7484aa, 32'h5cb0a9dc, 32'h76f988da,
    32'h983e5152, 32'ha831c66d, 32'hb00327c8, 32'hbf597fc7, 32'hc6e00bf3, 32'hd5a79147, 32'h06ca6351, 32'h14292967,
    32'h27b70a85, 32'h2e1b2138, 32'h4d2c6dfc, 32'h53380d13, 32'h650a7354, 32'h766a0abb, 32'h81c2c92e, 32'h92722c85,
    32'ha2bfe8a1, 32'ha81a664b, 32'hc24b8b70, 32'hc76c51a3, 32'hd192e819, 32'hd6990624, 32'hf40e3585, 32'h106aa070,
    32'h19a4c116, 32'h1e376c08, 32'h2748774c, 32'h34b0bcb5, 32'h391c0cb3, 32'h4ed8aa4a, 32'h5b9cca4f, 32'h682e6ff3,
    32'h748f82ee, 32'h78a5636f, 32'h84c87814, 32'h8cc70208, 32'h90befffa, 32'ha4506ceb, 32'hbef9a3f7, 32'hc67178f2
  };

  function automatic logic [255:0] sha256(bytes_t m);
    /* verilator no_inline_task */
    bytes_t p = sha_pad(m);
    logic [31:0] h [8] = '{32'h6a09e667, 32'hbb67ae85, 32'h3c6ef372, 32'ha54ff53a,
                           32'h510e527f, 32'h9b05688c, 32'h1f83d9ab, 32'h5be0cd19};
    logic [31:0] w [64];
    logic [31:0] a, b, c, d, e, f, g, hh, s0, s1, t1, t2;

    for (int block = 0; block < p.size() / 64; block++) begin
      for (int i = 0; i < 16; i++)
        for (int j = 0; j < 4; j++) w[i] = {w[i][23:0], p[64 * block + 4 * i + j]};
      for (int i = 16; i < 64; i++) begin
        s0 = rotr(w[i-15], 7) ^ rotr(w[i-15], 18) ^ (w[i-15] >> 3);
        s1 = rotr(w[i-2], 17) ^ rotr(w[i-2], 19) ^ (w[i-2] >> 10);
        w[i] = w[i-16] + s0 + w[i-7] + s1;
      end

      {a, b, c, d, e, f, g, hh} = {h[0], h[1], h[2], h[3], h[4], h[5], h[6], h[7]};
      for (int i = 0; i < 64; i++) begin
        s1 = rotr(e, 6) ^ rotr(e, 11) ^ rotr(e, 25);
        t1 = hh + s1 + ((e & f) ^ (~e & g)) + SHA256_K[i] + w[i];
        s0 = rotr(a, 2) ^ rotr(a, 13) ^ rotr(a, 22);
        t2 = s0 + ((a & b) ^ (a & c) ^ (b & c));
        hh = g;
        g = f;
        f = e;
        e = d + t1;
        d = c;
        c = b;
        b = a;
        a = t1 + t2;
      end
      h[0] += a;
      h[1] += b;
      h[2] += c;
      h[3] += d;
      h[4] += e;
      h[5] += f;
      h[6] += g;
      h[7] += hh;
    end
    return {h[0], h[1], h[2], h[3], h[4], h[5], h[6], h[7]};
  endfunction

  // CRC-64/XZ
  function automatic logic [63:0] crc64(bytes_t m);
    /* verilator no_inline_task */
    logic [63:0] crc = '1;
    foreach (m[i]) begin
      crc ^= 64'(m[i]);
      repeat (8) crc = crc[0] ? (crc >> 1) ^ 64'hC96C5795D7870F42 : crc >> 1;
    end
    return ~crc;
  endfunction

  function automatic int blocks(int length);
    /* verilator no_inline_task */
    return (length + 8) / 64 + 1;
  endfunction

  // DER WALK
  typedef struct { logic [3:0] kind; logic [63:0] key; } key_t;

  localparam int STACK_DEPTH = 8;
  localparam int SAN_LOOKUPS = 16;

  // What a stack level holds, and so how its children are treated.
  typedef enum int {
    LEVEL_ENTRY, LEVEL_CERTIFICATE, LEVEL_TBS, LEVEL_EXTENSIONS, LEVEL_EXTENSION_LIST,
    LEVEL_EXTENSION, LEVEL_SAN_VALUE, LEVEL_GENERAL_NAMES
  } level_t;

  typedef enum int { SKIP_PLAIN, SKIP_FIELD, SKIP_EXTN_ID } skip_t;

  // The walker reads one byte per step, as the lane does, so it shares no structure with
  // the recursive walker of the case generator.
  function automatic void cert_keys(input bytes_t cert, output int status, output key_t keys[$]);
    /* verilator no_inline_task */
    int length = cert.size();
    level_t role [STACK_DEPTH];
    int     level_end [STACK_DEPTH];
    int     child [STACK_DEPTH];
    int     serial_at [STACK_DEPTH];
    bit     is_san [STACK_DEPTH];
    bit     value_seen [STACK_DEPTH];
    int     depth = 1;
    bit     malformed = 0;

    int          header_bytes = 0;           // header bytes taken, 0 when between elements
    logic [7:0]  identifier = '0;
    int          length_bytes = 0;           // long-form length bytes still to come
    int          content_length = 0;
    bit          skipping = 0;
    int          skip_end = 0;
    skip_t       skip_kind = SKIP_PLAIN;
    logic [3:0]  field_kind = '0;
    bytes_t      field;
    int          san_count = 0;
    logic [159:0] digest1;
    logic [255:0] digest256;

    keys.delete();
    role[0] = LEVEL_ENTRY;
    level_end[0] = length;
    child[0] = 0;

    for (int position = 0; position <= length && !malformed; position++) begin
      // CLOSE FINISHED ELEMENTS
      if (skipping && position == skip_end) begin
        skipping = 0;
        if (skip_kind == SKIP_FIELD) begin
          if (field_kind != KEY_SAN || san_count < SAN_LOOKUPS)
            keys.push_back('{kind: field_kind, key: crc64(field)});
          if (field_kind == KEY_SAN) san_count++;
        end else if (skip_kind == SKIP_EXTN_ID) begin
          is_san[depth-1] = field.size() == 5 && field[0] == 8'h06 && field[1] == 8'h03 &&
                            field[2] == 8'h55 && field[3] == 8'h1D && field[4] == 8'h11;
        end
      end
      while (depth > 0 && level_end[depth-1] == position) begin
        if (header_bytes != 0) malformed = 1;
        depth--;
      end
      if (malformed || position == length) break;

      // SKIPPED CONTENTS
      if (skipping) begin
        if (skip_kind != SKIP_PLAIN) field.push_back(cert[position]);
        continue;
      end

      // HEADER
      header_bytes++;
      if (header_bytes == 1) begin
        identifier = cert[position];
        if (identifier[4:0] == 5'h1F) malformed = 1;
        continue;
      end
      if (header_bytes == 2) begin
        if (cert[position] < 8'h80) begin
          content_length = int'(cert[position]);
          length_bytes = 0;
        end else if (cert[position] >= 8'h81 && cert[position] <= 8'h83) begin
          content_length = 0;
          length_bytes = int'(cert[position]) - 'h80;
          continue;
        end else begin
          malformed = 1;
          continue;
        end
      end else begin
        content_length = (content_length << 8) | int'(cert[position]);
        length_bytes--;
        if (length_bytes != 0) continue;
      end

      // ELEMENT ACTION
      begin
        int element_start = position + 1 - header_bytes;
        int element_end = position + 1 + content_length;
        int parent = depth - 1;
        int number = child[parent];
        bit push = 0;
        level_t new_role = LEVEL_ENTRY;

        header_bytes = 0;
        child[parent]++;
        if (element_end > level_end[parent]) begin
          malformed = 1;
          continue;
        end

        skip_kind = SKIP_PLAIN;
        case (role[parent])
          LEVEL_ENTRY: begin
            if (element_end != length) begin
              malformed = 1;
              continue;
            end
            push = 1;
            new_role = LEVEL_CERTIFICATE;
          end
          LEVEL_CERTIFICATE: if (number == 0) begin
            push = 1;
            new_role = LEVEL_TBS;
          end
          LEVEL_TBS: begin
            if (number == 0) serial_at[parent] = identifier == 8'hA0 ? 1 : 0;
            if (number == serial_at[parent]) begin
              skip_kind = SKIP_FIELD;
              field_kind = KEY_SERIAL;
            end else if (number == serial_at[parent] + 2) begin
              skip_kind = SKIP_FIELD;
              field_kind = KEY_ISSUER;
            end else if (number == serial_at[parent] + 4) begin
              skip_kind = SKIP_FIELD;
              field_kind = KEY_SUBJECT;
            end else if (number >= serial_at[parent] + 6 && identifier == 8'hA3) begin
              push = 1;
              new_role = LEVEL_EXTENSIONS;
            end
          end
          LEVEL_EXTENSIONS: if (number == 0) begin
            push = 1;
            new_role = LEVEL_EXTENSION_LIST;
          end
          LEVEL_EXTENSION_LIST: begin
            push = 1;
            new_role = LEVEL_EXTENSION;
          end
          LEVEL_EXTENSION: begin
            if (number == 0) begin
              skip_kind = SKIP_EXTN_ID;
            end else if (is_san[parent] && !value_seen[parent] && identifier == 8'h04) begin
              value_seen[parent] = 1;
              push = 1;
              new_role = LEVEL_SAN_VALUE;
            end
          end
          LEVEL_SAN_VALUE: if (number == 0) begin
            push = 1;
            new_role = LEVEL_GENERAL_NAMES;
          end
          LEVEL_GENERAL_NAMES: begin
            skip_kind = SKIP_FIELD;
            field_kind = KEY_SAN;
          end
          default: ;
        endcase

        if (push) begin
          if (depth == STACK_DEPTH) begin
            malformed = 1;
            continue;
          end
          role[depth] = new_role;
          level_end[depth] = element_end;
          child[depth] = 0;
          is_san[depth] = 0;
          value_seen[depth] = 0;
          depth++;
        end else begin
          skipping = 1;
          skip_end = element_end;
          field.delete();
          if (skip_kind != SKIP_PLAIN)
            for (int i = element_start; i <= position; i++) field.push_back(cert[i]);
        end
      end
    end

    // An entry without a Certificate element, or one cut inside a header, is malformed.
    if (length == 0 || header_bytes != 0) malformed = 1;
    status = malformed ? int'(ST_MALFORMED) : int'(ST_OK);

    digest1 = sha1(cert);
    digest256 = sha256(cert);
    keys.push_back('{kind: KEY_SHA1, key: digest1[159:96]});
    keys.push_back('{kind: KEY_SHA256, key: digest256[255:192]});
  endfunction

  // TABLE
  class cim_table;
    logic [127:0] word [8][256];

    function new();
      clear();
    endfunction

    function void clear();
      foreach (word[bank, row]) word[bank][row] = '0;
    endfunction

    function void write(int bank, int row, logic [127:0] value);
      word[bank][row] = value;
    endfunction

    function void write_at(logic [63:0] key, logic [127:0] value);
      word[key[2:0]][key[10:3]] = value;
    endfunction

    function void lookup(logic [63:0] key, output logic [15:0] ids[$]);
      logic [127:0] value = word[key[2:0]][key[10:3]];
      ids.delete();
      for (int way = 0; way < 2; way++) begin
        logic [63:0] slot;
        slot = value[64 * way +: 64];
        if (slot[15:0] != 0 && slot[63:16] == key[63:16]) ids.push_back(slot[15:0]);
      end
    endfunction

    function logic [127:0] entry_word(logic [63:0] key0, logic [15:0] id0,
                                      logic [63:0] key1, logic [15:0] id1);
      return {key1[63:16], id1, key0[63:16], id0};
    endfunction
  endclass

  // RECORDS
  function automatic logic [255:0] cert_record(bytes_t cert, int flow, int conn, int index,
                                               int list_left, int lane, cim_table table_now);
    cert_record_t r;
    int status;
    key_t keys[$];
    int hits = 0;

    cert_keys(cert, status, keys);
    r = '0;
    r.rec_type = REC_CERT;
    r.status = status_t'(status);
    r.flow = FLOW_W'(flow);
    r.conn = CONN_W'(conn);
    r.index = INDEX_W'(index);
    r.list_left = LIST_W'(list_left);
    r.lane = LANE_W'(lane);
    r.length = LENGTH_W'(cert.size());
    r.lookups = 8'(keys.size());
    r.sha1_lead = keys[keys.size() - 2].key[63:48];
    r.sha256_lead = keys[keys.size() - 1].key[63:32];

    foreach (keys[i]) begin
      logic [15:0] ids[$];
      if (table_now == null) continue;
      table_now.lookup(keys[i].key, ids);
      foreach (ids[j]) begin
        if (hits < HITS_MAX) r.hits[20 * hits +: 20] = {keys[i].kind, ids[j]};
        hits++;
      end
    end
    r.hit_count = hits > 15 ? 4'd15 : 4'(hits);
    return 256'(r);
  endfunction

  // The lane field is the only record field that depends on timing. A set mask bit is
  // left out of a comparison.
  function automatic logic [255:0] record_mask(logic [255:0] rec);
    /* verilator no_inline_task */
    logic [255:0] mask = '0;
    if (rec[3:0] == REC_CERT) mask[47:46] = '1;
    return mask;
  endfunction

  function automatic logic [255:0] reassembly_record(int status, int flow, int conn, int index,
                                                     int list_left, int length);
    /* verilator no_inline_task */
    cert_record_t r = '0;
    r.rec_type = REC_CERT;
    r.status = status_t'(status);
    r.flow = FLOW_W'(flow);
    r.conn = CONN_W'(conn);
    r.index = INDEX_W'(index);
    r.list_left = LIST_W'(list_left);
    r.length = LENGTH_W'(length);
    return 256'(r);
  endfunction

  function automatic logic [255:0] table_record(int bank, int row, logic [127:0] word);
    /* verilator no_inline_task */
    logic [255:0] d = '0;
    d[3:0] = REC_TABLE;
    d[10:8] = BANK_W'(bank);
    d[23:16] = ROW_W'(row);
    d[255:128] = word;
    return d;
  endfunction

  function automatic logic [255:0] register_record(int address, logic [31:0] value);
    /* verilator no_inline_task */
    logic [255:0] d = '0;
    d[3:0] = REC_REGISTER;
    d[47:40] = 8'(address);
    d[159:128] = value;
    return d;
  endfunction

  // STREAM MODEL
  typedef struct {
    int     status;
    int     flow;
    int     conn;
    int     index;
    int     list_left;
    int     length;
    bytes_t cert;
  } entry_t;

  // Expected record of a stream model entry. The lane is left at 0, under the record mask.
  function automatic logic [255:0] entry_record(entry_t e, cim_table table_now);
    if (status_t'(e.status) == ST_OK)
      return cert_record(e.cert, e.flow, e.conn, e.index, e.list_left, 0, table_now);
    return reassembly_record(e.status, e.flow, e.conn, e.index, e.list_left, e.length);
  endfunction

  localparam int PHASE_RESYNC = 0;
  localparam int PHASE_MSG_TYPE = 1;
  localparam int PHASE_MSG_LEN_OTHER = 2;
  localparam int PHASE_SKIP_MSG = 5;
  localparam int PHASE_MSG_LEN_CERT = 6;
  localparam int PHASE_CTX_LEN = 9;
  localparam int PHASE_CTX_SKIP = 10;
  localparam int PHASE_LIST_LEN = 11;
  localparam int PHASE_IN_LIST = 14;
  localparam int PHASE_SKIP_LIST = 15;
  localparam int OVERSIZE_LIST = 1 << 20;

  class cim_stream_model;
    entry_t entries[$];

    // context and connection number
    int phase [FLOWS];
    int count [FLOWS];           // length bytes seen in the MSG_LEN and LIST_LEN phases
    int value [FLOWS];           // partial length, or bytes left to skip or in the list
    int index [FLOWS];
    int conn [FLOWS];

    // entry tracker
    bit     in_entry [FLOWS];
    int     entry_left [FLOWS];  // list bytes left at the entry's first header byte
    int     header_bytes [FLOWS];
    int     cert_length [FLOWS];
    int     cert_left [FLOWS];
    int     extension_bytes [FLOWS];
    int     extension_left [FLOWS];
    bytes_t cert [FLOWS];

    function new();
      reset();
    endfunction

    function void reset();
      for (int f = 0; f < FLOWS; f++) begin
        phase[f] = PHASE_RESYNC;
        count[f] = 0;
        value[f] = 0;
        index[f] = 0;
        conn[f] = 0;
        in_entry[f] = 0;
      end
    endfunction

    function void push_beat(int flow, bit new_conn, bit tls13, bytes_t data);
      if (new_conn) begin
        if (in_entry[flow] && header_bytes[flow] == 3 && cert_left[flow] != 0)
          add_entry(flow, ST_ABORTED);
        in_entry[flow] = 0;
        conn[flow] = (conn[flow] + 1) % 256;
        phase[flow] = PHASE_MSG_TYPE;
      end
      foreach (data[i]) parse_byte(flow, tls13, data[i]);
    endfunction

    function void add_entry(int flow, status_t status);
      entry_t e;
      e.status = int'(status);
      e.flow = flow;
      e.conn = conn[flow];
      e.index = index[flow];
      e.list_left = entry_left[flow];
      e.length = cert_length[flow];
      e.cert = cert[flow];
      entries.push_back(e);
    endfunction

    function void end_list(int flow, int skip);
      in_entry[flow] = 0;
      phase[flow] = skip == 0 ? PHASE_MSG_TYPE : PHASE_SKIP_LIST;
      value[flow] = skip;
    endfunction

    function void parse_byte(int flow, bit tls13, byte unsigned b);
      case (phase[flow])
        PHASE_RESYNC: ;

        PHASE_MSG_TYPE: begin
          phase[flow] = b == 8'd11 ? PHASE_MSG_LEN_CERT : PHASE_MSG_LEN_OTHER;
          count[flow] = 0;
          value[flow] = 0;
        end

        PHASE_MSG_LEN_OTHER: begin
          value[flow] = (value[flow] << 8) | int'(b);
          count[flow]++;
          if (count[flow] == 3) phase[flow] = value[flow] == 0 ? PHASE_MSG_TYPE : PHASE_SKIP_MSG;
        end

        PHASE_SKIP_MSG, PHASE_CTX_SKIP, PHASE_SKIP_LIST: begin
          value[flow]--;
          if (value[flow] == 0)
            phase[flow] = phase[flow] == PHASE_CTX_SKIP ? PHASE_LIST_LEN : PHASE_MSG_TYPE;
          count[flow] = 0;
        end

        PHASE_MSG_LEN_CERT: begin
          count[flow]++;
          if (count[flow] == 3) begin
            phase[flow] = tls13 ? PHASE_CTX_LEN : PHASE_LIST_LEN;
            count[flow] = 0;
            value[flow] = 0;
          end
        end

        PHASE_CTX_LEN: begin
          phase[flow] = b == 0 ? PHASE_LIST_LEN : PHASE_CTX_SKIP;
          value[flow] = int'(b);
          count[flow] = 0;
        end

        PHASE_LIST_LEN: begin
          if (count[flow] == 0) value[flow] = 0;
          value[flow] = (value[flow] << 8) | int'(b);
          count[flow]++;
          if (count[flow] == 3) begin
            index[flow] = 0;
            in_entry[flow] = 0;
            if (value[flow] == 0) begin
              phase[flow] = PHASE_MSG_TYPE;
            end else if (value[flow] >= OVERSIZE_LIST) begin
              entry_left[flow] = 'hFFFFF;
              cert_length[flow] = 0;
              cert[flow].delete();
              add_entry(flow, ST_OVERSIZE);
              phase[flow] = PHASE_SKIP_LIST;
            end else begin
              phase[flow] = PHASE_IN_LIST;
            end
          end
        end

        PHASE_IN_LIST: list_byte(flow, tls13, b);

        default: ;
      endcase
    endfunction

    function void list_byte(int flow, bit tls13, byte unsigned b);
      // entry header
      if (!in_entry[flow]) begin
        in_entry[flow] = 1;
        entry_left[flow] = value[flow];
        header_bytes[flow] = 0;
        cert_length[flow] = 0;
        cert_left[flow] = 0;
        extension_bytes[flow] = 0;
        extension_left[flow] = 0;
        cert[flow].delete();
      end
      value[flow]--;

      if (header_bytes[flow] < 3) begin
        cert_length[flow] = (cert_length[flow] << 8) | int'(b);
        header_bytes[flow]++;
        if (header_bytes[flow] == 3) begin
          if (cert_length[flow] > value[flow]) begin
            add_entry(flow, ST_MALFORMED);
            end_list(flow, value[flow]);
            return;
          end
          cert_left[flow] = cert_length[flow];
          if (cert_length[flow] == 0) add_entry(flow, ST_OK);
        end

      // certificate bytes
      end else if (cert_left[flow] != 0) begin
        cert[flow].push_back(b);
        cert_left[flow]--;
        if (cert_left[flow] == 0) add_entry(flow, ST_OK);

      // TLS 1.3 extensions
      end else if (extension_bytes[flow] < 2) begin
        extension_left[flow] = (extension_left[flow] << 8) | int'(b);
        extension_bytes[flow]++;
        if (extension_bytes[flow] == 2 && extension_left[flow] > value[flow]) begin
          end_list(flow, value[flow]);
          return;
        end
      end else begin
        extension_left[flow]--;
      end

      if (header_bytes[flow] == 3 && cert_left[flow] == 0 &&
          (!tls13 || (extension_bytes[flow] == 2 && extension_left[flow] == 0))) begin
        in_entry[flow] = 0;
        if (index[flow] < 15) index[flow]++;
      end
      if (value[flow] == 0) end_list(flow, 0);
    endfunction
  endclass

  // MESSAGE BUILDERS
  function automatic bytes_t be_bytes(int unsigned value, int size);
    /* verilator no_inline_task */
    bytes_t out;
    for (int i = size - 1; i >= 0; i--) out.push_back(8'(value >> (8 * i)));
    return out;
  endfunction

  function automatic bytes_t der_tlv(byte unsigned tag, bytes_t content);
    /* verilator no_inline_task */
    bytes_t out = '{tag};
    int n = content.size();
    if (n < 'h80) out.push_back(8'(n));
    else if (n < 'h100) out = {out, 8'h81, be_bytes(n, 1)};
    else if (n < 'h10000) out = {out, 8'h82, be_bytes(n, 2)};
    else out = {out, 8'h83, be_bytes(n, 3)};
    return {out, content};
  endfunction

  function automatic bytes_t handshake_message(byte unsigned msg_type, bytes_t body);
    /* verilator no_inline_task */
    bytes_t out = '{msg_type};
    return {out, be_bytes(body.size(), 3), body};
  endfunction

  function automatic bytes_t cert_message_tls12(cert_list_t certs);
    /* verilator no_inline_task */
    bytes_t list;
    foreach (certs[i]) list = {list, be_bytes(certs[i].size(), 3), certs[i]};
    return handshake_message(8'd11, {be_bytes(list.size(), 3), list});
  endfunction

  // Every entry carries the same extensions block.
  function automatic bytes_t cert_message_tls13(cert_list_t certs, bytes_t request_context,
                                                bytes_t extensions);
    /* verilator no_inline_task */
    bytes_t list;
    bytes_t body;
    foreach (certs[i])
      list = {list, be_bytes(certs[i].size(), 3), certs[i], be_bytes(extensions.size(), 2),
              extensions};
    body = {be_bytes(request_context.size(), 1), request_context, be_bytes(list.size(), 3), list};
    return handshake_message(8'd11, body);
  endfunction

  function automatic bytes_t text_bytes(string text);
    /* verilator no_inline_task */
    bytes_t out;
    foreach (text[i]) out.push_back(text[i]);
    return out;
  endfunction

  // A small well-formed certificate: serial, issuer, subject and san_names dNSName entries.
  function automatic bytes_t small_certificate(int serial, int san_names);
    /* verilator no_inline_task */
    bytes_t algorithm = der_tlv(8'h30, der_tlv(8'h06, '{8'h2A, 8'h86, 8'h48, 8'hCE, 8'h3D, 8'h04, 8'h03, 8'h02}));
    bytes_t ec_oids = {der_tlv(8'h06, '{8'h2A, 8'h86, 8'h48, 8'hCE, 8'h3D, 8'h02, 8'h01}),
                       der_tlv(8'h06, '{8'h2A, 8'h86, 8'h48, 8'hCE, 8'h3D, 8'h03, 8'h01, 8'h07})};
    bytes_t cn_oid = '{8'h06, 8'h03, 8'h55, 8'h04, 8'h03};
    bytes_t san_oid = '{8'h06, 8'h03, 8'h55, 8'h1D, 8'h11};
    bytes_t issuer;
    bytes_t subject;
    bytes_t validity;
    bytes_t point = '{8'h00, 8'h04};
    bytes_t names;
    bytes_t tbs;

    issuer = der_tlv(8'h30, der_tlv(8'h31, der_tlv(8'h30,
                     {cn_oid, der_tlv(8'h0C, text_bytes("Model CA"))})));
    subject = der_tlv(8'h30, der_tlv(8'h31, der_tlv(8'h30,
                      {cn_oid, der_tlv(8'h0C, text_bytes($sformatf("cert%0d.example.com", serial)))})));
    validity = der_tlv(8'h30, {der_tlv(8'h17, text_bytes("250101000000Z")),
                               der_tlv(8'h17, text_bytes("260101000000Z"))});
    for (int i = 0; i < 64; i++) point.push_back(8'(serial * 37 + i * 11));
    for (int i = 0; i < san_names; i++)
      names = {names, der_tlv(8'h82, text_bytes($sformatf("n%0d.cert%0d.example.com", i, serial)))};

    tbs = {der_tlv(8'hA0, '{8'h02, 8'h01, 8'h02}), der_tlv(8'h02, {8'h01, be_bytes(serial, 3)}),
           algorithm, issuer, validity, subject,
           der_tlv(8'h30, {der_tlv(8'h30, ec_oids), der_tlv(8'h03, point)})};
    if (san_names > 0)
      tbs = {tbs, der_tlv(8'hA3, der_tlv(8'h30, der_tlv(8'h30,
             {san_oid, der_tlv(8'h04, der_tlv(8'h30, names))})))};
    return der_tlv(8'h30, {der_tlv(8'h30, tbs), algorithm,
                           der_tlv(8'h03, {8'h00, be_bytes('h5EED_0000, 4), be_bytes(serial, 4)})});
  endfunction

endpackage
