// Per-chain bypass flop and scan output select.
module cim_scan_bypass (
  input  logic        clk,
  input  logic [15:0] scan_in,
  input  logic [15:0] chain_bypass,
  output logic [15:0] scan_out
);

  for (genvar i = 0; i < 16; i++) begin : g_chain
    logic bypass_q;
    logic chain_tail;
    logic select_n;

    always_ff @(posedge clk)
      bypass_q <= scan_in[i];

    // The layout flow moves pin B2 of chain_mux from this tie to the last
    // scan flop of chain i after placement, so keep both cells and names.
    TIELOx1_ASAP7_75t_R chain_tail_tie (
      .L (chain_tail)
    );

    INVx1_ASAP7_75t_R chain_select_inv (
      .A (chain_bypass[i]),
      .Y (select_n)
    );

    AO22x1_ASAP7_75t_R chain_mux (
      .A1 (chain_bypass[i]),
      .A2 (bypass_q),
      .B1 (select_n),
      .B2 (chain_tail),
      .Y  (scan_out[i])
    );
  end

endmodule
