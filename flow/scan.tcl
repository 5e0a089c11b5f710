proc scan_block {} { return [ord::get_db_block] }

proc scan_master {name} {
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL"} { error "scan: no master $name" }
  return $master
}

proc scan_net_of {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} { return NULL }
  return [$iterm getNet]
}

proc scan_port_net {name} {
  set bterm [[scan_block] findBTerm $name]
  if {$bterm eq "NULL"} { error "scan: no port $name" }
  return [$bterm getNet]
}

# CLOCK BRANCHES
# A register's branch is the first clock gate above it, or the clock port.
# Buffers and inverters on the way are passed through.
proc scan_clock_branch {net} {
  for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} { return "port:[$bterm getName]" }
    }
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver $iterm; break }
    }
    if {$driver eq "NULL"} { return "undriven:[$net getName]" }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      # A gate of the RTL's clock gate wrapper starts a branch. A gate that
      # synthesis made from a register enable is a leaf of its branch: it
      # drives a few registers, and the test enable holds it open in shift.
      if {[string match *u_clock_gate.u_icg [$inst getName]]} { return "gate:[$inst getName]" }
      set net [scan_net_of $inst CLK]
      continue
    }
    if {![regexp {^(BUF|INV|CKINV|HB)} $master]} { return "cell:[$inst getName]" }
    set net NULL
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} { set net [$iterm getNet]; break }
    }
  }
  return "unknown"
}

# FLOP SWAP
proc scan_excluded {name prefixes} {
  foreach pattern $::scan_include {
    if {[string match $pattern $name]} { return 0 }
  }
  foreach pattern $::scan_exclude {
    if {[string match $pattern $name]} { return 1 }
  }
  foreach prefix $prefixes {
    if {[string first "$prefix." $name] == 0} { return 1 }
  }
  return 0
}

# Returns {instance twin} for every flop that the swap turns into a scan flop.
# Flops of the clk domain that have no twin (an asynchronous reset, a falling
# edge) stay plain and are listed for the RTL owners.
proc scan_candidates {excluded_prefixes} {
  set found {}
  set plain {}
  foreach inst [[scan_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {^(DFF|ASYNC)} $master]} continue
    if {[scan_excluded [$inst getName] $excluded_prefixes]} continue
    if {[scan_clock_branch [scan_net_of $inst CLK]] eq "port:tck"} continue
    if {[regexp {^DFFHQNx([0-9]+)_ASAP7_75t_(R|L|SL)$} $master -> drive flavour]} {
      lappend found [list $inst SDFHx${drive}_ASAP7_75t_$flavour]
    } else {
      lappend plain "[$inst getName] ($master)"
    }
  }
  foreach name [lrange $plain 0 19] { puts "scan: no scan twin, left plain: $name" }
  if {[llength $plain]} { puts "scan: [llength $plain] clk flops left plain in all" }
  return $found
}

proc scan_swap_area {candidates} {
  set dbu [[scan_block] getDbUnitsPerMicron]
  set area 0.0
  foreach item $candidates {
    lassign $item inst twin
    set old [$inst getMaster]
    set new [scan_master $twin]
    set area [expr {$area + (double([$new getWidth]) * [$new getHeight] -
                             double([$old getWidth]) * [$old getHeight]) / $dbu / $dbu}]
  }
  return $area
}

proc scan_swap {candidates} {
  set block [scan_block]
  set enable [scan_port_net scan_en]
  foreach item $candidates {
    lassign $item inst twin
    set name [$inst getName]
    set nets {}
    foreach pin {CLK D QN} { dict set nets $pin [scan_net_of $inst $pin] }
    set status [$inst getPlacementStatus]
    lassign [$inst getOrigin] x y
    set orient [$inst getOrient]
    odb::dbInst_destroy $inst

    set flop [odb::dbInst_create $block [scan_master $twin] $name]
    dict for {pin net} $nets {
      if {$net ne "NULL"} { [$flop findITerm $pin] connect $net }
    }
    [$flop findITerm SE] connect $enable
    if {$status ne "NONE" && $status ne "UNPLACED"} {
      $flop setOrient $orient
      $flop setOrigin $x $y
      $flop setPlacementStatus $status
    }
  }
  puts "scan: [llength $candidates] flops swapped to scan flops"
}

