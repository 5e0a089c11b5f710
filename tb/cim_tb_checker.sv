// Reference model feed and expected records of the matcher testbench.
package cim_tb_checker_pkg;

  import cim_pkg::*;
  import cim_tb_pkg::*;
  import cim_tb_scoreboard_pkg::*;

  // Substitutions for model entries that a scenario knows better, each used once.
  localparam int SUB_DROP = 1;
  localparam int SUB_NO_LANE = 2;
  localparam int SUB_LIST_SKIPPED = 3;

  class cim_tb_checker;

    cim_model_pkg::cim_stream_model stream_model;
    cim_model_pkg::cim_table        table_model;
    cim_model_pkg::cim_table        table_old;     // before the writes of a collision stage
    cim_tb_scoreboard               scoreboard;

    int           fed_beats;
    int           fed_entries;
    int           fed_epoch;
    int           checked_reports;
    int           records_checked;
    int           no_lane_seen;
    logic [23:0]  timeout_value;
    bit           allow_no_lane;                   // a lane entry may also end as NO_LANE
    bit           collisions;                      // table writes may meet lookups in flight
    bit           old_taken;
    logic [255:0] counter_records[$];
    int           substitutes[int];

    cim_model_pkg::entry_t colliding[$];
    bit                    colliding_optional[$];

    function new();
      stream_model = new();
      table_model = new();
      table_old = new();
      scoreboard = new();
      fed_beats = 0;
      fed_entries = 0;
      fed_epoch = 0;
      checked_reports = 0;
      records_checked = 0;
      no_lane_seen = 0;
      timeout_value = TIMEOUT_RESET;
      allow_no_lane = 0;
      collisions = 0;
      old_taken = 0;
    endfunction

    // The model's walk and records, called from here alone.
    static function logic [255:0] record_of(cim_model_pkg::entry_t e, cim_model_pkg::cim_table t);
      return cim_model_pkg::entry_record(e, t);
    endfunction

    static function void keys_of(cim_tb_pkg::bytes_t cert, output int status,
                                 output cim_model_pkg::key_t keys[$]);
      cim_model_pkg::cert_keys(cert, status, keys);
    endfunction

    static function int entry_key(int flow, int conn, int index);
      return (flow << 12) | ((conn & 255) << 4) | index;
    endfunction

    function void substitute(int flow, int conn, int index, int kind);
      substitutes[entry_key(flow, conn, index)] = kind;
    endfunction

    function void expect_record(logic [255:0] r, bit lane_masked, bit optional = 0);
      scoreboard.add(r, lane_masked ? cim_model_pkg::record_mask(r) : '0, optional);
    endfunction

    function void expect_entry(cim_model_pkg::entry_t e, bit optional);
      int key = entry_key(e.flow, e.conn, e.index);
      int kind = 0;
      logic [255:0] r;
      logic [255:0] no_lane;
      bit from_lane = e.status == int'(ST_OK) || e.status == int'(ST_ABORTED);

      if (substitutes.exists(key)) begin
        kind = substitutes[key];
        substitutes.delete(key);
      end
      no_lane = cim_model_pkg::reassembly_record(ST_NO_LANE, e.flow, e.conn, e.index, e.list_left,
                                                 e.length);
      case (kind)
        SUB_DROP: return;
        SUB_NO_LANE: begin
          expect_record(no_lane, 0, optional);
          return;
        end
        SUB_LIST_SKIPPED: begin
          expect_record(cim_model_pkg::reassembly_record(ST_LIST_SKIPPED, e.flow, e.conn, e.index,
                                                         e.list_left, 0), 0, optional);
          return;
        end
        default: ;
      endcase

      // Lookups of a certificate sent before the first write of a collision stage may see
      // the table before or after the writes.
      if (collisions && !old_taken && e.status == int'(ST_OK)) begin
        colliding.push_back(e);
        colliding_optional.push_back(optional);
        return;
      end
      r = record_of(e, table_model);
      if (e.status == int'(ST_OK) && (allow_no_lane || optional))
        scoreboard.add_either(r, cim_model_pkg::record_mask(r), no_lane, '0, optional);
      else
        expect_record(r, from_lane, optional);
    endfunction

    function void apply_command(logic [255:0] c, bit optional);
      int bank = int'(c[10:8]);
      int row = int'(c[23:16]);
      int address = int'(c[47:40]);
      case (c[7:0])
        OP_TABLE_WRITE: begin
          if (collisions && !old_taken) begin
            for (int b = 0; b < BANKS; b++)
              for (int r = 0; r < 256; r++) table_old.word[b][r] = table_model.word[b][r];
            old_taken = 1;
          end
          table_model.write(bank, row, c[255:128]);
        end
        OP_TABLE_READ:
          expect_record(cim_model_pkg::table_record(bank, row, table_model.word[bank][row]), 0, optional);
        OP_REG_WRITE:
          if (address == int'(REG_TIMEOUT)) timeout_value = c[87:64];
        OP_REG_READ:
          case (address)
            int'(REG_ID):
              expect_record(cim_model_pkg::register_record(address, ID_VALUE), 0, optional);
            int'(REG_TIMEOUT):
              expect_record(cim_model_pkg::register_record(address, 32'(timeout_value)), 0, optional);
            int'(REG_CERTS), int'(REG_HITS), int'(REG_DROPS):
              if (counter_records.size() > 0) expect_record(counter_records.pop_front(), 0, optional);
              else fail($sformatf("counter %0d read with no expected value", address));
            default:
              expect_record(cim_model_pkg::register_record(address, '0), 0, optional);
          endcase
        default: ;
      endcase
    endfunction

    // Every accepted beat goes to the model in order. Entries of an epoch that a later
    // reset ended may or may not have been reported.
    function void feed(ref taken_t taken[$], input int epoch);
      while (fed_beats < taken.size()) begin
        taken_t t = taken[fed_beats];
        bit optional = t.epoch != epoch;
        fed_beats++;
        if (t.epoch != fed_epoch) begin
          stream_model.reset();
          table_model.clear();
          timeout_value = TIMEOUT_RESET;
          fed_epoch = t.epoch;
        end
        if (t.beat.user[0])
          apply_command(t.beat.data, optional);
        else
          stream_model.push_beat(int'(t.beat.flow), t.beat.user[1], t.beat.user[2], beat_bytes(t.beat));
        while (fed_entries < stream_model.entries.size()) begin
          expect_entry(stream_model.entries[fed_entries], optional);
          fed_entries++;
        end
      end
      foreach (colliding[i]) begin
        logic [255:0] now = record_of(colliding[i], table_model);
        logic [255:0] earlier = record_of(colliding[i], table_old);
        scoreboard.add_either(now, cim_model_pkg::record_mask(now), earlier,
                              cim_model_pkg::record_mask(earlier), colliding_optional[i]);
      end
      colliding.delete();
      colliding_optional.delete();
    endfunction

    function void take(ref report_t reports[$]);
      while (checked_reports < reports.size()) begin
        logic [255:0] r = reports[checked_reports].data;
        if (r[3:0] == REC_CERT && record_status(r) == int'(ST_NO_LANE)) no_lane_seen++;
        scoreboard.receive(r);
        checked_reports++;
      end
    endfunction

    function void close(string stage);
      int required = scoreboard.required();
      if (substitutes.size() != 0) begin
        fail($sformatf("%s: %0d expected entries never came from the model", stage, substitutes.size()));
        substitutes.delete();
      end
      records_checked += required;
      $display("%0.1f ns %s: %0d records expected, %0d other outcomes, %0d optional seen, %0d missing, %0d unexpected",
               $realtime, stage, required, scoreboard.seen_other, scoreboard.seen_optional,
               scoreboard.missing(), scoreboard.unexpected.size());
      scoreboard.close(stage);
    endfunction

    // Table entries for some keys of a certificate, as write commands.
    function void table_entries(cim_tb_pkg::bytes_t cert, int count, int first_id,
                                ref logic [255:0] commands[$]);
      int status;
      cim_model_pkg::key_t keys[$];
      keys_of(cert, status, keys);
      for (int n = 0; n < count && keys.size() > 0; n++) begin
        logic [63:0] key = keys[random_range(0, keys.size() - 1)].key;
        logic [127:0] word;
        logic [255:0] c = '0;
        if (random_chance(50))
          word = table_model.entry_word(key, 16'(first_id + n), 64'h0, 16'h0);
        else
          word = table_model.entry_word(64'(random_word()) << 16, 16'(first_id + n + 100), key,
                                        16'(first_id + n));
        c[7:0] = OP_TABLE_WRITE;
        c[10:8] = key[2:0];
        c[23:16] = key[10:3];
        c[255:128] = word;
        commands.push_back(c);
      end
    endfunction

    static function logic [63:0] sha256_key(cim_tb_pkg::bytes_t cert);
      int status;
      cim_model_pkg::key_t keys[$];
      keys_of(cert, status, keys);
      return keys[keys.size() - 1].key;
    endfunction

  endclass

endpackage
