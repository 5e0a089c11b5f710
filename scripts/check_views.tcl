# Inputs from the environment: RESULTS (the folder of the final layout),
# HANDOFF and CHECK (abstract, SS, TT, FF, or shift_, capture_ or mbist_
# and a corner for a test-mode model). LEF_VIEW, NETLIST_VIEW,
# CHAINS_VIEW, LIB_VIEW and SPEF_VIEW name a file to check in place of the
# hand-off's own, and ARCS the table of compared arcs.
set flow_dir [file join [file dirname [info script]] .. flow]
source $flow_dir/settings.tcl
source $flow_dir/checks.tcl
set results $::env(RESULTS)
set handoff $::env(HANDOFF)
set check $::env(CHECK)
if {$check ne "abstract" && ![regexp {^(shift_|capture_|mbist_)?(SS|TT|FF)$} $check -> mode_prefix view_corner]} {
  error "check_views: CHECK is $check, not abstract, SS, TT, FF or a test mode and a corner"
}

set faults 0
proc fault {text} {
  incr ::faults
  if {$::faults <= 100} { puts "VIEWS-FAIL $text" }
}

proc finish {} {
  if {$::faults > 100} { puts "VIEWS-FAIL $::faults faults in all" }
  if {$::faults} {
    puts "VIEWS FAIL $::check"
    exit 1
  }
  puts "VIEWS PASS $::check"
  exit 0
}

proc view_file {variable default} {
  set path [expr {[info exists ::env($variable)] && $::env($variable) ne "" ? $::env($variable) : $default}]
  if {![file readable $path]} {
    fault "no file $path"
    finish
  }
  return $path
}

proc read_file {path} {
  set stream [open $path]
  set text [read $stream]
  close $stream
  return $text
}

proc same {a b} { expr {abs($a - $b) < 0.0005} }

# A rectangle as the string "x0 y0 x1 y1" in microns, at the database's
# resolution, so that lists of shapes compare as strings.
proc rect_key {rect} { join [lmap value $rect { format %.3f $value }] " " }

# LEF
# Returns a dict: size {width height}, pins {name {direction use layers}},
# obstructions {layer rects}, where layers maps each layer to its rects.
proc read_lef_view {path} {
  set size {}
  set pins [dict create]
  array set rects {}
  set section top
  set pin ""
  set layer ""
  foreach line [split [read_file $path] \n] {
    set line [string trim $line]
    if {[regexp {^SIZE\s+(\S+)\s+BY\s+(\S+)\s*;} $line -> width height]} {
      set size [list $width $height]
    } elseif {[regexp {^PIN\s+(\S+)$} $line -> pin]} {
      set section pin
      dict set pins $pin [dict create direction "" use SIGNAL layers {}]
    } elseif {$section eq "pin" && [regexp {^END\s+(\S+)$} $line -> name] && $name eq $pin} {
      set section top
    } elseif {$section eq "pin" && [regexp {^DIRECTION\s+(\S+)\s*;} $line -> direction]} {
      dict set pins $pin direction $direction
    } elseif {$section eq "pin" && [regexp {^USE\s+(\S+)\s*;} $line -> use]} {
      dict set pins $pin use $use
    } elseif {$line eq "OBS"} {
      set section obstruction
      set pin ""
    } elseif {$section eq "obstruction" && $line eq "END"} {
      set section top
    } elseif {[regexp {^LAYER\s+(\S+)\s*;} $line -> layer]} {
    } elseif {$section in {pin obstruction} && [regexp {^RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;} $line -> x0 y0 x1 y1]} {
      lappend rects($pin,$layer) [rect_key [list $x0 $y0 $x1 $y1]]
    }
  }
  set obstructions [dict create]
  foreach key [lsort [array names rects]] {
    lassign [split $key ,] pin layer
    if {$pin eq ""} {
      dict set obstructions $layer [lsort $rects($key)]
    } else {
      dict set pins $pin layers $layer [lsort $rects($key)]
    }
  }
  return [dict create size $size pins $pins obstructions $obstructions]
}

# DEF
# Returns a dict: size, pins as in the LEF dict, and the supply stripes as
# pins VDD and VSS.
proc def_orient {orient x y} {
  switch $orient {
    N { list $x $y }
    W { list [expr {-$y}] $x }
    S { list [expr {-$x}] [expr {-$y}] }
    E { list $y [expr {-$x}] }
    FN { list [expr {-$x}] $y }
    FS { list $x [expr {-$y}] }
    FW { list [expr {-$y}] [expr {-$x}] }
    FE { list $y $x }
    default { error "check_views: unknown orientation $orient" }
  }
}

