// Certificates, handshake messages and configuration commands built for the matcher testbench.
package cim_tb_build_pkg;

  import cim_pkg::*;
  import cim_tb_pkg::*;

  // BYTES
  function automatic void append(ref bytes_t dst, input bytes_t src);
    foreach (src[i]) dst.push_back(src[i]);
  endfunction

  function automatic bytes_t joined(bytes_t a, bytes_t b);
    bytes_t out = a;
    append(out, b);
    return out;
  endfunction

  function automatic bytes_t big_endian(int unsigned value, int size);
    bytes_t out;
    for (int i = size - 1; i >= 0; i--) out.push_back(8'(value >> (8 * i)));
    return out;
  endfunction

  function automatic bytes_t text(string s);
    bytes_t out;
    foreach (s[i]) out.push_back(s[i]);
    return out;
  endfunction

  function automatic bytes_t noise(int count);
    bytes_t out;
    repeat (count) out.push_back(8'(random_word()));
    return out;
  endfunction

  function automatic bytes_t one(byte unsigned value);
    bytes_t out;
    out.push_back(value);
    return out;
  endfunction

  // DER
  // form 0 gives the shortest length, 1 to 3 a long form with that many length bytes.
  function automatic bytes_t der_length(int n, int form);
    int needed = n < 'h80 ? 0 : n < 'h100 ? 1 : n < 'h10000 ? 2 : 3;
    bytes_t out;
    if (form < needed) form = needed;
    if (form == 0) return one(8'(n));
    out.push_back(8'(8'h80 + form));
    append(out, big_endian(n, form));
    return out;
  endfunction

  function automatic bytes_t tlv(byte unsigned tag, bytes_t content, int form = 0);
    bytes_t out = one(tag);
    append(out, der_length(content.size(), form));
    append(out, content);
    return out;
  endfunction

  function automatic bytes_t oid(bytes_t arcs);
    return tlv(8'h06, arcs);
  endfunction

  function automatic bytes_t name(string common_name, int nesting);
    bytes_t attribute = joined(oid('{8'h55, 8'h04, 8'h03}), tlv(8'h0C, text(common_name)));
    bytes_t rdns = tlv(8'h31, tlv(8'h30, joined(oid('{8'h55, 8'h04, 8'h06}), tlv(8'h13, text("NL")))));
    bytes_t deep = tlv(8'h04, noise(6));
    append(rdns, tlv(8'h31, tlv(8'h30, attribute)));
    if (nesting > 0) begin
      repeat (nesting) deep = tlv(8'h30, deep);
      append(rdns, tlv(8'h31, tlv(8'h30, joined(oid('{8'h55, 8'h04, 8'h0A}), deep))));
    end
    return tlv(8'h30, rdns);
  endfunction

  typedef enum int {
    FAULT_NONE,
    FAULT_HIGH_TAG,               // high-tag identifier on a child of tbsCertificate
    FAULT_HIGH_TAG_SKIPPED,       // the same inside a skipped element, not a fault
    FAULT_INDEFINITE,             // indefinite length on the extensions element
    FAULT_OVERLONG,               // four length bytes on the subject
    FAULT_PAST_PARENT,            // extensions element ends past tbsCertificate
    FAULT_TRAILING,               // a byte after the Certificate element
    FAULT_TRUNCATED,              // entry ends inside the Certificate element
    FAULT_SAN_INDEFINITE          // indefinite length on the third GeneralName
  } fault_t;

  typedef struct {
    int     serial_bytes;
    bit     version;
    int     san_names;            // 0 leaves out the SAN extension
    bit     san_critical;
    int     extra_extensions;
    int     nesting;              // SEQUENCE levels inside a skipped extension value
    int     issuer_nesting;       // SEQUENCE levels inside the issuer
    bit     unique_ids;
    bit     second_list;          // a second SEQUENCE in extensions, with a SAN, not walked
    int     form;                 // length form on the elements of the paths
    int     padding;              // signature bytes
    fault_t fault;
  } cert_options_t;

  function automatic cert_options_t plain_options(int padding);
    cert_options_t o;
    o.serial_bytes = 16;
    o.version = 1;
    o.san_names = 2;
    o.san_critical = 0;
    o.extra_extensions = 1;
    o.nesting = 0;
    o.issuer_nesting = 0;
    o.unique_ids = 0;
    o.second_list = 0;
    o.form = 0;
    o.padding = padding;
    o.fault = FAULT_NONE;
    return o;
  endfunction

  function automatic cert_options_t random_options(int padding);
    cert_options_t o = plain_options(padding);
    o.serial_bytes = random_range(1, 20);
    o.version = random_chance(80);
    o.san_names = random_chance(20) ? 0 : random_range(1, 20);
    o.san_critical = random_chance(30);
    o.extra_extensions = random_range(0, 3);
    o.nesting = random_chance(30) ? random_range(1, 12) : 0;
    o.issuer_nesting = random_chance(20) ? random_range(1, 10) : 0;
    o.unique_ids = random_chance(15);
    o.second_list = random_chance(10);
    o.form = random_chance(15) ? random_range(1, 3) : 0;
    return o;
  endfunction

  function automatic bytes_t extension(bytes_t arcs, bit critical, bytes_t value);
    bytes_t body = oid(arcs);
    if (critical) append(body, tlv(8'h01, one(8'hFF)));
    append(body, tlv(8'h04, value));
    return tlv(8'h30, body);
  endfunction

  function automatic bytes_t certificate(cert_options_t o, int serial);
    bytes_t algorithm = tlv(8'h30, joined(oid('{8'h2A, 8'h86, 8'h48, 8'h86, 8'hF7, 8'h0D, 8'h01, 8'h01, 8'h0B}),
                                         '{8'h05, 8'h00}));
    bytes_t serial_value = big_endian(serial, 4);
    bytes_t validity;
    bytes_t key_info;
    bytes_t extension_list;
    bytes_t names;
    bytes_t tbs;
    bytes_t element;
    bytes_t cert;

    // serial, kept positive by its first byte
    serial_value[0] = 8'h40 | (serial_value[0] & 8'h3F);
    while (serial_value.size() < o.serial_bytes) serial_value.push_back(8'(random_word()));
    while (serial_value.size() > o.serial_bytes && serial_value.size() > 1) void'(serial_value.pop_front());
    if (o.version) append(tbs, tlv(8'hA0, tlv(8'h02, one(8'h02)), o.form));
    append(tbs, tlv(8'h02, serial_value, o.form));
    append(tbs, algorithm);
    append(tbs, name($sformatf("Doorframe Test CA %0d", serial % 7), o.issuer_nesting));

    validity = tlv(8'h30, joined(tlv(8'h17, text("250101000000Z")), tlv(8'h17, text("351231235959Z"))));
    if (o.fault == FAULT_HIGH_TAG) validity[0] = 8'h3F;
    if (o.fault == FAULT_HIGH_TAG_SKIPPED) validity[2] = 8'h1F;
    append(tbs, validity);

    element = name($sformatf("host%0d.doorframe.example", serial), 0);
    if (o.fault == FAULT_OVERLONG) begin
      bytes_t header = '{8'h30, 8'h84, 8'h00, 8'h00};
      append(header, big_endian(element.size() - 2, 2));
      void'(element.pop_front());
      void'(element.pop_front());
      element = joined(header, element);
    end
    append(tbs, element);

    key_info = joined(tlv(8'h30, joined(oid('{8'h2A, 8'h86, 8'h48, 8'hCE, 8'h3D, 8'h02, 8'h01}),
                                      oid('{8'h2A, 8'h86, 8'h48, 8'hCE, 8'h3D, 8'h03, 8'h01, 8'h07}))),
                     tlv(8'h03, joined(one(8'h00), noise(65))));
    append(tbs, tlv(8'h30, key_info));
    if (o.unique_ids) append(tbs, tlv(8'h81, joined(one(8'h00), noise(8))));

    // extensions
    for (int i = 0; i < o.extra_extensions; i++)
      append(extension_list, extension('{8'h55, 8'h1D, 8'h13}, i == 0,
                                       tlv(8'h30, tlv(8'h01, one(8'hFF)))));
    if (o.nesting > 0) begin
      bytes_t deep = tlv(8'h04, noise(20));
      repeat (o.nesting) deep = tlv(8'h30, deep);
      append(extension_list, extension('{8'h55, 8'h1D, 8'h0E}, 0, deep));
    end
    if (o.san_names > 0) begin
      for (int i = 0; i < o.san_names; i++) begin
        bytes_t general_name;
        case (i % 3)
          0, 2: general_name = tlv(8'h82, text($sformatf("n%0d.host%0d.doorframe.example", i, serial)));
          default: general_name = tlv(8'h87, big_endian(32'h0A00_0000 + 32'(serial * 64 + i), 4));
        endcase
        if (o.fault == FAULT_SAN_INDEFINITE && i == 2) general_name[1] = 8'h80;
        append(names, general_name);
      end
      if (o.nesting > 0) begin
        bytes_t other = tlv(8'h0C, text("nested"));
        repeat (o.nesting) other = tlv(8'h30, other);
        append(names, tlv(8'hA0, joined(oid('{8'h2B, 8'h06, 8'h01, 8'h04, 8'h01}), tlv(8'hA0, other))));
      end
      append(extension_list, extension('{8'h55, 8'h1D, 8'h11}, o.san_critical,
                                       tlv(8'h30, names, o.form)));
    end
    // The extensions element is the last child of tbsCertificate, so a length five bytes
    // too long ends it past its parent.
    if (extension_list.size() > 0) begin
      bytes_t inner = tlv(8'h30, extension_list, o.form);
      if (o.second_list)
        append(inner, tlv(8'h30, extension('{8'h55, 8'h1D, 8'h11}, 0,
                                          tlv(8'h30, tlv(8'h82, text("second.doorframe.example"))))));
      element = one(8'hA3);
      case (o.fault)
        FAULT_INDEFINITE:  element.push_back(8'h80);
        FAULT_PAST_PARENT: append(element, der_length(inner.size() + 5, o.form));
        default:           append(element, der_length(inner.size(), o.form));
      endcase
      append(element, inner);
      append(tbs, element);
    end

    cert = tlv(8'h30, tbs, o.form);
    append(cert, algorithm);
    append(cert, tlv(8'h03, joined(one(8'h00), noise(o.padding))));
    cert = tlv(8'h30, cert, o.form);
    if (o.fault == FAULT_TRAILING) cert.push_back(8'h00);
    if (o.fault == FAULT_TRUNCATED) repeat (9) void'(cert.pop_back());
    return cert;
  endfunction

  // HANDSHAKE MESSAGES
  function automatic bytes_t message(byte unsigned kind, bytes_t body);
    bytes_t out = one(kind);
    append(out, big_endian(body.size(), 3));
    append(out, body);
    return out;
  endfunction

  function automatic bytes_t other_message(byte unsigned kind, int length);
    return message(kind, noise(length));
  endfunction

  // One list entry. TLS 1.3 adds the extensions length and extensions.
  function automatic bytes_t entry(bytes_t cert, bit tls13, int extension_bytes = 0);
    bytes_t out = big_endian(cert.size(), 3);
    append(out, cert);
    if (tls13) begin
      append(out, big_endian(extension_bytes, 2));
      append(out, noise(extension_bytes));
    end
    return out;
  endfunction

  // A Certificate message around a list. list_length < 0 gives the list's own size.
  function automatic bytes_t certificate_message(bit tls13, bytes_t list, int context_bytes = 0,
                                                 int list_length = -1);
    bytes_t body;
    if (tls13) begin
      body.push_back(8'(context_bytes));
      append(body, noise(context_bytes));
    end
    append(body, big_endian(list_length < 0 ? list.size() : list_length, 3));
    append(body, list);
    return message(8'd11, body);
  endfunction

  // CONFIGURATION COMMANDS
  function automatic logic [255:0] table_write_command(int bank, int row, logic [127:0] word);
    logic [255:0] c = '0;
    c[7:0] = OP_TABLE_WRITE;
    c[10:8] = 3'(bank);
    c[23:16] = 8'(row);
    c[255:128] = word;
    return c;
  endfunction

  function automatic logic [255:0] table_read_command(int bank, int row);
    logic [255:0] c = '0;
    c[7:0] = OP_TABLE_READ;
    c[10:8] = 3'(bank);
    c[23:16] = 8'(row);
    return c;
  endfunction

  function automatic logic [255:0] register_write_command(int address, logic [31:0] value);
    logic [255:0] c = '0;
    c[7:0] = OP_REG_WRITE;
    c[47:40] = 8'(address);
    c[95:64] = value;
    return c;
  endfunction

  function automatic logic [255:0] register_read_command(int address);
    logic [255:0] c = '0;
    c[7:0] = OP_REG_READ;
    c[47:40] = 8'(address);
    return c;
  endfunction

  // BEAT POLICIES
  localparam int BEATS_RANDOM = 0;      // 0 to 32 bytes, some beats empty
  localparam int BEATS_FULL = 32;
  localparam int BEATS_MIXED = 100;     // mostly full, some short
  // Another positive value gives beats of that size, a negative one 1 to -policy bytes.

  // FLOW STREAMS
  // The handshake bytes of one connection, with the byte ranges of its certificate entries.
  class flow_stream;
    int     flow;
    bit     tls13;
    bit     new_conn;
    bytes_t data;
    int     position;
    int     span_start[$];
    int     span_end[$];

    function new(int flow, bit tls13, bit new_conn = 1);
      this.flow = flow;
      this.tls13 = tls13;
      this.new_conn = new_conn;
      position = 0;
    endfunction

    function void add(bytes_t bytes);
      append(data, bytes);
    endfunction

    function void add_other(byte unsigned kind, int length);
      append(data, other_message(kind, length));
    endfunction

    // A Certificate message whose entries are marked as spans.
    function void add_chain(bytes_t certs[$], int context_bytes = 0, int extension_bytes = 0);
      bytes_t list;
      int list_at;
      int starts[$];
      int ends[$];
      foreach (certs[i]) begin
        starts.push_back(list.size());
        append(list, entry(certs[i], tls13, extension_bytes));
        ends.push_back(list.size());
      end
      list_at = data.size() + 4 + (tls13 ? 1 + context_bytes : 0) + 3;
      append(data, certificate_message(tls13, list, context_bytes));
      foreach (starts[i]) begin
        span_start.push_back(list_at + starts[i]);
        span_end.push_back(list_at + ends[i]);
      end
    endfunction

    function bit done();
      return position >= data.size();
    endfunction

    // 1 while the next byte to send lies strictly inside an entry that has begun
    function bit inside_entry();
      foreach (span_start[i])
        if (position > span_start[i] && position < span_end[i]) return 1;
      return 0;
    endfunction

    // 1 when the next count bytes would begin an entry
    function bit enters_entry(int count);
      foreach (span_start[i])
        if (span_start[i] >= position && span_start[i] < position + count) return 1;
      return 0;
    endfunction

    function int next_entry_end();
      foreach (span_end[i]) if (span_end[i] > position) return span_end[i];
      return data.size();
    endfunction

    // The end of the list that holds the first entry.
    function int first_list_end();
      int last = span_end[0];
      for (int i = 1; i < span_start.size() && span_start[i] == last; i++) last = span_end[i];
      return last;
    endfunction

    static function int beat_size(int policy);
      if (policy == BEATS_MIXED) return random_chance(85) ? 32 : random_range(1, 31);
      if (policy > 0) return policy;
      if (policy == BEATS_RANDOM) return random_chance(4) ? 0 : random_range(1, 32);
      return random_range(1, -policy);
    endfunction

    // The next beat of at most count bytes. The first carries the new connection bit.
    function input_beat_t beat(int count);
      bytes_t out;
      while (count > 0 && position < data.size()) begin
        out.push_back(data[position]);
        position++;
        count--;
      end
      beat = payload_beat(flow, new_conn, tls13, out);
      new_conn = 0;
    endfunction

    // Beats up to the given byte position, so that a beat ends exactly there.
    function void upto(int target, int policy, ref input_beat_t beats[$]);
      while (position < target) begin
        int size = beat_size(policy);
        if (size > target - position) size = target - position;
        beats.push_back(beat(size));
      end
    endfunction

    // Beats of several streams in random order. A stream may begin an entry only while
    // fewer than entry_limit others are inside one, so that a lane is free for it.
    static function void interleave(flow_stream jobs[$], int policy, int entry_limit,
                                    ref input_beat_t beats[$]);
      forever begin
        int ready[$];
        int waiting[$];
        int busy = 0;
        flow_stream s;
        int size;
        foreach (jobs[i]) if (!jobs[i].done() && jobs[i].inside_entry()) busy++;
        foreach (jobs[i]) begin
          if (jobs[i].done()) continue;
          if (!jobs[i].inside_entry() && jobs[i].enters_entry(32) && busy >= entry_limit)
            waiting.push_back(i);
          else
            ready.push_back(i);
        end
        if (ready.size() == 0 && waiting.size() == 0) break;
        if (ready.size() == 0) ready = waiting;
        s = jobs[ready[random_range(0, ready.size() - 1)]];
        size = beat_size(policy);
        if (!s.inside_entry() && busy >= entry_limit)
          foreach (s.span_start[k])
            if (s.span_start[k] >= s.position && s.span_start[k] < s.position + size)
              size = s.span_start[k] - s.position;
        beats.push_back(s.beat(size));
      end
    endfunction
  endclass

  // BUILDERS
  // Static methods, so that a simulator does not copy the builders into every caller.
  class cim_tb_builder;

    static function bytes_t build(cert_options_t o, int serial);
      return certificate(o, serial);
    endfunction

    // A well-formed certificate of about the given size.
    static function bytes_t sized(int size, int serial);
      cert_options_t o = plain_options(0);
      bytes_t c = build(o, serial);
      o.padding = size > c.size() + 4 ? size - c.size() - 4 : 0;
      return build(o, serial);
    endfunction

    // Random options and a size between low and high bytes.
    static function bytes_t random(int low, int high, int serial, fault_t fault = FAULT_NONE);
      cert_options_t o = random_options(0);
      bytes_t c;
      int target = random_range(low, high);
      o.fault = fault;
      c = build(o, serial);
      o.padding = target > c.size() + 4 ? target - c.size() - 4 : 0;
      return build(o, serial);
    endfunction

    static function bytes_t compact(int serial, int san_names = 1);
      return cim_model_pkg::small_certificate(serial, san_names);
    endfunction

    // The serial field of a certificate with a four-byte serial number, and its key.
    static function logic [63:0] serial_key(int serial);
      bytes_t field = '{8'h02, 8'h04};
      bytes_t value = big_endian(serial, 4);
      value[0] = 8'h40 | (value[0] & 8'h3F);
      append(field, value);
      return cim_model_pkg::crc64(field);
    endfunction

    // A serial number whose key lands on the given bank and row.
    static function int serial_at(int bank, int row, int from);
      for (int s = from; s < from + 400000; s++) begin
        logic [63:0] key = serial_key(s);
        if (int'(key[2:0]) == bank && int'(key[10:3]) == row) return s;
      end
      return -1;
    endfunction

  endclass

endpackage
