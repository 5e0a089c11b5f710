// Reset synchronizer, test-exit stretch and test control synchronizers.
module cim_reset (
  input  logic clk,
  input  logic rst_n,
  input  logic trst_n,
  input  logic test_mode,
  input  logic bist_select,
  input  logic bist_run,
  output logic reset,
  output logic test_reset,
  output logic hold,
  output logic ingress_open,
  output logic report_open,
  output logic flush,
  output logic bist_select_sync,
  output logic bist_run_sync
);

  localparam logic [3:0] STRETCH_CYCLES = 4'd8;

  // RESET SYNCHRONIZERS
  // Asserted asynchronously and released through two flops. trst_n gets its
  // own, so that the report unit can tell a reset at power-up.
  logic rst_meta_n;
  logic rst_sync_n;
  logic trst_meta_n;
  logic trst_sync_n;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rst_meta_n <= 1'b0;
      rst_sync_n <= 1'b0;
    end else begin
      rst_meta_n <= 1'b1;
      rst_sync_n <= rst_meta_n;
    end
  end

  always_ff @(posedge clk or negedge trst_n) begin
    if (!trst_n) begin
      trst_meta_n <= 1'b0;
      trst_sync_n <= 1'b0;
    end else begin
      trst_meta_n <= 1'b1;
      trst_sync_n <= trst_meta_n;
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
  logic       test_source;
  logic [1:0] reset_stage;
  logic [1:0] test_reset_stage;

  assign test_source  = hold || stretch_count != '0;
  assign reset_source = !rst_sync_n || test_source;

  always_ff @(posedge clk) begin
    reset_stage      <= {reset_stage[0], reset_source};
    test_reset_stage <= {test_reset_stage[0], !rst_sync_n};
  end

  assign reset      = reset_stage[1];
  assign test_reset = test_reset_stage[1];

  // STREAM PORT GATES
  // Unscanned registers, so that scan data in the stream registers never
  // reaches the handshake ports and both ports change only at clk edges. The
  // input closes at the first edge of every functional reset, two edges before
  // the ingress is cleared. ingress_open samples the asynchronously asserted
  // reset as reset_stage does, and a late resolution only moves its fall to
  // the next edge, still ahead of the ingress reset. The report stream closes
  // only in test, because the report unit holds a record's second beat
  // through rst_n.
  // The exit stretch does not run under rst_n, so a test hold that ends there
  // is kept in test_held until rst_n is released.
  logic test_held;

  always_ff @(posedge clk) begin
    test_held    <= test_source || (test_held && !rst_sync_n);
    ingress_open <= !reset_source;
    report_open  <= !(test_source || test_held);
  end

  // The report unit drops a record in progress, instead of holding its second
  // beat, after a test hold and at a reset with trst_n, as at power-up. Nothing
  // else tells a reset at power-up, with arbitrary report registers, from rst_n
  // against traffic.
  assign flush = test_source || test_held || !trst_sync_n;

endmodule