proc read_def_view {path} {
  set def [dict create size {} pins {}]
  set stream [open $path]
  set dbu 0
  set section top
  set statement ""
  while {[gets $stream line] >= 0} {
    if {[regexp {^UNITS DISTANCE MICRONS (\d+)} $line -> dbu]} continue
    if {[regexp {^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $line -> x0 y0 x1 y1]} {
      dict set def size [list [expr {($x1 - $x0) / double($dbu)}] [expr {($y1 - $y0) / double($dbu)}]]
      continue
    }
    if {[regexp {^PINS } $line]} { set section pins; continue }
    if {[regexp {^SPECIALNETS } $line]} { set section supply; continue }
    if {[regexp {^END SPECIALNETS} $line]} break
    if {[regexp {^END PINS} $line]} { set section top; continue }

    if {$section eq "pins"} {
      append statement " " [string trim $line]
      if {![string match *\; $line]} continue
      if {![regexp {^\s*- (\S+) .*\+ DIRECTION (\S+)} $statement -> name direction]} {
        error "check_views: unparsed DEF pin: $statement"
      }
      set use SIGNAL
      regexp {\+ USE (\S+)} $statement -> use
      set layers [dict create]
      foreach {- layer dx0 dy0 dx1 dy1} [regexp -all -inline \
          {\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $statement] {
        if {![regexp {\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)} $statement -> x y orient]} {
          error "check_views: DEF pin $name is not placed"
        }
        lassign [def_orient $orient $dx0 $dy0] ax ay
        lassign [def_orient $orient $dx1 $dy1] bx by
        set rect [list [expr {($x + min($ax, $bx)) / double($dbu)}] [expr {($y + min($ay, $by)) / double($dbu)}] \
          [expr {($x + max($ax, $bx)) / double($dbu)}] [expr {($y + max($ay, $by)) / double($dbu)}]]
        dict lappend layers $layer [rect_key $rect]
      }
      dict for {layer rects} $layers { dict set layers $layer [lsort $rects] }
      dict set def pins $name [dict create direction $direction use $use layers $layers]
      set statement ""
    } elseif {$section eq "supply"} {
      if {[regexp {^\s*- (\S+)} $line -> net]} continue
      # Straight stripes and rings on the top layers; a via has a single point.
      if {[regexp {(?:ROUTED|NEW) (M8|M9) (\d+) \+ SHAPE (?:STRIPE|RING) \( (-?\d+) (-?\d+) \) \( (\S+) (\S+) \)} \
            $line -> layer width x0 y0 x1 y1]} {
        if {$x1 eq "*"} { set x1 $x0 }
        if {$y1 eq "*"} { set y1 $y0 }
        set half [expr {$width / 2}]
        if {$x0 == $x1} {
          set rect [list [expr {$x0 - $half}] [expr {min($y0, $y1)}] [expr {$x0 + $half}] [expr {max($y0, $y1)}]]
        } else {
          set rect [list [expr {min($x0, $x1)}] [expr {$y0 - $half}] [expr {max($x0, $x1)}] [expr {$y0 + $half}]]
        }
        dict lappend supply($net) $layer [rect_key [lmap value $rect { expr {$value / double($dbu)} }]]
      }
    }
  }
  close $stream
  foreach net {VDD VSS} {
    set layers [dict create]
    if {[info exists supply($net)]} {
      dict for {layer rects} $supply($net) { dict set layers $layer [lsort $rects] }
    }
    dict set def pins $net [dict create direction INOUT use [expr {$net eq "VDD" ? "POWER" : "GROUND"}] layers $layers]
  }
  return $def
}

proc check_lef {lef_path def_path} {
  set lef [read_lef_view $lef_path]
  set def [read_def_view $def_path]

  # Size
  lassign [dict get $lef size] width height
  lassign [dict get $def size] die_width die_height
  if {$width eq "" || ![same $width $die_width] || ![same $height $die_height]} {
    fault "lef size $width x $height um, the DEF's die is $die_width x $die_height um"
  }

  # Pins
  set lef_pins [dict get $lef pins]
  set def_pins [dict get $def pins]
  foreach name [lsort -dictionary [dict keys $def_pins]] {
    if {![dict exists $lef_pins $name]} {
      fault "lef has no pin $name"
      continue
    }
    set want [dict get $def_pins $name]
    set have [dict get $lef_pins $name]
    foreach field {direction use} {
      if {[dict get $have $field] ne [dict get $want $field]} {
        fault "lef pin $name has $field [dict get $have $field], the DEF [dict get $want $field]"
      }
    }
    if {[lsort -stride 2 -index 0 [dict get $have layers]] ne [lsort -stride 2 -index 0 [dict get $want layers]]} {
      fault "lef pin $name: [lef_shapes [dict get $have layers]], the DEF: [lef_shapes [dict get $want layers]]"
    }
  }
  foreach name [dict keys $lef_pins] {
    if {![dict exists $def_pins $name]} { fault "lef pin $name is not in the DEF" }
  }

  # Obstructions: the whole die on each signal layer up to the top routing
  # layer, and none above.
  set signal_layers {}
  foreach layer [[ord::get_db_tech] getLayers] {
    if {[$layer getType] eq "ROUTING"} { lappend signal_layers [$layer getName] }
    if {[$layer getName] eq $::max_routing_layer} break
  }
  set whole [rect_key [list 0 0 $die_width $die_height]]
  set obstructions [dict get $lef obstructions]
  foreach layer $signal_layers {
    if {![dict exists $obstructions $layer] || $whole ni [dict get $obstructions $layer]} {
      fault "lef does not obstruct the whole block on $layer"
    }
  }
  foreach layer [dict keys $obstructions] {
    if {$layer ni $signal_layers} { fault "lef obstructs $layer, above the signal layers" }
  }
  puts [format "FIGURE views_lef_pins %d" [dict size $lef_pins]]
}

proc lef_shapes {layers} {
  set text {}
  dict for {layer rects} $layers {
    lappend text "$layer [llength $rects] shapes from ([lindex $rects 0])"
  }
  return [join $text ", "]
}

# NETLIST
# Returns a dict: ports {name direction}, cells {instance cell},
# pins {instance {pin net}}, wires count.
proc read_netlist_view {path} {
  set ports [dict create]
  set cells [dict create]
  set pins [dict create]
  set wires 0
  set modules 0
  set inst ""
  foreach line [split [read_file $path] \n] {
    if {[regexp {^\s*module\s} $line]} { incr modules; continue }
    if {[regexp {^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s*)?(\S+)\s*;} $line -> direction msb lsb name]} {
      set direction [string toupper $direction]
      if {$msb eq ""} {
        dict set ports $name $direction
      } else {
        for {set bit [expr {min($msb, $lsb)}]} {$bit <= max($msb, $lsb)} {incr bit} {
          dict set ports "$name\[$bit\]" $direction
        }
      }
      continue
    }
    if {[regexp {^\s*wire\s} $line]} {
      incr wires [expr {[regexp {^\s*wire\s+\[(\d+):(\d+)\]} $line -> msb lsb] ? abs($msb - $lsb) + 1 : 1}]
      continue
    }
    if {[regexp {^ (\S+) (\\\S+|\S+)\s+\((.*)$} $line -> cell name rest]} {
      set inst [string trimleft $name \\]
      dict set cells $inst $cell
      set line $rest
    }
    if {$inst ne ""} {
      foreach {- pin net} [regexp -all -inline {\.(\w+)\(\s*(\\\S+ |[^()\s]+)\s*\)} $line] {
        dict set pins $inst $pin [string trim [string trimleft $net \\]]
      }
      if {[string match *\;* $line]} { set inst "" }
    }
  }
  if {$modules != 1} { fault "netlist has $modules modules, not one" }
  return [dict create ports $ports cells $cells pins $pins wires $wires]
}

proc physical_master {name} { regexp {^(FILLER|TAPCELL|DECAP)} $name }

proc check_netlist {netlist} {
  set block [ord::get_db_block]

  # Ports
  set ports [dict get $netlist ports]
  set db_ports 0
  foreach bterm [$block getBTerms] {
    if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
    incr db_ports
    set name [$bterm getName]
    if {![dict exists $ports $name]} {
      fault "netlist has no port $name"
    } elseif {[dict get $ports $name] ne [$bterm getIoType]} {
      fault "netlist port $name is [dict get $ports $name], the database's [$bterm getIoType]"
    }
  }
  if {[dict size $ports] != $db_ports} {
    fault "netlist has [dict size $ports] ports, the database $db_ports"
  }

  # Instances and their cells
  set cells [dict get $netlist cells]
  set db_insts 0
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[physical_master $master]} continue
    incr db_insts
    set name [string map {\\ {}} [$inst getName]]
    if {![dict exists $cells $name]} {
      fault "netlist has no instance $name"
    } elseif {[dict get $cells $name] ne $master} {
      fault "netlist instance $name is [dict get $cells $name], the database's $master"
    }
  }
  if {[dict size $cells] != $db_insts} {
    fault "netlist has [dict size $cells] instances, the database $db_insts"
  }

  # Nets: every wire and every port is one net, and supply nets stay out.
  set db_nets 0
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} { incr db_nets }
  }
  set nets [expr {[dict get $netlist wires] + [dict size $ports]}]
  if {$nets != $db_nets} { fault "netlist has $nets nets, the database $db_nets" }
  puts [format "FIGURE views_netlist_instances %d" [dict size $cells]]
  puts [format "FIGURE views_netlist_nets %d" $nets]
  puts [format "FIGURE views_netlist_ports %d" [dict size $ports]]
}

