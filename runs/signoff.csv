name,figure,value
cim_matcher,bench_block_cycles,80
cim_matcher,cell_area_um2,16101.7
cim_matcher,core_area_um2,49794.1
cim_matcher,die_area_um2,53959.5
cim_matcher,excepted_endpoints,27102
cim_matcher,exceptions,23
cim_matcher,hold_slack_ns,0.017357
cim_matcher,max_delays_ns,11.176
cim_matcher,period_ns,1.176
cim_matcher,power_mw,52.0046
cim_matcher,setup_slack_ns,0.148424
cim_matcher,synth_cells,73998
cim_matcher,timed_endpoints,224967
cim_matcher,wire_length_um,916963
cim_matcher_1ghz,bench_block_cycles,80
cim_matcher_1ghz,cell_area_um2,16101.7
cim_matcher_1ghz,core_area_um2,49794.1
cim_matcher_1ghz,die_area_um2,53959.5
cim_matcher_1ghz,excepted_endpoints,27102
cim_matcher_1ghz,exceptions,23
cim_matcher_1ghz,hold_slack_ns,0.017357
cim_matcher_1ghz,max_delays_ns,11
cim_matcher_1ghz,period_ns,1
cim_matcher_1ghz,power_mw,60.9119
cim_matcher_1ghz,setup_slack_ns,0.042424
cim_matcher_1ghz,synth_cells,73998
cim_matcher_1ghz,timed_endpoints,224967
cim_matcher_1ghz,wire_length_um,916963
