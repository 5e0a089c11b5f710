# Inputs from the environment: RESULTS, HANDOFF, VIEW and, for a timing
# view, VIEW_SDC. VIEW is abstract, a corner (SS, TT or FF), or a test mode
# (shift_, capture_ or mbist_) and a corner for that mode's model.
set flow_dir [file dirname [info script]]
source $flow_dir/settings.tcl
source $flow_dir/checks.tcl
source $flow_dir/scan.tcl
set results $::env(RESULTS)
set handoff $::env(HANDOFF)
set view $::env(VIEW)
set started [clock seconds]

set_thread_count $flow_threads

# The abstract, the netlist and the chain order come from one session.
# Each timing corner has a session of its own, because with several
# corners loaded every model takes the slow corner's clock-to-output.
if {$view ne "abstract" && ![regexp {^(shift_|capture_|mbist_)?(SS|TT|FF)$} $view -> mode_prefix view_corner]} {
  error "views: VIEW is $view, not abstract, SS, TT, FF or a test mode and a corner"
}

# Strap rectangles of a supply net, in microns
proc strap_rects {net_name layer_name} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set rects {}
  foreach wire [[$block findNet $net_name] getSWires] {
    foreach box [$wire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne $layer_name} continue
      lappend rects [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {
        format %.3f [expr {$value / double($dbu)}]
      }]
    }
  }
  return $rects
}

proc rect_lines {layer_name rects indent} {
  set lines [list "${indent}LAYER $layer_name ;"]
  foreach rect $rects { lappend lines "${indent}  RECT  [join $rect { }] ;" }
  return $lines
}

# The tool's abstract puts the whole grid into the supply ports and
# obstructs every layer and implant. We keep the supply pins on the M8 and
# M9 straps, where the top's grid and bumps land, and the whole-block
# obstructions of the signal layers up to M7.
proc trim_abstract {raw_file lef_file} {
  set stream [open $raw_file]
  set lines [split [read $stream] \n]
  close $stream

  # Signal layers up to M7
  set signal_layers {}
  foreach layer [[ord::get_db_tech] getLayers] {
    if {[$layer getType] in {ROUTING CUT}} { lappend signal_layers [$layer getName] }
    if {[$layer getName] eq $::max_routing_layer} break
  }

  # Lines kept, by section
  set kept {}
  set section top
  set rewritten 0
  foreach line $lines {
    switch -regexp -matchvar match -- $line {
      {^VIA (\S+)} { set section via }
      {^END (\S+)} {
        if {$section eq "via"} { set section top; continue }
      }
      {^  PIN (VDD|VSS)$} {
        set section supply
        set net [lindex $match 1]
        lappend kept $line
        continue
      }
      {^  END (VDD|VSS)$} {
        lappend kept "    PORT"
        foreach strap_layer {M8 M9} {
          set straps [strap_rects $net $strap_layer]
          if {![llength $straps]} { error "views: $net has no strap on $strap_layer" }
          lappend kept {*}[rect_lines $strap_layer $straps "      "]
        }
        lappend kept "    END"
        set section macro
        incr rewritten
      }
      {^  OBS$} {
        set section obstruction
        lappend kept $line
        continue
      }
      {^    LAYER (\S+) ;} {
        if {$section eq "obstruction"} { set layer [lindex $match 1] }
      }
      {^  END$} {
        if {$section eq "obstruction"} {
          set section macro
          incr rewritten
        }
      }
    }
    switch $section {
      via continue
      supply {
        if {[regexp {^    (USE|DIRECTION|SHAPE) } $line]} { lappend kept $line }
        continue
      }
      obstruction {
        if {$layer in $signal_layers} { lappend kept $line }
        continue
      }
    }
    lappend kept $line
  }

  if {$rewritten != 3} { error "views: the abstract has not both supply pins and one obstruction" }

  # Gaps left by the dropped vias
  set stream [open $lef_file w]
  puts -nonewline $stream [regsub -all {\n{3,}} [join $kept \n] "\n\n"]
  close $stream
}

# CHAIN ORDER
# The chains are traced in the final database from each scan_in port to
# its scan_out port, since repair has put buffers into the chains and may
# have resized their flops since placement.
proc plain_name {object} { string map {\\ {}} [$object getName] }

proc clock_edge {master} {
  switch -glob $master {
    SDFH* { return rise }
    SDFL* { return fall }
    DLL* { return low }
    DHL* { return high }
  }
  error "views: no clock edge known for $master"
}

# Chain pins that a net reaches through buffers and inverters, each as
# {iterm inversions}: the scan input of a scan flop, the data input of a
# lockup latch or the chain input of a bypass mux.
proc chain_sinks {net} {
  set found {}
  set queue [list [list $net 0]]
  set seen [dict create]
  while {[llength $queue]} {
    set queue [lassign $queue item]
    lassign $item net inversions
    if {[dict exists $seen $net]} continue
    dict set seen $net 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if {([string match SDF* $master] && $pin eq "SI") ||
          ([string match scan_lockup_* [$inst getName]] && $pin eq "D") ||
          ([string match *chain_mux [$inst getName]] && $pin eq "B2")} {
        lappend found [list $iterm $inversions]
      } elseif {[regexp {^(BUF|HB|INV|CKINV)} $master]} {
        set step [regexp {INV} $master]
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend queue [list [$output getNet] [expr {$inversions + $step}]]
          }
        }
      }
    }
  }
  return $found
}

