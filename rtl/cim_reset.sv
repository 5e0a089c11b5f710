// Reset synchronizer, test-exit stretch and test control synchronizers.
module cim_reset (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  input  logic bist_select,
  input  logic bist_run,
  output logic reset,
  output logic test_reset,
  output logic hold,
  output logic reset_pending,
  output logic bist_select_sync,
  output logic bist_run_sync
);

  localparam logic [3:0] STRETCH_CYCLES = 4'd8;

  // RST_N SYNCHRONIZER
  logic rst_meta_n;
  logic rst_sync_n;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rst_meta_n <= 1'b0;
      rst_sync_n <= 1'b0;
    end else begin
      rst_meta_n <= 1'b1;
      rst_sync_n <= rst_meta_n;
    end
  end

  // TEST CONTROL SYNCHRONIZERS
  logic test_mode_sync;

  cim_sync u_test_mode_sync (
    .clk (clk),
    .d   (test_mode),
    .q   (test_mode_sync)
  );

  cim_sync u_bist_select_sync (
    .clk (clk),
    .d   (bist_select),
    .q   (bist_select_sync)
  );

  cim_sync u_bist_run_sync (
    .clk (clk),
    .d   (bist_run),
    .q   (bist_run_sync)
  );

  assign hold = test_mode_sync | bist_select_sync;

  // EXIT STRETCH
  // Scan and March C- leave arbitrary state behind, so the functional reset
  // is kept for STRETCH_CYCLES after hold falls to clear it again.
  logic [3:0] stretch_count;

  always_ff @(posedge clk) begin
    if (!rst_sync_n)
      stretch_count <= '0;
    else if (hold)
      stretch_count <= STRETCH_CYCLES;
    else if (stretch_count != '0)
      stretch_count <= stretch_count - 4'd1;
  end

  // RESET STAGES
  // reset_stage is the only scanned register here. It lets ATPG control the
  // functional reset in capture, which hold would otherwise keep asserted.
  logic       reset_source;
  logic [1:0] reset_stage;
  logic [1:0] test_reset_stage;

  assign reset_source  = !rst_sync_n || hold || stretch_count != '0;
  assign reset_pending = reset_source;

  always_ff @(posedge clk) begin
    reset_stage      <= {reset_stage[0], reset_source};
    test_reset_stage <= {test_reset_stage[0], !rst_sync_n};
  end

  assign reset      = reset_stage[1];
  assign test_reset = test_reset_stage[1];

endmodule
