set flow_dir [file dirname [info script]]
source $flow_dir/settings.tcl
source $flow_dir/checks.tcl
source $flow_dir/hierarchy.tcl
source $flow_dir/scan.tcl
source $flow_dir/macros.tcl
source $flow_dir/pins.tcl
source $flow_dir/bumps.tcl
source $flow_dir/spares.tcl
set results $::env(RESULTS)
file mkdir $results/reports

set_thread_count $flow_threads
source $flow_dir/load.tcl
read_verilog $::env(NETLIST)
link_design $top_module
set faults [read_sdc_strict $::env(SDC)]
source $flow_dir/parasitics.tcl
set_dont_use $dont_use_cells
incr faults [check_unconstrained $released_inputs $asynchronous_inputs]

# SCAN CANDIDATES
set excluded {}
foreach module $scan_exclude_modules {
  lappend excluded {*}[module_instance_paths $::env(HIERARCHY) $top_module $module]
}
set candidates [scan_candidates $excluded]

# CORE SIZE
# Cells are counted as they will be after the scan swap.
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set cell_area 0.0
set macro_area 0.0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set cell_area [expr {$cell_area + [scan_swap_area $candidates]}]
set core_width [expr {$die_width - 2 * $core_margin}]
set core_height [expr {$die_height - 2 * $core_margin}]
set row [macro_row]
if {[macro_row_width $row] > $core_width} {
  error "floorplan: the macro row needs [macro_row_width $row] um, the frozen core has $core_width um"
}
lassign [macro_row_places $row $core_width] places row_end channel
if {$row_end > $core_width + 1e-6} {
  error "floorplan: the macro row ends at $row_end um, past the frozen core's $core_width um"
}
puts [format "floorplan: cells %.0f um2, macros %.0f um2, core %.3f x %.3f um, channels %.2f um" \
  $cell_area $macro_area $core_width $core_height $channel]

initialize_floorplan -site $site_name \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source $platform_dir/openRoad/make_tracks.tcl

# MACROS
# The context SRAM ends a little west of the middle, where clk and rst_n
# enter between the two streams.
place_macros $places [expr {0.45 * $core_width - [macro_width fakeram7_64x28]}]
incr faults [check_macros $macro_grid_x $macro_grid_y]

# PINS
place_io_pins

# TAPS
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

# SCAN SWAP
scan_swap $candidates
scan_gate_enables

# SPARE CELLS
# Placed now so that they count in the starting utilization, and held
# until detailed placement.
puts "floorplan: [insert_spares] spare cell groups"

# POWER
source $flow_dir/pdn.tcl
write_bumps $results/bumps.csv $die_width $die_height
incr faults [check_supplies]
incr faults [check_grid]

# REPORTS
# Utilization as placed: cells, taps and macros over the core.
set used 0.0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  set used [expr {$used + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
report_design_area > $results/reports/floorplan_area.txt
set floorplan [open $results/reports/floorplan.txt w]
puts $floorplan [format "cell_area_um2 %.1f\nmacro_area_um2 %.1f\ncore_um %.2f %.2f\ndie_um %.2f %.2f\nchannel_um %.2f\nutilization_pct %.1f" \
  $cell_area $macro_area $core_width $core_height $die_width $die_height $channel \
  [expr {100 * $used / ($core_width * $core_height)}]]
close $floorplan
set utilization [expr {$used / ($core_width * $core_height)}]
if {abs($utilization - $core_utilization) > $utilization_tolerance} {
  puts [format "FLOW-FAIL starting utilization %.1f%%, frozen at %.0f%% within %.0f point" \
    [expr {100 * $utilization}] [expr {100 * $core_utilization}] [expr {100 * $utilization_tolerance}]]
  incr faults
}

flow_stop_on $faults floorplan
write_db $results/2_floorplan.odb
write_def $results/2_floorplan.def
