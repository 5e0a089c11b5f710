set root [file dirname [file dirname [file normalize [info script]]]]
source $root/flow/settings.tcl
source $root/flow/pins.tcl

# TARGETS
set target_utilization 0.54
set utilization_tolerance 0.01
set frozen_die {324.432 166.320}
set aspect_range {1.9 2.1}
set channel_required 16.0
set top_layer_allowed M7

set faults 0
proc fault {text} {
  puts "FAULT $text"
  incr ::faults
}

proc read_views {db} {
  odb::read_lef $db $::platform_dir/lef/asap7_tech_1x_201209.lef
  foreach {vt flavour} $::vt_flavours {
    odb::read_lef $db $::platform_dir/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
  }
  foreach macro $::macro_masters {
    odb::read_lef $db $::platform_dir/lef/$macro.lef
  }
}

proc um {value} { expr {$value / 1000.0} }

# Core area from the rows, in square database units.
proc core_box {block} {
  set x0 1e18; set y0 1e18; set x1 -1e18; set y1 -1e18
  foreach row [$block getRows] {
    set box [$row getBBox]
    set x0 [expr {min($x0, [$box xMin])}]
    set y0 [expr {min($y0, [$box yMin])}]
    set x1 [expr {max($x1, [$box xMax])}]
    set y1 [expr {max($y1, [$box yMax])}]
  }
  return [list $x0 $y0 $x1 $y1]
}

# SETTINGS
if {abs($core_utilization - $target_utilization) > 1e-6} {
  fault "settings: core_utilization $core_utilization, target $target_utilization"
}
if {$channel_min < $channel_required} {
  fault "settings: channel_min $channel_min um under $channel_required um"
}
if {$scan_chain_count != 16} { fault "settings: $scan_chain_count scan chains, target 16" }
set floorplan_db [odb::dbDatabase_create]
read_views $floorplan_db
set tech [$floorplan_db getTech]
set allowed_level [[$tech findLayer $top_layer_allowed] getRoutingLevel]
if {[[$tech findLayer $max_routing_layer] getRoutingLevel] > $allowed_level} {
  fault "settings: signals may route up to $max_routing_layer, above $top_layer_allowed"
}

# OUTLINE AND UTILIZATION AT THE FLOORPLAN
odb::read_def $tech $::env(FLOORPLAN_DEF)
set block [[$floorplan_db getChip] getBlock]
set outline [$block getDieArea]
set die_um [list [format %.3f [um [$outline dx]]] [format %.3f [um [$outline dy]]]]
puts "die at floorplan [join $die_um { x }] um"
if {$die_um ne $frozen_die} {
  fault "outline: die [join $die_um { x }] um, frozen at [join $frozen_die { x }] um"
}
set aspect [expr {double([$outline dx]) / [$outline dy]}]
puts [format "die aspect %.3f" $aspect]
if {$aspect < [lindex $aspect_range 0] || $aspect > [lindex $aspect_range 1]} {
  fault [format "outline: die aspect %.2f, outside %s to %s" $aspect {*}$aspect_range]
}
lassign [core_box $block] x0 y0 x1 y1
set used 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set used [expr {$used + double([$master getWidth]) * [$master getHeight]}]
}
set utilization [expr {$used / (double($x1 - $x0) * ($y1 - $y0))}]
puts [format "utilization at floorplan %.1f%%" [expr {100 * $utilization}]]
if {abs($utilization - $target_utilization) > $utilization_tolerance} {
  fault [format "utilization at floorplan %.1f%%, target %.0f%% within %.0f point" \
    [expr {100 * $utilization}] [expr {100 * $target_utilization}] [expr {100 * $utilization_tolerance}]]
}

# PLACED LAYOUT
read_views [ord::get_db]
read_def $::env(PLACED_DEF)
set block [ord::get_db_block]
set die [$block getDieArea]
lassign [core_box $block] core_x0 core_y0 core_x1 core_y1
set halo [expr {round($macro_halo * 1000) - 1}]

