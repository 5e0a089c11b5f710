// DER walker that finds a certificate's key fields one byte per cycle.
module cim_der_walker
  import cim_pkg::*;
(
  input  logic         clk,
  input  logic         reset,
  input  logic         load,
  input  logic         load_first,
  input  logic [6:0]   load_bytes,
  input  logic [19:0]  load_length,
  input  logic [511:0] load_data,
  output logic         ready,
  input  logic [2:0]   queue_free,
  output logic         crc_clear,
  output logic         crc_enable,
  output logic [7:0]   crc_data,
  input  logic [63:0]  crc,
  output logic         push,
  output logic         push_end,
  output logic         push_malformed,
  output key_kind_t    push_kind,
  output logic [63:0]  push_key,
  output logic         busy
);

  typedef enum logic [1:0] {
    HEADER_TAG,
    HEADER_LENGTH,
    HEADER_LONG,
    CONTENTS
  } phase_t;

  typedef enum logic [1:0] {
    ELEMENT_PUSH,
    ELEMENT_SKIP,
    ELEMENT_FIELD,
    ELEMENT_EXTNID
  } action_t;

  localparam int SAN_LIMIT = 16;

  // PUSH PIPELINE
  // A field is pushed the cycle after its last byte, when its CRC is complete, and the
  // end of a walk one cycle later, so a field and the end never meet.
  logic       field_pending;
  key_kind_t  pending_kind;
  logic       end_stage1;
  logic       end_stage2;
  logic       end_malformed1;
  logic       end_malformed2;
  logic [2:0] pending;
  logic       advance;

  assign pending = 3'(field_pending) + 3'(end_stage1) + 3'(end_stage2);
  assign advance = queue_free >= pending + 3'd2;

  assign push           = field_pending || end_stage2;
  assign push_end       = end_stage2;
  assign push_malformed = end_malformed2;
  assign push_kind      = pending_kind;
  assign push_key       = crc;

  // BYTE FETCH
  logic [511:0] copy;
  logic [6:0]   byte_count;
  logic [6:0]   byte_index;
  logic         byte_valid;
  logic [7:0]   byte_value;
  logic         walking;                          // a walk is open for the current certificate
  logic         consume;
  logic         finish;

  assign consume = byte_valid && advance;

  always_ff @(posedge clk) begin
    if (reset) begin
      byte_count <= '0;
      byte_index <= '0;
      byte_valid <= 1'b0;
    end else if (load) begin
      byte_count <= load_first || walking ? load_bytes : 7'd0;
      byte_index <= '0;
      byte_valid <= 1'b0;
    end else if (finish) begin
      byte_index <= byte_count;
      byte_valid <= 1'b0;
    end else if (advance) begin
      byte_valid <= byte_index != byte_count;
      if (byte_index != byte_count)
        byte_index <= byte_index + 7'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (load)
      copy <= load_data;
    if (advance && !load)
      byte_value <= copy[8*byte_index[5:0] +: 8];
  end

  assign ready = byte_index == byte_count && !byte_valid && pending == '0;
  assign busy  = !ready;

  // STACK OF OPEN ELEMENTS
  // Level k is fixed by the path: 0 entry, 1 Certificate, 2 tbsCertificate, 3 extensions,
  // 4 Extensions SEQUENCE, 5 Extension, 6 extnValue, 7 GeneralNames.
  logic [7:0]  level_valid;
  logic [19:0] level_end [8];
  logic [19:0] next_pos;                          // position after the current byte
  logic [7:0]  closing;
  logic [7:0]  top;
  logic [7:0]  new_level;
  logic [19:0] parent_end;

  assign top       = level_valid & ~{1'b0, level_valid[7:1]};
  assign new_level = {top[6:0], 1'b0};

  always_comb begin
    parent_end = '0;
    for (int k = 0; k < 8; k++) begin
      closing[k] = level_valid[k] && level_end[k] == next_pos;
      if (top[k])
        parent_end = parent_end | level_end[k];
    end
  end

  // PATH STATE
  phase_t      phase;
  action_t     action;
  key_kind_t   field_kind;
  logic        cert_child;                        // Certificate has had its first child
  logic [2:0]  tbs_child;                         // children of tbsCertificate, saturating
  logic        tbs_version;
  logic        extensions_child;
  logic        extension_child;                   // Extension has had its first child
  logic        extension_san;
  logic        extension_value;
  logic        value_child;
  logic        extnid_match;
  logic [1:0]  extnid_step;
  logic [4:0]  san_count;
  logic [1:0]  long_left;
  logic [15:0] long_value;
  logic [19:0] contents_end;

  // IDENTIFIER DECISION
  action_t    tag_action;
  key_kind_t  tag_kind;
  logic [2:0] serial_distance;

  assign serial_distance = tbs_child - 3'(tbs_version);

  always_comb begin
    tag_action = ELEMENT_SKIP;
    tag_kind   = KEY_SAN;
    case (1'b1)
      top[0]: tag_action = ELEMENT_PUSH;
      top[1]: if (!cert_child) tag_action = ELEMENT_PUSH;
      top[2]: begin
        if (tbs_child == '0 && byte_value == 8'hA0) begin
          tag_action = ELEMENT_SKIP;
        end else if (serial_distance == 3'd0) begin
          tag_action = ELEMENT_FIELD;
          tag_kind   = KEY_SERIAL;
        end else if (serial_distance == 3'd2) begin
          tag_action = ELEMENT_FIELD;
          tag_kind   = KEY_ISSUER;
        end else if (serial_distance == 3'd4) begin
          tag_action = ELEMENT_FIELD;
          tag_kind   = KEY_SUBJECT;
        end else if (serial_distance >= 3'd6 && byte_value == 8'hA3) begin
          tag_action = ELEMENT_PUSH;
        end
      end
      top[3]: if (!extensions_child) tag_action = ELEMENT_PUSH;
      top[4]: tag_action = ELEMENT_PUSH;
      top[5]: begin
        if (!extension_child)
          tag_action = ELEMENT_EXTNID;
        else if (extension_san && !extension_value && byte_value == 8'h04)
          tag_action = ELEMENT_PUSH;
      end
      top[6]: if (!value_child) tag_action = ELEMENT_PUSH;
      top[7]: tag_action = ELEMENT_FIELD;
    endcase
  end

  // HEADER AND END CHECKS
  logic        header_done;
  logic [23:0] length;
  logic [24:0] element_end;
  logic        past_parent;
  logic        bad_tag;
  logic        bad_length;
  logic        cut_header;
  logic        bad_end;
  logic        malformed;
  logic        element_done;
  logic        push_level;
  logic        field_done;
  logic [7:0]  extnid_byte;
  logic        extnid_now;

  assign header_done = phase == HEADER_LENGTH && !byte_value[7]
                    || phase == HEADER_LONG && long_left == 2'd1;
  assign length      = phase == HEADER_LONG ? {long_value, byte_value} : {16'd0, byte_value};
  assign element_end = {5'd0, next_pos} + {1'b0, length};
  assign past_parent = top[0] ? element_end != {5'd0, parent_end} : element_end > {5'd0, parent_end};

  assign bad_tag    = phase == HEADER_TAG && byte_value[4:0] == 5'h1F;
  assign bad_length = phase == HEADER_LENGTH && byte_value[7]
                   && (byte_value[6:2] != '0 || byte_value[1:0] == '0);
  assign cut_header = closing != '0 && (phase == HEADER_TAG || phase == HEADER_LENGTH && byte_value[7]
                                        || phase == HEADER_LONG && long_left != 2'd1);
  assign bad_end    = header_done && past_parent;
  assign malformed  = bad_tag || bad_length || cut_header || bad_end;

  assign element_done = header_done && length == '0 && action != ELEMENT_PUSH
                     || phase == CONTENTS && next_pos == contents_end;
  assign push_level   = header_done && action == ELEMENT_PUSH && length != '0 && !malformed;
  assign field_done   = consume && element_done && action == ELEMENT_FIELD && !malformed
                     && (field_kind != KEY_SAN || san_count != 5'(SAN_LIMIT));

  always_comb begin
    case (extnid_step)
      2'd0:    extnid_byte = 8'h55;
      2'd1:    extnid_byte = 8'h1D;
      default: extnid_byte = 8'h11;
    endcase
  end

  assign extnid_now = extnid_match && phase == CONTENTS && extnid_step != 2'd3 && byte_value == extnid_byte;

  // WALK END
  // A walk ends when the entry closes or at a fault. A load without bytes ends a walk
  // still open: an empty entry, or a certificate aborted before its end.
  logic load_end;

  assign load_end = load && (load_first || walking) && load_bytes == '0;
  assign finish   = consume && walking && (malformed || closing[0]);

  // CRC FEED
  assign crc_data   = byte_value;
  assign crc_clear  = consume && phase == HEADER_TAG && tag_action == ELEMENT_FIELD;
  assign crc_enable = crc_clear || consume && phase != HEADER_TAG && action == ELEMENT_FIELD;

  // WALK STATE
  always_ff @(posedge clk) begin
    if (reset) begin
      walking        <= 1'b0;
      field_pending  <= 1'b0;
      end_stage1     <= 1'b0;
      end_stage2     <= 1'b0;
      end_malformed1 <= 1'b0;
      end_malformed2 <= 1'b0;
      level_valid    <= '0;
      phase          <= HEADER_TAG;
    end else begin
      field_pending  <= field_done;
      end_stage1     <= finish || load_end;
      end_malformed1 <= load_end || malformed;
      end_stage2     <= end_stage1;
      end_malformed2 <= end_malformed1;
      if (load && load_first) begin
        walking     <= load_bytes != '0;
        level_valid <= 8'b0000_0001;
        phase       <= HEADER_TAG;
      end else if (load_end || finish) begin
        walking <= 1'b0;
      end else if (consume && walking) begin
        level_valid <= level_valid & ~closing | (push_level ? new_level : '0);
        case (phase)
          HEADER_TAG:
            phase <= HEADER_LENGTH;
          HEADER_LENGTH:
            if (byte_value[7])
              phase <= HEADER_LONG;
            else if (action == ELEMENT_PUSH || length == '0)
              phase <= HEADER_TAG;
            else
              phase <= CONTENTS;
          HEADER_LONG:
            if (long_left == 2'd1)
              phase <= action == ELEMENT_PUSH || length == '0 ? HEADER_TAG : CONTENTS;
          CONTENTS:
            if (next_pos == contents_end)
              phase <= HEADER_TAG;
        endcase
      end
    end
  end

  always_ff @(posedge clk) begin
    if (field_done)
      pending_kind <= field_kind;
    if (load && load_first) begin
      level_end[0]     <= load_length;
      next_pos         <= 20'd1;
      cert_child       <= 1'b0;
      san_count        <= '0;
    end else if (consume && walking) begin
      next_pos <= next_pos + 20'd1;
      for (int k = 1; k < 8; k++)
        if (push_level && new_level[k])
          level_end[k] <= element_end[19:0];
      if (field_done && field_kind == KEY_SAN)
        san_count <= san_count + 5'd1;

      // header bytes
      if (phase == HEADER_TAG) begin
        action     <= tag_action;
        field_kind <= tag_kind;
        extnid_match <= byte_value == 8'h06;
        extnid_step  <= '0;
      end
      if (phase == HEADER_LENGTH) begin
        long_left    <= byte_value[1:0];
        long_value   <= '0;
        extnid_match <= extnid_match && byte_value == 8'h03;
      end
      if (phase == HEADER_LONG) begin
        long_left  <= long_left - 2'd1;
        long_value <= {long_value[7:0], byte_value};
      end
      if (header_done)
        contents_end <= element_end[19:0];
      if (phase == CONTENTS) begin
        extnid_match <= extnid_now;
        extnid_step  <= extnid_step + 2'(extnid_step != 2'd3);
      end

      // children seen on the path
      if (phase == HEADER_TAG) begin
        if (top[1])
          cert_child <= 1'b1;
        if (top[2]) begin
          if (tbs_child != 3'd7)
            tbs_child <= tbs_child + 3'd1;
          if (tbs_child == '0 && byte_value == 8'hA0)
            tbs_version <= 1'b1;
        end
        if (top[3])
          extensions_child <= 1'b1;
        if (top[5])
          extension_child <= 1'b1;
        if (top[6])
          value_child <= 1'b1;
      end

      // levels opened
      if (push_level) begin
        if (new_level[2]) begin
          tbs_child   <= '0;
          tbs_version <= 1'b0;
        end
        if (new_level[3])
          extensions_child <= 1'b0;
        if (new_level[5]) begin
          extension_child <= 1'b0;
          extension_san   <= 1'b0;
          extension_value <= 1'b0;
        end
        if (new_level[6]) begin
          value_child     <= 1'b0;
          extension_value <= 1'b1;
        end
      end
      if (element_done && action == ELEMENT_EXTNID)
        extension_san <= extnid_now && extnid_step == 2'd2;
    end
  end

endmodule
