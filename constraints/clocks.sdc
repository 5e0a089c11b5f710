# TCK
create_clock -name tck -period 20000 [get_ports tck]

# UNCERTAINTY
set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# CROSSINGS BETWEEN CLK AND TCK
# Between the TAP and the clk logic every signal either crosses through
# cim_sync flops or stays still while the other side reads it (the bypass
# mask, the BIST fail flags). One clk period bounds each crossing without
# relating the two clocks: the functional period of the grade, also in
# shift, where the crossings are the same.
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks tck] -to [get_clocks clk]
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks tck]
# Hold has no meaning between unrelated clocks, and the bound above stays.
set_false_path -hold -from [get_clocks tck] -to [get_clocks clk]
# Hold has no meaning between unrelated clocks, and the bound above stays.
set_false_path -hold -from [get_clocks clk] -to [get_clocks tck]
