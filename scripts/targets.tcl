set platform_dir $::env(FLOW_HOME)/platforms/asap7
set design $::env(DESIGN)
set stage [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "final"}]
# The grade's clk period (CIM_GRADE), as the constraints set it.
source [file join [file dirname [info script]] .. constraints grade.sdc]
set period [expr {double($clk_period)}]
set tck_period 20000.0
set slvt_limit_pct 32.0
set skew_limit_pct 5.0
set aspect_min 1.9
set aspect_max 2.1
set macro_masters {fakeram_256x128 fakeram_256x64 fakeram7_64x28}
set faults 0

proc figure {name value} { puts [format "FIGURE %s %s" $name $value] }

proc miss {text} {
  puts "TARGETS-FAIL $text"
  incr ::faults
}

if {$stage ni {placed final}} { error "targets: STAGE must be placed or final, not $stage" }
if {![file exists $design]} { error "targets: no database $design" }

# CORNERS
define_corners ss ff
set lib_dir $platform_dir/lib/NLDM
foreach {corner suffix} {ss SS ff FF} {
  foreach vt {RVT LVT SLVT} {
    read_liberty -corner $corner $lib_dir/asap7sc7p5t_AO_${vt}_${suffix}_nldm_211120.lib.gz
    read_liberty -corner $corner $lib_dir/asap7sc7p5t_INVBUF_${vt}_${suffix}_nldm_220122.lib.gz
    read_liberty -corner $corner $lib_dir/asap7sc7p5t_OA_${vt}_${suffix}_nldm_211120.lib.gz
    read_liberty -corner $corner $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${suffix}_nldm_211120.lib.gz
    read_liberty -corner $corner $lib_dir/asap7sc7p5t_SEQ_${vt}_${suffix}_nldm_220123.lib
  }
  # The macros have a typical view only, which stands in at both corners.
  foreach macro $macro_masters {
    read_liberty -corner $corner $lib_dir/$macro.lib
  }
}

# DATABASE
if {[file extension $design] eq ".odb"} {
  read_db $design
} else {
  read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
  foreach flavour {R L SL} {
    read_lef $platform_dir/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
  }
  foreach macro $macro_masters {
    read_lef $platform_dir/lef/$macro.lef
  }
  read_def $design
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# CELLS
# Fill and decap cells carry no logic and are left out of every count.
set counts [dict create cells 0 slvt 0 taps 0 macros 0 physical 0]
set area [dict create cells 0.0 taps 0.0 macros 0.0]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  set size [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set kind macros
  } elseif {[string match TAPCELL* $name]} {
    set kind taps
  } elseif {[regexp {^(FILLER|DECAP)} $name]} {
    dict incr counts physical
    continue
  } else {
    set kind cells
    if {[string match *_SL $name]} { dict incr counts slvt }
  }
  dict incr counts $kind
  dict set area $kind [expr {[dict get $area $kind] + $size}]
}
if {[dict get $counts cells] == 0} { error "targets: no standard cells in $design" }

set slvt_pct [expr {100.0 * [dict get $counts slvt] / [dict get $counts cells]}]
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set used [expr {[dict get $area cells] + [dict get $area taps] + [dict get $area macros]}]
# OUTLINE
set die [$block getDieArea]
set aspect [expr {double([$die dx]) / [$die dy]}]
figure die_um [format %.3fx%.3f [expr {[$die dx] / double($dbu)}] [expr {[$die dy] / double($dbu)}]]
figure die_aspect [format %.3f $aspect]
if {$aspect < $aspect_min || $aspect > $aspect_max} {
  miss [format "die aspect %.3f, outside %.1f to %.1f" $aspect $aspect_min $aspect_max]
}

# SPARE CELLS
set spares 0
set spare_flops 0
foreach inst [$block getInsts] {
  if {![string match spare_* [$inst getName]]} continue
  incr spares
  if {[string match DFF* [[$inst getMaster] getName]]} { incr spare_flops }
}
figure spare_cells $spares
figure spare_flops $spare_flops

