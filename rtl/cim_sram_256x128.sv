// 256-word by 128-bit SRAM macro with its BIST collar.
module cim_sram_256x128 (
  input  logic               clk,
  input  logic               reset,
  input  logic               ce,
  input  logic               we,
  input  logic [7:0]         addr,
  input  logic [127:0]       wdata,
  output logic [127:0]       rdata,
  input  cim_pkg::bist_bus_t bist,
  output logic               bist_fail,
  output logic [7:0]         bist_fail_addr
);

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
    .bist_fail      (bist_fail),
    .bist_fail_addr (bist_fail_addr)
  );

  fakeram_256x128 u_macro (
    .clk     (clk),
    .ce_in   (macro_ce),
    .we_in   (macro_we),
    .addr_in (macro_addr),
    .wd_in   (macro_wdata),
    .rd_out  (rdata)
  );

endmodule
