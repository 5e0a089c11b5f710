name,figure,value
cim_matcher,bench_block_cycles,80
cim_matcher,cell_area_um2,16115.1
cim_matcher,core_area_um2,49794.1
cim_matcher,die_area_um2,53959.5
cim_matcher,excepted_endpoints,26935
cim_matcher,exceptions,23
cim_matcher,hold_slack_ns,0.018221
cim_matcher,max_delays_ns,11.176
cim_matcher,period_ns,1.176
cim_matcher,power_mw,51.4094
cim_matcher,setup_slack_ns,0.076832
cim_matcher,synth_cells,72994
cim_matcher,timed_endpoints,223712
cim_matcher,wire_length_um,919147
