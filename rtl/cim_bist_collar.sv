// BIST collar that takes over a macro's port and checks its reads.
module cim_bist_collar #(
  parameter int WIDTH = 128,
  parameter int ADDR_W = 8
) (
  input  logic               clk,
  input  logic               reset,
  input  logic               ce,
  input  logic               we,
  input  logic [ADDR_W-1:0]  addr,
  input  logic [WIDTH-1:0]   wdata,
  input  cim_pkg::bist_bus_t bist,
  output logic               macro_ce,
  output logic               macro_we,
  output logic [ADDR_W-1:0]  macro_addr,
  output logic [WIDTH-1:0]   macro_wdata,
  input  logic [WIDTH-1:0]   macro_rdata,
  output logic               bist_active,
  output logic               bist_fail,
  output logic [7:0]         bist_fail_addr
);

  // BROADCAST INPUT REGISTER
  cim_pkg::bist_bus_t bist_q;

  always_ff @(posedge clk) begin
    if (reset)
      bist_q <= '0;
    else
      bist_q <= bist;
  end

  assign bist_active = bist_q.active;

  // A smaller macro ignores the addresses above its last row.
  logic in_range;

  assign in_range = (bist_q.addr >> ADDR_W) == '0;

  // PORT SELECT
  always_comb begin
    if (bist_q.active) begin
      macro_ce    = bist_q.ce && in_range;
      macro_we    = bist_q.we;
      macro_addr  = bist_q.addr[ADDR_W-1:0];
      macro_wdata = {WIDTH{bist_q.data}};
    end else begin
      macro_ce    = ce;
      macro_we    = we;
      macro_addr  = addr;
      macro_wdata = wdata;
    end
  end

  // COMPARE
  logic       check_q;
  logic       expect_q;
  logic [7:0] check_addr_q;
  logic       mismatch;

  always_ff @(posedge clk) begin
    if (reset) begin
      check_q <= 1'b0;
    end else begin
      check_q <= bist_q.active && bist_q.check && in_range;
    end
    expect_q     <= bist_q.data;
    check_addr_q <= bist_q.addr;
  end

  assign mismatch = check_q && macro_rdata != {WIDTH{expect_q}};

  // The functional reset leaves the flags alone, because the TAP may still
  // show them with done. The controller clears them once it no longer does.
  always_ff @(posedge clk) begin
    if (bist_q.clear) begin
      bist_fail      <= 1'b0;
      bist_fail_addr <= '0;
    end else if (mismatch && !bist_fail) begin
      bist_fail      <= 1'b1;
      bist_fail_addr <= check_addr_q;
    end
  end

endmodule