# CLOCK GATE TEST ENABLES
# Synthesis ties the test enable of the gates that it makes from register
# enables low. Each goes onto scan_en, as those of the RTL's gates are, so
# that every register shifts while the gates work in capture. A tie cell
# left without a load goes.
proc scan_gate_enables {} {
  set block [scan_block]
  set enable [scan_port_net scan_en]
  set moved 0
  foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    set pin [$inst findITerm SE]
    set net [$pin getNet]
    if {$net eq $enable} continue
    $pin disconnect
    $pin connect $enable
    incr moved
    if {$net eq "NULL"} continue
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} { incr loads }
    }
    if {$loads == 0 && [llength [$net getBTerms]] == 0} {
      foreach iterm [$net getITerms] { odb::dbInst_destroy [$iterm getInst] }
      odb::dbNet_destroy $net
    }
  }
  puts "scan: $moved clock gate test enables moved onto scan_en"
  return $moved
}

# CHAIN ORDER
# Flops of one clock branch stay together so that lockup latches are needed
# only where a chain crosses from one branch to the next. Within a branch the
# registers of one register gate stay together too, since they share one
# gated net and see nearly the same clock; a hop between two gates meets the
# skew of the tree. The gates, and the flops on the branch's own clock, are
# ordered by where they stand, in a snake across horizontal strips, and so
# are the flops behind each gate.

# The register gate that drives a flop's clock net, or "" for a flop on its
# branch's own clock. Gates of the RTL's wrapper start branches instead.
proc scan_register_gate {net} {
  if {$net eq "NULL"} { return "" }
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    if {[string match ICG* [[$inst getMaster] getName]] && ![string match *u_clock_gate.u_icg [$inst getName]]} {
      return [$inst getName]
    }
    return ""
  }
  return ""
}

# Sorts {row key name ...} items north to south, each strip in turn east or
# west, with the name as the last key.
proc scan_snake {items} {
  set items [lsort -integer -index 1 [lsort -index 2 $items]]
  return [lsort -integer -decreasing -index 0 $items]
}

proc scan_order {flops strip} {
  set dbu [[scan_block] getDbUnitsPerMicron]
  set step [expr {round($strip * $dbu)}]
  set members [dict create]
  foreach flop $flops {
    set box [$flop getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set row [expr {$y / $step}]
    set key [expr {$row % 2 ? -$x : $x}]
    set net [scan_net_of $flop CLK]
    set gate [scan_register_gate $net]
    set cluster [expr {$gate eq "" ? "flop:[$flop getName]" : "gate:$gate"}]
    dict lappend members [list [scan_clock_branch $net] $cluster] [list $row $key [$flop getName] $flop $x $y]
  }

  # Each cluster, a gate's flops or a single flop, stands at its centre.
  set branches [dict create]
  dict for {id items} $members {
    lassign $id branch cluster
    set sum_x 0.0
    set sum_y 0.0
    foreach item $items {
      set sum_x [expr {$sum_x + [lindex $item 4]}]
      set sum_y [expr {$sum_y + [lindex $item 5]}]
    }
    set y [expr {round($sum_y / [llength $items])}]
    set row [expr {$y / $step}]
    set x [expr {round($sum_x / [llength $items])}]
    dict lappend branches $branch [list $row [expr {$row % 2 ? -$x : $x}] $cluster $items $y [llength $items]]
  }

  # Branches follow each other from north to south by their mean height.
  set ranked {}
  dict for {branch clusters} $branches {
    set sum 0.0
    set count 0
    foreach cluster $clusters {
      set sum [expr {$sum + [lindex $cluster 4] * [lindex $cluster 5]}]
      incr count [lindex $cluster 5]
    }
    lappend ranked [list [expr {-$sum / $count}] $branch]
  }
  set order {}
  foreach entry [lsort -real -index 0 [lsort -index 1 $ranked]] {
    foreach cluster [scan_snake [dict get $branches [lindex $entry 1]]] {
      foreach item [scan_snake [lindex $cluster 3]] { lappend order [lindex $item 3] }
    }
  }
  return $order
}

# The chain input of the bypass mux that drives scan_out[i]: the mux pin
# that a tie cell drives until the chain is stitched.
proc scan_chain_tail_pin {index} {
  set net [scan_port_net "scan_out\[$index\]"]
  set inverters 0
  for {set depth 0} {$depth < 8 && $net ne "NULL"} {incr depth} {
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver $iterm; break }
    }
    if {$driver eq "NULL"} break
    set inst [$driver getInst]
    set inputs {}
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { lappend inputs $iterm }
    }
    foreach iterm $inputs {
      foreach source [[$iterm getNet] getITerms] {
        if {[$source isOutputSignal] && [string match TIELO* [[[$source getInst] getMaster] getName]]} {
          if {$inverters % 2} { error "scan: an odd count of inverters behind scan_out\[$index\]" }
          return $iterm
        }
      }
    }
    # Port buffers between the mux and the pin, and pairs of inverters that
    # timing-driven placement put there, are passed through.
    set master [[$inst getMaster] getName]
    if {[string match INV* $master]} {
      incr inverters
    } elseif {![string match BUF* $master]} {
      break
    }
    set net [[lindex $inputs 0] getNet]
  }
  error "scan: no tied chain input behind scan_out\[$index\]"
}

