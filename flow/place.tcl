set flow_dir [file dirname [info script]]
source $flow_dir/settings.tcl
source $flow_dir/checks.tcl
source $flow_dir/scan.tcl
source $flow_dir/report.tcl
source $flow_dir/macros.tcl
source $flow_dir/spares.tcl
set results $::env(RESULTS)

set_thread_count $flow_threads
source $flow_dir/load.tcl
read_db $results/2_floorplan.odb
set faults [read_sdc_strict $::env(SDC)]
source $flow_dir/parasitics.tcl
set_dont_use $dont_use_cells
set_routing_layers -signal $min_routing_layer-$max_routing_layer

# MACRO CHANNELS
# The logic that serves one macro of the south row stays in the channel
# that its pins face, up to a little above the row: a bank's input and
# read-data registers with the tag compare, and the BIST collar with its
# read compare. Left free, the placer drew the collars' compares towards
# the BIST controller beyond a lane ring, and their read-data nets ran under
# the ring through the die margin, where global routing overflowed.
set block [ord::get_db_block]
set channels [dict create]
set row_top 0
foreach macro [concat [macros_of fakeram_256x128] [macros_of fakeram_256x64]] {
  set inst [$block findInst $macro]
  set row_top [expr {max($row_top, [[$inst getBBox] yMax])}]
  set owner [regsub {\.[^.]+\.u_macro$} [string map {\\ {}} $macro] ""]
  set box [macro_channel $inst $macro_channel_depth]
  if {![dict exists $channels $box]} {
    set region [odb::dbRegion_create $block channel_[dict size $channels]]
    $region setRegionType INCLUSIVE
    odb::dbBox_create $region {*}$box
    dict set channels $box $region
  }
  set region [dict get $channels $box]
  set cells [module_cone $owner $macro_channel_cells]
  foreach cell $cells { $region addInst $cell }
  puts "place: [llength $cells] cells of $owner held in [$region getName]"
}
# A clock gate that synthesis made for registers of one channel joins them,
# or its wire would run into the channel from the band, late on the tree.
puts "place: [channel_buffers {^ICG}] clock gates joined the macro channels"

# CROSSBAR BAND
# The band above the macro row carries the bank buses and the table read
# mux of all eight banks east and west to the crossbar. At the core's
# density its cells lined up within 10 um of the row, their wires with
# them, and global routing overflowed there on M4 and M6. A partial
# blockage holds the band to a lower density during global placement only,
# since legalization would take it for a hard one. The band spans the macro
# row, not the end columns beside it.
set dbu [$block getDbUnitsPerMicron]
set row_west [[$block getDieArea] xMax]
set row_east 0
foreach macro [concat [macros_of fakeram_256x128] [macros_of fakeram_256x64]] {
  set box [[$block findInst $macro] getBBox]
  set row_west [expr {min($row_west, [$box xMin])}]
  set row_east [expr {max($row_east, [$box xMax])}]
}
set band [create_blockage -max_density $crossbar_band_density -region [list \
  [expr {$row_west / double($dbu)}] [expr {$row_top / double($dbu)}] \
  [expr {$row_east / double($dbu)}] [expr {$row_top / double($dbu) + $crossbar_band_height}]]]

# GLOBAL PLACEMENT
# The smaller core of release 2.0 left a few gcells over their tracks after
# global routing, at a different place in each draw: where the lane bus
# runs from reassembly to the lanes, at the crossbar's middle and at a
# bank's pin edge. The placer's own routing estimate showed the top 1% of
# gcells at about twice the target. Routability-driven placement swells the
# cells of gcells above the target, which is set under the routed limit.
global_placement -timing_driven -routability_driven \
  -routability_target_rc_metric $place_routability_target -density $place_density -random_seed $place_seed
odb::dbBlockage_destroy $band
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
# Every port that switches gets a buffer of its own, as the electrical
# check asks. Clock ports are left to the tree, and scan_en, which is under
# case analysis here, already has its root buffer.
buffer_ports
estimate_parasitics -placement
repair_design

# The asynchronous inputs' buffers serve no timed path, so later timing
# repair would remove them as spare buffers and leave the pin on the
# synchronizer's reset pins. They are kept as placed.
foreach port $asynchronous_inputs {
  foreach pin [get_pins -of_objects [get_nets $port]] {
    set_dont_touch [get_cells -of_objects $pin]
  }
}
write_db $results/3_2_place_repair.odb
write_def $results/3_2_place_repair.def

# DETAILED PLACEMENT
# Repair buffers that serve only a channel's cells join its region, or the
# legalizer would put them outside the channel. Spare cells in a channel
# join it too, and all spares are freed for the legalizer.
puts "place: [channel_buffers] buffers joined the macro channels"
foreach inst [spare_cells] {
  lassign [$inst getLocation] x y
  foreach region [$block getRegions] {
    foreach boundary [$region getBoundaries] {
      if {$x >= [$boundary xMin] && $x < [$boundary xMax] && $y >= [$boundary yMin] && $y < [$boundary yMax]} {
        $region addInst $inst
      }
    }
  }
  $inst setPlacementStatus PLACED
}
detailed_placement
improve_placement -random_seed $flow_seed
check_placement -verbose
write_db $results/3_3_place_dp.odb
write_def $results/3_3_place_dp.def
write_verilog -remove_cells [list $tap_master] $results/3_3_place_dp.v

# REPORTS
estimate_parasitics -placement
report_placed $results/reports
