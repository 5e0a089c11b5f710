// Pins of the matcher as the testbench classes see them.
interface cim_tb_if;

  // CLOCKS AND RESETS
  logic   clk;
  logic   tck;
  logic   rst_n;
  longint cycle;                      // rising clk edges so far

  // INPUT STREAM
  logic         s_axis_tvalid;
  logic         s_axis_tready;
  logic [255:0] s_axis_tdata;
  logic [31:0]  s_axis_tkeep;
  logic [5:0]   s_axis_tid;
  logic [2:0]   s_axis_tuser;
  logic         s_axis_tlast;

  // REPORT STREAM
  logic         m_axis_tvalid;
  logic         m_axis_tready;
  logic [127:0] m_axis_tdata;
  logic         m_axis_tlast;

  // TEST
  logic [15:0] scan_in;
  logic [15:0] scan_out;
  logic        scan_en;
  logic        trst_n;
  logic        tms;
  logic        tdi;
  logic        tdo;

  initial cycle = 0;
  always @(posedge clk) cycle <= cycle + 1;

  // PIN DRIVERS
  // The testbench classes set the values below, and these processes put them on the pins:
  // clk-domain inputs at the falling clk edge, TAP inputs at the next rising clk edge. A
  // simulator does not always evaluate a design's input logic again after a class writes a
  // pin through a virtual interface, but it does after a process here writes it.
  logic         rst_n_next = 1'b0;
  logic         s_axis_tvalid_next = 1'b0;
  logic [255:0] s_axis_tdata_next = '0;
  logic [31:0]  s_axis_tkeep_next = '0;
  logic [5:0]   s_axis_tid_next = '0;
  logic [2:0]   s_axis_tuser_next = '0;
  logic         m_axis_tready_next = 1'b0;
  logic [15:0]  scan_in_next = '0;
  logic         scan_en_next = 1'b0;
  logic         trst_n_next = 1'b0;
  logic         tms_next = 1'b1;
  logic         tdi_next = 1'b0;

  initial begin
    rst_n = 1'b0;
    s_axis_tvalid = 1'b0;
    s_axis_tdata = '0;
    s_axis_tkeep = '0;
    s_axis_tid = '0;
    s_axis_tuser = '0;
    s_axis_tlast = 1'b0;
    m_axis_tready = 1'b0;
    scan_in = '0;
    scan_en = 1'b0;
    trst_n = 1'b0;
    tms = 1'b1;
    tdi = 1'b0;
  end

  always @(negedge clk) begin
    rst_n <= rst_n_next;
    s_axis_tvalid <= s_axis_tvalid_next;
    s_axis_tdata <= s_axis_tdata_next;
    s_axis_tkeep <= s_axis_tkeep_next;
    s_axis_tid <= s_axis_tid_next;
    s_axis_tuser <= s_axis_tuser_next;
    m_axis_tready <= m_axis_tready_next;
    scan_in <= scan_in_next;
    scan_en <= scan_en_next;
  end

  always @(posedge clk) begin
    trst_n <= trst_n_next;
    tms <= tms_next;
    tdi <= tdi_next;
  end

endinterface
