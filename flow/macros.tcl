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

# Lays the row out over a core of the given width and returns the places
# as {instance orient x} from the core's west edge, the row's east end and
# the channel width. Every channel is channel_width wide, and the row sits
# in the middle of the core, so the spare width becomes two columns of full
# rows at the core's west and east ends.
proc macro_row_places {row core_width} {
  set channel $::channel_width
  set width [expr {[macro_row_width $row] + ($channel - $::channel_min) * [row_channels $row]}]
  set x [snap_up [expr {max(0.0, ($core_width - $width) / 2)}] $::macro_grid_x]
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

proc row_channels {row} {
  set channels 0
  foreach item $row {
    if {$item eq {gap channel}} { incr channels }
  }
  return $channels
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

# The channel that a south-row macro's pins face, as {x0 y0 x1 y1} in DBU:
# from its pin edge to the macro across the gap, less both halos, and from
# the core's south edge to the macro's top plus the given depth in um.
proc macro_channel {inst depth} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set halo [expr {round($::macro_halo * $dbu)}]
  set box [$inst getBBox]
  set turned [expr {[$inst getOrient] eq "MY"}]
  set from [expr {$turned ? [$box xMax] : [$core xMin]}]
  set to [expr {$turned ? [$core xMax] : [$box xMin]}]
  foreach other [$block getInsts] {
    if {![[$other getMaster] isBlock] || $other eq $inst} continue
    set other_box [$other getBBox]
    if {[$other_box yMin] != [$box yMin]} continue
    if {$turned && [$other_box xMin] >= $from} {
      set to [expr {min($to, [$other_box xMin])}]
    } elseif {!$turned && [$other_box xMax] <= $to} {
      set from [expr {max($from, [$other_box xMax])}]
    }
  }
  return [list [expr {$from + $halo}] [$core yMin] [expr {$to - $halo}] \
    [expr {min([$core yMax], [$box yMax] + round($depth * $dbu))}]]
}

# Cells of a module instance that match the patterns (on flat names below
# the instance), and the logic that only they and the instance's macros
# drive: a cell joins once every one of its inputs comes from a cell that is
# already in. The macros themselves are not returned.
proc module_cone {owner patterns} {
  set members [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    if {[string first "$owner." $name] != 0} continue
    set below [string range $name [string length "$owner."] end]
    if {[[$inst getMaster] isBlock]} { dict set members $inst 1; continue }
    foreach pattern $patterns {
      if {[string match $pattern $below]} { dict set members $inst 1; break }
    }
  }
  set pending [dict keys $members]
  while {[llength $pending]} {
    set pending [lassign $pending inst]
    foreach output [$inst getITerms] {
      if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
      foreach load [[$output getNet] getITerms] {
        set cell [$load getInst]
        if {[dict exists $members $cell] || [[$cell getMaster] isBlock]} continue
        if {[regexp {^(DFF|SDF|ASYNC|DLL|DHL|ICG)} [[$cell getMaster] getName]]} continue
        set inside 1
        foreach input [$cell getITerms] {
          if {![$input isInputSignal] || [$input getNet] eq "NULL"} continue
          set net [$input getNet]
          if {[llength [$net getBTerms]]} { set inside 0; break }
          foreach source [$net getITerms] {
            if {[$source isOutputSignal] && ![dict exists $members [$source getInst]]} { set inside 0 }
          }
          if {!$inside} break
        }
        if {$inside} {
          dict set members $cell 1
          lappend pending $cell
        }
      }
    }
  }
  set cells {}
  foreach inst [dict keys $members] {
    if {![[$inst getMaster] isBlock]} { lappend cells $inst }
  }
  return $cells
}

# The placement region that holds the channel of a south-row macro, or NULL.
proc macro_channel_region {inst} {
  set box [macro_channel $inst $::macro_channel_depth]
  foreach region [[ord::get_db_block] getRegions] {
    foreach boundary [$region getBoundaries] {
      if {[list [$boundary xMin] [$boundary yMin] [$boundary xMax] [$boundary yMax]] eq $box} { return $region }
    }
  }
  return NULL
}

# Buffers and inverters, or the cells that the pattern names, whose loads
# all lie in channel regions, or are macros of a channel, join the region
# that holds most of them and move to the middle of those loads. The legalizer keeps every cell that is not a
# member out of a region, so a clock, repair or hold buffer for a channel's
# registers or pins would otherwise land outside the channel, at the mouth
# or beyond the macro. Buffers are taken in rounds, so that a chain joins
# from its loads back. Returns the count added.
proc channel_buffers {{masters {^(BUF|INV|HB|CKINV)}}} {
  set block [ord::get_db_block]
  set macro_regions [dict create]
  foreach macro [concat [macros_of fakeram_256x128] [macros_of fakeram_256x64]] {
    set inst [$block findInst $macro]
    set region [macro_channel_region $inst]
    if {$region eq "NULL"} { error "macros: no channel region for $macro" }
    dict set macro_regions $inst $region
  }
  set candidates {}
  foreach inst [$block getInsts] {
    if {[$inst getRegion] eq "NULL" && [regexp $masters [[$inst getMaster] getName]]} {
      lappend candidates $inst
    }
  }
  set added 0
  set joined 1
  while {$joined} {
    set joined 0
    set remaining {}
    foreach inst $candidates {
      set homes [dict create]
      set outside 0
      foreach output [$inst getITerms] {
        if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
        foreach load [[$output getNet] getITerms] {
          if {![$load isInputSignal]} continue
          set cell [$load getInst]
          set home [$cell getRegion]
          if {$home eq "NULL" && [dict exists $macro_regions $cell]} { set home [dict get $macro_regions $cell] }
          if {$home eq "NULL"} { set outside 1; break }
          lassign [$load getAvgXY] found x y
          dict lappend homes $home [list $x $y]
        }
      }
      set region NULL
      set best 0
      dict for {home points} $homes {
        if {[llength $points] > $best} {
          set region $home
          set best [llength $points]
        }
      }
      if {!$outside && $region ne "NULL"} {
        set sum_x 0
        set sum_y 0
        foreach point [dict get $homes $region] {
          incr sum_x [lindex $point 0]
          incr sum_y [lindex $point 1]
        }
        $region addInst $inst
        $inst setLocation [expr {$sum_x / $best}] [expr {$sum_y / $best}]
        incr added
        set joined 1
      } else {
        lappend remaining $inst
      }
    }
    set candidates $remaining
  }
  return $added
}