# MACROS
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { lappend macros $inst }
}
foreach macro $macros {
  set name [$macro getName]
  set box [$macro getBBox]
  if {[$macro getOrient] ni {R0 MY}} {
    fault "macro $name: orientation [$macro getOrient], not upright with pins to one side"
  }

  # Side of the signal pins, then the free run in front of them.
  set west 0
  set east 0
  foreach iterm [$macro getITerms] {
    if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} continue
    set pin [$iterm getBBox]
    if {[$pin xMin] - [$box xMin] < 100} { incr west } elseif {[$box xMax] - [$pin xMax] < 100} { incr east }
  }
  if {$west && $east || !$west && !$east} {
    fault "macro $name: signal pins not on one vertical edge"
    continue
  }
  set face [expr {$west ? "west" : "east"}]
  if {$west} {
    set edge [$box xMin]
    set free [expr {$edge - $core_x0}]
  } else {
    set edge [$box xMax]
    set free [expr {$core_x1 - $edge}]
  }
  foreach other $macros {
    if {$other eq $macro} continue
    set other_box [$other getBBox]
    if {[$other_box yMin] >= [$box yMax] || [$other_box yMax] <= [$box yMin]} continue
    if {$west && [$other_box xMax] <= $edge} {
      set free [expr {min($free, $edge - [$other_box xMax])}]
    } elseif {!$west && [$other_box xMin] >= $edge} {
      set free [expr {min($free, [$other_box xMin] - $edge)}]
    }
  }
  if {[um $free] < $channel_required} {
    fault [format "macro %s: pins face %s into a channel of %.2f um, under %.1f um" $name $face [um $free] $channel_required]
  }
}

