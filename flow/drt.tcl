# Inputs from the environment: SDC, SHIFT_SDC, RESULTS.
set flow_dir [file dirname [info script]]
source $flow_dir/settings.tcl
source $flow_dir/checks.tcl
source $flow_dir/report.tcl
set results $::env(RESULTS)
set started [clock seconds]
file mkdir $results/reports

set_thread_count $flow_threads
# Setup is timed at SS and hold at FF.
set flow_corners {slow fast}
source $flow_dir/load.tcl

read_db $results/5_1_grt.odb
set ::clock_tree_built 1
set_mode func
set faults [read_sdc_strict $::env(SDC)]
read_sdc -mode shift $::env(SHIFT_SDC)
define_scene slow -mode func -liberty $corner_libraries(slow)
define_scene fast -mode func -liberty $corner_libraries(fast)
define_scene shift_fast -mode shift -liberty $corner_libraries(fast)
source $flow_dir/parasitics.tcl
set_wire_rc -clock -layer M5
set_dont_use $dont_use_cells
flow_stop_on $faults "constraints"

# DETAILED ROUTE
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M5-$max_routing_layer
detailed_route -bottom_routing_layer $min_routing_layer -top_routing_layer $max_routing_layer \
  -output_drc $results/reports/route_drc.rpt -verbose 1

# CHECKS
drt::check_drc -output_file $results/reports/route_drc_final.rpt
set drc_report [open $results/reports/route_drc_final.rpt]
set violations [regexp -all -line {^\s*violation type} [read $drc_report]]
close $drc_report
set faults [expr {$violations > 0}]
if {$faults} {
  write_db $results/5_2_route_failed.odb
  flow_stop_on $faults "detailed route"
}

# The database and DEF are written ahead of extraction, which drops the
# router's patches.
write_db $results/5_2_route.odb
write_def $results/5_2_route.def

# TIMING ON EXTRACTED WIRES
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $results/5_2_route.spef
foreach scene {slow fast shift_fast} {
  read_spef -corner $scene $results/5_2_route.spef
}

set stream [open $results/reports/route.txt w]
report_cells $stream
foreach {scene side} {slow max fast min shift_fast min} {
  report_line $stream [format "%-22s %.1f ps, total %.1f ps" "${side}_slack_$scene" \
    [worst_slack -$side -scene $scene] [total_negative_slack -$side -scene $scene]]
}
report_line $stream [format "%-22s %s" route_violations $violations]
report_line $stream [format "%-22s %d s" stage_time [expr {[clock seconds] - $started}]]
close $stream
report_checks -path_delay max -scenes slow -group_path_count 10 > $results/reports/route_setup.txt
report_checks -path_delay min -scenes {fast shift_fast} -group_path_count 10 > $results/reports/route_hold.txt
report_wire_length -summary -detailed_route > $results/reports/route_wires.txt
flow_stop_on 0 "detailed route"
