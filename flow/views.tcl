# Inputs from the environment: RESULTS, HANDOFF, VIEW and, for a corner,
# VIEW_SDC.
set flow_dir [file dirname [info script]]
source $flow_dir/settings.tcl
source $flow_dir/checks.tcl
set results $::env(RESULTS)
set handoff $::env(HANDOFF)
set view $::env(VIEW)
set started [clock seconds]

set_thread_count $flow_threads

# The abstract, the netlist and the chain order come from one session.
# Each timing corner has a session of its own, because with several
# corners loaded every model takes the slow corner's clock-to-output.
if {$view ni {abstract SS TT FF}} {
  error "views: VIEW is $view, not abstract, SS, TT or FF"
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
# obstructs every layer and implant. We keep the supply pins on the M9
# straps, where the bumps land, the whole-block obstructions up to M7, and
# the M8 straps as drawn.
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
        set straps [strap_rects $net M9]
        if {![llength $straps]} { error "views: $net has no strap on M9" }
        lappend kept "    PORT" {*}[rect_lines M9 $straps "      "] "    END"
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
          lappend kept {*}[rect_lines M8 [concat [strap_rects VDD M8] [strap_rects VSS M8]] "    "]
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

# Copies the chain order of the placement, with the library cell of each
# flop and latch as the final database has it, since timing repair may have
# resized them since.
proc copy_chains {from to} {
  set block [ord::get_db_block]
  set in [open $from]
  set out [open $to w]
  set missing 0
  set resized 0
  while {[gets $in line] >= 0} {
    set fields [split $line \t]
    if {[string match #* $line] || [lindex $fields 2] eq "output"} {
      puts $out $line
      continue
    }
    set inst [$block findInst [lindex $fields 4]]
    if {$inst eq "NULL"} {
      puts "FLOW-FAIL chain [lindex $fields 0] has no instance [lindex $fields 4]"
      incr missing
      continue
    }
    set cell [[$inst getMaster] getName]
    if {$cell ne [lindex $fields 3]} { incr resized }
    puts $out [join [lreplace $fields 3 3 $cell] \t]
  }
  close $in
  close $out
  puts "views: chain order copied, $resized cells resized since placement"
  return $missing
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

  flow_stop_on [copy_chains $results/scan_chains.tsv $handoff/$top_module.scan_chains.tsv] "views abstract"
  exit 0
}

# TIMING CORNER
set flow_corners [dict get {SS slow TT typical FF fast} $view]
source $flow_dir/load.tcl
read_db $results/6_final.odb
file mkdir $handoff/spef $handoff/lib

# PARASITICS
# The kit's extraction rules hold a single RC model, so the three corners'
# files are the same extraction. Reading the file back is what annotates
# the timer, and also proves that the file reads.
set spef $handoff/spef/${top_module}_$view.spef
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $spef
read_spef $spef
report_parasitic_annotation

# CONSTRAINTS
# The functional constraints without set_driving_cell, which the model
# would otherwise fold into every arc from an input.
set ::clock_tree_built 1
flow_stop_on [read_sdc_strict $::env(VIEW_SDC)] "views constraints"

# TIMING MODEL
write_timing_model -library_name ${top_module}_$view -cell_name $top_module \
  $handoff/lib/${top_module}_$view.lib
puts [format "views: %s written in %d s" $view [expr {[clock seconds] - $started}]]
