proc macros_of {master} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master} { lappend found [$inst getName] }
  }
  return [lsort -dictionary $found]
}

proc macro_width {master} {
  set master [[ord::get_db] findMaster $master]
  return [expr {[$master getWidth] / double([[ord::get_db_tech] getDbUnitsPerMicron])}]
}

# The south row, from west to east: banks 0 to 3, the lane rings, banks 4
# to 7, as a list of {instance orient} and {gap kind}. Every macro has its
# pins on its west edge (M4), so R0 faces them west and MY east. Each pair
# turns its pins into one shared channel, and the other edges meet back to
# back, where the halo leaves no row.
proc macro_row {} {
  set banks [macros_of fakeram_256x128]
  set rings [macros_of fakeram_256x64]
  if {[llength $banks] != 8} { error "macros: [llength $banks] banks, expected 8" }
  if {![llength $rings]} { error "macros: no lane ring found" }

  set row {}
  foreach group [list [lrange $banks 0 3] $rings [lrange $banks 4 7]] {
    set turn MY
    foreach inst $group {
      if {[llength $row]} {
        set last [lindex $row end]
        if {[lindex $last 0] ne "gap"} {
          lappend row [list gap [expr {[lindex $last 1] eq "MY" ? "channel" : "back"}]]
        }
      }
      lappend row [list $inst $turn]
      set turn [expr {$turn eq "MY" ? "R0" : "MY"}]
    }
  }
  return $row
}

proc snap_up {value grid} { expr {ceil($value / $grid - 1e-9) * $grid} }

# Width of the row at the smallest channels and back to back macros.
proc macro_row_width {row} {
  set width 0.0
  foreach item $row {
    if {[lindex $item 0] eq "gap"} {
      if {[lindex $item 1] eq "channel"} { set width [expr {$width + $::channel_min}] }
    } else {
      set master [[[ord::get_db_block] findInst [lindex $item 0]] getMaster]
      set width [expr {$width + [macro_width [$master getName]] + $::macro_grid_x}]
    }
  }
  return $width
}

# Lays the row out over a core of the given width, with the spare width
# shared out over the channels, and returns the places as
# {instance orient x} from the core's west edge, the row's end and the
# channel width.
proc macro_row_places {row core_width} {
  set channels 0
  foreach item $row {
    if {$item eq {gap channel}} { incr channels }
  }
  set spare [expr {max(0.0, $core_width - [macro_row_width $row])}]
  set channel [expr {$::channel_min + $spare / $channels}]

  set x 0.0
  set places {}
  foreach item $row {
    lassign $item inst turn
    if {$inst eq "gap"} {
      if {$turn eq "channel"} { set x [expr {$x + $channel}] }
      continue
    }
    set x [snap_up $x $::macro_grid_x]
    set master [[[ord::get_db_block] findInst $inst] getMaster]
    lappend places [list $inst $turn $x]
    set x [expr {$x + [$master getWidth] / double([[ord::get_db_tech] getDbUnitsPerMicron])}]
  }
  return [list $places $x $channel]
}

proc place_macros {places context_x} {
  set core [ord::get_db_core]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set x0 [expr {[$core xMin] / double($dbu)}]
  set y0 [expr {[$core yMin] / double($dbu)}]
  set y1 [expr {[$core yMax] / double($dbu)}]
  foreach place $places {
    lassign $place inst turn x
    place_macro -macro_name $inst -location [list [expr {$x0 + $x}] $y0] -orientation $turn -exact
  }

  # The context SRAM sits flush with the north edge with its pins to the
  # west, towards reassembly.
  set context [macros_of fakeram7_64x28]
  if {[llength $context] != 1} { error "macros: [llength $context] context SRAMs, expected 1" }
  set master [[[ord::get_db_block] findInst $context] getMaster]
  set height [expr {[$master getHeight] / double($dbu)}]
  set y [expr {floor(($y1 - $height) / $::macro_grid_y + 1e-9) * $::macro_grid_y}]
  place_macro -macro_name $context -location [list [expr {$x0 + [snap_up $context_x $::macro_grid_x]}] $y] \
    -orientation R0 -exact

  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} { $inst setPlacementStatus FIRM }
  }
}
