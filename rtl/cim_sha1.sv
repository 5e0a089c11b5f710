// SHA-1 compression of one padded 64-byte block in 80 cycles.
module cim_sha1 (
  input  logic         clk,
  input  logic         reset,
  input  logic         start,
  input  logic         first,
  input  logic [511:0] block,
  output logic         ready,
  output logic         done,
  output logic [159:0] digest
);
  // Latency: a block started in cycle t raises done in cycle t+82. The next block may start in cycle t+80.

  localparam logic [31:0] IV [5] = '{32'h67452301, 32'hEFCDAB89, 32'h98BADCFE, 32'h10325476, 32'hC3D2E1F0};
  localparam logic [31:0] ROUND_KEY [4] = '{32'h5A827999, 32'h6ED9EBA1, 32'h8F1BBCDC, 32'hCA62C1D6};

  // 3:2 compressor, carry word already shifted left
  function automatic logic [63:0] compress(logic [31:0] x, logic [31:0] y, logic [31:0] z);
    logic [31:0] sum;
    logic [31:0] carry;
    sum = x ^ y ^ z;
    carry = (x & y) | (x & z) | (y & z);
    return {carry[30:0], 1'b0, sum};
  endfunction

  function automatic logic [31:0] rotl(logic [31:0] x, int amount);
    return (x << amount) | (x >> (32 - amount));
  endfunction

  // CONTROL
  logic       sched_active;            // schedule stage forms K+W of step sched_step
  logic [6:0] sched_step;
  logic       sched_first;
  logic       loading;                 // step 0: working state takes H or the initial value
  logic       round_active;
  logic       round_last;
  logic       round_choose;            // rounds 0 to 19
  logic       round_majority;          // rounds 40 to 59
  logic       round_first;

  always_ff @(posedge clk) begin
    if (reset) begin
      sched_active <= 1'b0;
      sched_step <= '0;
      ready <= 1'b1;
      loading <= 1'b0;
      round_active <= 1'b0;
      done <= 1'b0;
    end else begin
      loading <= start && ready;
      if (start && ready) begin
        sched_active <= 1'b1;
        sched_step <= '0;
        ready <= 1'b0;
      end else if (sched_active) begin
        sched_active <= sched_step != 7'd79;
        sched_step <= sched_step + 7'd1;
        if (sched_step == 7'd78)
          ready <= 1'b1;
      end
      round_active <= sched_active;
      done <= round_active && round_last;
    end
  end

  always_ff @(posedge clk) begin
    if (start && ready)
      sched_first <= first;
    round_last <= sched_step == 7'd79;
    round_choose <= sched_step < 7'd20;
    round_majority <= sched_step >= 7'd40 && sched_step < 7'd60;
    round_first <= sched_first;
  end

  // MESSAGE SCHEDULE
  logic [31:0] w [16];
  logic [31:0] kw;                     // K + W of the next round, plus H0 for round 79
  logic [31:0] step_key;
  logic [31:0] fold;
  logic [63:0] kw_tree;

  always_comb begin
    if (sched_step < 7'd20)
      step_key = ROUND_KEY[0];
    else if (sched_step < 7'd40)
      step_key = ROUND_KEY[1];
    else if (sched_step < 7'd60)
      step_key = ROUND_KEY[2];
    else
      step_key = ROUND_KEY[3];
  end

  // H0 enters round 79 through its K+W word, so the round needs no extra compressor level.
  assign fold = sched_step != 7'd79 ? 32'd0 : sched_first ? IV[0] : digest[159:128];
  assign kw_tree = compress(step_key, w[0], fold);

  always_ff @(posedge clk) begin
    if (start && ready) begin
      for (int i = 0; i < 16; i++)
        w[i] <= {block[32*i +: 8], block[32*i+8 +: 8], block[32*i+16 +: 8], block[32*i+24 +: 8]};
    end else if (sched_active) begin
      for (int i = 0; i < 15; i++)
        w[i] <= w[i+1];
      w[15] <= rotl(w[13] ^ w[8] ^ w[2] ^ w[0], 1);
    end
    if (sched_active)
      kw <= kw_tree[31:0] + kw_tree[63:32];
  end

  // ROUND
  logic [31:0] a, b, c, d, e;
  logic [31:0] logic_f;
  logic [63:0] level_1;
  logic [63:0] level_2;
  logic [31:0] a_next;

  always_comb begin
    if (round_choose)
      logic_f = (b & c) | (~b & d);
    else if (round_majority)
      logic_f = (b & c) | (b & d) | (c & d);
    else
      logic_f = b ^ c ^ d;
  end

  assign level_1 = compress(rotl(a, 5), e, kw);
  assign level_2 = compress(level_1[31:0], level_1[63:32], logic_f);
  assign a_next = level_2[31:0] + level_2[63:32];

  // CHAINING VALUE
  // The final b to e equal a, rotl30(b), c and d during round 79, so H1 to H4 are summed from registers.
  logic [31:0] h1_base, h2_base, h3_base, h4_base;
  logic [31:0] h1_sum, h2_sum, h3_sum, h4_sum;

  assign h1_base = round_first ? IV[1] : digest[127:96];
  assign h2_base = round_first ? IV[2] : digest[95:64];
  assign h3_base = round_first ? IV[3] : digest[63:32];
  assign h4_base = round_first ? IV[4] : digest[31:0];
  assign h1_sum = h1_base + a;
  assign h2_sum = h2_base + rotl(b, 30);
  assign h3_sum = h3_base + c;
  assign h4_sum = h4_base + d;

  always_ff @(posedge clk) begin
    if (round_active && round_last)
      digest <= {a_next, h1_sum, h2_sum, h3_sum, h4_sum};
  end

  // WORKING STATE
  // A first block that starts during round 79 of the previous one takes the initial value instead.
  always_ff @(posedge clk) begin
    if (round_active && !(loading && sched_first)) begin
      a <= a_next;
      b <= round_last ? h1_sum : a;
      c <= round_last ? h2_sum : rotl(b, 30);
      d <= round_last ? h3_sum : c;
      e <= round_last ? h4_sum : d;
    end else if (loading) begin
      a <= sched_first ? IV[0] : digest[159:128];
      b <= sched_first ? IV[1] : digest[127:96];
      c <= sched_first ? IV[2] : digest[95:64];
      d <= sched_first ? IV[3] : digest[63:32];
      e <= sched_first ? IV[4] : digest[31:0];
    end
  end

endmodule
