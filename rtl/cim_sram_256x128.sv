// 256-word by 128-bit SRAM macro with its BIST collar.
module cim_sram_256x128 (
  input  logic               clk,
  input  logic               reset,
  input  logic               scan_en,
  input  logic               ce,
  input  logic               we,
  input  logic [7:0]         addr,
  input  logic [127:0]       wdata,
  output logic [127:0]       rdata,
  input  cim_pkg::bist_bus_t bist,
  output logic               bist_fail,
  output logic [7:0]         bist_fail_addr
);

  logic             macro_clk;
  logic             macro_ce;
  logic             macro_we;
  logic [7:0]       macro_addr;
  logic [127:0]     macro_wdata;

  cim_bist_collar #(
    .WIDTH  (128),
    .ADDR_W (8)
  ) u_collar (
    .clk            (clk),
    .reset          (reset),
    .ce             (ce),
    .we             (we),
    .addr           (addr),
    .wdata          (wdata),
    .bist           (bist),
    .macro_ce       (macro_ce),
    .macro_we       (macro_we),
    .macro_addr     (macro_addr),
    .macro_wdata    (macro_wdata),
    .macro_rdata    (rdata),
    .bist_active    (),
    .bist_fail      (bist_fail),
    .bist_fail_addr (bist_fail_addr)
  );

  // CLOCK GATE
  // The macro is clocked only in a cycle with an access, as the collar
  // drives it in every mode, and in every cycle of scan shift. Memory BIST's
  // own accesses open the gate, so March C- fails at a gate that cannot
  // open (design review G-2).
  cim_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (macro_ce),
    .test_enable (scan_en),
    .gated_clk   (macro_clk)
  );

  // A clock edge at the macro comes only with an access or in scan shift;
  // a gate that stays open is seen here. An edge whose reasons are unknown,
  // as in a four-state run before the registers that form them are loaded,
  // is not judged.
  clock_only_on_access: assert property (@(posedge macro_clk)
    $isunknown({macro_ce, scan_en}) || macro_ce || scan_en);

  fakeram_256x128 u_macro (
    .clk     (macro_clk),
    .ce_in   (macro_ce),
    .we_in   (macro_we),
    .addr_in (macro_addr),
    .wd_in   (macro_wdata),
    .rd_out  (rdata)
  );

endmodule
