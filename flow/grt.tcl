# Inputs from the environment: SDC, SHIFT_SDC, RESULTS.
set flow_dir [file dirname [info script]]
source $flow_dir/settings.tcl
source $flow_dir/checks.tcl
source $flow_dir/report.tcl
source $flow_dir/macros.tcl
set results $::env(RESULTS)
set started [clock seconds]
file mkdir $results/reports

set_thread_count $flow_threads
# Setup is timed at SS and hold at FF.
set flow_corners {slow fast}
source $flow_dir/load.tcl

read_db $results/4_cts.odb
set ::clock_tree_built 1
set_mode func
set faults [read_sdc_strict $::env(SDC)]
define_scene slow -mode func -liberty $corner_libraries(slow)
define_scene fast -mode func -liberty $corner_libraries(fast)
source $flow_dir/parasitics.tcl
set_wire_rc -clock -layer M5
set_dont_use $dont_use_cells
flow_stop_on $faults "constraints"

# LAYERS
# Clock trunks stay on M5 to M7, where the tree was priced. Part of each
# layer's capacity is held back for the detailed router's pin access and
# via spacing (route_adjustment in settings.tcl).
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M5-$max_routing_layer
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer $route_adjustment

# GLOBAL ROUTE
# Overflow is written by layer from the router's final table.
proc route_overflow {text file} {
  set stream [open $file w]
  set total 0
  set table 0
  foreach line [split $text \n] {
    if {[string match "*Final congestion report*" $line]} { set table 1; set total 0; continue }
    if {$table && [regexp {^(M[0-9]+|Total)\s+([0-9]+)\s+([0-9]+)\s+([0-9.]+)%\s+([0-9]+) /\s+([0-9]+) /\s+([0-9]+)} \
          $line -> layer resource demand usage horizontal vertical overflow]} {
      puts $stream [format "%-6s usage %6.2f%%  overflow %d (horizontal %d, vertical %d)" \
        $layer $usage $overflow $horizontal $vertical]
      if {$layer eq "Total"} { set total $overflow; set table 0 }
    }
  }
  close $stream
  return $total
}

pin_access
tee -variable routed [list global_route -allow_congestion -verbose \
  -congestion_report_file $results/reports/congestion.rpt]
route_overflow $routed $results/reports/overflow_first.txt

# REPAIR ON GLOBAL ROUTES
# Nets that the repairs change are routed again when the incremental
# route closes.
estimate_parasitics -global_routing
global_route -start_incremental
# Sign-off extracts afresh and read about 12% more slew than the route
# estimate on one long net across bank 3 (357 ps against the 320 ps limit
# at SS), so the repair keeps 15% of each limit in hand.
repair_design -slew_margin 15
repair_timing -setup

# Shift hops are timed for hold, as after the tree.
read_sdc -mode shift $::env(SHIFT_SDC)
define_scene shift_fast -mode shift -liberty $corner_libraries(fast)
set hold_margin 15
repair_timing -hold -hold_margin $hold_margin
# New buffers that serve only a channel's cells join its region, or the
# legalizer would put them outside the channel.
puts "grt: [channel_buffers] buffers joined the macro channels"
detailed_placement
tee -variable routed [list global_route -end_incremental -allow_congestion -verbose \
  -congestion_report_file $results/reports/congestion_repaired.rpt]
route_overflow $routed $results/reports/overflow_repaired.txt

# SECOND REPAIR
# Hold buffers and resizing change loads after the first electrical repair,
# and scan_en, under case analysis in func, is seen only in shift. Slew,
# capacitance and fanout are repaired once more on the new routes in both
# modes at SS.
define_scene shift_slow -mode shift -liberty $corner_libraries(slow)
estimate_parasitics -global_routing
global_route -start_incremental
repair_design -slew_margin 15 -case_ports
# The new buffers and sizes took up to 20 ps of hold margin off shift hops
# at FF, so hold is repaired again.
repair_timing -hold -hold_margin $hold_margin
puts "grt: [channel_buffers] buffers joined the macro channels"
detailed_placement
# A buffer that joins a channel moves to the middle of its loads, up to
# 100 um from its driver, and in run r06 that left 14 driver nets over the
# slew limit at SS. They are repaired once more where they now lie, and the
# buffers of this last repair stay near their drivers.
estimate_parasitics -global_routing
repair_design -slew_margin 15
detailed_placement
tee -variable routed [list global_route -end_incremental -allow_congestion -verbose \
  -congestion_report_file $results/reports/congestion_final.rpt]
set overflow [route_overflow $routed $results/reports/overflow.txt]
check_placement -verbose
estimate_parasitics -global_routing

# ANTENNAS
# The ASAP7 technology LEF states no antenna rules, so this check can find
# nothing, and no diodes are inserted.
set antennas [check_antennas -report_file $results/reports/antennas.txt]

write_guides $results/route.guide

# REPORTS
set stream [open $results/reports/grt.txt w]
report_cells $stream
foreach {scene side} {slow max fast min shift_fast min} {
  report_line $stream [format "%-22s %.1f ps, total %.1f ps" "${side}_slack_$scene" \
    [worst_slack -$side -scene $scene] [total_negative_slack -$side -scene $scene]]
}
report_line $stream [format "%-22s %d" overflow $overflow]
report_line $stream [format "%-22s %d" antenna_violations $antennas]
report_line $stream [format "%-22s %d s" stage_time [expr {[clock seconds] - $started}]]
close $stream
report_checks -path_delay max -scenes slow -group_path_count 10 > $results/reports/grt_setup.txt
report_checks -path_delay min -scenes {fast shift_fast} -group_path_count 10 > $results/reports/grt_hold.txt

# GATE TO DETAILED ROUTING
# Detailed routing starts only with no overflow and setup within 5% of the
# grade's period at SS. A layout that misses is kept under another name.
set setup_slack [worst_slack -max -scene slow]
set allowed [expr {0.05 * [get_property [get_clocks clk] period]}]
set faults 0
if {$overflow > 0} {
  puts "FLOW-FAIL global route leaves an overflow of $overflow tracks"
  incr faults
}
if {$setup_slack < -$allowed} {
  puts [format "FLOW-FAIL setup slack %.1f ps at SS is beyond the %.0f ps allowed before detailed routing" \
    $setup_slack $allowed]
  incr faults
}
if {$faults} {
  write_db $results/5_1_grt_failed.odb
  write_def $results/5_1_grt_failed.def
  flow_stop_on $faults "global route"
}
write_db $results/5_1_grt.odb
write_def $results/5_1_grt.def
flow_stop_on 0 "global route"