proc scan_stitch {chain_file} {
  set block [scan_block]
  set flops {}
  foreach inst [$block getInsts] {
    if {[regexp {^SDFHx} [[$inst getMaster] getName]]} { lappend flops $inst }
  }
  set total [llength $flops]
  set chains $::scan_chain_count
  if {$total < $chains} { error "scan: $total scan flops for $chains chains" }
  set order [scan_order $flops $::scan_strip]

  # CUT INTO CHAINS
  set segments {}
  set start 0
  for {set chain 0} {$chain < $chains} {incr chain} {
    set length [expr {$total / $chains + ($chain < $total % $chains ? 1 : 0)}]
    lappend segments [lrange $order $start [expr {$start + $length - 1}]]
    incr start $length
  }
  # The northernmost segment takes chain 0, whose pins lie furthest north.
  set ranked {}
  foreach segment $segments {
    set box [[lindex $segment 0] getBBox]
    lappend ranked [list [$box yMin] $segment]
  }
  set segments [lmap entry [lsort -integer -decreasing -index 0 $ranked] { lindex $entry 1 }]

  # STITCH
  set lockup [scan_master $::scan_lockup_master]
  set stream [open $chain_file w]
  puts $stream "# chain\tindex\tkind\tcell\tinstance\tinverted"
  set lockups 0
  for {set chain 0} {$chain < $chains} {incr chain} {
    set segment [lindex $segments $chain]
    set source [scan_port_net "scan_in\[$chain\]"]
    set source_branch ""
    set inverted 0
    set index 0
    foreach flop $segment {
      set branch [scan_clock_branch [scan_net_of $flop CLK]]
      if {$source_branch ne "" && $branch ne $source_branch} {
        # Lockup latch: open while the launching clock is low, so the next
        # branch still sees the old bit at its own rising edge.
        set name "scan_lockup_${chain}_$lockups"
        set latch [odb::dbInst_create $block $lockup $name]
        set box [$previous getBBox]
        $latch setOrigin [$box xMin] [$box yMin]
        $latch setPlacementStatus PLACED
        [$latch findITerm D] connect $source
        [$latch findITerm CLK] connect [scan_net_of $previous CLK]
        set output [odb::dbNet_create $block "${name}_q"]
        [$latch findITerm Q] connect $output
        puts $stream "$chain\t$index\tlockup\t[$lockup getName]\t$name\t$inverted"
        set source $output
        incr index
        incr lockups
      }
      [$flop findITerm SI] connect $source
      puts $stream "$chain\t$index\tflop\t[[$flop getMaster] getName]\t[string map {\\ {}} [$flop getName]]\t$inverted"
      set source [scan_net_of $flop QN]
      if {$source eq "NULL"} {
        set source [odb::dbNet_create $block "[$flop getName]_scan_qn"]
        [$flop findITerm QN] connect $source
      }
      set inverted [expr {!$inverted}]
      set source_branch $branch
      set previous $flop
      incr index
    }

    # The tail replaces the tie at the bypass mux; the tie goes once unread.
    set tail [scan_chain_tail_pin $chain]
    set tie_net [$tail getNet]
    $tail disconnect
    $tail connect $source
    if {[llength [$tie_net getITerms]] == 1} {
      set tie [[lindex [$tie_net getITerms] 0] getInst]
      odb::dbInst_destroy $tie
      odb::dbNet_destroy $tie_net
    }
    puts $stream "$chain\t$index\toutput\t-\tscan_out\[$chain\]\t$inverted"
  }
  close $stream
  puts "scan: $total flops in $chains chains, $lockups lockup latches"
}

# A strong buffer at the scan_en pin takes every scan enable, so that the
# repair builds a tree behind it; the port itself drives one pin.
proc scan_enable_driver {master} {
  set block [scan_block]
  set port [scan_port_net scan_en]
  set buffer [odb::dbInst_create $block [scan_master $master] scan_en_root]
  set tree [odb::dbNet_create $block scan_en_tree]
  foreach iterm [$port getITerms] {
    if {[$iterm isInputSignal]} {
      $iterm disconnect
      $iterm connect $tree
    }
  }
  [$buffer findITerm A] connect $port
  [$buffer findITerm Y] connect $tree
  set pin [lindex [[lindex [$port getBTerms] 0] getBPins] 0]
  set box [$pin getBBox]
  $buffer setOrigin [expr {[$box xMax] + 2000}] [$box yMin]
  $buffer setPlacementStatus PLACED
}
