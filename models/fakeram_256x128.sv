// Simulation model of the fakeram_256x128 macro with plain writes and registered reads.
module fakeram_256x128 #(
  parameter int BITS = 128,
  parameter int WORD_DEPTH = 256,
  parameter int ADDR_WIDTH = 8
) (
  output logic [BITS-1:0]       rd_out,
  input  logic [ADDR_WIDTH-1:0] addr_in,
  input  logic                  we_in,
  input  logic [BITS-1:0]       wd_in,
  input  logic                  clk,
  input  logic                  ce_in
);

  logic [BITS-1:0] mem [WORD_DEPTH];

  // An unknown enable, write enable or address may have written anywhere,
  // so it clears the whole array to unknown. rd_out returns the old word on
  // a write and is unknown after a cycle without ce_in.
  always_ff @(posedge clk) begin
    if ($isunknown({ce_in, we_in, addr_in}) && ce_in !== 1'b0) begin
      for (int row = 0; row < WORD_DEPTH; row++)
        mem[row] <= 'x;
      rd_out <= 'x;
    end else if (ce_in) begin
      if (we_in)
        mem[addr_in] <= wd_in;
      rd_out <= mem[addr_in];
    end else begin
      rd_out <= 'x;
    end
  end

endmodule
