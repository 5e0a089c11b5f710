source [file join [file dirname [info script]] hierarchy.tcl]

proc report_line {stream text} {
  puts $stream $text
  puts $text
}

# Cells by kind and threshold flavour, and utilization as sign-off counts it.
proc report_cells {stream} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
  set counts [dict create cells 0 taps 0 macros 0 flops 0 scan_flops 0 lockups 0 buffers 0]
  set flavours [dict create R 0 L 0 SL 0]
  set area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} { dict incr counts macros; continue }
    if {[string match TAPCELL* $name]} { dict incr counts taps; continue }
    dict incr counts cells
    if {[regexp {^(DFF|SDF|ASYNC)} $name]} { dict incr counts flops }
    if {[string match SDFH* $name]} { dict incr counts scan_flops }
    if {[string match DLL* $name]} { dict incr counts lockups }
    if {[regexp {^BUF} $name]} { dict incr counts buffers }
    if {[regexp {_ASAP7_75t_(R|L|SL)$} $name -> flavour]} { dict incr flavours $flavour }
  }
  dict for {key value} $counts { report_line $stream [format "%-22s %d" $key $value] }
  set cells [dict get $counts cells]
  dict for {flavour value} $flavours {
    report_line $stream [format "%-22s %d (%.1f%%)" "cells_$flavour" $value [expr {100.0 * $value / max(1, $cells)}]]
  }
  report_line $stream [format "%-22s %d" instances [llength [$block getInsts]]]
  report_line $stream [format "%-22s %.1f" utilization_pct [expr {100 * $area / $core_area}]]
}

# Worst paths, each named by the module instances it leaves and enters.
proc report_worst_paths {stream count} {
  set hierarchy [expr {[info exists ::env(HIERARCHY)] ? [module_instances $::env(HIERARCHY) $::top_module] : {}}]
  set ends [find_timing_paths -path_delay max -group_path_count $count -endpoint_path_count 1 -sort_by_slack]
  report_line $stream [format "%-8s  %-40s  %-40s  %s" slack_ps "start module" "end module" "start -> end"]
  foreach end [lrange $ends 0 [expr {$count - 1}]] {
    set from [get_full_name [get_property $end startpoint]]
    set to [get_full_name [get_property $end endpoint]]
    set modules {}
    foreach pin [list $from $to] {
      lassign [owning_instance $hierarchy [lindex [split $pin /] 0]] path module
      lappend modules [expr {$path eq "" ? "top" : "$path ($module)"}]
    }
    report_line $stream [format "%-8.1f  %-40s  %-40s  %s -> %s" [get_property $end slack] {*}$modules $from $to]
  }
}

# The buffer tree behind scan_en: its cells, its largest fanout and the
# scan enables it reaches.
proc report_scan_enable {stream} {
  set worst 0
  set cells 0
  set enables 0
  set pending [list [[[ord::get_db_block] findBTerm scan_en] getNet]]
  while {[llength $pending]} {
    set pending [lassign $pending net]
    set loads 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      incr loads
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "SE"} { incr enables; continue }
      if {![regexp {^(BUF|INV)} [[$inst getMaster] getName]]} continue
      incr cells
      foreach out [$inst getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend pending [$out getNet] }
      }
    }
    set worst [expr {max($worst, $loads)}]
  }
  report_line $stream [format "%-22s %d cells, largest fanout %d, %d scan enables" scan_en_tree $cells $worst $enables]
}

proc report_placed {folder} {
  file mkdir $folder
  set stream [open $folder/placed.txt w]
  report_cells $stream
  report_scan_enable $stream
  report_line $stream [format "%-22s %.1f ps" worst_setup_slack [worst_slack -max]]
  report_line $stream [format "%-22s %.1f ps" total_negative_slack [total_negative_slack -max]]
  report_worst_paths $stream 10
  close $stream
  report_checks -path_delay max -group_path_count 10 -format full_clock_expanded > $folder/setup_paths.txt
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $folder/electrical.txt
}
