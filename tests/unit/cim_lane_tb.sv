`timescale 1ns/1ps

module cim_lane_tb;

  import cim_pkg::*;

  typedef byte unsigned bytes_t[$];

  typedef struct {
    logic [63:0] key;
    key_kind_t   kind;
  } lookup_t;

  typedef lookup_t lookups_t[$];

  typedef struct {
    string        name;
    bytes_t       der;
    lookups_t     keys;                // lookups in issue order, digests included
    status_t      status;
    int           abort_after;         // bytes sent before an abort, -1 for none
    int           abort_wait;          // cycles between the last bytes and the abort
    int           first_chunk;         // bytes in the first transfer, then 16 each, 0 for random
    cert_info_t   info;
  } cert_t;

  localparam int LANE = 1;
  localparam int LATENCY = 5;

  // CLOCK AND RESET
  real period_ns = 1.176;
  logic clk = 1'b0;
  logic reset = 1'b1;
  int cycle = 0;
  int errors = 0;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) clk = ~clk;
  end

  always @(posedge clk)
    cycle <= cycle + 1;

  initial begin
    #(60_000 * period_ns);
    $display("watchdog expired at cycle %0d", cycle);
    $display("BENCH FAIL");
    $finish;
  end

  function automatic void fail(string message);
    $display("ERROR cycle %0d: %s", cycle, message);
    errors++;
  endfunction

  // DESIGN UNDER TEST
  lane_bus_t   lane_bus = '0;
  logic        lane_ready;
  logic        lane_free;
  lookup_req_t lookup_req;
  logic        lookup_grant = 1'b0;
  lookup_rsp_t lookup_rsp = '0;
  record_t     record;
  logic        record_ready = 1'b0;
  logic        bist_fail;
  logic [7:0]  bist_fail_addr;

  cim_lane #(
    .LANE (LANE)
  ) dut (
    .clk            (clk),
    .reset          (reset),
    .test_reset     (reset),
    .scan_en        (1'b0),
    .lane_bus       (lane_bus),
    .lane_ready     (lane_ready),
    .lane_free      (lane_free),
    .lookup_req     (lookup_req),
    .lookup_grant   (lookup_grant),
    .lookup_rsp     (lookup_rsp),
    .record         (record),
    .record_ready   (record_ready),
    .bist           ('0),
    .bist_fail      (bist_fail),
    .bist_fail_addr (bist_fail_addr)
  );

  // The macro's gate enable is unknown until the first edge in reset, and the
  // four-state simulator takes the unknown gate output as a clock edge at the
  // macro. The wrapper's clock check is held off for that edge alone.
  initial begin
    $assertoff(0, dut.u_ring_sram.clock_only_on_access);
    @(posedge clk);
    @(negedge clk);
    $asserton(0, dut.u_ring_sram.clock_only_on_access);
  end

  // REFERENCE HASHES
  function automatic bytes_t sha_pad(bytes_t message);
    bytes_t padded = message;
    longint unsigned bits = 64'(message.size()) * 8;
    padded.push_back(8'h80);
    while (padded.size() % 64 != 56)
      padded.push_back(8'h00);
    for (int i = 7; i >= 0; i--)
      padded.push_back(8'(bits >> (8 * i)));
    return padded;
  endfunction

  function automatic logic [31:0] word_at(bytes_t data, int index);
    return {data[index], data[index + 1], data[index + 2], data[index + 3]};
  endfunction

  function automatic logic [31:0] rotl(logic [31:0] x, int n);
    return (x << n) | (x >> (32 - n));
  endfunction

  function automatic logic [31:0] rotr(logic [31:0] x, int n);
    return (x >> n) | (x << (32 - n));
  endfunction

  function automatic logic [159:0] sha1_of(bytes_t message);
    bytes_t      data = sha_pad(message);
    logic [31:0] h [5] = '{32'h67452301, 32'hEFCDAB89, 32'h98BADCFE, 32'h10325476, 32'hC3D2E1F0};
    logic [31:0] w [80];
    logic [31:0] a, b, c, d, e, f, k, t;
    for (int base = 0; base < data.size(); base += 64) begin
      for (int i = 0; i < 16; i++)
        w[i] = word_at(data, base + 4 * i);
      for (int i = 16; i < 80; i++)
        w[i] = rotl(w[i-3] ^ w[i-8] ^ w[i-14] ^ w[i-16], 1);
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
        {e, d, c, b, a} = {d, c, rotl(b, 30), a, t};
      end
      h[0] += a;
      h[1] += b;
      h[2] += c;
      h[3] += d;
      h[4] += e;
    end
    return {h[0], h[1], h[2], h[3], h[4]};
  endfunction

  localparam logic [31:0] SHA256_K [64] = '{
    32'h428A2F98, 32'h71374491, 32'hB5C0FBCF, 32'hE9B5DBA5, 32'h3956C25B, 32'h59F111F1, 32'h923F82A4, 32'hAB1C5ED5,
    32'hD807AA98, 32'h12835B01, 32'h243185BE, 32'h550C7DC3, 32'h72BE5D74, 32'h80DEB1FE, 32'h9BDC06A7, 32'hC19BF174,
    32'hE49B69C1, 32'hEFBE4786, 32'h0FC19DC6, 32'h240CA1CC, 32'h2DE92C6F, 32'h4A7484AA, 32'h5CB0A9DC, 32'h76F988DA,
    32'h983E5152, 32'hA831C66D, 32'hB00327C8, 32'hBF597FC7, 32'hC6E00BF3, 32'hD5A79147, 32'h06CA6351, 32'h14292967,
    32'h27B70A85, 32'h2E1B2138, 32'h4D2C6DFC, 32'h53380D13, 32'h650A7354, 32'h766A0ABB, 32'h81C2C92E, 32'h92722C85,
    32'hA2BFE8A1, 32'hA81A664B, 32'hC24B8B70, 32'hC76C51A3, 32'hD192E819, 32'hD6990624, 32'hF40E3585, 32'h106AA070,
    32'h19A4C116, 32'h1E376C08, 32'h2748774C, 32'h34B0BCB5, 32'h391C0CB3, 32'h4ED8AA4A, 32'h5B9CCA4F, 32'h682E6FF3,
    32'h748F82EE, 32'h78A5636F, 32'h84C87814, 32'h8CC70208, 32'h90BEFFFA, 32'hA4506CEB, 32'hBEF9A3F7, 32'hC67178F2
  };

  function automatic logic [255:0] sha256_of(bytes_t message);
    bytes_t      data = sha_pad(message);
    logic [31:0] chain [8] = '{32'h6A09E667, 32'hBB67AE85, 32'h3C6EF372, 32'hA54FF53A,
                               32'h510E527F, 32'h9B05688C, 32'h1F83D9AB, 32'h5BE0CD19};
    logic [31:0] w [64];
    logic [31:0] a, b, c, d, e, f, g, h;
    logic [31:0] s0, s1, t1, t2;
    for (int base = 0; base < data.size(); base += 64) begin
      for (int i = 0; i < 16; i++)
        w[i] = word_at(data, base + 4 * i);
      for (int i = 16; i < 64; i++) begin
        s0 = rotr(w[i-15], 7) ^ rotr(w[i-15], 18) ^ (w[i-15] >> 3);
        s1 = rotr(w[i-2], 17) ^ rotr(w[i-2], 19) ^ (w[i-2] >> 10);
        w[i] = w[i-16] + s0 + w[i-7] + s1;
      end
      {a, b, c, d, e, f, g, h} = {chain[0], chain[1], chain[2], chain[3], chain[4], chain[5], chain[6], chain[7]};
      for (int i = 0; i < 64; i++) begin
        t1 = h + (rotr(e, 6) ^ rotr(e, 11) ^ rotr(e, 25)) + ((e & f) ^ (~e & g)) + SHA256_K[i] + w[i];
        t2 = (rotr(a, 2) ^ rotr(a, 13) ^ rotr(a, 22)) + ((a & b) ^ (a & c) ^ (b & c));
        {a, b, c, d, e, f, g, h} = {t1 + t2, a, b, c, d + t1, e, f, g};
      end
      chain[0] += a;
      chain[1] += b;
      chain[2] += c;
      chain[3] += d;
      chain[4] += e;
      chain[5] += f;
      chain[6] += g;
      chain[7] += h;
    end
    return {chain[0], chain[1], chain[2], chain[3], chain[4], chain[5], chain[6], chain[7]};
  endfunction

  function automatic logic [63:0] crc64_of(bytes_t message);
    logic [63:0] value = '1;
    foreach (message[i]) begin
      value ^= {56'd0, message[i]};
      for (int bit_index = 0; bit_index < 8; bit_index++)
        value = (value >> 1) ^ (value[0] ? 64'hC96C5795D7870F42 : 64'd0);
    end
    return ~value;
  endfunction

  // DER BUILDER
  function automatic bytes_t text(string value);
    bytes_t result;
    for (int i = 0; i < value.len(); i++)
      result.push_back(value[i]);
    return result;
  endfunction

  function automatic bytes_t append(bytes_t a, bytes_t b);
    bytes_t result = a;
    foreach (b[i])
      result.push_back(b[i]);
    return result;
  endfunction

  function automatic bytes_t filler(int count, byte unsigned seed);
    bytes_t result;
    for (int i = 0; i < count; i++)
      result.push_back(8'(seed + 8'(i * 7)));
    return result;
  endfunction

  function automatic bytes_t tlv(byte unsigned tag, bytes_t contents);
    bytes_t result;
    int     size = contents.size();
    result.push_back(tag);
    if (size < 128) begin
      result.push_back(8'(size));
    end else if (size < 256) begin
      result.push_back(8'h81);
      result.push_back(8'(size));
    end else begin
      result.push_back(8'h82);
      result.push_back(8'(size >> 8));
      result.push_back(8'(size));
    end
    return append(result, contents);
  endfunction

  function automatic bytes_t name(string common_name);
    return tlv(8'h30, tlv(8'h31, tlv(8'h30, append(tlv(8'h06, '{8'h55, 8'h04, 8'h03}),
                                                  tlv(8'h0C, text(common_name))))));
  endfunction

  function automatic bytes_t nested(int depth);
    bytes_t inner = tlv(8'h02, '{8'h01});
    for (int i = 0; i < depth; i++)
      inner = tlv(8'h30, inner);
    return inner;
  endfunction

  function automatic lookup_t lookup(logic [63:0] key, key_kind_t kind);
    lookup_t result;
    result.key  = key;
    result.kind = kind;
    return result;
  endfunction

  typedef struct {
    bit    version;
    int    serial_bytes;
    string issuer;
    string subject;
    int    san_names;
    bit    san_critical;
    int    deep_levels;                // nesting inside a non-SAN extension, 0 for none
    bit    extensions;
    bit    indefinite_subject;
    int    key_bytes;
    int    signature_bytes;
  } shape_t;

  function automatic cert_t build(string label, shape_t shape);
    cert_t  cert;
    bytes_t serial = tlv(8'h02, filler(shape.serial_bytes, 8'h11));
    bytes_t issuer = name(shape.issuer);
    bytes_t subject = name(shape.subject);
    bytes_t algorithm = tlv(8'h30, tlv(8'h06, '{8'h2A, 8'h86, 8'h48, 8'hCE, 8'h3D, 8'h04, 8'h03, 8'h02}));
    bytes_t validity = tlv(8'h30, append(tlv(8'h17, filler(13, 8'h30)), tlv(8'h17, filler(13, 8'h31))));
    bytes_t key_info = tlv(8'h30, append(algorithm, tlv(8'h03, filler(shape.key_bytes, 8'h04))));
    bytes_t san_extension;
    bytes_t tbs;
    bytes_t extension_list;
    bytes_t general_names;
    lookups_t sans;

    cert.name = label;
    cert.abort_after = -1;
    cert.abort_wait = 0;
    cert.first_chunk = 0;
    cert.status = ST_OK;

    if (shape.indefinite_subject)
      subject = append('{8'h30, 8'h80}, append(name(shape.subject), '{8'h00, 8'h00}));

    if (shape.deep_levels > 0)
      extension_list = tlv(8'h30, append(append(tlv(8'h06, '{8'h55, 8'h1D, 8'h13}), tlv(8'h01, '{8'hFF})),
                                       tlv(8'h04, nested(shape.deep_levels))));
    for (int i = 0; i < shape.san_names; i++) begin
      bytes_t general_name = tlv(8'h82, text($sformatf("host%0d.example.net", i)));
      general_names = append(general_names, general_name);
      if (i < 16)
        sans.push_back(lookup(crc64_of(general_name), KEY_SAN));
    end
    if (shape.san_names > 0) begin
      san_extension = tlv(8'h06, '{8'h55, 8'h1D, 8'h11});
      if (shape.san_critical)
        san_extension = append(san_extension, tlv(8'h01, '{8'hFF}));
      san_extension = append(san_extension, tlv(8'h04, tlv(8'h30, general_names)));
      extension_list = append(extension_list, tlv(8'h30, san_extension));
    end

    if (shape.version)
      tbs = tlv(8'hA0, tlv(8'h02, '{8'h02}));
    tbs = append(tbs, serial);
    tbs = append(tbs, algorithm);
    tbs = append(tbs, issuer);
    tbs = append(tbs, validity);
    tbs = append(tbs, subject);
    tbs = append(tbs, key_info);
    if (shape.extensions)
      tbs = append(tbs, tlv(8'hA3, tlv(8'h30, extension_list)));
    cert.der = tlv(8'h30, append(append(tlv(8'h30, tbs), algorithm), tlv(8'h03, filler(shape.signature_bytes, 8'h5A))));

    cert.keys.push_back(lookup(crc64_of(serial), KEY_SERIAL));
    cert.keys.push_back(lookup(crc64_of(issuer), KEY_ISSUER));
    if (shape.indefinite_subject) begin
      cert.status = ST_MALFORMED;
    end else begin
      cert.keys.push_back(lookup(crc64_of(subject), KEY_SUBJECT));
      foreach (sans[i])
        cert.keys.push_back(sans[i]);
    end
    cert.keys.push_back(lookup(sha1_of(cert.der)[159:96], KEY_SHA1));
    cert.keys.push_back(lookup(sha256_of(cert.der)[255:192], KEY_SHA256));
    return cert;
  endfunction

  // TABLE STAND-IN
  // A key maps to {hit0, id0, hit1, id1}; missing keys miss both ways.
  logic [33:0] table_entry [logic [63:0]];

  function automatic void add_hit(logic [63:0] key, bit way0, bit way1, logic [15:0] id);
    table_entry[key] = {way0, way0 ? id : 16'd0, way1, way1 ? id + 16'd1 : 16'd0};
  endfunction

  function automatic logic [33:0] table_read(logic [63:0] key);
    return table_entry.exists(key) ? table_entry[key] : 34'd0;
  endfunction

  // EXPECTED RECORDS
  cert_t        expected [$];
  lookup_t      issued [$];
  logic [3:0]   issued_tags [$];
  int           records_seen = 0;
  int           record_cycles [$];

  function automatic logic [255:0] expected_data(cert_t cert);
    cert_record_t r = '0;
    int           found = 0;
    logic [33:0]  entry;
    r.rec_type  = REC_CERT;
    r.status    = cert.status;
    r.flow      = cert.info.flow;
    r.conn      = cert.info.conn;
    r.index     = cert.info.index;
    r.list_left = cert.info.list_left;
    r.lane      = LANE_W'(LANE);
    r.length    = cert.info.length;
    if (cert.abort_after < 0) begin
      r.lookups     = 8'(cert.keys.size());
      r.sha1_lead   = sha1_of(cert.der)[159:144];
      r.sha256_lead = sha256_of(cert.der)[255:224];
      foreach (cert.keys[i]) begin
        entry = table_read(cert.keys[i].key);
        for (int way = 0; way < 2; way++) begin
          if (entry[33 - 17 * way]) begin
            if (found < HITS_MAX)
              r.hits[20 * found +: 20] = {cert.keys[i].kind, entry[32 - 17 * way -: 16]};
            found++;
          end
        end
      end
      r.hit_count = found > 15 ? 4'd15 : 4'(found);
    end
    return pack_cert(r);
  endfunction

  // LANE BUS DRIVER
  // Transfers are driven at the falling edge and taken at the next rising edge, so the
  // driver sees the ready flags of the cycle that carries the transfer.
  bit fast = 1'b0;

  task automatic send(cert_t cert);
    int total = cert.abort_after < 0 ? cert.der.size() : cert.abort_after;
    int sent = 0;
    bit opened = 1'b0;
    int count;
    forever begin
      @(negedge clk);
      lane_bus = '0;
      if (!fast && $urandom_range(0, 3) == 0) begin
        lane_bus.valid = 1'b1;
        lane_bus.lane  = LANE_W'($urandom_range(0, 1) == 0 ? 0 : 2);
        lane_bus.start = 1'b1;
        lane_bus.count = 5'd16;
        lane_bus.data  = {$urandom, $urandom, $urandom, $urandom};
        continue;
      end
      if (!lane_ready || !opened && !lane_free)
        continue;
      if (opened && sent == total) begin
        repeat (cert.abort_wait) @(negedge clk);
        cert.abort_wait = 0;
        if (!lane_ready)
          continue;
        lane_bus.valid        = 1'b1;
        lane_bus.lane         = LANE_W'(LANE);
        lane_bus.abort        = 1'b1;
        lane_bus.abort_status = cert.status;
        break;
      end
      if (cert.first_chunk > 0)
        count = opened ? 16 : cert.first_chunk;
      else
        count = fast ? 16 : $urandom_range(opened ? 0 : 1, 16);
      if (count > total - sent)
        count = total - sent;
      lane_bus.valid = 1'b1;
      lane_bus.lane  = LANE_W'(LANE);
      lane_bus.start = !opened;
      lane_bus.info  = cert.info;
      lane_bus.count = 5'(count);
      lane_bus.data  = {$urandom, $urandom, $urandom, $urandom};
      for (int i = 0; i < count; i++)
        lane_bus.data[8*i +: 8] = cert.der[sent + i];
      sent += count;
      opened = 1'b1;
      if (cert.abort_after < 0 && sent == total) begin
        lane_bus.last = 1'b1;
        break;
      end
    end
    @(negedge clk);
    lane_bus = '0;
  endtask

  // CROSSBAR STAND-IN
  bit          grant_always = 1'b0;
  lookup_rsp_t response_due [int];
  lookup_rsp_t answer;
  logic [33:0] entry;

  always @(negedge clk) begin
    lookup_grant = 1'b0;
    lookup_rsp   = '0;
    if (response_due.exists(cycle)) begin
      lookup_rsp = response_due[cycle];
      response_due.delete(cycle);
    end
    if (lookup_req.valid && (grant_always || $urandom_range(0, 2) == 0)) begin
      lookup_grant = 1'b1;
      entry = table_read(lookup_req.key);
      issued.push_back(lookup(lookup_req.key, lookup_req.kind));
      issued_tags.push_back(lookup_req.tag);
      answer.valid = 1'b1;
      answer.kind  = lookup_req.kind;
      answer.tag   = lookup_req.tag;
      {answer.hit0, answer.id0, answer.hit1, answer.id1} = entry;
      response_due[cycle + LATENCY] = answer;
    end
  end

  // REPORT SINK
  bit ready_always = 1'b0;

  always @(negedge clk) begin
    record_ready = ready_always || $urandom_range(0, 3) == 0;
    if (record.valid && record_ready)
      check_record();
  end

  function automatic void check_record();
    cert_t cert;
    if (expected.size() == 0) begin
      fail("record with no certificate outstanding");
      return;
    end
    cert = expected.pop_front();
    records_seen++;
    record_cycles.push_back(cycle);
    if (record.data !== expected_data(cert))
      fail($sformatf("%s: record %h, expected %h", cert.name, record.data, expected_data(cert)));
    if (cert.abort_after < 0 && issued.size() != cert.keys.size())
      fail($sformatf("%s: %0d lookups issued, expected %0d", cert.name, issued.size(), cert.keys.size()));
    if (issued.size() > cert.keys.size())
      fail($sformatf("%s: %0d lookups issued, at most %0d expected", cert.name, issued.size(), cert.keys.size()));
    foreach (issued[i]) begin
      if (i < cert.keys.size() && (issued[i].key !== cert.keys[i].key || issued[i].kind !== cert.keys[i].kind))
        fail($sformatf("%s: lookup %0d is %h kind %0d, expected %h kind %0d", cert.name, i,
                       issued[i].key, issued[i].kind, cert.keys[i].key, cert.keys[i].kind));
      if (issued_tags[i] !== 4'(i))
        fail($sformatf("%s: lookup %0d has tag %0d", cert.name, i, issued_tags[i]));
    end
    issued.delete();
    issued_tags.delete();
  endfunction

  // BLOCK STARTS
  // The lane does not show its block starts at its ports, so this unit bench watches them inside.
  int block_starts [$];

  always @(posedge clk)
    if (dut.block_start)
      block_starts.push_back(cycle);

  // TEST SEQUENCE
  cert_t catalogue [$];

  function automatic cert_info_t info_for(int number, int length);
    cert_info_t info;
    info.flow      = FLOW_W'(3 + number);
    info.conn      = CONN_W'(40 + number);
    info.index     = INDEX_W'(number);
    info.list_left = LIST_W'(90_000 - 1000 * number);
    info.length    = LENGTH_W'(length);
    return info;
  endfunction

  task automatic wait_records(int count, int limit);
    int waited = 0;
    while (records_seen < count && waited < limit) begin
      @(negedge clk);
      waited++;
    end
    if (records_seen < count)
      fail($sformatf("%0d records after %0d cycles, expected %0d", records_seen, limit, count));
  endtask

  task automatic check_idle(string when);
    repeat (8) @(negedge clk);
    if (dut.gate_enable !== 1'b0)
      fail($sformatf("clock gate still open when idle %s", when));
  endtask

  shape_t base_shape = '{version: 1'b1, serial_bytes: 16, issuer: "Doorframe Test Root CA for unit checks, issuing",
                         subject: "lane.example.net", san_names: 3, san_critical: 1'b1, deep_levels: 0,
                         extensions: 1'b1, indefinite_subject: 1'b0, key_bytes: 66, signature_bytes: 72};

  shape_t small_shape = '{version: 1'b0, serial_bytes: 1, issuer: "r", subject: "s", san_names: 0,
                          san_critical: 1'b0, deep_levels: 0, extensions: 1'b0, indefinite_subject: 1'b0,
                          key_bytes: 4, signature_bytes: 2};

  initial begin
    shape_t shape;
    shape_t shape_indefinite;
    cert_t  cert;
    cert_t  long_cert;
    int     records_before;
    int     gap;

    // reference functions against published values: FIPS PUB 180-4 examples for "abc"
    // and the CRC-64/XZ check value of the catalogue of parametrised CRC algorithms
    if (sha1_of(text("abc")) !== 160'hA9993E364706816ABA3E25717850C26C9CD0D89D)
      fail("bench SHA-1 of abc");
    if (sha256_of(text("abc")) !== 256'hBA7816BF8F01CFEA414140DE5DAE2223B00361A396177A9CB410FF61F20015AD)
      fail("bench SHA-256 of abc");
    if (crc64_of(text("123456789")) !== 64'h995DC9BBDF1939FA)
      fail("bench CRC-64 of 123456789");

    // certificates: SAN with a critical flag, indefinite length, deep nesting elsewhere,
    // length 56 mod 64, aborts, the SAN limit with saturating hits, and a short one
    shape_indefinite = base_shape;
    shape_indefinite.version = 1'b0;
    shape_indefinite.indefinite_subject = 1'b1;
    // the walk stops at the fault long before the abort, while the digests are awaited
    cert = build("indefinite-abort", shape_indefinite);
    cert.abort_after = 300;
    cert.abort_wait = 400;
    cert.status = ST_ABORTED;
    catalogue.push_back(cert);
    catalogue.push_back(build("san", base_shape));
    catalogue.push_back(build("indefinite", shape_indefinite));
    shape = base_shape;
    shape.deep_levels = 12;
    shape.san_critical = 1'b0;
    shape.signature_bytes = 150;
    catalogue.push_back(build("deep", shape));
    shape = base_shape;
    shape.san_names = 1;
    for (int size = 40; size < 140; size++) begin
      shape.signature_bytes = size;
      cert = build("mod56", shape);
      if (cert.der.size() % 64 == 56)
        break;
    end
    if (cert.der.size() % 64 != 56)
      fail("no certificate of length 56 mod 64");
    catalogue.push_back(cert);
    cert = build("abort-early", base_shape);
    cert.abort_after = 40;
    cert.status = ST_ABORTED;
    catalogue.push_back(cert);
    shape = base_shape;
    shape.san_names = 18;
    catalogue.push_back(build("many-sans", shape));
    cert = build("timeout", base_shape);
    cert.abort_after = 300;
    cert.status = ST_TIMEOUT;
    catalogue.push_back(cert);
    // a first transfer of length mod 16 bytes makes the last one close three words
    cert = build("short", small_shape);
    cert.first_chunk = cert.der.size() % 16;
    catalogue.push_back(cert);

    foreach (catalogue[i])
      catalogue[i].info = info_for(i, catalogue[i].der.size());

    // hits: issuer way 0, second SAN both ways, SHA-256 way 1, every SAN of the long list
    add_hit(catalogue[1].keys[1].key, 1'b1, 1'b0, 16'h0101);
    add_hit(catalogue[1].keys[4].key, 1'b1, 1'b1, 16'h0201);
    add_hit(catalogue[1].keys[7].key, 1'b0, 1'b1, 16'h0301);
    add_hit(catalogue[3].keys[0].key, 1'b1, 1'b0, 16'h0401);
    foreach (catalogue[6].keys[i])
      if (catalogue[6].keys[i].kind == KEY_SAN)
        add_hit(catalogue[6].keys[i].key, 1'b1, 1'b1, 16'h1000 + 16'(i * 2));
    add_hit(catalogue[6].keys[20].key, 1'b1, 1'b0, 16'h0501);   // SHA-256 key

    repeat (10) @(negedge clk);
    reset = 1'b0;

    // CATALOGUE WITH RANDOM STALLS
    foreach (catalogue[i]) begin
      expected.push_back(catalogue[i]);
      send(catalogue[i]);
    end
    wait_records(catalogue.size(), 20_000);
    check_idle("after the catalogue");

    // SUSTAINED INPUT
    // Six equal two-block certificates, then a long one, sent as fast as the lane takes them.
    fast = 1'b1;
    grant_always = 1'b1;
    ready_always = 1'b1;
    block_starts.delete();
    record_cycles.delete();
    cert = build("pair", small_shape);
    if (cert.der.size() < 64 || cert.der.size() > 119)
      fail($sformatf("two-block certificate is %0d bytes", cert.der.size()));
    records_before = records_seen;
    for (int i = 0; i < 6; i++) begin
      cert.info = info_for(20 + i, cert.der.size());
      expected.push_back(cert);
      send(cert);
    end
    shape = base_shape;
    shape.signature_bytes = 1000;
    cert = build("long", shape);
    cert.info = info_for(30, cert.der.size());
    expected.push_back(cert);
    send(cert);
    wait_records(records_before + 7, 10_000);
    for (int i = 1; i < 6; i++)
      if (record_cycles[i] - record_cycles[i - 1] != 160)
        fail($sformatf("records %0d and %0d are %0d cycles apart, expected 160", i - 1, i,
                       record_cycles[i] - record_cycles[i - 1]));
    gap = 0;
    for (int i = 1; i < block_starts.size(); i++)
      if (block_starts[i] - block_starts[i - 1] > gap)
        gap = block_starts[i] - block_starts[i - 1];
    $display("lane block starts %0d, cycles per block %0.2f, longest gap %0d", block_starts.size(),
             real'(block_starts[$] - block_starts[0]) / real'(block_starts.size() - 1), gap);
    if (block_starts.size() != 6 * 2 + (cert.der.size() + 8) / 64 + 1)
      fail($sformatf("%0d blocks started, expected %0d", block_starts.size(),
                     6 * 2 + (cert.der.size() + 8) / 64 + 1));
    if (gap != 80)
      fail($sformatf("longest gap between block starts is %0d cycles, expected 80", gap));
    check_idle("after sustained input");

    // ABORTS ON A FULL RING
    // A long certificate fills the ring at full rate and is cut while its last words wait
    // in the staging buffer, at several byte offsets and phases of the reader's block. The
    // lane is stopped at the first record that fails to come, since its input would hang.
    shape = base_shape;
    shape.signature_bytes = 3400;
    long_cert = build("cut", shape);
    for (int i = 0; i < 6; i++) begin
      records_before = records_seen;
      cert = long_cert;
      cert.name = $sformatf("cut-%0d", i);
      cert.abort_after = 2600 + 131 * i;
      cert.abort_wait = 17 * i;
      cert.status = i % 2 == 0 ? ST_ABORTED : ST_TIMEOUT;
      cert.info = info_for(40 + i, cert.der.size());
      expected.push_back(cert);
      send(cert);
      wait_records(records_before + 1, 2000);
      if (errors != 0)
        break;
      cert = build("after-cut", small_shape);
      cert.info = info_for(50 + i, cert.der.size());
      expected.push_back(cert);
      send(cert);
      wait_records(records_before + 2, 2000);
    end

    // Two cuts queued behind each other, the second and third before any of their words
    // reached the ring (the third has no bytes at all), then a certificate behind them.
    if (errors == 0) begin
      records_before = records_seen;
      cert = long_cert;
      cert.name = "cut-first";
      cert.abort_after = 2800;
      cert.status = ST_TIMEOUT;
      cert.info = info_for(60, cert.der.size());
      expected.push_back(cert);
      send(cert);
      cert = build("cut-second", base_shape);
      cert.abort_after = 13;
      cert.status = ST_ABORTED;
      cert.info = info_for(61, cert.der.size());
      expected.push_back(cert);
      send(cert);
      cert = build("cut-empty", base_shape);
      cert.abort_after = 0;
      cert.status = ST_ABORTED;
      cert.info = info_for(62, cert.der.size());
      expected.push_back(cert);
      send(cert);
      cert = build("after-cuts", small_shape);
      cert.info = info_for(63, cert.der.size());
      expected.push_back(cert);
      send(cert);
      wait_records(records_before + 4, 3000);
    end

    // A cut whose words stay in the staging buffer behind a whole certificate that fills the ring.
    if (errors == 0) begin
      records_before = records_seen;
      shape = base_shape;
      shape.signature_bytes = 2400;
      cert = build("full-ahead", shape);
      cert.info = info_for(64, cert.der.size());
      expected.push_back(cert);
      send(cert);
      cert = build("cut-behind", base_shape);
      cert.abort_after = 40;
      cert.status = ST_ABORTED;
      cert.info = info_for(65, cert.der.size());
      expected.push_back(cert);
      send(cert);
      cert = build("after-behind", small_shape);
      cert.info = info_for(66, cert.der.size());
      expected.push_back(cert);
      send(cert);
      wait_records(records_before + 3, 5000);
    end
    check_idle("after the cuts");

    $display("%0d records checked by cycle %0d", records_seen, cycle);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  end

endmodule
