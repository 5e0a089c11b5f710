# Metal-only ECO on a routed final database: each SRAM macro's clock gate
# takes its enable from the macro's chip-enable net. Only connections
# change; every cell keeps its master, place and orientation, fill and taps
# included, and the touched nets are routed again within the signal layers.
# Inputs from the environment: BASE_DB, SDC, SHIFT_SDC, RESULTS.
set flow_dir [file dirname [info script]]
source $flow_dir/settings.tcl
source $flow_dir/checks.tcl
source $flow_dir/report.tcl
set results $::env(RESULTS)
set started [clock seconds]
file mkdir $results/reports

set_thread_count $flow_threads
set flow_corners {slow fast typical}
source $flow_dir/load.tcl

read_db $::env(BASE_DB)
set ::clock_tree_built 1
set_mode func
set faults [read_sdc_strict $::env(SDC)]
read_sdc -mode shift $::env(SHIFT_SDC)
define_scene slow -mode func -liberty $corner_libraries(slow)
define_scene fast -mode func -liberty $corner_libraries(fast)
define_scene shift_fast -mode shift -liberty $corner_libraries(fast)
define_scene typical -mode func -liberty $corner_libraries(typical)
source $flow_dir/parasitics.tcl
flow_stop_on $faults "constraints"

set block [ord::get_db_block]

# CELLS BEFORE THE EDITS
proc cell_states {block} {
  set states [dict create]
  foreach inst [$block getInsts] {
    dict set states [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] \
      [$inst getOrient] [$inst getPlacementStatus]]
  }
  return $states
}
set before [cell_states $block]

# MACRO GATES
# A macro's gate is found from its clock pin, back through any buffers and
# inverters to the clock gate cell that drives them.
proc output_iterm {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return NULL
}

proc macro_gate {macro} {
  set net [[$macro findITerm clk] getNet]
  for {set depth 0} {$depth < 8 && $net ne "NULL"} {incr depth} {
    set driver [output_iterm $net]
    if {$driver eq "NULL"} break
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} { return $inst }
    if {![regexp {^(BUF|INV|CKINV|HB)} $master]} break
    set net NULL
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} { set net [$iterm getNet] }
    }
  }
  return NULL
}

set edits {}
set macro_count 0
foreach macro [$block getInsts] {
  if {![[$macro getMaster] isBlock]} continue
  incr macro_count
  set gate [macro_gate $macro]
  if {$gate eq "NULL"} {
    puts "FLOW-FAIL no clock gate found for macro [$macro getName]"
    incr faults
    continue
  }
  set enable [$gate findITerm ENA]
  set old_net [$enable getNet]
  set new_net [[$macro findITerm ce_in] getNet]
  if {$new_net eq "NULL" || $old_net eq "NULL"} {
    puts "FLOW-FAIL [$gate getName]: enable or chip enable unconnected"
    incr faults
    continue
  }
  lappend edits [list $macro $gate $old_net $new_net]
}
puts "eco: [llength $edits] macro gates found"
if {[llength $edits] != $macro_count || $macro_count == 0} {
  puts "FLOW-FAIL [llength $edits] gates for $macro_count macros"
  incr faults
}
flow_stop_on $faults "ECO gate search"

# EDITS
global_route -start_incremental
set touched [dict create]
set stream [open $results/reports/eco_connections.tsv w]
puts $stream "gate\tpin\tfrom_net\tto_net\tmacro\tfrom_driver\tto_driver"
proc driver_name {net} {
  set driver [output_iterm $net]
  if {$driver eq "NULL"} { return "-" }
  return "[[$driver getInst] getName]/[[$driver getMTerm] getName] [[[$driver getInst] getMaster] getName]"
}
foreach edit $edits {
  lassign $edit macro gate old_net new_net
  set enable [$gate findITerm ENA]
  if {$old_net eq $new_net} {
    puts "eco: [$gate getName] already on [$new_net getName]"
    continue
  }
  puts $stream [join [list [$gate getName] ENA [$old_net getName] [$new_net getName] [$macro getName] \
    [driver_name $old_net] [driver_name $new_net]] "\t"]
  $enable disconnect
  $enable connect $new_net
  dict set touched [$old_net getName] $old_net
  dict set touched [$new_net getName] $new_net
}
close $stream

# Every touched net loses its wires; a net left with its driver alone is
# not routed again.
set unloaded {}
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
    set driver [output_iterm $net]
    if {$driver ne "NULL"} { lappend unloaded [[$driver getInst] getName] }
  }
}
set stream [open $results/reports/eco_unloaded.txt w]
foreach name $unloaded { puts $stream $name }
close $stream

global_route -end_incremental
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M5-$max_routing_layer
detailed_route -bottom_routing_layer $min_routing_layer -top_routing_layer $max_routing_layer \
  -output_drc $results/reports/eco_drc.rpt -verbose 1

