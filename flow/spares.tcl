# Spare cells for metal-only ECOs, in groups of spare_group on a grid over
# the core and in every macro channel. Each group has one tie cell on all of
# its gate inputs. The gates are dont_touch so that repair neither sizes
# nor removes them. The flop takes the clock so that a later ECO can use it
# as a register; it is left touchable, since the tree builder must be able
# to connect it, and its data input is tied.

proc spare_master {name} {
  set master [[ord::get_db] findMaster ${name}_ASAP7_75t_R]
  if {$master eq "NULL"} { error "spares: no master $name" }
  return $master
}

proc spare_group_width {} {
  set width 0
  foreach name [concat $::spare_tie $::spare_group] { incr width [[spare_master $name] getWidth] }
  return $width
}

# Group origins in DBU: the grid points whose group clears every macro and
# its halo, then two points up the middle of each macro channel.
proc spare_sites {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
  set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
  set width [spare_group_width]
  set clearance [expr {round(($::macro_halo + 1.0) * $dbu)}]
  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend macros [$inst getBBox] }
  }
  lassign $::spare_pitch pitch_x pitch_y
  set points {}
  for {set y [expr {[$core yMin] + $pitch_y * $dbu / 2}]} {$y < [$core yMax]} {set y [expr {$y + $pitch_y * $dbu}]} {
    for {set x [expr {[$core xMin] + $pitch_x * $dbu / 2}]} {$x < [$core xMax]} {set x [expr {$x + $pitch_x * $dbu}]} {
      lappend points [list [expr {round($x - $width / 2)}] [expr {round($y)}]]
    }
  }
  foreach macro [concat [macros_of fakeram_256x128] [macros_of fakeram_256x64]] {
    set inst [$block findInst $macro]
    if {[$inst getOrient] ne "MY"} continue
    lassign [macro_channel $inst 0] x0 y0 x1 y1
    set middle [expr {($x0 + $x1 - $width) / 2}]
    lappend points [list $middle [expr {$y0 + ($y1 - $y0) / 3}]] [list $middle [expr {$y0 + 2 * ($y1 - $y0) / 3}]]
  }

  set sites {}
  foreach point $points {
    lassign $point x y
    set x [expr {[$core xMin] + (($x - [$core xMin]) / $site_width) * $site_width}]
    set y [expr {[$core yMin] + (($y - [$core yMin]) / $row_height) * $row_height}]
    if {$x < [$core xMin] || $x + $width > [$core xMax] || $y + $row_height > [$core yMax]} continue
    set clear 1
    foreach box $macros {
      if {$x + $width > [$box xMin] - $clearance && $x < [$box xMax] + $clearance &&
          $y + $row_height > [$box yMin] - $clearance && $y < [$box yMax] + $clearance} {
        set clear 0
        break
      }
    }
    if {$clear} { lappend sites [list $x $y] }
  }
  return $sites
}

# Creates the groups, held in place until detailed placement legalizes
# them, and returns the count of groups.
proc insert_spares {} {
  set block [ord::get_db_block]
  set clock [[$block findBTerm $::spare_clock] getNet]
  set group 0
  foreach site [spare_sites] {
    lassign $site x y
    set tie [odb::dbInst_create $block [spare_master $::spare_tie] spare_${group}_tie]
    set low [odb::dbNet_create $block spare_${group}_low]
    [$tie findITerm L] connect $low
    set cells [list $tie]
    set index 0
    foreach name $::spare_group {
      set inst [odb::dbInst_create $block [spare_master $name] spare_${group}_$index]
      foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal]} continue
        if {[[$iterm getMTerm] getSigType] eq "CLOCK"} {
          $iterm connect $clock
        } else {
          $iterm connect $low
        }
      }
      lappend cells $inst
      incr index
    }
    set orient R0
    foreach row [$block getRows] {
      if {[[$row getBBox] yMin] == $y} { set orient [$row getOrient] }
    }
    foreach inst $cells {
      $inst setOrient $orient
      $inst setLocation $x $y
      $inst setPlacementStatus FIRM
      if {![string match DFF* [[$inst getMaster] getName]]} { $inst setDoNotTouch 1 }
      set x [expr {$x + [[$inst getMaster] getWidth]}]
    }
    incr group
  }
  return $group
}

proc spare_cells {} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match spare_* [$inst getName]]} { lappend found $inst }
  }
  return $found
}
