set root [file dirname [file dirname [file normalize [info script]]]]
source $root/flow/settings.tcl

read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach {vt flavour} $vt_flavours {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
foreach macro $macro_masters {
  read_lef $platform_dir/lef/$macro.lef
}
read_def $::env(DEF)

# PIN TABLE
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set stream [open $::env(TABLE) w]
puts $stream "# Frozen pin positions, written by scripts/pin_table.tcl (make pin-table) from the floorplan of release 2.0 (die 324.432 x 166.320 um), in the pin order of the RTL freeze."
puts $stream "# pin\tlayer\tx_um\ty_um"
foreach bterm [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getBTerms]] {
  set pins [$bterm getBPins]
  if {![llength $pins]} { error "pin_table: [$bterm getName] is unplaced" }
  set box [lindex [[lindex $pins 0] getBoxes] 0]
  puts $stream [format "%s\t%s\t%.3f\t%.3f" [$bterm getName] [[$box getTechLayer] getName] \
    [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}
close $stream
