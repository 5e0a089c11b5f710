// Simulation model of the fakeram_256x128 macro with plain writes, registered reads and optional stuck-at bits.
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

  // FAULT INJECTION
  // +macro_sa0=ROWS and +macro_sa1=ROWS, a list of rows joined by commas, hold one bit of
  // each row stuck at 0 or at 1 in every instance, as reads see it. A row is taken modulo
  // WORD_DEPTH. The bit is picked by a hash of the instance path and the row, so that the
  // instances differ, and a bench must not depend on which bit it is.
  bit              faulty = 1'b0;
  logic [BITS-1:0] stuck_mask [WORD_DEPTH];
  logic [BITS-1:0] stuck_value [WORD_DEPTH];

  // The list is split by hand because Verilator's $sscanf returns -1 for "165" against "%d,%d".
  function automatic void stick(string path, string rows, logic value);
    int start = 0;
    for (int i = 0; i <= rows.len(); i++) begin
      if (i == rows.len() || rows[i] == ",") begin
        int unsigned hash = 32'h811C_9DC5;
        int row = rows.substr(start, i - 1).atoi() % WORD_DEPTH;
        int position;
        for (int k = 0; k < path.len(); k++) hash = (hash ^ path[k]) * 32'h0100_0193;
        hash = (hash ^ row) * 32'h0100_0193;
        position = int'(hash % BITS);
        stuck_mask[row][position] = 1'b1;
        stuck_value[row][position] = value;
        faulty = 1'b1;
        start = i + 1;
      end
    end
  endfunction

  initial begin
    string path;
    string rows;
    path = $sformatf("%m");
    for (int row = 0; row < WORD_DEPTH; row++) begin
      stuck_mask[row] = '0;
      stuck_value[row] = '0;
    end
    if ($value$plusargs("macro_sa0=%s", rows)) stick(path, rows, 1'b0);
    if ($value$plusargs("macro_sa1=%s", rows)) stick(path, rows, 1'b1);
  end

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
      if (faulty)
        rd_out <= (mem[addr_in] & ~stuck_mask[addr_in]) | stuck_value[addr_in];
      else
        rd_out <= mem[addr_in];
    end else begin
      rd_out <= 'x;
    end
  end

endmodule
