// Stand-in netlist whose m_axis_tvalid register has no reset.
module cim_matcher (clk, rst_n, s_axis_tvalid, s_axis_tready, s_axis_tdata, s_axis_tkeep,
  s_axis_tid, s_axis_tuser, s_axis_tlast, m_axis_tvalid, m_axis_tready, m_axis_tdata,
  m_axis_tlast, scan_in, scan_out, scan_en, tck, trst_n, tms, tdi, tdo);
  input clk;
  input rst_n;
  input s_axis_tvalid;
  output s_axis_tready;
  input [255:0] s_axis_tdata;
  input [31:0] s_axis_tkeep;
  input [5:0] s_axis_tid;
  input [2:0] s_axis_tuser;
  input s_axis_tlast;
  output m_axis_tvalid;
  input m_axis_tready;
  output [127:0] m_axis_tdata;
  output m_axis_tlast;
  input [15:0] scan_in;
  output [15:0] scan_out;
  input scan_en;
  input tck;
  input trst_n;
  input tms;
  input tdi;
  output tdo;
  wire reset;

  INVx1_ASAP7_75t_R reset_inv (.A(rst_n), .Y(reset));
  DFFHQNx1_ASAP7_75t_R ready_reg (.CLK(clk), .D(reset), .QN(s_axis_tready));
  DFFHQNx1_ASAP7_75t_R valid_reg (.CLK(clk), .D(m_axis_tvalid), .QN(m_axis_tvalid));
  TIELOx1_ASAP7_75t_R last_tie (.L(m_axis_tlast));
  TIELOx1_ASAP7_75t_R tdo_tie (.L(tdo));
endmodule
