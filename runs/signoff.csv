name,figure,value
cim_matcher,bench_block_cycles,80
cim_matcher,cell_area_um2,17843.3
cim_matcher,core_area_um2,54022.7
cim_matcher,die_area_um2,58276.8
cim_matcher,excepted_endpoints,25482
cim_matcher,exceptions,23
cim_matcher,hold_slack_ns,0.018514
cim_matcher,max_delays_ns,11.176
cim_matcher,period_ns,1.176
cim_matcher,power_mw,94.6921
cim_matcher,setup_slack_ns,0.03933
cim_matcher,synth_cells,100483
cim_matcher,timed_endpoints,216537
cim_matcher,wire_length_um,997825
