// Configuration command decoder, table access, registers and record counters.
module cim_config
  import cim_pkg::*;
(
  input  logic                 clk,
  input  logic                 reset,
  input  beat_t                beat,
  output logic                 beat_ready,
  output table_req_t           table_req,
  input  logic                 table_grant,
  input  table_rsp_t           table_rsp,
  output record_t              record,
  input  logic                 record_ready,
  output logic [TIMEOUT_W-1:0] timeout_cycles,
  input  logic                 cert_sent,
  input  logic                 hit_sent,
  input  logic                 drop_sent
);

  // LOCAL RESET
  logic reset_q;

  always_ff @(posedge clk)
    reset_q <= reset;

  // COMMAND FIELDS
  logic [7:0]        opcode;
  logic [BANK_W-1:0] command_bank;
  logic [ROW_W-1:0]  command_row;
  logic [7:0]        command_register;
  logic [31:0]       command_value;
  logic [127:0]      command_word;

  assign opcode           = beat.data[7:0];
  assign command_bank     = beat.data[10:8];
  assign command_row      = beat.data[23:16];
  assign command_register = beat.data[47:40];
  assign command_value    = beat.data[95:64];
  assign command_word     = beat.data[255:128];

  // STATE
  typedef enum logic [1:0] {
    IDLE,
    TABLE_ACCESS,
    TABLE_WAIT,
    RECORD_OUT
  } config_state_t;

  config_state_t state;
  logic          accept;

  assign beat_ready = state == IDLE;
  assign accept     = beat.valid && beat_ready;

  // REGISTERS
  logic [31:0] certs;
  logic [31:0] hits;
  logic [31:0] drops;
  logic [31:0] register_value;

  always_comb begin
    case (command_register)
      REG_ID:      register_value = ID_VALUE;
      REG_TIMEOUT: register_value = 32'(timeout_cycles);
      REG_CERTS:   register_value = certs;
      REG_HITS:    register_value = hits;
      REG_DROPS:   register_value = drops;
      default:     register_value = '0;
    endcase
  end

  always_ff @(posedge clk) begin
    if (reset_q)
      timeout_cycles <= TIMEOUT_RESET;
    else if (accept && opcode == OP_REG_WRITE && command_register == REG_TIMEOUT)
      timeout_cycles <= command_value[TIMEOUT_W-1:0];
  end

  always_ff @(posedge clk) begin
    if (reset_q) begin
      certs <= '0;
      hits  <= '0;
      drops <= '0;
    end else begin
      if (cert_sent)
        certs <= certs + 1'b1;
      if (hit_sent)
        hits <= hits + 1'b1;
      if (drop_sent)
        drops <= drops + 1'b1;
    end
  end

  // COMMAND SEQUENCE
  logic              access_valid;
  logic              access_write;
  logic [BANK_W-1:0] access_bank;
  logic [ROW_W-1:0]  access_row;
  logic [127:0]      access_word;

  always_ff @(posedge clk) begin
    if (reset_q) begin
      state        <= IDLE;
      access_valid <= 1'b0;
    end else begin
      case (state)
        IDLE:
          if (accept) begin
            case (opcode)
              OP_TABLE_WRITE,
              OP_TABLE_READ: begin
                state        <= TABLE_ACCESS;
                access_valid <= 1'b1;
              end
              OP_REG_READ:
                state <= RECORD_OUT;
              default:
                state <= IDLE;
            endcase
          end
        TABLE_ACCESS:
          if (table_grant) begin
            access_valid <= 1'b0;
            state        <= access_write ? IDLE : TABLE_WAIT;
          end
        TABLE_WAIT:
          if (table_rsp.valid)
            state <= RECORD_OUT;
        RECORD_OUT:
          if (record_ready)
            state <= IDLE;
        default:
          state <= IDLE;
      endcase
    end
  end

  // The banks take access_word in the cycle after the grant, straight from
  // this register. The next beat is accepted at the end of that cycle at the
  // earliest, so the word holds long enough.
  always_ff @(posedge clk) begin
    if (accept) begin
      access_write <= opcode == OP_TABLE_WRITE;
      access_bank  <= command_bank;
      access_row   <= command_row;
      access_word  <= command_word;
    end
  end

  assign table_req.valid = access_valid;
  assign table_req.write = access_write;
  assign table_req.bank  = access_bank;
  assign table_req.row   = access_row;
  assign table_req.word  = access_word;

  // RECORD FIELDS
  logic [3:0]   record_type;
  logic [7:0]   record_address;
  logic [127:0] record_word;

  always_ff @(posedge clk) begin
    if (accept) begin
      record_type    <= opcode == OP_REG_READ ? REC_REGISTER : REC_TABLE;
      record_address <= command_register;
      record_word    <= {96'd0, register_value};
    end else if (state == TABLE_WAIT && table_rsp.valid) begin
      record_word <= table_rsp.word;
    end
  end

  // RECORD
  always_comb begin
    record.valid = state == RECORD_OUT;
    record.data  = '0;
    record.data[3:0] = record_type;
    if (record_type == REC_REGISTER) begin
      record.data[47:40] = record_address;
    end else begin
      record.data[10:8]  = access_bank;
      record.data[23:16] = access_row;
    end
    record.data[255:128] = record_word;
  end

endmodule
