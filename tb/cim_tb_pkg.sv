// Shared types, random numbers and error reporting of the matcher testbench.
package cim_tb_pkg;

  import cim_pkg::*;

  typedef byte unsigned bytes_t[$];

  // SIZES OF THE BLOCK AS THE PLAN SETS THEM
  localparam int LANES = 2;
  localparam int MACROS = 9 + LANES;                    // banks, context SRAM, lane rings
  localparam int STATUS_BITS = 1 + 9 * MACROS;          // MBIST_STATUS
  localparam int CONTEXT_MACRO = 8;
  localparam int ENTRY_READY_CYCLES = 4;                // clk cycles from the test-mode update to ready low

  // INPUT BEATS
  typedef struct {
    bit           present;            // 0 for a pause of gap cycles alone
    logic [255:0] data;
    logic [31:0]  keep;
    logic [5:0]   flow;
    logic [2:0]   user;
    int           gap;                // idle cycles before the beat is offered
  } input_beat_t;

  typedef struct {
    input_beat_t  beat;
    longint cycle;
    int     epoch;                    // functional resets seen before the transfer
  } taken_t;

  // REPORT RECORDS
  typedef struct {
    logic [255:0] data;               // beat 0 in [127:0]
    longint       cycle;              // cycle in which the second beat was taken
  } report_t;

  // RANDOM NUMBERS
  // A private generator keeps the stimulus the same whatever seeds the simulator's own.
  int unsigned random_state = 32'h2545_F491;

  function automatic void random_seed(int unsigned value);
    random_state = value == 0 ? 32'h2545_F491 : value;
    repeat (4) void'(random_word());
  endfunction

  function automatic int unsigned random_word();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic int random_range(int low, int high);
    if (high <= low) return low;
    return low + int'(random_word() % 32'(high - low + 1));
  endfunction

  function automatic bit random_chance(int percent);
    return random_range(0, 99) < percent;
  endfunction

  // ERRORS
  int errors = 0;
  string first_error = "";

  function automatic void fail(string message);
    if (errors == 0) first_error = message;
    errors++;
    if (errors <= 40) $display("ERROR %0.1f ns: %s", $realtime, message);
  endfunction

  // BEATS
  function automatic input_beat_t payload_beat(int flow, bit new_conn, bit tls13, bytes_t data);
    input_beat_t b;
    b.present = 1;
    b.data = '0;
    b.keep = '0;
    b.flow = 6'(flow);
    b.user = {tls13, new_conn, 1'b0};
    b.gap = 0;
    foreach (data[i]) begin
      b.data[8 * i +: 8] = data[i];
      b.keep[i] = 1'b1;
    end
    return b;
  endfunction

  function automatic input_beat_t command_beat(logic [255:0] command);
    input_beat_t b;
    b.present = 1;
    b.data = command;
    b.keep = '1;
    b.flow = '0;
    b.user = 3'b001;
    b.gap = 0;
    return b;
  endfunction

  function automatic input_beat_t pause_beat(int cycles);
    input_beat_t b;
    b.present = 0;
    b.data = '0;
    b.keep = '0;
    b.flow = '0;
    b.user = '0;
    b.gap = cycles;
    return b;
  endfunction

  function automatic int keep_count(logic [31:0] keep);
    int n = 0;
    while (n < 32 && keep[n]) n++;
    return n;
  endfunction

  function automatic bytes_t beat_bytes(input_beat_t b);
    bytes_t out;
    for (int i = 0; i < keep_count(b.keep); i++) out.push_back(b.data[8 * i +: 8]);
    return out;
  endfunction

  // RECORD FIELDS
  function automatic int record_status(logic [255:0] r);    return int'(r[7:4]);   endfunction
  function automatic int record_flow(logic [255:0] r);      return int'(r[13:8]);  endfunction
  function automatic int record_conn(logic [255:0] r);      return int'(r[21:14]); endfunction
  function automatic int record_index(logic [255:0] r);     return int'(r[25:22]); endfunction
  function automatic int record_list_left(logic [255:0] r); return int'(r[45:26]); endfunction
  function automatic int record_lane(logic [255:0] r);      return int'(r[47:46]); endfunction
  function automatic int record_length(logic [255:0] r);    return int'(r[67:48]); endfunction
  function automatic int record_hit_count(logic [255:0] r); return int'(r[71:68]); endfunction

  function automatic string status_name(int status);
    case (status)
      0: return "OK";
      1: return "MALFORMED";
      2: return "ABORTED";
      3: return "TIMEOUT";
      4: return "NO_LANE";
      5: return "LIST_SKIPPED";
      6: return "OVERSIZE";
      default: return $sformatf("status%0d", status);
    endcase
  endfunction

  function automatic string describe(logic [255:0] r);
    case (r[3:0])
      REC_CERT: begin
        string fields = $sformatf("cert %s flow %0d conn %0d index %0d list_left %0d lane %0d length %0d",
                                  status_name(record_status(r)), record_flow(r), record_conn(r), record_index(r),
                                  record_list_left(r), record_lane(r), record_length(r));
        return $sformatf("%s hits %0d lookups %0d sha1 %h sha256 %h hit ids %h", fields, record_hit_count(r),
                         r[79:72], r[95:80], r[127:96], r[247:128]);
      end
      REC_TABLE:
        return $sformatf("table bank %0d row %0d word %h (beat 0 %h)", r[10:8], r[23:16],
                         r[255:128], r[127:0]);
      REC_REGISTER:
        return $sformatf("register %0d value %h (beat 0 %h, beat 1 %h)", r[47:40], r[159:128],
                         r[127:0], r[255:128]);
      default:
        return $sformatf("record of type %0d: %h", r[3:0], r);
    endcase
  endfunction

endpackage
