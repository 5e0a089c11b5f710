# Inputs from the environment: SDC, SHIFT_SDC, RESULTS.
set flow_dir [file dirname [info script]]
source $flow_dir/settings.tcl
source $flow_dir/checks.tcl
source $flow_dir/report.tcl
set results $::env(RESULTS)
set started [clock seconds]
file mkdir $results/reports

set_thread_count $flow_threads
# The typical corner serves only the clock slew limit, which sign-off reads
# at TT.
set flow_corners {slow fast typical}
source $flow_dir/load.tcl

read_db $results/5_2_route.odb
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

# Cells are counted before the fill, as sign-off counts them.
set stream [open $results/reports/final.txt w]
report_cells $stream

# FILL
# Plain fillers only: decap cells placed after routing can break spacing to
# the wires. The one-site filler closes every gap, and taps stay. The
# filler takes the threshold flavour of its neighbours, so every flavour
# needs its own.
set fillers {}
foreach {vt flavour} $vt_flavours {
  lappend fillers FILLER_ASAP7_75t_$flavour FILLERxp5_ASAP7_75t_$flavour
}
filler_placement $fillers
global_connect

# Rows whose sites are not all covered by cells, taps, fillers or macros.
proc unfilled_rows {} {
  set block [ord::get_db_block]
  set covered [dict create]
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    dict lappend covered [$box yMin] [list [$box xMin] [$box xMax]]
    if {[[$inst getMaster] isBlock]} {
      for {set y [$box yMin]} {$y < [$box yMax]} {incr y 270} {
        dict lappend covered $y [list [$box xMin] [$box xMax]]
      }
    }
  }
  set faults 0
  foreach row [$block getRows] {
    set box [$row getBBox]
    set x [$box xMin]
    set spans {}
    if {[dict exists $covered [$box yMin]]} { set spans [lsort -integer -index 0 [dict get $covered [$box yMin]]] }
    foreach span $spans {
      lassign $span from to
      if {$to <= $x || $from >= [$box xMax]} continue
      if {$from > $x} break
      set x [expr {max($x, $to)}]
    }
    if {$x < [$box xMax]} {
      if {$faults < 10} {
        puts "FLOW-FAIL row [$row getName] has a gap at x = [expr {$x / double([$block getDbUnitsPerMicron])}] um"
      }
      incr faults
    }
  }
  return $faults
}

incr faults [unfilled_rows]
incr faults [check_supplies]
check_placement -verbose

# CHECKS
drt::check_drc -output_file $results/reports/final_drc.rpt
set drc_report [open $results/reports/final_drc.rpt]
set violations [regexp -all -line {^\s*violation type} [read $drc_report]]
close $drc_report
set antennas [check_antennas -report_file $results/reports/final_antennas.txt]
incr faults $violations
if {$faults} {
  write_db $results/6_final_failed.odb
  flow_stop_on $faults "finish"
}

# FINAL DATABASE
# Written ahead of extraction, which drops the router's patches.
write_db $results/6_final.odb
write_def $results/6_final.def
write_verilog -remove_cells [concat $fillers $tap_master] $results/6_final.v

# PARASITICS
# The kit's extraction rules hold one model, so one SPEF serves every
# corner.
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $results/6_final.spef
foreach scene {slow fast shift_fast typical} {
  read_spef -corner $scene $results/6_final.spef
}

# Largest slew at a register clock pin in a scene.
proc clock_pin_slew {scene} {
  set_scene $scene
  set worst 0.0
  foreach pin [all_registers -clock_pins] {
    set worst [expr {max($worst, [get_property $pin slew_max])}]
  }
  set_scene slow
  return $worst
}

# REPORTS
foreach {scene side} {slow max fast min shift_fast min} {
  report_line $stream [format "%-22s %.1f ps, total %.1f ps" "${side}_slack_$scene" \
    [worst_slack -$side -scene $scene] [total_negative_slack -$side -scene $scene]]
}
report_line $stream [format "%-22s %.1f ps" clock_pin_slew_typical [clock_pin_slew typical]]
report_line $stream [format "%-22s %s" route_violations $violations]
report_line $stream [format "%-22s %s" antenna_violations $antennas]
report_line $stream [format "%-22s %d s" stage_time [expr {[clock seconds] - $started}]]
close $stream
report_checks -path_delay max -scenes slow -group_path_count 10 > $results/reports/final_setup.txt
report_checks -path_delay min -scenes {fast shift_fast} -group_path_count 10 > $results/reports/final_hold.txt
report_clock_skew -clocks {clk tck} -scenes {slow fast typical} > $results/reports/final_clocks.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $results/reports/final_electrical.txt

flow_stop_on 0 "finish"
