`timescale 1ns/1ps

module cim_hash_tb;

  typedef byte unsigned bytes_t[$];

  // CLOCK AND RESET
  real period_ns = 1.176;
  logic clk = 1'b0;
  logic reset = 1'b1;
  longint unsigned cycle = 0;
  int errors = 0;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) clk = ~clk;
  end

  always @(posedge clk)
    cycle <= cycle + 1;

  initial begin
    #(20_000 * period_ns);
    $display("watchdog expired at cycle %0d", cycle);
    $display("BENCH FAIL");
    $fatal(1, "hash bench watchdog");
  end

  function automatic void fail(string message);
    $display("ERROR cycle %0d: %s", cycle, message);
    errors++;
  endfunction

  // DESIGN UNDER TEST
  logic         start = 1'b0;
  logic         first = 1'b0;
  logic [511:0] block = '0;
  logic         sha1_ready;
  logic         sha1_done;
  logic [159:0] sha1_digest;
  logic         sha256_ready;
  logic         sha256_done;
  logic [255:0] sha256_digest;
  logic         crc_clear = 1'b0;
  logic         crc_enable = 1'b0;
  logic [7:0]   crc_data = '0;
  logic [63:0]  crc;

  cim_sha1 u_sha1 (
    .clk(clk), .reset(reset), .start(start), .first(first), .block(block),
    .ready(sha1_ready), .done(sha1_done), .digest(sha1_digest)
  );

  cim_sha256 u_sha256 (
    .clk(clk), .reset(reset), .start(start), .first(first), .block(block),
    .ready(sha256_ready), .done(sha256_done), .digest(sha256_digest)
  );

  cim_crc64 u_crc64 (
    .clk(clk), .reset(reset), .clear(crc_clear), .enable(crc_enable), .data(crc_data), .crc(crc)
  );

  // MESSAGES AND PADDING
  logic [511:0] blocks [$];
  bit           block_first [$];
  bit           block_last [$];
  int           block_gap [$];         // cycles from this block's start to the next one

  function automatic bytes_t text(string value);
    bytes_t result;
    for (int i = 0; i < value.len(); i++)
      result.push_back(value[i]);
    return result;
  endfunction

  function automatic bytes_t repeated(byte unsigned value, int count);
    bytes_t result;
    for (int i = 0; i < count; i++)
      result.push_back(value);
    return result;
  endfunction

  function automatic void add_message(bytes_t message, int extra_gap = 0);
    bytes_t padded;
    longint unsigned bits;
    int count;
    padded = message;
    bits = 64'(message.size()) * 8;
    padded.push_back(8'h80);
    while (padded.size() % 64 != 56)
      padded.push_back(8'h00);
    for (int i = 7; i >= 0; i--)
      padded.push_back(bits[8*i +: 8]);
    count = padded.size() / 64;
    for (int k = 0; k < count; k++) begin
      logic [511:0] value;
      for (int i = 0; i < 64; i++)
        value[8*i +: 8] = padded[64*k + i];
      blocks.push_back(value);
      block_first.push_back(k == 0);
      block_last.push_back(k == count - 1);
      block_gap.push_back(k < count - 1 ? 80 + extra_gap : 80);
    end
  endfunction

  // MONITOR
  // Every accepted start is matched with its done, and the digest must hold from done to the next start.
  longint unsigned sha1_started [$];
  longint unsigned sha256_started [$];
  bit              sha1_last [$];
  bit              sha256_last [$];
  logic [159:0]    sha1_results [$];
  logic [255:0]    sha256_results [$];
  bit              scheduled = 1'b0;   // the driver expects both cores ready
  bit              sha1_hold = 1'b0;
  bit              sha256_hold = 1'b0;
  logic [159:0]    sha1_held;
  logic [255:0]    sha256_held;
  bit              current_last = 1'b0;

  always @(posedge clk) begin
    if (!reset) begin
      if (start && scheduled && !(sha1_ready && sha256_ready))
        fail("ready low at a scheduled start");
      if (start && !scheduled && (sha1_ready || sha256_ready))
        fail("ready high in the middle of a block");

      if (sha1_hold && !sha1_done && sha1_digest !== sha1_held)
        fail("SHA-1 digest changed before the next start");
      if (sha256_hold && !sha256_done && sha256_digest !== sha256_held)
        fail("SHA-256 digest changed before the next start");

      if (start && sha1_ready) begin
        sha1_started.push_back(cycle);
        sha1_last.push_back(current_last);
        sha1_hold = 1'b0;
      end
      if (start && sha256_ready) begin
        sha256_started.push_back(cycle);
        sha256_last.push_back(current_last);
        sha256_hold = 1'b0;
      end

      if (sha1_done) begin
        if (sha1_started.size() == 0) begin
          fail("SHA-1 done without a block");
        end else begin
          if (cycle - sha1_started[0] != 82)
            fail($sformatf("SHA-1 latency %0d, expected 82", cycle - sha1_started[0]));
          void'(sha1_started.pop_front());
          if (sha1_last.pop_front())
            sha1_results.push_back(sha1_digest);
        end
        sha1_hold = 1'b1;
        sha1_held = sha1_digest;
      end
      if (sha256_done) begin
        if (sha256_started.size() == 0) begin
          fail("SHA-256 done without a block");
        end else begin
          if (cycle - sha256_started[0] != 67)
            fail($sformatf("SHA-256 latency %0d, expected 67", cycle - sha256_started[0]));
          void'(sha256_started.pop_front());
          if (sha256_last.pop_front())
            sha256_results.push_back(sha256_digest);
        end
        sha256_hold = 1'b1;
        sha256_held = sha256_digest;
      end
    end
  end

  // BLOCK DRIVER
  // Inputs change at the falling edge, away from the edge at which the cores and the monitor sample them.
  // The block input carries random data outside the start cycle, which shows that the cores copy it.
  task automatic run_blocks();
    while (blocks.size() > 0) begin
      int gap;
      start = 1'b1;
      scheduled = 1'b1;
      first = block_first.pop_front();
      current_last = block_last.pop_front();
      block = blocks.pop_front();
      gap = block_gap.pop_front();
      @(negedge clk);
      start = 1'b0;
      scheduled = 1'b0;
      first = 1'($urandom);
      for (int i = 0; i < 16; i++)
        block[32*i +: 32] = $urandom;
      repeat (gap - 1)
        @(negedge clk);
    end
    while (sha1_started.size() > 0 || sha256_started.size() > 0)
      @(negedge clk);
    repeat (3)
      @(negedge clk);
  endtask

  // A start while both cores are busy must be ignored.
  task automatic stray_start(int delay);
    repeat (delay)
      @(negedge clk);
    start = 1'b1;
    first = 1'b1;
    for (int i = 0; i < 16; i++)
      block[32*i +: 32] = $urandom;
    @(negedge clk);
    start = 1'b0;
  endtask

  function automatic bytes_t sha1_bytes(logic [159:0] value);
    bytes_t result;
    for (int i = 19; i >= 0; i--)
      result.push_back(value[8*i +: 8]);
    return result;
  endfunction

  function automatic bytes_t sha256_bytes(logic [255:0] value);
    bytes_t result;
    for (int i = 31; i >= 0; i--)
      result.push_back(value[8*i +: 8]);
    return result;
  endfunction

  function automatic bytes_t pad_key(bytes_t key, byte unsigned mask);
    bytes_t result;
    for (int i = 0; i < 64; i++)
      result.push_back((i < key.size() ? key[i] : 8'h00) ^ mask);
    return result;
  endfunction

  task automatic check_sha1(string name, logic [159:0] expected);
    logic [159:0] value;
    if (sha1_results.size() == 0) begin
      fail({name, ": no SHA-1 result"});
      return;
    end
    value = sha1_results.pop_front();
    if (value !== expected)
      fail($sformatf("%s: SHA-1 %h, expected %h", name, value, expected));
    else
      $display("%s: SHA-1 %h ok", name, value);
  endtask

  task automatic check_sha256(string name, logic [255:0] expected);
    logic [255:0] value;
    if (sha256_results.size() == 0) begin
      fail({name, ": no SHA-256 result"});
      return;
    end
    value = sha256_results.pop_front();
    if (value !== expected)
      fail($sformatf("%s: SHA-256 %h, expected %h", name, value, expected));
    else
      $display("%s: SHA-256 %h ok", name, value);
  endtask

  // CRC DRIVER
  task automatic crc_field(bytes_t field, bit clear_apart, int max_idle);
    if (clear_apart) begin
      crc_clear = 1'b1;
      crc_enable = 1'b0;
      crc_data = 8'($urandom);
      @(negedge clk);
    end
    for (int i = 0; i < field.size(); i++) begin
      crc_clear = !clear_apart && i == 0;
      crc_enable = 1'b1;
      crc_data = field[i];
      @(negedge clk);
      repeat ($urandom_range(max_idle, 0)) begin
        crc_clear = 1'b0;
        crc_enable = 1'b0;
        crc_data = 8'($urandom);
        @(negedge clk);
      end
    end
    crc_clear = 1'b0;
    crc_enable = 1'b0;
    crc_data = 8'($urandom);
  endtask

  task automatic check_crc(string name, logic [63:0] expected);
    if (crc !== expected)
      fail($sformatf("%s: CRC-64 %h, expected %h", name, crc, expected));
    else
      $display("%s: CRC-64 %h ok", name, crc);
  endtask

  // TESTS
  // Expected values are typed in from these sources:
  //   NIST example values for FIPS PUB 180-4 "Secure Hash Standard", SHA-1 and SHA-256, "One-Block Message
  //   Sample" and "Two-Block Message Sample".
  //   RFC 2202 "Test Cases for HMAC-MD5 and HMAC-SHA-1", section 3, test case 7.
  //   RFC 4231 "Identifiers and Test Vectors for HMAC-SHA-224, HMAC-SHA-256, HMAC-SHA-384, and
  //   HMAC-SHA-512", section 4.7 (test case 6).
  //   "Catalogue of parametrised CRC algorithms", entry CRC-64/XZ, check value.
  localparam string MESSAGE_TWO_BLOCKS = "abcdbcdecdefdefgefghfghighijhijkijkljklmklmnlmnomnopnopq";
  localparam string HMAC_SHA1_DATA = "Test Using Larger Than Block-Size Key and Larger Than One Block-Size Data";
  localparam string HMAC_SHA256_DATA = "Test Using Larger Than Block-Size Key - Hash Key First";

  initial begin
    bytes_t key;
    bytes_t inner;
    logic [159:0] sha1_value;
    logic [255:0] sha256_value;

    repeat (8)
      @(negedge clk);
    reset = 1'b0;
    @(negedge clk);
    if (!sha1_ready || !sha256_ready)
      fail("cores not ready after reset");
    if (crc !== 64'd0)
      fail($sformatf("CRC-64 after reset %h, expected 0", crc));

    // Three messages with every block 80 cycles after the last, so each message's first block starts
    // while the previous message's SHA-1 done is still pending. The 131-byte key has three blocks.
    add_message(text("abc"));
    add_message(text(MESSAGE_TWO_BLOCKS));
    add_message(repeated(8'hAA, 131));
    run_blocks();
    check_sha1("abc", 160'hA9993E36_4706816A_BA3E2571_7850C26C_9CD0D89D);
    check_sha256("abc", 256'hBA7816BF_8F01CFEA_414140DE_5DAE2223_B00361A3_96177A9C_B410FF61_F20015AD);
    check_sha1("two blocks", 160'h84983E44_1C3BD26E_BAAE4AA1_F95129E5_E54670F1);
    check_sha256("two blocks", 256'h248D6A61_D20638B8_E5C02693_0C3E6039_A33CE459_64FF2167_F6ECEDD4_19DB06C1);
    void'(sha1_results.pop_front());
    sha256_value = sha256_results.pop_front();

    // HMAC-SHA-256 with the hashed 131-byte key
    key = sha256_bytes(sha256_value);
    inner = pad_key(key, 8'h36);
    inner = {inner, text(HMAC_SHA256_DATA)};
    add_message(inner);
    run_blocks();
    void'(sha1_results.pop_front());
    sha256_value = sha256_results.pop_front();
    add_message({pad_key(key, 8'h5C), sha256_bytes(sha256_value)});
    run_blocks();
    void'(sha1_results.pop_front());
    check_sha256("HMAC-SHA-256 case 6",
                 256'h60E43159_1EE0B67F_0D8A26AA_CBF5B77F_8E0BC621_3728C514_0546040F_0EE37F54);

    // HMAC-SHA-1 with an 80-byte key, whose inner message has three blocks
    add_message(repeated(8'hAA, 80));
    run_blocks();
    void'(sha256_results.pop_front());
    key = sha1_bytes(sha1_results.pop_front());
    inner = pad_key(key, 8'h36);
    inner = {inner, text(HMAC_SHA1_DATA)};
    add_message(inner);
    run_blocks();
    void'(sha256_results.pop_front());
    sha1_value = sha1_results.pop_front();
    add_message({pad_key(key, 8'h5C), sha1_bytes(sha1_value)});
    run_blocks();
    void'(sha256_results.pop_front());
    check_sha1("HMAC-SHA-1 case 7", 160'hE8E99D0F_45237D78_6D6BBAA7_965C7808_BBFF1A91);

    // Idle gaps inside a message and a start while the cores are busy
    add_message(text(MESSAGE_TWO_BLOCKS), 37);
    add_message(text("abc"));
    fork
      run_blocks();
      stray_start(30);
    join
    check_sha1("two blocks with a gap", 160'h84983E44_1C3BD26E_BAAE4AA1_F95129E5_E54670F1);
    check_sha256("two blocks with a gap",
                 256'h248D6A61_D20638B8_E5C02693_0C3E6039_A33CE459_64FF2167_F6ECEDD4_19DB06C1);
    check_sha1("abc after a gap", 160'hA9993E36_4706816A_BA3E2571_7850C26C_9CD0D89D);
    check_sha256("abc after a gap",
                 256'hBA7816BF_8F01CFEA_414140DE_5DAE2223_B00361A3_96177A9C_B410FF61_F20015AD);
    if (sha1_results.size() != 0 || sha256_results.size() != 0)
      fail("digests left over");

    // CRC-64/XZ check value, with clear and first byte together, clear alone, and idle cycles
    crc_field(text("123456789"), 1'b0, 0);
    check_crc("check value", 64'h995DC9BB_DF1939FA);
    crc_field(text("12345"), 1'b0, 2);
    crc_field(text("123456789"), 1'b0, 3);
    check_crc("check value after a field", 64'h995DC9BB_DF1939FA);
    repeat (5)
      @(negedge clk);
    check_crc("held while idle", 64'h995DC9BB_DF1939FA);
    crc_field(text("123456789"), 1'b1, 2);
    check_crc("check value, clear apart", 64'h995DC9BB_DF1939FA);
    crc_field(text(""), 1'b1, 0);
    check_crc("empty field", 64'd0);

    if (errors == 0) begin
      $display("BENCH PASS");
      $finish;
    end else begin
      $display("BENCH FAIL");
      $fatal(1, "hash bench: %0d errors", errors);
    end
  end

endmodule
