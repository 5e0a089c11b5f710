// CRC-64/XZ over one byte per cycle.
module cim_crc64 (
  input  logic        clk,
  input  logic        reset,
  input  logic        clear,
  input  logic        enable,
  input  logic [7:0]  data,
  output logic [63:0] crc
);

  localparam logic [63:0] POLY_REFLECTED = 64'hC96C5795D7870F42;

  function automatic logic [63:0] absorb(logic [63:0] value, logic [7:0] data_byte);
    logic [63:0] next;
    next = value ^ {56'd0, data_byte};
    for (int step = 0; step < 8; step++)
      next = (next >> 1) ^ (next[0] ? POLY_REFLECTED : 64'd0);
    return next;
  endfunction

  logic [63:0] remainder;

  always_ff @(posedge clk) begin
    if (reset)
      remainder <= '1;
    else if (clear)
      remainder <= enable ? absorb('1, data) : '1;
    else if (enable)
      remainder <= absorb(remainder, data);
  end

  assign crc = ~remainder;

endmodule
