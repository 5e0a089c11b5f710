// IEEE 1149.1 test access port with scan, MBIST control and MBIST status registers.
module cim_tap #(
  parameter int MACROS = 12
) (
  input  logic                  tck,
  input  logic                  trst_n,
  input  logic                  tms,
  input  logic                  tdi,
  output logic                  tdo,
  output logic                  test_mode,
  output logic [15:0]           chain_bypass,
  output logic                  bist_select,
  output logic                  bist_run,
  input  logic                  bist_done,
  output logic                  bist_done_seen,
  input  logic [MACROS-1:0]     bist_fail,
  input  logic [8*MACROS-1:0]   bist_fail_addr
);

  localparam int SCAN_CONFIG_W = 17;
  localparam int MBIST_CONTROL_W = 2;
  localparam int MBIST_STATUS_W = 1 + 9 * MACROS;
  localparam int DR_W = MBIST_STATUS_W > 32 ? MBIST_STATUS_W : 32;

  localparam logic [31:0] IDCODE_VALUE = 32'h1CD0_1001;
  localparam logic [3:0]  IR_CAPTURE = 4'b0101;

  localparam logic [3:0] IR_IDCODE = 4'b0001;
  localparam logic [3:0] IR_SCAN_CONFIG = 4'b0010;
  localparam logic [3:0] IR_MBIST_CONTROL = 4'b0011;
  localparam logic [3:0] IR_MBIST_STATUS = 4'b0100;

  typedef enum logic [3:0] {
    TEST_LOGIC_RESET,
    RUN_TEST_IDLE,
    SELECT_DR_SCAN,
    CAPTURE_DR,
    SHIFT_DR,
    EXIT1_DR,
    PAUSE_DR,
    EXIT2_DR,
    UPDATE_DR,
    SELECT_IR_SCAN,
    CAPTURE_IR,
    SHIFT_IR,
    EXIT1_IR,
    PAUSE_IR,
    EXIT2_IR,
    UPDATE_IR
  } tap_state_t;

  // CONTROLLER
  tap_state_t state;
  tap_state_t state_next;

  always_comb begin
    if (tms) begin
      case (state)
        TEST_LOGIC_RESET: state_next = TEST_LOGIC_RESET;
        RUN_TEST_IDLE:    state_next = SELECT_DR_SCAN;
        SELECT_DR_SCAN:   state_next = SELECT_IR_SCAN;
        CAPTURE_DR:       state_next = EXIT1_DR;
        SHIFT_DR:         state_next = EXIT1_DR;
        EXIT1_DR:         state_next = UPDATE_DR;
        PAUSE_DR:         state_next = EXIT2_DR;
        EXIT2_DR:         state_next = UPDATE_DR;
        UPDATE_DR:        state_next = SELECT_DR_SCAN;
        SELECT_IR_SCAN:   state_next = TEST_LOGIC_RESET;
        CAPTURE_IR:       state_next = EXIT1_IR;
        SHIFT_IR:         state_next = EXIT1_IR;
        EXIT1_IR:         state_next = UPDATE_IR;
        PAUSE_IR:         state_next = EXIT2_IR;
        EXIT2_IR:         state_next = UPDATE_IR;
        default:          state_next = SELECT_DR_SCAN;
      endcase
    end else begin
      case (state)
        TEST_LOGIC_RESET: state_next = RUN_TEST_IDLE;
        RUN_TEST_IDLE:    state_next = RUN_TEST_IDLE;
        SELECT_DR_SCAN:   state_next = CAPTURE_DR;
        CAPTURE_DR:       state_next = SHIFT_DR;
        SHIFT_DR:         state_next = SHIFT_DR;
        EXIT1_DR:         state_next = PAUSE_DR;
        PAUSE_DR:         state_next = PAUSE_DR;
        EXIT2_DR:         state_next = SHIFT_DR;
        UPDATE_DR:        state_next = RUN_TEST_IDLE;
        SELECT_IR_SCAN:   state_next = CAPTURE_IR;
        CAPTURE_IR:       state_next = SHIFT_IR;
        SHIFT_IR:         state_next = SHIFT_IR;
        EXIT1_IR:         state_next = PAUSE_IR;
        PAUSE_IR:         state_next = PAUSE_IR;
        EXIT2_IR:         state_next = SHIFT_IR;
        default:          state_next = RUN_TEST_IDLE;
      endcase
    end
  end

  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n)
      state <= TEST_LOGIC_RESET;
    else
      state <= state_next;
  end

  // INSTRUCTION REGISTER
  logic [3:0] ir_shift;
  logic [3:0] ir;

  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n)
      ir_shift <= '0;
    else if (state == CAPTURE_IR)
      ir_shift <= IR_CAPTURE;
    else if (state == SHIFT_IR)
      ir_shift <= {tdi, ir_shift[3:1]};
  end

  always_ff @(negedge tck or negedge trst_n) begin
    if (!trst_n)
      ir <= IR_IDCODE;
    else if (state == TEST_LOGIC_RESET)
      ir <= IR_IDCODE;
    else if (state == UPDATE_IR)
      ir <= ir_shift;
  end

  // STATUS SYNCHRONIZER
  // Fail bits and addresses are stable before done rises, so only done is
  // synchronized. They are captured only once done is seen, and read as zero
  // before, so that no capture can meet them while they change.
  logic done_sync;

  cim_sync u_done_sync (
    .clk (tck),
    .d   (bist_done),
    .q   (done_sync)
  );

  // DONE ECHO
  // done_sync goes back to clk. The controller keeps done up until the echo
  // has risen, and the flags until it has fallen. A TAP reset sets the echo,
  // which lets done fall from an unknown start. No status capture can follow
  // a reset within the twelve tck edges of loading MBIST_STATUS, by which
  // time the echo follows done_sync again.
  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n)
      bist_done_seen <= 1'b1;
    else if (state == TEST_LOGIC_RESET)
      bist_done_seen <= 1'b1;
    else
      bist_done_seen <= done_sync;
  end

  // DATA REGISTERS
  logic                       test_mode_reg;
  logic [15:0]                chain_bypass_reg;
  logic                       bist_select_reg;
  logic                       bist_run_reg;
  logic [DR_W-1:0]            dr_shift;
  logic [DR_W-1:0]            dr_capture;
  logic [DR_W-1:0]            dr_shifted;

  always_comb begin
    dr_capture = '0;
    case (ir)
      IR_IDCODE:        dr_capture[31:0] = IDCODE_VALUE;
      IR_SCAN_CONFIG:   dr_capture[SCAN_CONFIG_W-1:0] = {chain_bypass_reg, test_mode_reg};
      IR_MBIST_CONTROL: dr_capture[MBIST_CONTROL_W-1:0] = {bist_run_reg, bist_select_reg};
      IR_MBIST_STATUS:  dr_capture[MBIST_STATUS_W-1:0] = {bist_fail_addr & {8*MACROS{done_sync}}, bist_fail & {MACROS{done_sync}}, done_sync};
      default:          dr_capture = '0;
    endcase
  end

  // TDI enters at the top bit of the selected register.
  always_comb begin
    dr_shifted = dr_shift >> 1;
    case (ir)
      IR_IDCODE:        dr_shifted[31] = tdi;
      IR_SCAN_CONFIG:   dr_shifted[SCAN_CONFIG_W-1] = tdi;
      IR_MBIST_CONTROL: dr_shifted[MBIST_CONTROL_W-1] = tdi;
      IR_MBIST_STATUS:  dr_shifted[MBIST_STATUS_W-1] = tdi;
      default:          dr_shifted[0] = tdi;
    endcase
  end

  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n)
      dr_shift <= '0;
    else if (state == CAPTURE_DR)
      dr_shift <= dr_capture;
    else if (state == SHIFT_DR)
      dr_shift <= dr_shifted;
  end

  // UPDATE REGISTERS
  always_ff @(negedge tck or negedge trst_n) begin
    if (!trst_n) begin
      test_mode_reg    <= 1'b0;
      chain_bypass_reg <= '0;
      bist_select_reg  <= 1'b0;
      bist_run_reg     <= 1'b0;
    end else if (state == TEST_LOGIC_RESET) begin
      test_mode_reg    <= 1'b0;
      chain_bypass_reg <= '0;
      bist_select_reg  <= 1'b0;
      bist_run_reg     <= 1'b0;
    end else if (state == UPDATE_DR) begin
      if (ir == IR_SCAN_CONFIG)
        {chain_bypass_reg, test_mode_reg} <= dr_shift[SCAN_CONFIG_W-1:0];
      if (ir == IR_MBIST_CONTROL)
        {bist_run_reg, bist_select_reg} <= dr_shift[MBIST_CONTROL_W-1:0];
    end
  end

  // TDO
  always_ff @(negedge tck or negedge trst_n) begin
    if (!trst_n)
      tdo <= 1'b0;
    else if (state == SHIFT_IR)
      tdo <= ir_shift[0];
    else if (state == SHIFT_DR)
      tdo <= dr_shift[0];
    else
      tdo <= 1'b0;
  end

  // OUTPUTS
  // Named drivers give the constraints a fixed pin for case analysis.
  BUFx2_ASAP7_75t_R test_mode_drv (
    .A (test_mode_reg),
    .Y (test_mode)
  );

  BUFx2_ASAP7_75t_R bist_select_drv (
    .A (bist_select_reg),
    .Y (bist_select)
  );

  assign chain_bypass = chain_bypass_reg;
  assign bist_run     = bist_run_reg;

endmodule
