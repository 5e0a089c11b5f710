// Expected report records and their matching against the records received.
package cim_tb_scoreboard_pkg;

  import cim_tb_pkg::*;

  class cim_tb_scoreboard;

    typedef struct {
      logic [255:0] record;
      logic [255:0] mask;             // set bits are left out of the comparison
      logic [255:0] other;            // an equally valid second outcome
      logic [255:0] other_mask;
      bit           has_other;
      bit           optional;
      bit           matched;
      bit           other_seen;
    } expect_t;

    expect_t      expected[$];
    logic [255:0] unexpected[$];
    int           seen_other;         // matches of the second outcome
    int           seen_optional;

    function new();
      clear();
    endfunction

    function void clear();
      expected.delete();
      unexpected.delete();
      seen_other = 0;
      seen_optional = 0;
    endfunction

    function void add(logic [255:0] record, logic [255:0] mask, bit optional = 0);
      expect_t e;
      e.record = record;
      e.mask = mask;
      e.other = '0;
      e.other_mask = '0;
      e.has_other = 0;
      e.optional = optional;
      e.matched = 0;
      e.other_seen = 0;
      expected.push_back(e);
    endfunction

    function void add_either(logic [255:0] record, logic [255:0] mask, logic [255:0] other,
                             logic [255:0] other_mask, bit optional = 0);
      add(record, mask, optional);
      expected[expected.size() - 1].other = other;
      expected[expected.size() - 1].other_mask = other_mask;
      expected[expected.size() - 1].has_other = 1;
    endfunction

    static function bit same(logic [255:0] a, logic [255:0] b, logic [255:0] mask);
      return ((a ^ b) & ~mask) == '0;
    endfunction

    // Required expectations are taken before optional ones.
    function void receive(logic [255:0] record);
      for (int pass = 0; pass < 2; pass++)
        foreach (expected[i]) begin
          if (expected[i].matched || expected[i].optional != pass) continue;
          if (same(record, expected[i].record, expected[i].mask)) begin
            expected[i].matched = 1;
            if (pass == 1) seen_optional++;
            return;
          end
          if (expected[i].has_other && same(record, expected[i].other, expected[i].other_mask)) begin
            expected[i].matched = 1;
            expected[i].other_seen = 1;
            seen_other++;
            if (pass == 1) seen_optional++;
            return;
          end
        end
      unexpected.push_back(record);
    endfunction

    function int missing();
      int n = 0;
      foreach (expected[i]) if (!expected[i].matched && !expected[i].optional) n++;
      return n;
    endfunction

    function int required();
      int n = 0;
      foreach (expected[i]) if (!expected[i].optional) n++;
      return n;
    endfunction

    // Reports every missing and unexpected record, then starts afresh.
    function void close(string stage);
      int shown = 0;
      foreach (expected[i])
        if (!expected[i].matched && !expected[i].optional) begin
          if (shown++ < 12)
            fail($sformatf("%s: missing record %s%s", stage, describe(expected[i].record),
                           expected[i].has_other ? {" or ", describe(expected[i].other)} : ""));
        end
      foreach (unexpected[i])
        if (i < 12) fail($sformatf("%s: unexpected record %s", stage, describe(unexpected[i])));
      if (shown > 12 || unexpected.size() > 12)
        fail($sformatf("%s: %0d records missing and %0d unexpected in all", stage, missing(),
                       unexpected.size()));
      clear();
    endfunction

  endclass

endpackage
