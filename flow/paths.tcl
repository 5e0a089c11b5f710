# Setup paths at SS below a margin, on a stage's database, with the parts
# of each path: scripts/timing_classes.py sorts them by class.
# Inputs from the environment: DB, SDC, RESULTS, and optionally
# PARASITICS (placement or global_routing), MARGIN (ps, default 0) and
# LABEL (the name of the report, default the database's).
set flow_dir [file dirname [info script]]
source $flow_dir/settings.tcl
source $flow_dir/checks.tcl
set results $::env(RESULTS)
set margin [expr {[info exists ::env(MARGIN)] ? $::env(MARGIN) : 0.0}]
set parasitics [expr {[info exists ::env(PARASITICS)] ? $::env(PARASITICS) : "placement"}]
set label [expr {[info exists ::env(LABEL)] ? $::env(LABEL) : [file rootname [file tail $::env(DB)]]}]

set_thread_count $flow_threads
source $flow_dir/load.tcl
read_db $::env(DB)
set ::clock_tree_built [expr {[llength [get_cells -quiet clkbuf_*]] > 0}]
flow_stop_on [read_sdc_strict $::env(SDC)] "constraints"
source $flow_dir/parasitics.tcl
if {$parasitics eq "global_routing"} {
  read_guides $results/route.guide
}
estimate_parasitics -$parasitics

proc pin_instance {name} { lindex [split $name /] 0 }

# Where a path's time goes: cell arcs, wires between cells, and the
# capture clock's arrival less the launch clock's.
proc path_parts {end} {
  set cells 0.0
  set wires 0.0
  set previous ""
  foreach point [get_property $end points] {
    set pin [get_full_name [get_property $point pin]]
    set arrival [get_property $point arrival]
    if {$previous ne ""} {
      lassign $previous previous_pin previous_arrival
      set step [expr {$arrival - $previous_arrival}]
      if {[pin_instance $pin] eq [pin_instance $previous_pin] && [string match */* $pin]} {
        set cells [expr {$cells + $step}]
      } else {
        set wires [expr {$wires + $step}]
      }
    }
    set previous [list $pin $arrival]
  }
  # Before the tree the clocks are ideal, and no skew is counted.
  set skew 0.0
  if {!$::clock_tree_built} { return [list $cells $wires $skew] }
  set start [get_full_name [get_property $end startpoint]]
  set launch [get_pins -quiet [pin_instance $start]/CLK]
  set capture [get_property $end endpoint_clock_pin]
  if {$launch ne "" && $capture ne ""} {
    set skew [expr {[get_property $capture arrival_max_rise] - [get_property $launch arrival_max_rise]}]
  }
  list $cells $wires $skew
}

set ends [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1 \
  -slack_max $margin -sort_by_slack]
file mkdir $results/reports
set table [open $results/reports/paths_$label.tsv w]
puts $table [join {slack_ps cells_ps wires_ps skew_ps startpoint endpoint} \t]
foreach end $ends {
  if {[get_full_name [get_property $end endpoint_clock]] ne "clk"} continue
  lassign [path_parts $end] cells wires skew
  puts $table [format "%.1f\t%.1f\t%.1f\t%.1f\t%s\t%s" [get_property $end slack] $cells $wires $skew \
    [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]]]
}
close $table
