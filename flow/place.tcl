set flow_dir [file dirname [info script]]
source $flow_dir/settings.tcl
source $flow_dir/checks.tcl
source $flow_dir/scan.tcl
source $flow_dir/report.tcl
set results $::env(RESULTS)

set_thread_count $flow_threads
source $flow_dir/load.tcl
read_db $results/2_floorplan.odb
set faults [read_sdc_strict $::env(SDC)]
source $flow_dir/parasitics.tcl
set_dont_use $dont_use_cells
set_routing_layers -signal $min_routing_layer-$max_routing_layer

# GLOBAL PLACEMENT
global_placement -timing_driven -density $place_density
write_db $results/3_1_place_gp.odb
write_def $results/3_1_place_gp.def

# SCAN CHAINS
scan_stitch $results/scan_chains.tsv
scan_enable_driver $scan_enable_buffer
global_connect
incr faults [check_unconstrained $released_inputs $asynchronous_inputs]
incr faults [check_supplies]
flow_stop_on $faults "global placement"

# REPAIR
estimate_parasitics -placement
repair_design
write_db $results/3_2_place_repair.odb
write_def $results/3_2_place_repair.def

# DETAILED PLACEMENT
detailed_placement
improve_placement -random_seed $flow_seed
check_placement -verbose
write_db $results/3_3_place_dp.odb
write_def $results/3_3_place_dp.def
write_verilog -remove_cells [list $tap_master] $results/3_3_place_dp.v

# REPORTS
estimate_parasitics -placement
report_placed $results/reports