# Output port that a net reaches through buffers, or "".
proc chain_port {net} {
  for {set depth 0} {$depth < 8} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} { return [$bterm getName] }
    }
    set next NULL
    foreach iterm [$net getITerms] {
      set master [[[$iterm getInst] getMaster] getName]
      if {[$iterm isInputSignal] && [string match BUF* $master]} {
        foreach output [[$iterm getInst] getITerms] {
          if {[$output isOutputSignal]} { set next [$output getNet] }
        }
      }
    }
    if {$next eq "NULL"} break
    set net $next
  }
  return ""
}

# Returns {faults lines summary} for one chain.
proc trace_chain {chain} {
  set block [ord::get_db_block]
  set scan_in "scan_in\[$chain\]"
  set bterm [$block findBTerm $scan_in]
  if {$bterm eq "NULL"} { return [list 1 {} {}] }
  set net [$bterm getNet]
  set inverted 0
  set index 0
  set flops 0
  set lockups 0
  set lines {}
  while 1 {
    set sinks [chain_sinks $net]
    if {[llength $sinks] != 1} {
      puts "FLOW-FAIL chain $chain: [llength $sinks] chain pins follow element $index, not one"
      return [list 1 $lines {}]
    }
    lassign [lindex $sinks 0] iterm inversions
    set inverted [expr {($inverted + $inversions) % 2}]
    set inst [$iterm getInst]
    if {[string match *chain_mux [$inst getName]]} break
    set master [[$inst getMaster] getName]
    set clock_net [[$inst findITerm CLK] getNet]
    if {[string match SDF* $master]} {
      set kind flop
      set output QN
      incr flops
    } else {
      set kind lockup
      set output Q
      incr lockups
    }
    lappend lines [join [list $chain $index $kind $master [plain_name $inst] $inverted \
      [plain_name $clock_net] [string map {\\ {}} [scan_clock_branch $clock_net]] [clock_edge $master]] \t]
    if {$output eq "QN"} { set inverted [expr {!$inverted}] }
    set net [[$inst findITerm $output] getNet]
    incr index
  }

  set scan_out [chain_port [[$inst findITerm Y] getNet]]
  if {$scan_out ne "scan_out\[$chain\]"} {
    puts "FLOW-FAIL chain $chain ends at port '$scan_out', not scan_out\[$chain\]"
    return [list 1 $lines {}]
  }
  lappend lines [join [list $chain $index output - $scan_out $inverted - - -] \t]
  return [list 0 $lines [join [list chain $chain $scan_in $scan_out $flops $lockups $inverted] \t]]
}

# Element lines of a chain order file, by chain, as {kind instance inverted}.
proc chain_elements {lines} {
  set chains [dict create]
  foreach line $lines {
    set fields [split $line \t]
    if {[string match #* $line] || ![string is integer -strict [lindex $fields 0]]} continue
    dict lappend chains [lindex $fields 0] [list [lindex $fields 2] [lindex $fields 4] [lindex $fields 5]]
  }
  return $chains
}

proc write_chains {placed_file out_file source} {
  set faults 0
  set summaries {}
  set elements {}
  for {set chain 0} {$chain < $::scan_chain_count} {incr chain} {
    lassign [trace_chain $chain] failed lines summary
    incr faults $failed
    lappend summaries $summary
    lappend elements {*}$lines
  }

  # Against the placement's order
  set stream [open $placed_file]
  set placed [chain_elements [split [read $stream] \n]]
  close $stream
  set traced [chain_elements $elements]
  for {set chain 0} {$chain < $::scan_chain_count} {incr chain} {
    set before [expr {[dict exists $placed $chain] ? [dict get $placed $chain] : {}}]
    set after [expr {[dict exists $traced $chain] ? [dict get $traced $chain] : {}}]
    if {$before eq $after} continue
    for {set index 0} {[lindex $before $index] eq [lindex $after $index]} {incr index} {}
    puts "FLOW-FAIL chain $chain differs from the placement's order at element $index:\
      [lindex $before $index] there, [lindex $after $index] here"
    incr faults
  }

  set stream [open $out_file w]
  puts $stream "# Scan chains of $::top_module, traced in $source by flow/views.tcl"
  puts $stream "# chain\tscan_in\tscan_out\tlength\tlockups\tinverted"
  puts $stream [join $summaries \n]
  puts $stream "# chain\tindex\tkind\tcell\tinstance\tinverted\tclock_net\tclock_branch\tclock_edge"
  puts $stream [join $elements \n]
  close $stream
  set flops [llength [lsearch -all -regexp $elements {\tflop\t}]]
  set lockups [llength [lsearch -all -regexp $elements {\tlockup\t}]]
  puts "views: $::scan_chain_count chains traced, $flops flops and $lockups lockup latches"
  return $faults
}

# ABSTRACT, NETLIST AND CHAIN ORDER
if {$view eq "abstract"} {
  read_db $results/6_final.odb
  file mkdir $handoff/work

  write_abstract_lef -bloat_occupied_layers $handoff/work/abstract_raw.lef
  trim_abstract $handoff/work/abstract_raw.lef $handoff/$top_module.lef

  # Netlist without fillers and taps
  set physical {}
  foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
      if {[regexp {^(FILLER|TAPCELL|DECAP)} [$master getName]]} { lappend physical [$master getName] }
    }
  }
  write_verilog -remove_cells $physical $handoff/$top_module.v

  set chain_file $handoff/$top_module.scan_chains.tsv
  flow_stop_on [write_chains $results/scan_chains.tsv $chain_file $results/6_final.odb] "views abstract"
  exit 0
}

