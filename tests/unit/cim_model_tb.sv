`timescale 1ns/1ps
// Unit bench of the reference model against published values and the generated cases.
module cim_model_tb;

  import cim_pkg::*;
  import cim_model_pkg::*;

  int checks = 0;
  int errors = 0;
  string cases_dir = "tests/cases";

  // WATCHDOG
  initial begin
    #100us;
    $display("ERROR: watchdog expired");
    $display("BENCH FAIL");
    $fatal(1, "model bench watchdog");
  end

  function automatic void check(bit ok, string what);
    checks++;
    if (!ok) begin
      errors++;
      $display("ERROR: %s", what);
    end
  endfunction

  function automatic bit same_bytes(bytes_t a, bytes_t b);
    if (a.size() != b.size()) return 0;
    foreach (a[i]) if (a[i] != b[i]) return 0;
    return 1;
  endfunction

  // PUBLISHED CHECK VALUES
  // FIPS PUB 180-4, Secure Hash Standard, sections 6.1 (SHA-1) and 6.2 (SHA-256), with the
  // digests of NIST's examples with intermediate values: the one-block message "abc" and
  // the 56-byte two-block message.
  localparam string TWO_BLOCK = "abcdbcdecdefdefgefghfghighijhijkijkljklmklmnlmnomnopnopq";

  task automatic check_published();
    check(sha1(text_bytes("abc")) == 160'ha9993e36_4706816a_ba3e2571_7850c26c_9cd0d89d, "SHA-1 of abc");
    check(sha1(text_bytes(TWO_BLOCK)) == 160'h84983e44_1c3bd26e_baae4aa1_f95129e5_e54670f1,
          "SHA-1 of the two-block message");
    check(sha256(text_bytes("abc")) ==
          256'hba7816bf_8f01cfea_414140de_5dae2223_b00361a3_96177a9c_b410ff61_f20015ad,
          "SHA-256 of abc");
    check(sha256(text_bytes(TWO_BLOCK)) ==
          256'h248d6a61_d20638b8_e5c02693_0c3e6039_a33ce459_64ff2167_f6ecedd4_19db06c1,
          "SHA-256 of the two-block message");

    // Catalogue of parametrised CRC algorithms, entry CRC-64/XZ, check value.
    check(crc64(text_bytes("123456789")) == 64'h995DC9BBDF1939FA, "CRC-64/XZ check value");
    check(crc64(text_bytes("")) == 64'h0, "CRC-64/XZ of no bytes");

    check(blocks(0) == 1 && blocks(55) == 1 && blocks(56) == 2 && blocks(64) == 2 &&
          blocks(119) == 2 && blocks(120) == 3 && blocks(16559) == 259, "SHA block count");
  endtask

  // GENERATED CASES
  localparam int CERT_BYTES = 1 << 19;
  localparam int KEY_WORDS = 1 << 13;
  localparam logic [3:0] HEADER = 4'hF;
  localparam logic [3:0] SHA1_DIGEST = 4'h8;
  localparam logic [3:0] SHA256_DIGEST = 4'h9;
  localparam int END_MARKER = 'hFFFFFF;

  logic [7:0]   cert_mem [CERT_BYTES];
  logic [259:0] key_mem [KEY_WORDS];
  cert_list_t   cases;

  task automatic check_cases();
    int position = 0;
    int word = 0;
    int walked = 0;

    foreach (cert_mem[i]) cert_mem[i] = '0;
    foreach (key_mem[i]) key_mem[i] = '0;
    $readmemh({cases_dir, "/certificates.hex"}, cert_mem);
    $readmemh({cases_dir, "/keys.hex"}, key_mem);

    forever begin
      logic [259:0] header;
      logic [259:0] expected;
      int length;
      bytes_t cert;
      int status;
      key_t keys[$];
      int key_count;

      header = key_mem[word];
      length = int'({cert_mem[position], cert_mem[position+1], cert_mem[position+2]});
      cert.delete();
      if (header[259:256] != HEADER || position + 3 > CERT_BYTES) begin
        check(0, $sformatf("case %0d: no header in the key file", walked));
        break;
      end
      if (int'(header[23:0]) == END_MARKER || length == END_MARKER) begin
        check(int'(header[23:0]) == END_MARKER && length == END_MARKER,
              $sformatf("case lists end apart after %0d cases", walked));
        break;
      end
      check(int'(header[23:0]) == length, $sformatf("case %0d: length %0d, key file says %0d",
                                              walked, length, header[23:0]));
      for (int i = 0; i < length; i++) cert.push_back(cert_mem[position + 3 + i]);
      position += 3 + length;
      cases.push_back(cert);

      cert_keys(cert, status, keys);
      key_count = int'(header[55:48]);
      check(status == int'(header[63:56]), $sformatf("case %0d: status %0d, expected %0d",
                                                     walked, status, header[63:56]));
      check(keys.size() == key_count, $sformatf("case %0d: %0d keys, expected %0d",
                                                walked, keys.size(), key_count));
      for (int i = 0; i < key_count; i++) begin
        expected = key_mem[word + 1 + i];
        if (i < keys.size())
          check(keys[i].kind == expected[259:256] && keys[i].key == expected[63:0],
                $sformatf("case %0d key %0d: kind %0d %h, expected kind %0d %h", walked, i,
                          keys[i].kind, keys[i].key, expected[259:256], expected[63:0]));
      end
      word += 1 + key_count;
      check(key_mem[word][259:256] == SHA1_DIGEST && sha1(cert) == key_mem[word][159:0],
            $sformatf("case %0d: SHA-1 digest", walked));
      check(key_mem[word+1][259:256] == SHA256_DIGEST && sha256(cert) == key_mem[word+1][255:0],
            $sformatf("case %0d: SHA-256 digest", walked));
      word += 2;
      walked++;
    end
    check(walked >= 20, $sformatf("only %0d cases read from %s", walked, cases_dir));
    $display("cases: %0d certificates walked, %0d bytes", walked, position);
  endtask

  // TABLE AND RECORDS
  function automatic logic [255:0] masked(logic [255:0] rec);
    return rec & ~record_mask(rec);
  endfunction

  task automatic check_table_and_records();
    cim_table table_now = new();
    logic [15:0] ids[$];
    logic [63:0] key_a = 64'h0123_4567_89AB_CDEF;
    logic [63:0] key_b = 64'hFEDC_BA98_7654_3210;
    logic [63:0] key_c;
    bytes_t cert;
    int status;
    key_t keys[$];
    logic [255:0] expected;
    logic [159:0] digest1;
    logic [255:0] digest256;
    int writer [int];
    int hits;

    // word and record layouts, typed from the interface tables
    check(table_now.entry_word(key_a, 16'h1234, key_b, 16'hBEEF) ==
          128'hfedcba987654beef0123456789ab1234, "entry word layout");
    check(reassembly_record(int'(ST_NO_LANE), 'h2A, 'hC3, 9, 'h12345, 'h6789A) ==
          256'h6789a048d1670ea41, "certificate record layout");
    check(reassembly_record(int'(ST_OVERSIZE), 63, 255, 0, 'hFFFFF, 0) == 256'h3ffffc3fff61,
          "oversize record layout");
    check(table_record(5, 'hA7, 128'h0123456789abcdeffedcba9876543210) ==
          256'h123456789abcdeffedcba987654321000000000000000000000000000a70502,
          "table record layout");
    check(register_record(3, 32'hDEADBEEF) == 256'hdeadbeef00000000000000000000030000000003,
          "register record layout");
    check(record_mask(256'h1) == 256'h3 << 46 && record_mask(256'h2) == '0 &&
          record_mask(256'h3) == '0, "record mask");

    // two-way lookup
    key_c = {~key_a[63:16], key_a[15:0]};
    table_now.lookup(key_a, ids);
    check(ids.size() == 0, "empty table hits");
    table_now.write_at(key_a, table_now.entry_word(key_c, 16'h0007, key_a, 16'h0009));
    table_now.lookup(key_a, ids);
    check(ids.size() == 1 && ids[0] == 16'h0009, "way 1 hit");
    table_now.lookup(key_c, ids);
    check(ids.size() == 1 && ids[0] == 16'h0007, "way 0 hit");
    table_now.write_at(key_a, table_now.entry_word(key_a, 16'h0003, key_a, 16'h0004));
    table_now.lookup(key_a, ids);
    check(ids.size() == 2 && ids[0] == 16'h0003 && ids[1] == 16'h0004, "both ways in order");
    table_now.write_at(key_a, table_now.entry_word(key_a, 16'h0000, key_a, 16'h0000));
    table_now.lookup(key_a, ids);
    check(ids.size() == 0, "indicator ID 0 never hits");
    table_now.clear();
    table_now.lookup(64'h0, ids);
    check(ids.size() == 0, "all-zero key against a cleared table");

    // certificate record with hits, built field by field
    cert = small_certificate(1, 5);
    cert_keys(cert, status, keys);
    check(keys.size() == 10, $sformatf("certificate with five names has %0d keys", keys.size()));
    if (keys.size() == 10) begin
      check({key_bank(keys[2].key), key_row(keys[2].key)} != {key_bank(keys[4].key), key_row(keys[4].key)} &&
            {key_bank(keys[2].key), key_row(keys[2].key)} != {key_bank(keys[9].key), key_row(keys[9].key)} &&
            {key_bank(keys[4].key), key_row(keys[4].key)} != {key_bank(keys[9].key), key_row(keys[9].key)},
            "chosen keys share a table word");
      table_now.write_at(keys[2].key, table_now.entry_word(64'h0, 16'h0, keys[2].key, 16'h0101));
      table_now.write_at(keys[4].key, table_now.entry_word(keys[4].key, 16'h0202, ~keys[4].key, 16'h0203));
      table_now.write_at(keys[9].key, table_now.entry_word(keys[9].key, 16'h0301, keys[9].key, 16'h0302));
      digest1 = sha1(cert);
      digest256 = sha256(cert);
      expected = '0;
      expected[3:0] = 4'd1;
      expected[13:8] = 6'd17;
      expected[21:14] = 8'd200;
      expected[25:22] = 4'd3;
      expected[45:26] = 20'd5000;
      expected[47:46] = 2'd2;
      expected[67:48] = 20'(cert.size());
      expected[71:68] = 4'd4;
      expected[79:72] = 8'd10;
      expected[95:80] = digest1[159:144];
      expected[127:96] = digest256[255:224];
      expected[128 +: 20] = {4'd2, 16'h0101};
      expected[148 +: 20] = {4'd3, 16'h0202};
      expected[168 +: 20] = {4'd5, 16'h0301};
      expected[188 +: 20] = {4'd5, 16'h0302};
      check(cert_record(cert, 17, 200, 3, 5000, 2, table_now) == expected,
            "certificate record with four hits");
      check(masked(cert_record(cert, 17, 200, 3, 5000, 1, table_now)) == masked(expected),
            "masked record ignores the lane");
    end

    // hit count stays at 15, first six hits reported
    table_now.clear();
    cert = small_certificate(2, 20);
    cert_keys(cert, status, keys);
    check(keys.size() == 21, $sformatf("certificate with 20 names has %0d keys", keys.size()));
    foreach (keys[i]) begin
      table_now.write_at(keys[i].key, table_now.entry_word(keys[i].key, 16'(2 * i + 1), keys[i].key, 16'(2 * i + 2)));
      writer[int'({key_bank(keys[i].key), key_row(keys[i].key)})] = i;
    end
    expected = cert_record(cert, 0, 0, 0, 0, 0, table_now);
    hits = 0;
    foreach (keys[i]) begin
      if (writer[int'({key_bank(keys[i].key), key_row(keys[i].key)})] != i) continue;
      for (int way = 0; way < 2; way++) begin
        if (hits < 6)
          check(expected[128 + 20 * hits +: 20] == {keys[i].kind, 16'(2 * i + 1 + way)},
                $sformatf("saturating record, hit %0d", hits));
        hits++;
      end
    end
    check(hits > 15 && expected[71:68] == 4'd15 && expected[79:72] == 8'd21,
          $sformatf("hit count %0d for %0d hits", expected[71:68], hits));
  endtask

  // STREAM MODEL
  entry_t expected_entries[$];
  int unsigned seed = 1;

  function automatic int random_below(int range);
    seed = seed * 1664525 + 1013904223;
    return int'((seed >> 8) % range);
  endfunction

  function automatic void expect_entry(status_t status, int flow, int conn, int index, int list_left,
                                       int length, bytes_t cert);
    entry_t e;
    e.status = int'(status);
    e.flow = flow;
    e.conn = conn;
    e.index = index;
    e.list_left = list_left;
    e.length = length;
    e.cert = cert;
    expected_entries.push_back(e);
  endfunction

  function automatic void expect_chain(int flow, int conn, cert_list_t certs, int extension_bytes);
    int left = 0;
    foreach (certs[i]) left += 3 + certs[i].size() + extension_bytes;
    foreach (certs[i]) begin
      expect_entry(ST_OK, flow, conn, i < 15 ? i : 15, left, certs[i].size(), certs[i]);
      left -= 3 + certs[i].size() + extension_bytes;
    end
  endfunction

  // Entries of different flows may finish in any order, so both lists are compared flow by flow.
  function automatic void by_flow(ref entry_t entries[$]);
    entry_t sorted[$];
    for (int flow = 0; flow < FLOWS; flow++)
      foreach (entries[i]) if (entries[i].flow == flow) sorted.push_back(entries[i]);
    entries = sorted;
  endfunction

  function automatic void check_entries(cim_stream_model model, string name);
    entry_t e;
    entry_t m;
    by_flow(model.entries);
    by_flow(expected_entries);
    check(model.entries.size() == expected_entries.size(),
          $sformatf("%s: %0d entries, expected %0d", name, model.entries.size(),
                    expected_entries.size()));
    foreach (expected_entries[i]) begin
      if (i >= model.entries.size()) break;
      e = expected_entries[i];
      m = model.entries[i];
      check(m.status == e.status && m.flow == e.flow && m.conn == e.conn && m.index == e.index &&
            m.list_left == e.list_left && m.length == e.length && same_bytes(m.cert, e.cert),
            $sformatf("%s entry %0d: status %0d flow %0d conn %0d index %0d left %0d length %0d (%0d bytes), expected %0d %0d %0d %0d %0d %0d (%0d bytes)",
                      name, i, m.status, m.flow, m.conn, m.index, m.list_left, m.length,
                      m.cert.size(), e.status, e.flow, e.conn, e.index, e.list_left, e.length,
                      e.cert.size()));
    end
    model.entries.delete();
    expected_entries.delete();
  endfunction

  // Sends a stream in beats of 0 to max_beat bytes, with new_conn on the first beat only.
  function automatic void send(cim_stream_model model, int flow, bit new_conn, bit tls13,
                               bytes_t stream, int max_beat = 32);
    int position = 0;
    bit first = new_conn;
    do begin
      bytes_t beat;
      int n;
      beat.delete();
      n = random_below(max_beat + 1);
      if (n > stream.size() - position) n = stream.size() - position;
      for (int i = 0; i < n; i++) beat.push_back(stream[position + i]);
      model.push_beat(flow, first, tls13, beat);
      first = 0;
      position += n;
    end while (position < stream.size());
  endfunction

  function automatic void send_interleaved(cim_stream_model model, int flow_a, bytes_t stream_a,
                                           int flow_b, bytes_t stream_b, bit tls13);
    int position [2] = '{0, 0};
    bytes_t streams [2];
    int flows [2] = '{flow_a, flow_b};
    streams[0] = stream_a;
    streams[1] = stream_b;
    for (int turn = 0; position[0] < streams[0].size() || position[1] < streams[1].size(); turn++) begin
      int s;
      bytes_t beat;
      int n;
      s = turn % 2;
      beat.delete();
      n = random_below(33);
      if (n > streams[s].size() - position[s]) n = streams[s].size() - position[s];
      for (int i = 0; i < n; i++) beat.push_back(streams[s][position[s] + i]);
      model.push_beat(flows[s], turn < 2, tls13, beat);
      position[s] += n;
    end
  endfunction

  function automatic bytes_t filler(int size, byte unsigned value);
    bytes_t out;
    repeat (size) out.push_back(value);
    return out;
  endfunction

  function automatic cert_list_t pick(int first, int count);
    cert_list_t out;
    for (int i = 0; i < count; i++)
      out.push_back(first + i < cases.size() ? cases[first + i] : small_certificate(first + i, 2));
    return out;
  endfunction

  task automatic check_stream();
    cim_stream_model model = new();
    cert_list_t chain;
    cert_list_t other;
    bytes_t stream;
    bytes_t extensions = '{8'h00, 8'h05, 8'h00, 8'h03, 8'h01, 8'h02, 8'h03};
    bytes_t empty;
    bytes_t zeros = filler(32, 8'h00);
    bytes_t partial;
    int list_length;

    // TLS 1.2 chain split across beats, after bytes dropped in RESYNC
    chain = pick(0, 3);
    model.push_beat(5, 0, 0, cert_message_tls12(pick(3, 1)));
    stream = {handshake_message(8'd2, filler(70, 8'h11)), cert_message_tls12(chain),
              handshake_message(8'd12, filler(300, 8'h22)), handshake_message(8'd14, empty)};
    send(model, 5, 1, 0, stream);
    expect_chain(5, 1, chain, 0);
    check_entries(model, "TLS 1.2 chain");

    // TLS 1.3, server and client contexts, two flows interleaved beat by beat
    chain = pick(6, 2);
    other = pick(1, 3);
    stream = {handshake_message(8'd8, filler(40, 8'h33)),
              cert_message_tls13(chain, empty, empty),
              handshake_message(8'd15, filler(72, 8'h44)), handshake_message(8'd20, filler(32, 8'h55))};
    send_interleaved(model, 12, stream, 40,
                     {cert_message_tls13(other, '{8'hA1, 8'hA2, 8'hA3, 8'hA4}, extensions),
                      handshake_message(8'd20, filler(48, 8'h66))}, 1);
    expect_chain(12, 1, chain, 2);
    expect_chain(40, 1, other, 2 + extensions.size());
    check_entries(model, "TLS 1.3 chains");

    // oversize list, skipped exactly, then the next Certificate message
    stream = {8'd11, be_bytes(OVERSIZE_LIST + 3, 3), be_bytes(OVERSIZE_LIST, 3)};
    model.push_beat(7, 1, 0, stream);
    repeat (OVERSIZE_LIST / 32) model.push_beat(7, 0, 0, zeros);
    chain = pick(1, 1);
    send(model, 7, 0, 0, cert_message_tls12(chain));
    expect_entry(ST_OVERSIZE, 7, 1, 0, 'hFFFFF, 0, empty);
    expect_chain(7, 1, chain, 0);
    check_entries(model, "oversize list");

    // entry past the list's end, as the first and as the second entry
    stream = {8'd11, be_bytes(53, 3), be_bytes(50, 3), be_bytes(200, 3), filler(47, 8'h30)};
    chain = pick(4, 1);
    send(model, 3, 1, 0, {stream, cert_message_tls12(chain)});
    expect_entry(ST_MALFORMED, 3, 1, 0, 50, 200, empty);
    expect_chain(3, 1, chain, 0);
    check_entries(model, "entry past the list's end");
    chain = pick(4, 1);
    list_length = 3 + chain[0].size() + 3 + 10;
    stream = {8'd11, be_bytes(list_length + 3, 3), be_bytes(list_length, 3),
              be_bytes(chain[0].size(), 3), chain[0], be_bytes(11, 3), filler(10, 8'h30),
              cert_message_tls12(pick(1, 1))};
    send(model, 3, 1, 0, stream);
    expect_entry(ST_OK, 3, 2, 0, list_length, chain[0].size(), chain[0]);
    expect_entry(ST_MALFORMED, 3, 2, 1, 13, 11, empty);
    expect_chain(3, 2, pick(1, 1), 0);
    check_entries(model, "second entry past the list's end");

    // 18 entries, the index stays at 15
    chain.delete();
    for (int i = 0; i < 18; i++) chain.push_back(small_certificate(100 + i, i % 4));
    send(model, 63, 1, 0, cert_message_tls12(chain), 7);
    expect_chain(63, 1, chain, 0);
    for (int i = 1; i < model.entries.size(); i++)
      check(model.entries[i].list_left < model.entries[i-1].list_left, "list bytes left fall along the list");
    check_entries(model, "18-entry chain");

    // new connection mid-certificate, mid-header and in TLS 1.3 extensions
    chain = pick(0, 2);
    stream = cert_message_tls12(chain);
    for (int i = 0; i < stream.size() - 100; i++) partial.push_back(stream[i]);
    send(model, 9, 1, 0, partial);
    other = pick(4, 1);
    send(model, 9, 1, 0, cert_message_tls12(other));
    expect_entry(ST_OK, 9, 1, 0, 6 + chain[0].size() + chain[1].size(), chain[0].size(), chain[0]);
    partial.delete();
    for (int i = 0; i < chain[1].size() - 100; i++) partial.push_back(chain[1][i]);
    expect_entry(ST_ABORTED, 9, 1, 1, 3 + chain[1].size(), chain[1].size(), partial);
    expect_chain(9, 2, other, 0);
    stream = {8'd11, be_bytes(3 + 200, 3), be_bytes(200, 3), 8'h00, 8'h01};
    send(model, 9, 1, 0, stream);
    send(model, 9, 1, 0, cert_message_tls12(other));
    expect_chain(9, 4, other, 0);
    stream = cert_message_tls13(other, empty, extensions);
    stream = stream[0:stream.size() - 4];
    send(model, 9, 1, 1, stream);
    send(model, 9, 1, 1, cert_message_tls13(other, empty, empty));
    expect_chain(9, 5, other, 2 + extensions.size());
    expect_chain(9, 6, other, 2);
    check_entries(model, "new connection");

    // empty list, zero-length message, extensions past the list's end
    chain = pick(6, 1);
    stream = {handshake_message(8'd11, be_bytes(0, 3)), handshake_message(8'd0, empty),
              cert_message_tls12(chain)};
    send(model, 20, 1, 0, stream);
    expect_chain(20, 1, chain, 0);
    list_length = 3 + chain[0].size() + 2 + 4;
    stream = {8'd11, be_bytes(list_length + 4, 3), 8'd0, be_bytes(list_length, 3),
              be_bytes(chain[0].size(), 3), chain[0], be_bytes(40, 2), filler(4, 8'h77),
              cert_message_tls13(chain, empty, empty)};
    send(model, 21, 1, 1, stream);
    expect_chain(21, 1, chain, 6);
    expect_chain(21, 1, chain, 2);
    check_entries(model, "empty list and extensions past the list's end");

    // reset back to RESYNC, and the connection number wraps
    model.reset();
    send(model, 20, 0, 0, cert_message_tls12(chain));
    check_entries(model, "bytes after reset without a new connection");
    repeat (256) model.push_beat(30, 1, 0, empty);
    send(model, 30, 1, 0, cert_message_tls12(chain));
    expect_chain(30, 1, chain, 0);
    check_entries(model, "connection number wraps");

    // records of stream entries
    begin
      entry_t e;
      e.status = int'(ST_MALFORMED);
      e.flow = 3;
      e.conn = 2;
      e.index = 1;
      e.list_left = 13;
      e.length = 11;
      check(entry_record(e, null) == reassembly_record(int'(ST_MALFORMED), 3, 2, 1, 13, 11),
            "record of a reassembly entry");
      e.status = int'(ST_OK);
      e.cert = chain[0];
      check(entry_record(e, null) == cert_record(chain[0], 3, 2, 1, 13, 0, null),
            "record of a lane entry");
    end
  endtask

  // RUN
  initial begin
    void'($value$plusargs("cases=%s", cases_dir));
    check_published();
    #1ns;
    check_cases();
    #1ns;
    check_table_and_records();
    #1ns;
    check_stream();
    #1ns;

    $display("%0d passed, %0d failed", checks - errors, errors);
    if (errors != 0) begin
      $display("BENCH FAIL");
      $fatal(1, "model bench failed");
    end else begin
      $display("BENCH PASS");
      $finish;
    end
  end

endmodule
