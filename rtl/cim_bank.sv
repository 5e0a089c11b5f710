// Hash-table bank: one 256x128 macro, zero initialization and the two-way tag compare.
module cim_bank
  import cim_pkg::*;
  import cim_table_pkg::*;
(
  input  logic      clk,
  input  logic      reset,
  input  logic      test_reset,
  input  logic      scan_en,
  input  bank_req_t req,
  output bank_rsp_t rsp,
  output logic      init_done,
  input  bist_bus_t bist,
  output logic      bist_fail,
  output logic [7:0] bist_fail_addr
);

  // LOCAL RESET
  logic reset_q;

  always_ff @(posedge clk)
    reset_q <= reset;

  // INITIALIZATION
  logic             init_active;
  logic [ROW_W-1:0] init_row;

  always_ff @(posedge clk) begin
    if (reset_q) begin
      init_active <= 1'b1;
      init_row    <= '0;
      init_done   <= 1'b0;
    end else if (init_active) begin
      init_row <= init_row + 1'b1;
      if (init_row == '1) begin
        init_active <= 1'b0;
        init_done   <= 1'b1;
      end
    end
  end

  // MACRO INPUT REGISTERS
  logic             ce_q;
  logic             we_q;
  logic [ROW_W-1:0] addr_q;
  logic [127:0]     wdata_q;

  always_ff @(posedge clk) begin
    if (reset_q) begin
      ce_q <= 1'b0;
      we_q <= 1'b0;
    end else begin
      ce_q <= init_active || req.valid;
      we_q <= init_active || (req.valid && req.write);
    end
  end

  // A lookup's tag waits in the low bits of the write data register.
  always_ff @(posedge clk) begin
    if (init_active) begin
      addr_q  <= init_row;
      wdata_q <= '0;
    end else if (req.valid) begin
      addr_q  <= req.row;
      wdata_q <= {req.word[127:TAG_W], req.write ? req.word[TAG_W-1:0] : req.tag};
    end
  end

  // MACRO
  logic [127:0] rdata;

  cim_sram_256x128 u_sram (
    .clk            (clk),
    .reset          (test_reset),
    .scan_en        (scan_en),
    .ce             (ce_q),
    .we             (we_q),
    .addr           (addr_q),
    .wdata          (wdata_q),
    .rdata          (rdata),
    .bist           (bist),
    .bist_fail      (bist_fail),
    .bist_fail_addr (bist_fail_addr)
  );

  // READ DATA REGISTER
  // The tag follows its read in two stages. Only reads load these registers,
  // because rdata is unknown after a cycle without a read.
  logic             read_q;
  logic [TAG_W-1:0] read_tag;
  logic [TAG_W-1:0] tag_q;
  logic [127:0]     word_q;

  always_ff @(posedge clk) begin
    if (reset_q)
      read_q <= 1'b0;
    else
      read_q <= ce_q && !we_q;
  end

  always_ff @(posedge clk) begin
    if (ce_q && !we_q)
      read_tag <= wdata_q[TAG_W-1:0];
  end

  always_ff @(posedge clk) begin
    if (read_q) begin
      tag_q  <= read_tag;
      word_q <= rdata;
    end
  end

  // TAG COMPARE
  logic [TAG_W-1:0] way0_tag;
  logic [TAG_W-1:0] way1_tag;

  assign way0_tag = word_q[63:ID_W];
  assign way1_tag = word_q[127:64+ID_W];

  assign rsp.ready = init_done;
  assign rsp.id0   = word_q[ID_W-1:0];
  assign rsp.id1   = word_q[64+ID_W-1:64];
  assign rsp.hit0  = rsp.id0 != '0 && way0_tag == tag_q;
  assign rsp.hit1  = rsp.id1 != '0 && way1_tag == tag_q;
  assign rsp.word  = word_q;

endmodule
