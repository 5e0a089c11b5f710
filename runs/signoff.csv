name,figure,value
cim_matcher,bench_block_cycles,80
cim_matcher,cell_area_um2,18037.3
cim_matcher,core_area_um2,53887.7
cim_matcher,die_area_um2,58236
cim_matcher,excepted_endpoints,25482
cim_matcher,exceptions,23
cim_matcher,hold_slack_ns,0.015017
cim_matcher,max_delays_ns,11.176
cim_matcher,period_ns,1.176
cim_matcher,power_mw,95.2583
cim_matcher,setup_slack_ns,0.048991
cim_matcher,synth_cells,100483
cim_matcher,timed_endpoints,216537
cim_matcher,wire_length_um,978571
