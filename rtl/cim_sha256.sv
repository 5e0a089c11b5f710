// SHA-256 compression of one padded 64-byte block in 64 rounds and one update cycle.
module cim_sha256 (
  input  logic         clk,
  input  logic         reset,
  input  logic         start,
  input  logic         first,
  input  logic [511:0] block,
  output logic         ready,
  output logic         done,
  output logic [255:0] digest
);
  // Latency: a block started in cycle t raises done in cycle t+67. The next block may start in cycle t+67.

  localparam logic [31:0] IV [8] = '{
    32'h6A09E667, 32'hBB67AE85, 32'h3C6EF372, 32'hA54FF53A,
    32'h510E527F, 32'h9B05688C, 32'h1F83D9AB, 32'h5BE0CD19
  };

  localparam logic [31:0] ROUND_KEY [64] = '{
    32'h428A2F98, 32'h71374491, 32'hB5C0FBCF, 32'hE9B5DBA5, 32'h3956C25B, 32'h59F111F1, 32'h923F82A4, 32'hAB1C5ED5,
    32'hD807AA98, 32'h12835B01, 32'h243185BE, 32'h550C7DC3, 32'h72BE5D74, 32'h80DEB1FE, 32'h9BDC06A7, 32'hC19BF174,
    32'hE49B69C1, 32'hEFBE4786, 32'h0FC19DC6, 32'h240CA1CC, 32'h2DE92C6F, 32'h4A7484AA, 32'h5CB0A9DC, 32'h76F988DA,
    32'h983E5152, 32'hA831C66D, 32'hB00327C8, 32'hBF597FC7, 32'hC6E00BF3, 32'hD5A79147, 32'h06CA6351, 32'h14292967,
    32'h27B70A85, 32'h2E1B2138, 32'h4D2C6DFC, 32'h53380D13, 32'h650A7354, 32'h766A0ABB, 32'h81C2C92E, 32'h92722C85,
    32'hA2BFE8A1, 32'hA81A664B, 32'hC24B8B70, 32'hC76C51A3, 32'hD192E819, 32'hD6990624, 32'hF40E3585, 32'h106AA070,
    32'h19A4C116, 32'h1E376C08, 32'h2748774C, 32'h34B0BCB5, 32'h391C0CB3, 32'h4ED8AA4A, 32'h5B9CCA4F, 32'h682E6FF3,
    32'h748F82EE, 32'h78A5636F, 32'h84C87814, 32'h8CC70208, 32'h90BEFFFA, 32'hA4506CEB, 32'hBEF9A3F7, 32'hC67178F2
  };

  // 3:2 compressor, carry word already shifted left
  function automatic logic [63:0] compress(logic [31:0] x, logic [31:0] y, logic [31:0] z);
    logic [31:0] sum;
    logic [31:0] carry;
    sum = x ^ y ^ z;
    carry = (x & y) | (x & z) | (y & z);
    return {carry[30:0], 1'b0, sum};
  endfunction

  function automatic logic [31:0] rotr(logic [31:0] x, int amount);
    return (x >> amount) | (x << (32 - amount));
  endfunction

  // CONTROL
  logic       sched_active;            // schedule stage forms K+W of step sched_step
  logic [5:0] sched_step;
  logic       sched_first;
  logic       loading;                 // step 0: working state takes H or the initial value
  logic       round_active;
  logic       round_last;
  logic       update;                  // first idle cycle: H takes H plus the working state

  always_ff @(posedge clk) begin
    if (reset) begin
      sched_active <= 1'b0;
      sched_step <= '0;
      ready <= 1'b1;
      loading <= 1'b0;
      round_active <= 1'b0;
      update <= 1'b0;
      done <= 1'b0;
    end else begin
      loading <= start && ready;
      if (start && ready) begin
        sched_active <= 1'b1;
        sched_step <= '0;
      end else if (sched_active) begin
        sched_active <= sched_step != 6'd63;
        sched_step <= sched_step + 6'd1;
      end
      round_active <= sched_active;
      update <= round_active && round_last;
      done <= update;
      if (start && ready)
        ready <= 1'b0;
      else if (update)
        ready <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (start && ready)
      sched_first <= first;
    round_last <= sched_step == 6'd63;
  end

  // MESSAGE SCHEDULE
  logic [31:0] w [16];
  logic [31:0] small_sigma_0;
  logic [31:0] small_sigma_1;
  logic [63:0] w_level_1;
  logic [63:0] w_level_2;

  assign small_sigma_0 = rotr(w[1], 7) ^ rotr(w[1], 18) ^ (w[1] >> 3);
  assign small_sigma_1 = rotr(w[14], 17) ^ rotr(w[14], 19) ^ (w[14] >> 10);
  assign w_level_1 = compress(w[0], w[9], small_sigma_0);
  assign w_level_2 = compress(w_level_1[31:0], w_level_1[63:32], small_sigma_1);

  always_ff @(posedge clk) begin
    if (start && ready) begin
      for (int i = 0; i < 16; i++)
        w[i] <= {block[32*i +: 8], block[32*i+8 +: 8], block[32*i+16 +: 8], block[32*i+24 +: 8]};
    end else if (sched_active) begin
      for (int i = 0; i < 15; i++)
        w[i] <= w[i+1];
      w[15] <= w_level_2[31:0] + w_level_2[63:32];
    end
  end

  // ROUND WORDS
  // The next round's h and d are the current g and c, so K + W + h and K + W + h + d are formed a cycle
  // ahead. For step 0, g and c take H7 and H3 in the start cycle.
  logic [31:0] a, b, c, d, e, f, g, h;
  logic [63:0] kwh_level_1;
  logic [63:0] kwhd_level_2;
  logic [31:0] round_key;              // K of step sched_step
  logic [31:0] kwh;                    // K + W + h of the next round
  logic [31:0] kwhd;                   // K + W + h + d of the next round

  assign kwh_level_1 = compress(round_key, w[0], g);
  assign kwhd_level_2 = compress(kwh_level_1[31:0], kwh_level_1[63:32], c);

  always_ff @(posedge clk) begin
    if (start && ready)
      round_key <= ROUND_KEY[0];
    else if (sched_active)
      round_key <= ROUND_KEY[sched_step + 6'd1];
    if (sched_active) begin
      kwh <= kwh_level_1[31:0] + kwh_level_1[63:32];
      kwhd <= kwhd_level_2[31:0] + kwhd_level_2[63:32];
    end
  end

  // ROUND
  logic [31:0] big_sigma_0;
  logic [31:0] big_sigma_1;
  logic [31:0] choose;
  logic [31:0] majority;
  logic [63:0] a_level_1;
  logic [63:0] a_level_2;
  logic [63:0] a_level_3;
  logic [63:0] e_level_1;
  logic [31:0] a_next;
  logic [31:0] e_next;

  assign big_sigma_0 = rotr(a, 2) ^ rotr(a, 13) ^ rotr(a, 22);
  assign big_sigma_1 = rotr(e, 6) ^ rotr(e, 11) ^ rotr(e, 25);
  assign choose = (e & f) | (~e & g);
  assign majority = (a & b) | (a & c) | (b & c);

  // T1 + T2, five words, the two sigma words last since they arrive latest
  assign a_level_1 = compress(kwh, choose, majority);
  assign a_level_2 = compress(a_level_1[31:0], a_level_1[63:32], big_sigma_1);
  assign a_level_3 = compress(a_level_2[31:0], a_level_2[63:32], big_sigma_0);
  assign a_next = a_level_3[31:0] + a_level_3[63:32];

  // d + T1, three words
  assign e_level_1 = compress(kwhd, choose, big_sigma_1);
  assign e_next = e_level_1[31:0] + e_level_1[63:32];

  // WORKING STATE
  always_ff @(posedge clk) begin
    if (round_active) begin
      a <= a_next;
      b <= a;
      c <= b;
      d <= c;
      e <= e_next;
      f <= e;
      g <= f;
      h <= g;
    end else if (loading) begin
      a <= sched_first ? IV[0] : digest[255:224];
      b <= sched_first ? IV[1] : digest[223:192];
      c <= sched_first ? IV[2] : digest[191:160];
      d <= sched_first ? IV[3] : digest[159:128];
      e <= sched_first ? IV[4] : digest[127:96];
      f <= sched_first ? IV[5] : digest[95:64];
      g <= sched_first ? IV[6] : digest[63:32];
      h <= sched_first ? IV[7] : digest[31:0];
    end else if (start && ready) begin
      c <= first ? IV[3] : digest[159:128];
      g <= first ? IV[7] : digest[31:0];
    end
  end

  // CHAINING VALUE
  logic [31:0] state [8];
  logic [31:0] base [8];

  assign state = '{a, b, c, d, e, f, g, h};

  always_comb begin
    for (int i = 0; i < 8; i++)
      base[i] = sched_first ? IV[i] : digest[255-32*i -: 32];
  end

  always_ff @(posedge clk) begin
    if (update) begin
      for (int i = 0; i < 8; i++)
        digest[255-32*i -: 32] <= base[i] + state[i];
    end
  end

endmodule
