# BUMP ARRAY
# The chip's bumps are read as one array over the die, centred, with VDD and
# VSS in a checkerboard. The M8 and M9 straps run in VDD/VSS pairs centred on
# each bump row and column, and again halfway between them.
set bump_pitch 50.0
set bump_pad 16.0
set strap_width 1.6
set strap_spacing 6.4

# Centres of the bump rows or columns along a die edge of the given length.
proc bump_lines {length} {
  set count [expr {int(floor($length / $::bump_pitch + 0.5))}]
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

# Offset of a strap pair that centres it on the first bump line, counted
# from the start of the grid and folded into one half pitch.
proc bump_strap_offset {die_length grid_start} {
  set centre [lindex [bump_lines $die_length] 0]
  set pair [expr {2 * $::strap_width + $::strap_spacing}]
  set half [expr {$::bump_pitch / 2}]
  set offset [expr {fmod($centre - $pair / 2 - $grid_start, $half)}]
  return [expr {$offset < 0 ? $offset + $half : $offset}]
}

# Centre of the strap of a net in the pair on a bump line.
proc bump_strap_centre {net line} {
  set half [expr {($::strap_width + $::strap_spacing) / 2}]
  return [expr {$net eq "VDD" ? $line - $half : $line + $half}]
}

# Writes the bump table and the feed points for the drop analysis: three
# points on the M9 strap of the bump's own net, under the pad.
proc write_bumps {file die_width die_height} {
  set stream [open $file w]
  puts $stream "net,x_um,y_um,pad_um,source_layer,source_x_um,source_y_um"
  foreach site [bump_sites $die_width $die_height] {
    lassign $site net x y
    set strap [bump_strap_centre $net $x]
    foreach shift {-6.0 0.0 6.0} {
      puts $stream [format "%s,%.3f,%.3f,%.1f,M9,%.3f,%.3f" $net $x $y $::bump_pad $strap [expr {$y + $shift}]]
    }
  }
  close $stream
}