# CHAIN ORDER AGAINST THE NETLIST
# The file's every element must be the next chain pin behind the last one
# in the netlist view, through buffers and inverters, with the inversion,
# cell and clock net that the file gives.
proc pin_direction {cell pin} {
  if {![info exists ::pin_directions($cell)]} {
    set master [[ord::get_db] findMaster $cell]
    if {$master eq "NULL"} { error "check_views: no master $cell" }
    set ::pin_directions($cell) [dict create]
    foreach mterm [$master getMTerms] { dict set ::pin_directions($cell) [$mterm getName] [$mterm getIoType] }
  }
  return [dict get $::pin_directions($cell) $pin]
}

proc check_chains {netlist chain_path} {
  set cells [dict get $netlist cells]
  set pins [dict get $netlist pins]

  # Loads of each net, and the output net of each buffer
  set loads [dict create]
  dict for {inst connections} $pins {
    set cell [dict get $cells $inst]
    if {[physical_master $cell]} continue
    dict for {pin net} $connections {
      if {[pin_direction $cell $pin] eq "OUTPUT"} {
        if {[regexp {^(BUF|HB|INV|CKINV)} $cell]} { set ::buffer_outputs($inst) $net }
      } else {
        dict lappend loads $net [list $inst $pin]
      }
    }
  }

  set summaries [dict create]
  set elements [dict create]
  foreach line [split [read_file $chain_path] \n] {
    if {$line eq "" || [string match #* $line]} continue
    set fields [split $line \t]
    if {[lindex $fields 0] eq "chain"} {
      dict set summaries [lindex $fields 1] [lrange $fields 2 end]
    } elseif {[llength $fields] == 9 && [string is integer -strict [lindex $fields 0]]} {
      dict lappend elements [lindex $fields 0] [lrange $fields 1 end]
    } else {
      fault "chain order: unparsed line: $line"
    }
  }
  if {[dict size $summaries] != $::scan_chain_count || [dict size $elements] != $::scan_chain_count} {
    fault "chain order has [dict size $summaries] chain lines and [dict size $elements] chains with elements,\
      not $::scan_chain_count"
  }

  set total 0
  dict for {chain items} $elements {
    set net "scan_in\[$chain\]"
    set inverted 0
    set flops 0
    set lockups 0
    set expected 0
    foreach item $items {
      lassign $item index kind cell instance file_inverted clock_net branch edge
      if {$index != $expected} {
        fault "chain $chain: index $index where $expected was due"
        break
      }
      incr expected
      if {$kind eq "output"} {
        set sinks [netlist_sinks $net $loads $cells]
        set mux [lsearch -inline -index 0 $sinks *chain_mux*]
        if {[llength $sinks] != 1 || $mux eq ""} {
          fault "chain $chain: the last element does not reach a bypass mux alone in the netlist"
          break
        }
        set inverted [expr {($inverted + [lindex $mux 2]) % 2}]
        set port [netlist_port [dict get [dict get $pins [lindex $mux 0]] Y] $loads $cells]
        if {$port ne $instance || $file_inverted != $inverted} {
          fault "chain $chain ends at $port with inversion $inverted in the netlist, the file says $instance, $file_inverted"
        }
        set summary [expr {[dict exists $summaries $chain] ? [dict get $summaries $chain] : {}}]
        if {$summary ne [list "scan_in\[$chain\]" $instance $flops $lockups $inverted]} {
          fault "chain $chain: chain line '[join $summary { }]', the elements give scan_in\[$chain\] $instance $flops $lockups $inverted"
        }
        incr total $flops
        break
      }
      set sinks [netlist_sinks $net $loads $cells]
      set next [lsearch -inline -index 0 -exact $sinks $instance]
      if {[llength $sinks] != 1 || $next eq ""} {
        set found [expr {[llength $sinks] ? [join [lmap sink $sinks { lindex $sink 0 }] ", "] : "nothing"}]
        fault "chain $chain element $index: the netlist leads to $found, not $instance"
        break
      }
      set inverted [expr {($inverted + [lindex $next 2]) % 2}]
      set connections [dict get $pins $instance]
      set have_clock [expr {[dict exists $connections CLK] ? [dict get $connections CLK] : ""}]
      if {[dict get $cells $instance] ne $cell || $have_clock ne $clock_net || $inverted != $file_inverted} {
        fault "chain $chain element $index $instance: the netlist has [dict get $cells $instance], clock $have_clock,\
          inversion $inverted; the file $cell, $clock_net, $file_inverted"
      }
      if {$kind eq "flop"} {
        incr flops
        set net [dict get $connections QN]
        set inverted [expr {!$inverted}]
      } else {
        incr lockups
        set net [dict get $connections Q]
      }
    }
  }
  puts [format "FIGURE views_chain_flops %d" $total]
}

# Chain pins behind a net in the netlist, as {instance pin inversions}.
proc netlist_sinks {net loads cells} {
  set found {}
  set queue [list [list $net 0]]
  set seen [dict create]
  while {[llength $queue]} {
    set queue [lassign $queue item]
    lassign $item net inversions
    if {[dict exists $seen $net] || ![dict exists $loads $net]} continue
    dict set seen $net 1
    foreach load [dict get $loads $net] {
      lassign $load inst pin
      set cell [dict get $cells $inst]
      if {([string match SDF* $cell] && $pin eq "SI") || ([string match scan_lockup_* $inst] && $pin eq "D") ||
          ([string match *chain_mux $inst] && $pin eq "B2")} {
        lappend found [list $inst $pin $inversions]
      } elseif {[regexp {^(BUF|HB|INV|CKINV)} $cell] && [info exists ::buffer_outputs($inst)]} {
        lappend queue [list $::buffer_outputs($inst) [expr {$inversions + [regexp {INV} $cell]}]]
      }
    }
  }
  return $found
}

proc netlist_port {net loads cells} {
  for {set depth 0} {$depth < 8} {incr depth} {
    if {[regexp {^scan_out\[\d+\]$} $net]} { return $net }
    set next ""
    if {[dict exists $loads $net]} {
      foreach load [dict get $loads $net] {
        lassign $load inst pin
        if {[string match BUF* [dict get $cells $inst]] && [info exists ::buffer_outputs($inst)]} {
          set next $::buffer_outputs($inst)
        }
      }
    }
    if {$next eq ""} break
    set net $next
  }
  return ""
}

# LIBERTY
# Returns a dict of the cell's pins, each a list of arcs. An arc is a dict of
# related, type, sense, early (an sdf_cond group, which holds the early
# times) and tables {name {variables index_1 index_2 values}}. Each pin's
# capacitance goes into ::pin_capacitance.
proc read_liberty_view {path} {
  array set templates {}
  array set arcs {}
  set stack {}
  set collecting 0
  foreach line [split [read_file $path] \n] {
    set line [string trim $line]
    set context [lindex $stack end]
    if {$collecting} {
      append numbers $line
    } elseif {[regexp {^lu_table_template\s*\((\S+)\)\s*\{} $line -> template]} {
      set templates($template) [dict create variables {} index_1 {} index_2 {}]
      lappend stack template
    } elseif {[regexp {^pin\s*\(\s*"?([^")]+)"?\s*\)\s*\{} $line -> pin]} {
      lappend arcs($pin)
      lappend stack pin
    } elseif {[regexp {^timing\s*\(\s*\)\s*\{} $line]} {
      set arc [dict create related "" type "" sense "" early 0 tables {}]
      lappend stack timing
    } elseif {$context eq "timing" &&
        [regexp {^(cell_rise|cell_fall|rise_constraint|fall_constraint)\s*\((\S+)\)\s*\{} $line -> table name]} {
      set entry [dict create variables {} index_1 {} index_2 {} values {}]
      if {[info exists templates($name)]} { set entry $templates($name) }
      lappend stack table
    } elseif {[regexp {\{\s*$} $line]} {
      lappend stack other
    } elseif {$line eq "\}"} {
      switch $context {
        timing { lappend arcs($pin) $arc }
        table { dict set arc tables $table $entry }
      }
      set stack [lrange $stack 0 end-1]
    } elseif {$context eq "template" && [regexp {^variable_[12]\s*:\s*(\w+)} $line -> variable]} {
      dict lappend templates($template) variables $variable
    } elseif {$context eq "template" && [regexp {^(index_[12])\s*\(\s*"([^"]*)"\s*\)} $line -> index numbers]} {
      dict set templates($template) $index [split $numbers ,]
    } elseif {$context eq "table" && [regexp {^(index_[12])\s*\(\s*"([^"]*)"\s*\)} $line -> index numbers]} {
      dict set entry $index [split $numbers ,]
    } elseif {$context eq "table" && [regexp {^values\s*\((.*)$} $line -> numbers]} {
      set collecting 1
    } elseif {$context eq "pin" && [regexp {^capacitance\s*:\s*([-0-9.eE+]+)} $line -> capacitance]} {
      set ::pin_capacitance($pin) $capacitance
    } elseif {$context eq "timing" && [regexp {^related_pin\s*:\s*"([^"]+)"} $line -> related]} {
      dict set arc related $related
    } elseif {$context eq "timing" && [regexp {^timing_type\s*:\s*(\w+)} $line -> type]} {
      dict set arc type $type
    } elseif {$context eq "timing" && [regexp {^timing_sense\s*:\s*(\w+)} $line -> sense]} {
      dict set arc sense $sense
    } elseif {$context eq "timing" && [regexp {^sdf_cond\s*:} $line]} {
      dict set arc early 1
    }
    if {$collecting && [regexp {\)\s*;\s*$} $numbers]} {
      set rows {}
      foreach {- row} [regexp -all -inline {"([^"]*)"} $numbers] { lappend rows [split $row ,] }
      dict set entry values $rows
      set collecting 0
    }
  }
  set pins [dict create]
  foreach pin [array names arcs] { dict set pins $pin $arcs($pin) }
  return $pins
}

# Table lookup with linear interpolation and extrapolation, as the timer does.
proc interpolate {axis value} {
  set last [expr {[llength $axis] - 1}]
  if {$last == 0} { return [list 0 0 0.0] }
  for {set low 0} {$low < $last - 1 && $value > [lindex $axis $low+1]} {incr low} {}
  set x0 [lindex $axis $low]
  set x1 [lindex $axis $low+1]
  return [list $low [expr {$low + 1}] [expr {($value - $x0) / double($x1 - $x0)}]]
}

proc table_value {entry value_1 value_2} {
  set rows [dict get $entry values]
  if {![llength [dict get $entry index_1]]} { return [lindex $rows 0 0] }
  lassign [interpolate [dict get $entry index_1] $value_1] i0 i1 fraction_1
  if {[llength $rows] == 1 && [llength [dict get $entry index_2]] == 0} {
    # One variable: the values are a single row along index_1.
    set row [lindex $rows 0]
    return [expr {[lindex $row $i0] + $fraction_1 * ([lindex $row $i1] - [lindex $row $i0])}]
  }
  lassign [interpolate [dict get $entry index_2] $value_2] j0 j1 fraction_2
  set row0 [lindex $rows $i0]
  set row1 [lindex $rows $i1]
  set low [expr {[lindex $row0 $j0] + $fraction_2 * ([lindex $row0 $j1] - [lindex $row0 $j0])}]
  set high [expr {[lindex $row1 $j0] + $fraction_2 * ([lindex $row1 $j1] - [lindex $row1 $j0])}]
  return [expr {$low + $fraction_1 * ($high - $low)}]
}

# Value of an arc's table at the slews and load of the block's own timing.
proc arc_value {entry context} {
  set values {}
  foreach variable [dict get $entry variables] {
    switch $variable {
      related_pin_transition { lappend values [dict get $context related_slew] }
      constrained_pin_transition { lappend values [dict get $context pin_slew] }
      input_net_transition { lappend values [dict get $context input_slew] }
      total_output_net_capacitance { lappend values [dict get $context load] }
      default { error "check_views: table variable $variable" }
    }
  }
  lassign $values value_1 value_2
  return [table_value $entry $value_1 [expr {$value_2 eq "" ? 0 : $value_2}]]
}

# BLOCK TIMING AT THE PORTS
# Times in ps. A check arc is the data path from the port plus the check's
# margin, less the capture clock's latency (setup), or the other way round
# (hold). A clock-to-output arc is the arrival at the port after the
# launching edge at the clock port.
proc ps {seconds} { expr {1e12 * $seconds} }

proc flat_check {port related type transition} {
  set side [expr {[string match setup_* $type] ? "max" : "min"}]
  set edge [expr {[string match *_rising $type] ? "rise" : "fall"}]
  set path_end [find_timing_paths -${transition}_from [get_ports $port] -${edge}_to [get_clocks $related] \
    -path_delay $side]
  if {$path_end eq ""} { return none }
  if {[$path_end is_path_delay]} { return exception }
  set data [expr {[ps [$path_end data_arrival_time]] - [ps [[lindex [$path_end points] 0] arrival]]}]
  set clock [ps [$path_end target_clk_delay]]
  set margin [ps [$path_end margin]]
  if {$side eq "max"} { return [expr {$data + $margin - $clock}] }
  return [expr {$clock + $margin - $data}]
}

proc flat_output {port related type transition early} {
  set edge [expr {$type eq "rising_edge" ? "rise" : "fall"}]
  set path_end [find_timing_paths -${edge}_from [get_clocks $related] -${transition}_to [get_ports $port] \
    -path_delay [expr {$early ? "min" : "max"}]]
  if {$path_end eq ""} { return none }
  set clock [lindex [get_clocks $related] 0]
  set launch [lindex [$clock waveform] [expr {$edge eq "rise" ? 0 : 1}]]
  return [ps [expr {[$path_end data_arrival_time] - $launch}]]
}

# Earliest and latest arrival of a transition at the clock pins of the
# registers and macros that a clock port reaches, after the port's edge
# that causes it. Pins behind an inversion (negative_unate) are reached
# from the other edge, so each pin counts where its arrival falls within
# half a period after the edge.
proc flat_latency {port transition early sense} {
  set property [format "arrival_%s_%s" [expr {$early ? "min" : "max"}] $transition]
  set clock [lindex [get_clocks $port] 0]
  set port_edge [expr {($transition eq "rise") == ($sense ne "negative_unate") ? 0 : 1}]
  set edge [ps [lindex [$clock waveform] $port_edge]]
  set half [expr {[ps [$clock period]] / 2}]
  set times {}
  foreach pin [all_registers -clock_pins -clock $clock] {
    set time [get_property $pin $property]
    if {![string is double -strict $time]} continue
    set latency [expr {$time - $edge}]
    if {$latency >= 0 && $latency < $half} { lappend times $latency }
  }
  if {![llength $times]} { return none }
  return [expr {$early ? [tcl::mathfunc::min {*}$times] : [tcl::mathfunc::max {*}$times]}]
}

# The model's check arcs hold the block's derates, while its delay arcs
# (clock to output, clock tree) hold none and take the top's. Each pass
# compares one kind, and the caller sets the derates for it.
proc check_arcs {pins kinds report} {
  set compared 0
  set skipped {}
  set worst 0.0
  set worst_arc ""
  foreach port [lsort -dictionary [dict keys $pins]] {
    if {![llength [get_ports -quiet $port]]} {
      fault "liberty pin $port is no port of the block"
      continue
    }
    foreach arc [dict get $pins $port] {
      set related [dict get $arc related]
      if {$related eq ""} { set related $port }
      set type [dict get $arc type]
      set early [dict get $arc early]
      if {$type in {min_pulse_width minimum_period}} continue
      set kind [expr {[regexp {^(setup|hold)_} $type] ? "check" : "delay"}]
      if {$kind ni $kinds} continue
      set context [dict create related_slew [get_property [get_ports $related] slew_max] \
        pin_slew [get_property [get_ports $port] slew_max] input_slew 0.0 load 0.0]
      dict for {table entry} [dict get $arc tables] {
        set transition [expr {[string match *rise* $table] ? "rise" : "fall"}]
        switch -glob $type {
          setup_* - hold_* {
            set flat [flat_check $port $related $type $transition]
          }
          rising_edge - falling_edge {
            dict set context input_slew [get_property [get_ports $related] slew_max]
            # The model gives an output the capacitance of the block's own
            # wire to the pin, which the top's timer adds to its load.
            set external [expr {1e15 * [sta::port_ext_pin_cap [lindex [get_ports $port] 0] max]}]
            dict set context load [expr {$external + $::pin_capacitance($port)}]
            set flat [flat_output $port $related $type $transition $early]
          }
          min_clock_tree_path - max_clock_tree_path {
            dict set context input_slew [get_property [get_ports $port] slew_max]
            set flat [flat_latency $port $transition [string match min_* $type] [dict get $arc sense]]
          }
          default {
            fault "liberty arc $type at $port is of no known kind"
            continue
          }
        }
        set name [join [concat $port $type [expr {$early ? "early" : ""}] [dict get $arc sense] $table from $related]]
        if {$flat eq "exception"} {
          lappend skipped $name
          continue
        }
        if {$flat eq "none"} {
          fault "liberty has $name, the block has no such path"
          continue
        }
        set model [arc_value $entry $context]
        set deviation [expr {abs($model - $flat)}]
        puts $report [format "%s\t%s\t%s\t%s\t%s\t%s\t%.2f\t%.2f\t%.2f" $port $related $type \
          [dict get $arc sense] [expr {$early ? "early" : "late"}] $table $model $flat [expr {$model - $flat}]]
        incr compared
        if {$deviation > $worst} {
          set worst $deviation
          set worst_arc $name
        }
        if {$deviation > max($::tolerance_ps, 0.01 * $::tolerance_pct * abs($flat))} {
          fault [format "liberty %s: %.2f ps, the block %.2f ps" $name $model $flat]
        }
      }
    }
  }

  foreach name $skipped { puts "check_views: not compared, a path delay exception in the block: $name" }
  set label [join $kinds _]
  puts [format "FIGURE views_lib_%s_%s_arcs %d" $::check $label $compared]
  puts [format "FIGURE views_lib_%s_%s_worst_ps %.2f" $::check $label $worst]
  puts "check_views: worst $label arc: $worst_arc"
}

# Ports that the block times from or to a clock, where the model has no
# arc of that port and clock
proc check_untimed_ports {pins} {
  set clocks [lmap clock [all_clocks] { get_full_name $clock }]
  foreach port [get_ports *] {
    set name [get_full_name $port]
    set input [expr {[get_property $port direction] eq "input"}]
    if {$input && [llength [get_clocks -quiet $name]]} continue
    set related {}
    if {[dict exists $pins $name]} {
      set related [lmap arc [dict get $pins $name] { dict get $arc related }]
    }
    foreach clock $clocks {
      if {$clock in $related} continue
      if {$input} {
        set path_end [find_timing_paths -from $port -to [get_clocks $clock]]
      } else {
        set path_end [find_timing_paths -from [get_clocks $clock] -to $port]
      }
      if {$path_end ne "" && ![$path_end is_unconstrained]} {
        fault "the block times $name from or to $clock, the liberty has no arc for it"
      }
    }
  }
}

# SPEF AND CONSTRAINTS
# The hand-off SPEF must annotate as the flow's extraction does and give
# the same worst slacks.
proc unannotated_drivers {} {
  sta::with_output_to_variable text { report_parasitic_annotation }
  if {![regexp {Found (\d+) unannotated drivers} $text -> count]} { error "check_views: no annotation report" }
  return $count
}

proc worst_slacks {} {
  list [worst_slack -max] [worst_slack -min]
}

proc check_spef {spef_path reference} {
  lassign $reference reference_unannotated reference_setup reference_hold
  read_spef $spef_path
  set unannotated [unannotated_drivers]
  lassign [worst_slacks] setup hold
  if {$unannotated > $reference_unannotated} {
    fault "spef leaves $unannotated drivers unannotated, the flow's extraction $reference_unannotated"
  }
  foreach {name have want} [list setup $setup $reference_setup hold $hold $reference_hold] {
    if {abs($have - $want) > $::tolerance_ps} {
      fault [format "spef gives a worst %s slack of %.2f ps, the flow's extraction %.2f ps" $name $have $want]
    }
  }
  puts [format "FIGURE views_spef_%s_setup_ps %.2f" $::check $setup]
  puts [format "FIGURE views_spef_%s_hold_ps %.2f" $::check $hold]
}

proc check_modes {constraints} {
  foreach mode {func shift capture mbist} {
    set file [file join $constraints $mode.sdc]
    if {![file readable $file]} {
      fault "no constraints for mode $mode"
      continue
    }
    set_mode $mode
    set empty [read_sdc_strict $file]
    if {$empty} { fault "constraints of mode $mode: $empty queries match nothing" }
  }
}

# CHECKS
set tolerance_ps 1.0
set tolerance_pct 1.0
set_thread_count [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 4}]

if {$check eq "abstract"} {
  read_db $results/6_final.odb
  check_lef [view_file LEF_VIEW $handoff/$top_module.lef] [view_file DEF $results/6_final.def]
  set netlist [read_netlist_view [view_file NETLIST_VIEW $handoff/$top_module.v]]
  check_netlist $netlist
  check_chains $netlist [view_file CHAINS_VIEW $handoff/$top_module.scan_chains.tsv]
  finish
}

# A shift model is read against the block in shift mode. The SPEF of its
# corner is checked once, with the functional model.
set flow_corners [dict get {SS slow TT typical FF fast} $view_corner]
set mode [expr {$mode_prefix eq "" ? "func" : [string trimright $mode_prefix _]}]
source $flow_dir/load.tcl
read_db $results/6_final.odb
read_spef [view_file SPEF $results/6_final.spef]
set ::clock_tree_built 1
set empty [read_sdc_strict [view_file VIEW_SDC $handoff/work/constraints/$mode.sdc]]
if {$empty} { fault "constraints: $empty queries match nothing" }
source [file join $flow_dir .. tools views_timing.tcl]

set pins [read_liberty_view [view_file LIB_VIEW $handoff/lib/${top_module}_$check.lib]]
if {![dict size $pins]} { fault "liberty has no pins" }
set report [open [expr {[info exists ::env(ARCS)] ? $::env(ARCS) : "$handoff/work/arcs_$check.tsv"}] w]
puts $report "# port\trelated\ttype\tsense\tside\ttable\tmodel_ps\tblock_ps\tdifference_ps"
check_arcs $pins check $report
check_untimed_ports $pins
if {$mode eq "func"} {
  set reference [list [unannotated_drivers] {*}[worst_slacks]]
  check_spef [view_file SPEF_VIEW $handoff/spef/${top_module}_$view_corner.spef] $reference
  read_spef $results/6_final.spef
}

unset_timing_derate
check_arcs $pins delay $report
close $report

if {$check eq "SS"} { check_modes $handoff/constraints }
finish