# TIMING CORNER
set flow_corners [dict get {SS slow TT typical FF fast} $view_corner]
source $flow_dir/load.tcl
read_db $results/6_final.odb
file mkdir $handoff/spef $handoff/lib

# PARASITICS
# The kit's extraction rules hold a single RC model, so the three corners'
# files are the same extraction. Reading the file back is what annotates
# the timer, and also proves that the file reads. A test-mode model reads
# the file that the functional session of its corner wrote, so that every
# model rests on the parasitics that the top receives.
set spef $handoff/spef/${top_module}_$view_corner.spef
if {$mode_prefix eq ""} {
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $spef
}
read_spef $spef
report_parasitic_annotation

# CONSTRAINTS
# The mode's constraints without set_driving_cell, which the model would
# otherwise fold into every arc from an input.
set ::clock_tree_built 1
flow_stop_on [read_sdc_strict $::env(VIEW_SDC)] "views constraints"
source [file join $flow_dir .. tools views_timing.tcl]

# TIMING MODEL
# The model writer leaves out exceptions with -to or -through. It then times
# scan_out in functional mode, which leaves that port untimed, and in shift
# mode the bypass mask's paths from tck to scan_out, which are false there.
# Every arc whose port the block does not time from or to the arc's clock
# in this mode is taken out of the model.
proc untimed_pairs {} {
  set untimed {}
  set clocks [lmap clock [all_clocks] { get_full_name $clock }]
  foreach port [get_ports *] {
    set name [get_full_name $port]
    if {[llength [get_clocks -quiet $name]]} continue
    set input [expr {[get_property $port direction] eq "input"}]
    foreach clock $clocks {
      if {$input} {
        set path_end [find_timing_paths -from $port -to [get_clocks $clock]]
      } else {
        set path_end [find_timing_paths -from [get_clocks $clock] -to $port]
      }
      if {$path_end eq "" || [$path_end is_unconstrained]} { lappend untimed [list $name $clock] }
    }
  }
  return $untimed
}

# Takes out each timing group of a pin and related pin in pairs, and
# returns the pairs that lost a group, each with the number of groups.
proc drop_arcs {file pairs} {
  set stream [open $file]
  set lines [split [read $stream] \n]
  close $stream
  set kept {}
  set pin ""
  set group {}
  set dropped [dict create]
  foreach line $lines {
    if {![llength $group]} {
      regexp {^\s*pin\s*\(\s*"?([^")]+)"?\s*\)\s*\{} $line -> pin
      if {![regexp {^\s*timing\s*\(\s*\)\s*\{} $line]} {
        lappend kept $line
        continue
      }
      set depth 0
    }
    lappend group $line
    incr depth [expr {[regexp -all {\{} $line] - [regexp -all {\}} $line]}]
    if {$depth > 0} continue

    set related ""
    regexp {related_pin\s*:\s*"([^"]+)"} [join $group \n] -> related
    if {[list $pin $related] in $pairs} {
      dict incr dropped [list $pin $related]
    } else {
      lappend kept {*}$group
    }
    set group {}
  }
  set stream [open $file w]
  puts -nonewline $stream [join $kept \n]
  close $stream
  return $dropped
}

set lib_file $handoff/lib/${top_module}_$view.lib
write_timing_model -library_name ${top_module}_$view -cell_name $top_module $lib_file
set dropped [drop_arcs $lib_file [untimed_pairs]]

# Dropped groups by clock
set by_clock [dict create]
set groups_by_clock [dict create]
dict for {pair count} $dropped {
  lassign $pair port clock
  dict lappend by_clock $clock $port
  dict incr groups_by_clock $clock $count
}
if {![dict size $dropped]} { puts "views: no timing group left out of the model" }
dict for {clock ports} $by_clock {
  puts "views: [dict get $groups_by_clock $clock] timing groups from $clock left out of the model at\
    [llength $ports] ports that the block does not time with it: [join [lsort -dictionary $ports] { }]"
}
puts [format "views: %s written in %d s" $view [expr {[clock seconds] - $started}]]