figure std_cells [dict get $counts cells]
figure slvt_cells [dict get $counts slvt]
figure slvt_pct [format %.2f $slvt_pct]
figure tap_cells [dict get $counts taps]
figure macros [dict get $counts macros]
figure fill_decap_cells_excluded [dict get $counts physical]
figure utilization_pct [format %.2f [expr {100.0 * $used / $core_area}]]
# STARTING UTILIZATION
# Cells, taps and macros of the floorplan, before placement added buffers,
# over the frozen core.
set start_target_pct 54.0
set start_tolerance_pct 1.0
if {![info exists ::env(FLOORPLAN)] || ![file exists $::env(FLOORPLAN)]} {
  error "targets: FLOORPLAN must name the floorplan DEF of this layout"
}
# The floorplan DEF is read as text, since one session holds one database.
set stream [open $::env(FLOORPLAN)]
set in_components 0
set start_used 0.0
set start_rows {}
set db [ord::get_db]
while {[gets $stream line] >= 0} {
  set line [string trim $line]
  if {[regexp {^COMPONENTS } $line]} { set in_components 1; continue }
  if {$line eq "END COMPONENTS"} { set in_components 0; continue }
  if {$in_components && [string match "- *" $line]} {
    if {![regexp {^- (\S+) (\S+)} $line -> name master_name]} { error "targets: unparsed component line '$line'" }
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} { error "targets: floorplan cell $name has unknown master $master_name" }
    set start_used [expr {$start_used + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  } elseif {[regexp {^ROW \S+ (\S+) (-?\d+) (-?\d+) \S+ DO (\d+) BY 1 STEP (\d+) 0} $line -> site x y count step]} {
    lappend start_rows [list $site $x $y [expr {$x + $count * $step}]]
  }
}
close $stream
if {$start_used == 0.0 || ![llength $start_rows]} { error "targets: no cells or rows in $::env(FLOORPLAN)" }
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set x0 1e18; set y0 1e18; set x1 -1e18; set y1 -1e18
foreach row $start_rows {
  lassign $row site x y right
  set height $row_height
  set x0 [expr {min($x0, $x)}]; set x1 [expr {max($x1, $right)}]
  set y0 [expr {min($y0, $y)}]; set y1 [expr {max($y1, $y + $height)}]
}
set start_pct [expr {100.0 * $start_used / (($x1 - $x0) * double($y1 - $y0) / $dbu / $dbu)}]
figure starting_utilization_pct [format %.2f $start_pct]
if {abs($start_pct - $start_target_pct) > $start_tolerance_pct} {
  miss [format "starting utilization %.2f%%, frozen at %.0f%% within %.0f point" $start_pct $start_target_pct $start_tolerance_pct]
}

if {$slvt_pct > $slvt_limit_pct} {
  miss [format "SLVT cells are %.2f%% of standard cells, above %.0f%%" $slvt_pct $slvt_limit_pct]
}

# CLOCKS
# Latencies are propagated without derates, uncertainty or port budgets, so
# that only the tree and its wires count.
source $platform_dir/setRC.tcl
create_clock -name clk -period $period [get_ports clk]
create_clock -name tck -period $tck_period [get_ports tck]
set_propagated_clock [all_clocks]
if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
  foreach corner {ss ff} { read_spef -corner $corner $::env(SPEF) }
  figure parasitics spef
} else {
  estimate_parasitics -placement
  figure parasitics placement
}

set tree 0
foreach inst [$block getInsts] {
  set clock_cell 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "CLOCK" && [$iterm isOutputSignal]} { set clock_cell 1 }
  }
  if {$clock_cell && [regexp {^(BUF|INV|CKINV|HB)} [[$inst getMaster] getName]]} { incr tree }
}
figure clock_tree_cells $tree

# PORT REGISTERS
# A port register takes D from an input pin or drives an output pin. Paths
# to each one's data pins give its capture clock latency in each corner.
set port_groups {
  clk {s_axis_tvalid s_axis_tdata* s_axis_tkeep* s_axis_tid* s_axis_tuser* s_axis_tlast m_axis_tready}
      {s_axis_tready m_axis_tvalid m_axis_tdata* m_axis_tlast}
  tck {tms tdi} {tdo}
}
foreach {clock inputs outputs} $port_groups {
  set in_ports [get_ports $inputs]
  set out_ports [get_ports $outputs]
  set_input_delay 0 -clock $clock $in_ports
  set_output_delay 0 -clock $clock $out_ports
  set registers {}
  foreach cell [concat [get_fanout -from $in_ports -endpoints_only -only_cells] \
                       [get_fanin -to $out_ports -startpoints_only -only_cells]] {
    set master [get_property $cell ref_name]
    if {$master in $macro_masters || ![regexp {^(SDF|DFF|DLL|DHL|ASYNC)} $master]} continue
    dict set registers [get_full_name $cell] $cell
  }
  figure port_registers_$clock [dict size $registers]
  if {[dict size $registers] == 0} {
    miss "no port registers found on $clock"
    continue
  }

  foreach corner {ss ff} {
    set latency [dict create]
    set ends [find_timing_paths -to [dict values $registers] -path_delay max -scenes $corner \
      -group_path_count 1000000 -endpoint_path_count 1]
    foreach end $ends {
      set pin [get_property $end endpoint]
      regsub {/[^/]+$} [get_full_name $pin] {} name
      if {![dict exists $registers $name]} continue
      dict set latency $name [expr {[$end target_clk_delay] * 1e12}]
    }
    set missing [expr {[dict size $registers] - [dict size $latency]}]
    if {$missing} {
      miss "$missing port registers on $clock have no timed data pin at $corner"
      continue
    }
    set values [lsort -real [dict values $latency]]
    set low [lindex $values 0]
    set high [lindex $values end]
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    set skew [expr {$high - $low}]
    figure insertion_min_ps_${clock}_$corner [format %.1f $low]
    figure insertion_max_ps_${clock}_$corner [format %.1f $high]
    figure insertion_mean_ps_${clock}_$corner [format %.1f $mean]
    figure port_skew_ps_${clock}_$corner [format %.1f $skew]

    # A placed design has no tree yet, so only a routed one is held to the bar.
    set clock_period [expr {$clock eq "clk" ? $period : $tck_period}]
    set limit [expr {$clock_period * $skew_limit_pct / 100.0}]
    if {$stage eq "final" && $skew > $limit} {
      miss [format "port register skew on %s at %s is %.1f ps, above %.1f ps" $clock $corner $skew $limit]
    }
  }
}

if {$stage eq "final" && $tree == 0} { miss "no clock tree in a final database" }
if {$stage eq "placed"} { puts "targets: placed database, clock skew reported without a bar" }

if {$faults} {
  puts "TARGETS FAIL $faults"
  exit 1
}
puts "TARGETS PASS"
