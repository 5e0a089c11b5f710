# CONSTRAINTS
# read_sdc only warns where a query finds nothing, so the queries are wrapped
# while the file is read and every empty answer counts as a fault.
proc read_sdc_strict {file} {
  set ::flow_empty_queries {}
  set queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells}
  foreach query $queries {
    rename ::$query ::flow_plain_$query
    proc ::$query {args} [format {
      set found [::flow_plain_%1$s {*}$args]
      if {[llength $found] == 0} { lappend ::flow_empty_queries "%1$s $args" }
      return $found
    } $query]
  }
  set failed [catch {read_sdc $file} message]
  foreach query $queries {
    rename ::$query {}
    rename ::flow_plain_$query ::$query
  }
  if {$failed} { error $message }
  foreach query $::flow_empty_queries {
    puts "FLOW-FAIL constraint matches nothing: $query"
  }
  return [llength $::flow_empty_queries]
}

# TIMING
# Endpoints that only released inputs reach (a false path in this mode) are
# unconstrained by intent; every other one is a fault. Resets are bounded by
# set_max_delay and carry no input delay.
proc check_unconstrained {released asynchronous} {
  sta::with_output_to_variable text \
    {check_setup -verbose -unconstrained_endpoints -no_clock -no_input_delay -no_output_delay}
  set faults 0
  set heading ""
  foreach line [split $text \n] {
    if {[regexp {^Warning} $line]} {
      set heading $line
      continue
    }
    set name [string trim $line]
    if {$name eq ""} continue
    if {[string match "*missing set_input_delay*" $heading] && $name in $asynchronous} continue
    if {[string match "*unconstrained endpoints*" $heading] && [only_reached_from $name $released]} continue
    puts "FLOW-FAIL $heading $name"
    incr faults
  }
  return $faults
}

proc only_reached_from {name ports} {
  set pins [get_pins -quiet [string map {[ \\[ ] \\]} $name]]
  if {![llength $pins]} { return 0 }
  set starts [get_fanin -to $pins -startpoints_only]
  if {![llength $starts]} { return 0 }
  foreach start $starts {
    set start [get_full_name $start]
    set matched 0
    foreach pattern $ports {
      if {[string match $pattern $start]} { set matched 1 }
    }
    if {!$matched} { return 0 }
  }
  return 1
}

# MACROS
proc check_macros {grid_x grid_y} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set dbu [$block getDbUnitsPerMicron]
  set faults 0
  set boxes {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set name [$inst getName]
    set box [$inst getBBox]
    set rect [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
      puts "FLOW-FAIL macro $name is [$inst getPlacementStatus], not fixed"
      incr faults
    }
    if {[lindex $rect 0] < [$core xMin] || [lindex $rect 1] < [$core yMin] ||
        [lindex $rect 2] > [$core xMax] || [lindex $rect 3] > [$core yMax]} {
      puts "FLOW-FAIL macro $name lies outside the core"
      incr faults
    }
    lassign [$inst getOrigin] x y
    set step_x [expr {round($grid_x * $dbu)}]
    set step_y [expr {round($grid_y * $dbu)}]
    if {[$inst getOrient] ni {R0 MY}} {
      puts "FLOW-FAIL macro $name is turned [$inst getOrient], not upright"
      incr faults
    }
    if {([lindex $rect 0] % $step_x) || ([lindex $rect 1] % $step_y)} {
      puts "FLOW-FAIL macro $name at ([expr {[lindex $rect 0] / double($dbu)}], [expr {[lindex $rect 1] / double($dbu)}]) is off the macro grid"
      incr faults
    }
    foreach {other other_rect} $boxes {
      lassign $rect ax0 ay0 ax1 ay1
      lassign $other_rect bx0 by0 bx1 by1
      if {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1} {
        puts "FLOW-FAIL macros $name and $other overlap"
        incr faults
      }
    }
    lappend boxes $name $rect
  }
  if {![llength $boxes]} {
    puts "FLOW-FAIL no macro found"
    incr faults
  }
  return $faults
}

# SUPPLIES
proc check_supplies {} {
  set faults 0
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {$type ni {POWER GROUND}} continue
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne $type} {
        if {$faults < 20} {
          puts "FLOW-FAIL supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
        }
        incr faults
      }
    }
  }
  if {$faults >= 20} { puts "FLOW-FAIL $faults supply pins unconnected in all" }
  return $faults
}

# Every shape of each supply net joins the rest; the bumps feed the grid from
# above, so the nets need no block pins.
proc check_grid {} {
  set faults 0
  foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net -floorplanning -dont_require_terminals} joined] || $joined != 1} {
      puts "FLOW-FAIL supply net $net has shapes that do not join the grid"
      incr faults
    }
  }
  return $faults
}

proc flow_stop_on {faults stage} {
  if {$faults} {
    puts "FLOW-FAIL $stage: $faults faults"
    exit 1
  }
  puts "FLOW-PASS $stage"
}