# KEEP-OUTS
# No row and no cell may come within the halo of a macro.
proc overlaps {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}
}
set zones {}
foreach macro $macros {
  set box [$macro getBBox]
  lappend zones [$macro getName] [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
    [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
}
set crossings 0
foreach row [$block getRows] {
  set box [$row getBBox]
  set rect [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  foreach {name zone} $zones {
    if {[overlaps $rect $zone] && [incr crossings] <= 10} { fault "keep-out of $name: row [$row getName] enters it" }
  }
}
set intruders 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  set rect [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  foreach {name zone} $zones {
    if {[overlaps $rect $zone]} {
      if {[incr intruders] <= 10} { fault "keep-out of $name: cell [$inst getName] enters it" }
    }
  }
}

# PINS
set mid_x [expr {([$die xMin] + [$die xMax]) / 2}]
proc pin_place {block name} {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} { return {} }
  set pins [$bterm getBPins]
  if {![llength $pins]} { return {} }
  set box [lindex [[lindex $pins 0] getBoxes] 0]
  set layer [[$box getTechLayer] getName]
  set die [$block getDieArea]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set gaps [list north [expr {[$die yMax] - $y}] south [expr {$y - [$die yMin]}] \
    west [expr {$x - [$die xMin]}] east [expr {[$die xMax] - $x}]]
  set side [lindex [lsort -integer -stride 2 -index 1 $gaps] 0]
  return [list $side $x $layer]
}
foreach {group side half} [list $pins_input_stream north west $pins_middle north any \
                                $pins_report_stream north east $pins_test west any] {
  foreach name $group {
    set place [pin_place $block $name]
    if {![llength $place]} { fault "pin $name: missing or unplaced"; continue }
    lassign $place found x layer
    if {$found ne $side} { fault "pin $name: on the $found edge, expected $side" }
    if {$half eq "west" && $x > $mid_x || $half eq "east" && $x < $mid_x} {
      fault "pin $name: in the wrong half of the $side edge, expected $half"
    }
    if {[[$tech findLayer $layer] getRoutingLevel] > $allowed_level} {
      fault "pin $name: on $layer, above $top_layer_allowed"
    }
  }
}

# PIN ORDER
# Along each edge the pins keep the order of the freeze: west to east on the
# north edge, north to south on the west edge.
foreach {side order} [list north [concat $pins_input_stream $pins_middle $pins_report_stream] west $pins_test] {
  set found {}
  foreach name $order {
    set place [pin_place $block $name]
    if {[llength $place] && [lindex $place 0] eq $side} {
      set bterm [$block findBTerm $name]
      set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
      set along [expr {$side eq "north" ? [$box xMin] : -[$box yMin]}]
      lappend found [list $name $along]
    }
  }
  set expected [lmap item $found { lindex $item 0 }]
  set placed [lmap item [lsort -integer -index 1 $found] { lindex $item 0 }]
  puts "pin order on the $side edge: [llength $placed] pins"
  foreach want $expected have $placed {
    if {$want ne $have} {
      fault "pin order: the $side edge has $have where the freeze has $want"
      break
    }
  }
}

# FROZEN PIN POSITIONS
# Every pin sits where the freeze put it, on the same layer.
set frozen_pins [dict create]
set stream [open $::env(PIN_TABLE)]
foreach line [split [read $stream] \n] {
  if {$line eq "" || [string match #* $line]} continue
  set fields [split $line \t]
  if {[llength $fields] != 4} { fault "pin table: unparsed line '$line'"; continue }
  dict set frozen_pins [lindex $fields 0] [lrange $fields 1 3]
}
close $stream
if {[dict size $frozen_pins] == 0} { fault "pin table: no pins in $::env(PIN_TABLE)" }
set moved 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {![dict exists $frozen_pins $name]} { fault "pin $name: not in the frozen pin table"; continue }
  set pins [$bterm getBPins]
  if {![llength $pins]} continue
  set box [lindex [[lindex $pins 0] getBoxes] 0]
  set place [list [[$box getTechLayer] getName] \
    [format %.3f [expr {([$box xMin] + [$box xMax]) / 2.0 / 1000}]] \
    [format %.3f [expr {([$box yMin] + [$box yMax]) / 2.0 / 1000}]]]
  if {$place ne [dict get $frozen_pins $name] && [incr moved] <= 10} {
    fault "pin $name: at [join $place { }], frozen at [join [dict get $frozen_pins $name] { }]"
  }
  dict unset frozen_pins $name
}
set absent [dict size $frozen_pins]
if {$absent} { fault "pins: $absent of the frozen pin table are not in the layout, first [lindex [dict keys $frozen_pins] 0]" }

# WIRES
# Signal routes are read from the DEF's NETS section, since the database
# gives no layer of a wire segment to Tcl.
set stream [open $::env(PLACED_DEF)]
set in_nets 0
set net ""
set wired_nets 0
set high 0
while {[gets $stream line] >= 0} {
  if {!$in_nets} {
    if {[regexp {^NETS \d+ ;} $line]} { set in_nets 1 }
    continue
  }
  if {[string match "END NETS*" $line]} break
  if {[regexp {^\s*- (\S+)} $line -> net]} continue
  if {[regexp {^\s*\+?\s*(?:ROUTED|NEW) (\S+)} [string map {"+ " ""} $line] -> layer_name]} {
    set layer [$tech findLayer $layer_name]
    if {$layer eq "NULL"} { fault "net $net: route on unknown layer $layer_name"; continue }
    if {[$layer getRoutingLevel] > $allowed_level && [incr high] <= 10} {
      fault "net $net: wire on $layer_name, above $top_layer_allowed"
    }
    incr wired_nets
  }
}
close $stream
puts "route segments read: $wired_nets"

# SCAN CHAINS
set stream [open $::env(CHAINS)]
set chains [dict create]
foreach line [split [read $stream] \n] {
  if {$line eq "" || [string match #* $line]} continue
  lassign [split $line \t] chain index kind cell instance inverted
  dict lappend chains $chain [list $index $kind $cell $instance $inverted]
}
close $stream

if {[dict size $chains] != $scan_chain_count} {
  fault "scan: [dict size $chains] chains, expected $scan_chain_count"
}
set lengths {}
set seen [dict create]
dict for {chain items} $chains {
  set flops 0
  set ends 0
  foreach item $items {
    lassign $item index kind cell instance
    if {$kind eq "flop"} {
      incr flops
      if {[dict exists $seen $instance]} { fault "scan: $instance appears twice" }
      dict set seen $instance $chain
      set included 0
      foreach pattern $scan_include {
        if {[string match $pattern $instance]} { set included 1 }
      }
      foreach pattern $scan_exclude {
        if {[string match $pattern $instance] && !$included} {
          fault "scan: chain $chain holds $instance, which stays out of scan"
        }
      }
      if {[regexp {_sync\.stage\[0\]} $instance]} {
        fault "scan: chain $chain holds the first stage of a synchronizer, $instance"
      }
    }
    if {$kind eq "output"} {
      incr ends
      if {$instance ne "scan_out\[$chain\]"} { fault "scan: chain $chain ends at $instance" }
    }
  }
  if {$ends != 1} { fault "scan: chain $chain has $ends ends at a scan output" }
  lappend lengths $flops
}
if {[llength $lengths]} {
  set spread [expr {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths]}]
  puts "scan chain lengths: [join $lengths { }]"
  if {$spread > $scan_balance} { fault "scan: chain lengths differ by $spread, more than $scan_balance" }
}

# Every scan flop of the layout is in a chain, and each chain's links are
# wired as the file says: scan_in, then each element's output to the next
# element's scan input, through buffers and pairs of inverters only, which
# the timing repair puts in after placement.
proc source_of {iterm} {
  set net [$iterm getNet]
  set inverted 0
  for {set depth 0} {$depth < 16 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] { return "port:[$bterm getName][expr {$inverted ? " inverted" : ""}]" }
    set driver ""
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} { set driver $other }
    }
    if {$driver eq ""} { return "open" }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {![regexp {^(BUF|INV)} $master]} {
      return "inst:[$inst getName][expr {$inverted ? " inverted" : ""}]"
    }
    if {[string match INV* $master]} { set inverted [expr {!$inverted}] }
    set net [[$inst findITerm A] getNet]
  }
  return "open"
}
proc source_of_port {block name} {
  set net [[$block findBTerm $name] getNet]
  set inverted 0
  for {set depth 0} {$depth < 16} {incr depth} {
    set driver ""
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} { set driver $other }
    }
    if {$driver eq ""} { return "open" }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {![regexp {^(BUF|INV)} $master]} {
      return "inst:[$inst getName][expr {$inverted ? " inverted" : ""}]"
    }
    if {[string match INV* $master]} { set inverted [expr {!$inverted}] }
    set net [[$inst findITerm A] getNet]
  }
  return "open"
}
set scan_flops 0
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  incr scan_flops
  if {![dict exists $seen [string map {\\ {}} [$inst getName]]]} {
    if {[incr missing] <= 10} { fault "scan: [$inst getName] is in no chain" }
  }
}
set broken 0
dict for {chain items} $chains {
  set expected "port:scan_in\[$chain\]"
  foreach item [lsort -integer -index 0 $items] {
    lassign $item index kind cell instance
    if {$kind eq "output"} break
    set inst [$block findInst [string map {[ \\[ ] \\]} $instance]]
    if {$inst eq "NULL"} { fault "scan: chain $chain element $instance is not in the layout"; break }
    set pin [expr {$kind eq "flop" ? "SI" : "D"}]
    set found [source_of [$inst findITerm $pin]]
    if {$found ne $expected} {
      if {[incr broken] <= 10} { fault "scan: chain $chain, $instance/$pin comes from $found, expected $expected" }
    }
    set expected "inst:[$inst getName]"
  }
  # The tail reaches one input of the bypass mux that drives scan_out.
  set mux [$block findInst [string range [source_of_port $block "scan_out\[$chain\]"] 5 end]]
  set joined 0
  if {$mux ne "NULL"} {
    foreach iterm [$mux getITerms] {
      if {[$iterm isInputSignal] && [source_of $iterm] eq $expected} { set joined 1 }
    }
  }
  if {!$joined} { fault "scan: chain $chain does not reach the mux at scan_out\[$chain\]" }
}
puts "scan flops in the layout: $scan_flops, in chains: [dict size $seen]"

if {$faults} {
  puts "check_floorplan: $faults faults"
  exit 1
}
puts "check_floorplan: pass"
