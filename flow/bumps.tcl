# BUMP ARRAY
# The chip's bumps are read as one array over the die, centred, with VDD and
# VSS in a checkerboard. The M8 and M9 straps run in VDD/VSS pairs, evenly
# spaced, with one pair centred on every bump row and column.

# Centres of the bump rows or columns along a die edge of the given length:
# as many as fit with their pads inside the die, centred.
proc bump_lines {length} {
  set count [expr {int(floor(($length - $::bump_pad) / $::bump_pitch)) + 1}]
  set first [expr {($length - $::bump_pitch * ($count - 1)) / 2}]
  set lines {}
  for {set index 0} {$index < $count} {incr index} {
    lappend lines [expr {$first + $::bump_pitch * $index}]
  }
  return $lines
}

# {net x y} of every bump, in microns from the die's lower left corner.
proc bump_sites {die_width die_height} {
  set sites {}
  set column 0
  foreach x [bump_lines $die_width] {
    set row 0
    foreach y [bump_lines $die_height] {
      lappend sites [list [expr {($row + $column) % 2 ? "VSS" : "VDD"}] $x $y]
      incr row
    }
    incr column
  }
  return $sites
}

# STRAPS ON M8 AND M9
proc top_strap_pitch {} {
  return [expr {$::bump_pitch / $::top_strap_pairs}]
}

# Gap inside a pair that spaces every strap of the layer evenly. It is cut
# down to the 1 nm grid, since the grid builder refuses a pair that is
# wider than its pitch once rounded.
proc top_strap_spacing {} {
  return [expr {floor(([top_strap_pitch] / 2 - $::top_strap_width) * 1000) / 1000}]
}

# Offset of the strap pairs from the start of the grid that centres a pair
# on the first bump line, folded into one pitch. The grid builder places
# the centre of a pair's first strap (VSS) at the offset.
proc bump_strap_offset {die_length grid_start} {
  set centre [lindex [bump_lines $die_length] 0]
  set pitch [top_strap_pitch]
  set first [expr {$centre - ($::top_strap_width + [top_strap_spacing]) / 2}]
  set offset [expr {fmod($first - $grid_start, $pitch)}]
  return [expr {$offset < 0 ? $offset + $pitch : $offset}]
}

# FEED POINTS
# Writes the bump table with the feed points of the drop analysis. The pad
# joins every M9 strap of its own net that runs under it, so each such
# strap gets points along it under the pad, one feed step apart. The straps
# are read from the grid as built.
proc write_bumps {file die_width die_height} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set half [expr {$::bump_pad / 2}]
  set count [expr {int(floor($::bump_pad / $::bump_feed_step))}]
  set stream [open $file w]
  puts $stream "net,x_um,y_um,pad_um,source_layer,source_x_um,source_y_um"
  foreach site [bump_sites $die_width $die_height] {
    lassign $site net x y
    set points [dict create]
    foreach swire [[$block findNet $net] getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia] || [[$box getTechLayer] getName] ne "M9"} continue
        set strap [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
        if {abs($strap - $x) > $half} continue
        for {set index 0} {$index < $count} {incr index} {
          set feed [expr {$y + ($index - ($count - 1) / 2.0) * $::bump_feed_step}]
          if {$feed * $dbu < [$box yMin] || $feed * $dbu > [$box yMax]} continue
          dict set points [format "%.3f,%.3f" $strap $feed] 1
        }
      }
    }
    if {![dict size $points]} {
      error [format "bumps: no M9 strap of %s under the bump at %.3f %.3f" $net $x $y]
    }
    foreach point [lsort [dict keys $points]] {
      puts $stream [format "%s,%.3f,%.3f,%.1f,M9,%s" $net $x $y $::bump_pad $point]
    }
  }
  close $stream
}
