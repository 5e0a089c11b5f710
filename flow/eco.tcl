# Inputs from the environment: SDC, SHIFT_SDC, RESULTS, ECO_RESULTS,
# SPEF_SLOW, SPEF_FAST.
set flow_dir [file dirname [info script]]
source $flow_dir/settings.tcl
source $flow_dir/checks.tcl
source $flow_dir/report.tcl
source $flow_dir/macros.tcl
set results $::env(RESULTS)
set eco_results $::env(ECO_RESULTS)
set started [clock seconds]
file mkdir $eco_results/reports

set_thread_count $flow_threads
# Setup is timed at SS and hold at FF.
set flow_corners {slow fast}
source $flow_dir/load.tcl

read_db $results/6_final.odb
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
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M5-$max_routing_layer
flow_stop_on $faults "constraints"

# SIGN-OFF PARASITICS
# The repair works on sign-off's own extraction. Nets that the edits
# create or change fall back to estimates.
read_spef -corner slow $::env(SPEF_SLOW)
read_spef -corner fast $::env(SPEF_FAST)
read_spef -corner shift_fast $::env(SPEF_FAST)

set stream [open $eco_results/reports/eco.txt w]
foreach {scene side} {slow max fast min shift_fast min} {
  report_line $stream [format "%-30s %.1f ps" "before_${side}_slack_$scene" [worst_slack -$side -scene $scene]]
}

# STATE BEFORE THE EDITS
set block [ord::get_db_block]
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getPlacementStatus]]
}

# REPAIR
remove_fillers
global_route -start_incremental
set hold_margin 10
repair_timing -setup
repair_timing -hold -hold_margin $hold_margin
# New buffers that serve only a channel's cells join its region, or the
# legalizer would put them outside the channel.
puts "eco: [channel_buffers] buffers joined the macro channels"

# PLACEMENT OF NEW AND RESIZED CELLS
# Cells that the repair left alone are locked, so that legalizing moves
# only the new and resized ones.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name]} continue
  lassign [dict get $before $name] master location status
  if {[[$inst getMaster] getName] eq $master && $status in {PLACED}} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }

# WIRES TO REDO
# Every net on a new, resized or moved cell loses its wires and is routed
# again.
set touched [dict create]
set changed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name]} {
    lassign [dict get $before $name] master location
    if {[[$inst getMaster] getName] eq $master && [$inst getLocation] eq $location} continue
  }
  incr changed
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    dict set touched [$net getName] $net
  }
}
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
report_line $stream [format "%-30s %d" changed_cells $changed]
report_line $stream [format "%-30s %d" rerouted_nets [dict size $touched]]

global_route -end_incremental
detailed_route -bottom_routing_layer $min_routing_layer -top_routing_layer $max_routing_layer \
  -output_drc $eco_results/reports/eco_drc.rpt -verbose 1

# FILL
set fillers {}
foreach {vt flavour} $vt_flavours {
  lappend fillers FILLER_ASAP7_75t_$flavour FILLERxp5_ASAP7_75t_$flavour
}
filler_placement $fillers
global_connect
incr faults [check_supplies]
check_placement -verbose

# FINAL DATABASE
write_db $eco_results/6_final.odb
write_def $eco_results/6_final.def
write_verilog -remove_cells [concat $fillers $tap_master] $eco_results/6_final.v

# CHECKS
drt::check_drc -output_file $eco_results/reports/final_drc.rpt
set drc_report [open $eco_results/reports/final_drc.rpt]
set violations [regexp -all -line {^\s*violation type} [read $drc_report]]
close $drc_report

extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $eco_results/6_final.spef
foreach scene {slow fast shift_fast} {
  read_spef -corner $scene $eco_results/6_final.spef
}
foreach {scene side} {slow max fast min shift_fast min} {
  report_line $stream [format "%-30s %.1f ps" "after_${side}_slack_$scene" [worst_slack -$side -scene $scene]]
}
report_line $stream [format "%-30s %s" route_violations $violations]
report_line $stream [format "%-30s %d s" stage_time [expr {[clock seconds] - $started}]]
close $stream

flow_stop_on [expr {$faults + $violations}] "ECO"