# CELLS AFTER THE EDITS
# A metal-only change: any cell added, removed, resized, moved or turned
# stops the stage.
set after [cell_states $block]
set counts [dict create added 0 removed 0 resized 0 moved 0]
dict for {name state} $before {
  if {![dict exists $after $name]} { dict incr counts removed; continue }
  lassign $state master location orient status
  lassign [dict get $after $name] new_master new_location new_orient new_status
  if {$new_master ne $master} { dict incr counts resized }
  if {$new_location ne $location || $new_orient ne $orient} { dict incr counts moved }
}
dict for {name state} $after {
  if {![dict exists $before $name]} { dict incr counts added }
}
dict for {kind count} $counts {
  if {$count > 0} {
    puts "FLOW-FAIL $count cells $kind by the ECO"
    incr faults
  }
}

# CHECKS
drt::check_drc -output_file $results/reports/final_drc.rpt
set drc_report [open $results/reports/final_drc.rpt]
set violations [regexp -all -line {^\s*violation type} [read $drc_report]]
close $drc_report
set antennas [check_antennas -report_file $results/reports/final_antennas.txt]
incr faults [check_supplies]
incr faults $violations
if {$faults} {
  write_db $results/6_final_failed.odb
  flow_stop_on $faults "ECO"
}

# FINAL DATABASE
set fillers {}
foreach {vt flavour} $vt_flavours {
  lappend fillers FILLER_ASAP7_75t_$flavour FILLERxp5_ASAP7_75t_$flavour
}
write_db $results/6_final.odb
write_def $results/6_final.def
write_verilog -remove_cells [concat $fillers $tap_master] $results/6_final.v

# PARASITICS AND TIMING
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $results/6_final.spef
foreach scene {slow fast shift_fast typical} {
  read_spef -corner $scene $results/6_final.spef
}

set stream [open $results/reports/final.txt w]
report_cells $stream
dict for {kind count} $counts {
  report_line $stream [format "%-22s %d" cells_$kind $count]
}
report_line $stream [format "%-22s %d" connections_changed [llength $edits]]
report_line $stream [format "%-22s %d" nets_rerouted [dict size $touched]]
report_line $stream [format "%-22s %d" cells_unloaded [llength $unloaded]]
foreach {scene side} {slow max fast min shift_fast min} {
  report_line $stream [format "%-22s %.1f ps, total %.1f ps" "${side}_slack_$scene" \
    [worst_slack -$side -scene $scene] [total_negative_slack -$side -scene $scene]]
}

# The changed paths: setup at SS and hold at FF into each gate's enable,
# and hold at FF at every other pin of the nets that gained a load.
set paths [open $results/reports/eco_paths.tsv w]
puts $paths "pin\tcheck\tscene\tslack_ps"
proc pin_slack {pin side scene} {
  set path [lindex [find_timing_paths -to $pin -path_delay $side -scenes $scene -sort_by_slack] 0]
  if {$path eq ""} { return "untimed" }
  return [format %.1f [get_property $path slack]]
}
set worst_setup 1e9
set worst_hold 1e9
set untimed 0
foreach edit $edits {
  lassign $edit macro gate old_net new_net
  set pins [list "[$gate getName]/ENA"]
  foreach iterm [$new_net getITerms] {
    if {[$iterm isInputSignal] && [$iterm getInst] ne $gate} {
      lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
  }
  foreach name $pins {
    set pin [get_pins $name]
    foreach {check side scene} {setup max slow hold min fast} {
      set slack [pin_slack $pin $side $scene]
      puts $paths "$name\t$check\t$scene\t$slack"
      if {$slack eq "untimed"} { incr untimed; continue }
      if {$check eq "setup"} { set worst_setup [expr {min($worst_setup, $slack)}] }
      if {$check eq "hold"} { set worst_hold [expr {min($worst_hold, $slack)}] }
    }
  }
}
close $paths
report_line $stream [format "%-22s %.1f ps" changed_paths_setup_slow $worst_setup]
report_line $stream [format "%-22s %.1f ps" changed_paths_hold_fast $worst_hold]
report_line $stream [format "%-22s %d" changed_paths_untimed $untimed]
report_line $stream [format "%-22s %s" route_violations $violations]
report_line $stream [format "%-22s %s" antenna_violations $antennas]
report_line $stream [format "%-22s %d s" stage_time [expr {[clock seconds] - $started}]]
close $stream
report_checks -path_delay max -scenes slow -group_path_count 10 > $results/reports/final_setup.txt
report_checks -path_delay min -scenes {fast shift_fast} -group_path_count 10 > $results/reports/final_hold.txt
report_clock_skew -clocks {clk tck} -scenes {slow fast typical} > $results/reports/final_clocks.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $results/reports/final_electrical.txt

flow_stop_on [expr {$untimed > 0}] "ECO timing"
