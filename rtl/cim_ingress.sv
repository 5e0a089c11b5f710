// Input skid buffer that splits configuration beats from payload beats.
module cim_ingress
  import cim_pkg::*;
(
  input  logic         clk,
  input  logic         reset,
  input  logic         init_done,
  input  logic         s_axis_tvalid,
  output logic         s_axis_tready,
  input  logic [255:0] s_axis_tdata,
  input  logic [31:0]  s_axis_tkeep,
  input  logic [5:0]   s_axis_tid,
  input  logic [2:0]   s_axis_tuser,
  input  logic         s_axis_tlast,
  output beat_t        payload,
  input  logic         payload_ready,
  output beat_t        config_beat,
  input  logic         config_ready
);

  typedef struct packed {
    logic         valid;
    logic [255:0] data;
    logic [31:0]  keep;
    logic [5:0]   id;
    logic [2:0]   user;
  } held_t;

  // SKID REGISTERS
  // The pins load the main register, or the spare one while the main
  // register waits. s_axis_tready falls as soon as the spare is taken.
  held_t main;
  held_t spare;
  held_t arriving;
  logic  take;
  logic  main_ready;
  logic  main_free;
  logic  spare_valid_next;

  assign arriving = {1'b1, s_axis_tdata, s_axis_tkeep, s_axis_tid, s_axis_tuser};
  assign take = s_axis_tvalid && s_axis_tready;
  assign main_ready = main.user[0] ? config_ready : payload_ready;
  assign main_free = !main.valid || main_ready;
  assign spare_valid_next = main_free ? spare.valid && take : spare.valid || take;

  always_ff @(posedge clk) begin
    if (reset) begin
      main.valid <= 1'b0;
      spare.valid <= 1'b0;
      s_axis_tready <= 1'b0;
    end else begin
      s_axis_tready <= init_done && !spare_valid_next;
      if (main_free) begin
        if (spare.valid)
          main <= spare;
        else if (take)
          main <= arriving;
        else
          main.valid <= 1'b0;
        if (spare.valid && take)
          spare <= arriving;
        else
          spare.valid <= 1'b0;
      end else if (take) begin
        spare <= arriving;
      end
    end
  end

  // BYTE COUNT
  // tkeep is a prefix, so the count is the position of its first zero.
  logic [5:0] count;

  always_comb begin
    count = 6'd32;
    for (int i = 31; i >= 0; i--)
      if (!main.keep[i])
        count = 6'(i);
  end

  // OUTPUTS
  always_comb begin
    payload.valid = main.valid && !main.user[0];
    payload.data = main.data;
    payload.count = count;
    payload.flow = main.id;
    payload.new_conn = main.user[1];
    payload.tls13 = main.user[2];
    config_beat = payload;
    config_beat.valid = main.valid && main.user[0];
  end

endmodule
