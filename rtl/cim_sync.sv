// Flop synchronizer for a single-bit level crossing into the clk domain.
module cim_sync #(
  parameter int STAGES = 2
) (
  input  logic clk,
  input  logic d,
  output logic q
);

  // No reset here, because a reset would put logic in front of the first stage.
  logic [STAGES-1:0] stage;

  always_ff @(posedge clk) begin
    stage[0] <= d;
    for (int i = 1; i < STAGES; i++)
      stage[i] <= stage[i-1];
  end

  assign q = stage[STAGES-1];

endmodule
