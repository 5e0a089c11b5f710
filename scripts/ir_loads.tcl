set platform_dir $::env(FLOW_HOME)/platforms/asap7
set design $::env(DESIGN)
set bumps $::env(BUMPS)
set load $::env(LOAD)
set out $::env(OUT)
file mkdir $out

# The analysis runs at SS, whose 0.63 V is the lowest supply of the signed-off
# corners. The macros' power is fixed in milliwatts, so their share of the
# drop in percent grows as the supply falls.
set supply 0.63
set limit_pct 3.0
set margin 1.25
# The grade's clk period (CIM_GRADE), as the constraints set it.
source [file join [file dirname [info script]] .. constraints grade.sdc]
set functional_period [expr {double($clk_period)}]
set shift_period 10000.0
set tck_period 20000.0
set macro_masters {fakeram_256x128 fakeram_256x64 fakeram7_64x28}
# The specification's macro power at 850 MHz; a macro's accesses follow the
# clock, so another grade scales it by the frequency (3.53, 2.12 and 0.71 mW
# at 1 GHz, as that grade's limits state).
set macro_estimate_mw [dict create]
foreach {macro mw} {fakeram_256x128 3.0 fakeram_256x64 1.8 fakeram7_64x28 0.6} {
  dict set macro_estimate_mw $macro [expr {$mw * 1176.0 / $functional_period}]
}

# LOADS
# Period, activity of the input stream ports, whether the macros draw their
# estimate, and the activity of register outputs (transitions per cycle) by
# instance pattern, where the first pattern that matches counts.
switch -- $load {
  hashing {
    set period $functional_period
    set stream_activity 0.5
    set macros_active 1
    set register_activity {
      g_lane*.u_lane.u_sha1.*     0.5
      g_lane*.u_lane.u_sha256.*   0.5
      g_lane*.u_lane.u_crc.*      0.5
      g_bank*.u_bank.*            0.5
      u_xbar.*                    0.5
      g_lane*.u_lane.u_lookup.*   0.25
      g_lane*.u_lane.u_walker.*   0.25
      u_ingress.*                 0.25
      u_reassembly.*              0.25
      g_lane*.u_lane.u_staging.*  0.1
      g_lane*.u_lane.u_reader.*   0.1
      g_lane*.u_lane.u_report.*   0.1
      u_report.*                  0.1
      u_config.*                  0.0
      u_tap.*                     0.0
      u_mbist.*                   0.0
      u_reset.*                   0.0
      *                           0.25
    }
  }
  shift {
    set period $shift_period
    set stream_activity 0.0
    set macros_active 0
    set register_activity {* 1.0}
  }
  mbist {
    set period $functional_period
    set stream_activity 0.0
    set macros_active 1
    set register_activity {u_mbist.* 0.5 *.u_collar.* 0.5 * 0.0}
  }
  default { error "ir_loads: LOAD must be hashing, shift or mbist, not $load" }
}
foreach path [list $design $bumps] {
  if {![file exists $path]} { error "ir_loads: no file $path" }
}

# MACRO VIEWS
# Each macro's Liberty is copied with its whole power as leakage, which is
# the estimate times the margin while the macro is active and the kit's own
# leakage times the margin while it is idle. The internal power tables are
# dropped, so no activity at the macro's pins adds to it.
proc drop_groups {text keyword} {
  set kept ""
  set start 0
  set pattern [format {\m%s\s*\([^)]*\)\s*\{} $keyword]
  while {[regexp -indices -start $start $pattern $text match]} {
    lassign $match first last
    append kept [string range $text $start [expr {$first - 1}]]
    set depth 1
    set index [expr {$last + 1}]
    while {$depth > 0} {
      if {$index >= [string length $text]} { error "ir_loads: unbalanced $keyword group" }
      set char [string index $text $index]
      if {$char eq "\{"} { incr depth } elseif {$char eq "\}"} { incr depth -1 }
      incr index
    }
    set start $index
  }
  return "$kept[string range $text $start end]"
}

set lib_dir $platform_dir/lib/NLDM
set macro_libs {}
foreach macro $macro_masters {
  set stream [open $lib_dir/$macro.lib]
  set text [read $stream]
  close $stream
  if {![regexp {leakage_power_unit\s*:\s*"1uW"} $text] ||
      ![regexp {\mcell_leakage_power\s*:\s*([0-9.eE+-]+)\s*;} $text -> kit_uw]} {
    error "ir_loads: unexpected power units or leakage in $macro.lib"
  }
  set power_uw [expr {$margin * ($macros_active ? 1000.0 * [dict get $macro_estimate_mw $macro] : $kit_uw)}]
  regsub {\mcell_leakage_power\s*:\s*[0-9.eE+-]+\s*;} [drop_groups $text internal_power] \
    "cell_leakage_power : [format %.3f $power_uw] ;" text
  set copy $out/$macro.lib
  set stream [open $copy w]
  puts -nonewline $stream $text
  close $stream
  lappend macro_libs $copy
}

# LIBRARIES AND DATABASE
foreach vt {RVT LVT SLVT} {
  read_liberty $lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}
foreach lib $macro_libs {
  read_liberty $lib
}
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

# The kit's values stop at M7. psm needs M8 and M9 for the bump straps and
# stops with PSM-0021 without them.
source $platform_dir/setRC.tcl
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# CLOCKS
# The margin is applied as a shorter period, which scales every switching
# and internal power, clock nets included. Cell leakage stays as it is.
create_clock -name clk -period [expr {$period / $margin}] [get_ports clk]
create_clock -name tck -period [expr {$tck_period / $margin}] [get_ports tck]

# Before the clock tree is built, a clock port drives thousands of clock
# pins through one net, whose slew of some 25 ns lies far outside the power
# tables of the flops. The timer then extrapolates them and reads the
# flops' clock power several times too high. Such a clock is kept ideal,
# with the slew that the tree is built for. The tree's own buffers and wires
# are then missing from the figures.
set tree_slew 45.0
foreach clock {clk tck} {
  set loads [llength [get_pins -quiet -of_objects [get_nets -of_objects [get_ports $clock]] -filter "direction == input"]]
  if {$loads > 100} {
    set_clock_transition $tree_slew [get_clocks $clock]
    puts "ir_loads: $clock drives $loads pins without a tree, taken as ideal with a $tree_slew ps slew"
  } else {
    set_propagated_clock [get_clocks $clock]
  }
}
if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
  read_spef $::env(SPEF)
} else {
  estimate_parasitics -placement
}

# ACTIVITY
# Only the stream ports switch in any load; the scan, test and TAP inputs
# stay still, apart from scan_in while shifting.
set_power_activity -input -clock clk -activity 0.0
set_power_activity -input_ports [get_ports {s_axis_* m_axis_tready}] -clock clk -activity $stream_activity
if {$load eq "shift"} {
  set_power_activity -input_ports [get_ports {scan_in[*]}] -clock clk -activity 1.0
}

# Every clock gate is open in all three loads: the lanes hash without a
# break, test mode opens the gates in shift, and reset holds them open
# during MBIST. The timer would otherwise derive the gated clocks from the
# enable's probability.
set gates [get_cells -quiet -filter "ref_name =~ ICG*"]
if {[llength $gates]} {
  set_power_activity -pins [get_pins -of_objects $gates -filter "lib_pin_name == ENA || lib_pin_name == SE"] \
    -clock clk -activity 0.0 -duty 1.0
}

set groups [dict create]
set counts [dict create]
foreach cell [get_cells *] {
  if {![regexp {^(SDF|DFF|DLL|DHL|ASYNC)} [get_property $cell ref_name]]} continue
  set name [get_full_name $cell]
  foreach {pattern activity} $register_activity {
    if {[string match $pattern $name]} break
  }
  dict lappend groups $activity $cell
  dict incr counts $pattern
}
dict for {activity cells} $groups {
  set_power_activity -pins [get_pins -of_objects $cells -filter "direction == output"] \
    -clock clk -activity $activity
}
set active 0
foreach {pattern activity} $register_activity {
  set count [expr {[dict exists $counts $pattern] ? [dict get $counts $pattern] : 0}]
  puts [format "ir_loads: %-28s %6d registers at %.2f" $pattern $count $activity]
  if {$activity > 0} { incr active $count }
}
if {!$active} { error "ir_loads: no register switches in load $load" }

# The timer sums the activities at a gate's inputs, which in the adder and
# XOR trees of the hashes reached 20 transitions a cycle. Without glitches,
# which sign-off's power does not count either, a net switches at most once
# a cycle, so each combinational output above that is held to it, apart
# from the clock network. Nets below a held one can only fall, so one pass
# suffices and a second checks.
set once [expr {1e12 * $margin / $period}]
set outputs [get_pins -of_objects [get_cells -quiet -filter "is_sequential == false"] -filter "direction == output"]
set held 0
for {set pass 0} {$pass < 2} {incr pass} {
  set over {}
  foreach pin $outputs {
    lassign [get_property $pin activity] rate duty origin
    if {$origin ne "propagated" || $rate <= 1.001 * $once} continue
    if {![llength [get_property $pin clocks]]} { lappend over $pin $duty }
  }
  if {![llength $over]} break
  if {$pass} { error "ir_loads: [expr {[llength $over] / 2}] nets still above one transition a cycle" }
  foreach {pin duty} $over {
    set_power_activity -pins $pin -clock clk -activity 1.0 -duty $duty
  }
  set held [expr {[llength $over] / 2}]
}
puts "ir_loads: $held combinational outputs held to one transition a cycle"

sta::with_output_to_variable power_report { report_power -digits 6 }
puts $power_report
set total_w ""
foreach line [split $power_report \n] {
  if {[regexp {^Total\s+\S+\s+\S+\s+\S+\s+(\S+)} $line -> total_w]} break
}
if {![string is double -strict $total_w]} { error "ir_loads: no total in report_power" }
set macro_mw 0.0
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {$master in $macro_masters} {
    set macro_mw [expr {$macro_mw + ($macros_active ? $margin * [dict get $macro_estimate_mw $master] : 0.0)}]
  }
}
puts [format "FIGURE ir_%s_active_registers %d" $load $active]
puts [format "FIGURE ir_%s_power_mw %.2f" $load [expr {1000.0 * $total_w}]]
puts [format "FIGURE ir_%s_macro_estimate_mw %.2f" $load $macro_mw]

# SOURCES
# Each bump feeds its rail at the points that the floorplan wrote along the
# M9 straps of its own net under the pad.
set stream [open $bumps]
set header [gets $stream]
if {$header ne "net,x_um,y_um,pad_um,source_layer,source_x_um,source_y_um"} {
  error "ir_loads: unexpected bump table header: $header"
}
set sources [dict create VDD {} VSS {}]
while {[gets $stream line] >= 0} {
  if {[string trim $line] eq ""} continue
  set fields [split $line ,]
  if {[llength $fields] != 7 || [lindex $fields 0] ni {VDD VSS} ||
      ![string is double -strict [lindex $fields 5]] || ![string is double -strict [lindex $fields 6]]} {
    error "ir_loads: unparsed bump line: $line"
  }
  dict lappend sources [lindex $fields 0] [lrange $fields 5 6]
}
close $stream

# DROP PER RAIL
set faults 0
foreach {net voltage} [list VDD $supply VSS 0.0] {
  if {![llength [dict get $sources $net]]} { error "ir_loads: no $net bumps in $bumps" }
  set source_file $out/$net.vsrc
  set stream [open $source_file w]
  foreach point [dict get $sources $net] {
    puts $stream [format "%s,%s,1.0,%.3f" {*}$point $voltage]
  }
  close $stream

  set_pdnsim_net_voltage -net $net -voltage $voltage
  set voltages $out/$net.voltages.csv
  file delete $voltages
  analyze_power_grid -net $net -vsrc $source_file -voltage_file $voltages -error_file $out/$net.errors.txt

  set stream [open $voltages]
  gets $stream
  set worst 0.0
  set pins 0
  while {[gets $stream line] >= 0} {
    set value [lindex [split $line ,] end]
    if {![string is double -strict $value]} { error "ir_loads: unparsed voltage line: $line" }
    set worst [expr {max($worst, abs($value - $voltage))}]
    incr pins
  }
  close $stream
  if {$pins == 0} { error "ir_loads: no voltages for $net" }
  set drop_mv [expr {1000.0 * $worst}]
  set drop_pct [expr {100.0 * $worst / $supply}]
  puts [format "FIGURE ir_%s_%s_drop_mv %.2f" $load [string tolower $net] $drop_mv]
  puts [format "FIGURE ir_%s_%s_drop_pct %.2f" $load [string tolower $net] $drop_pct]
  if {$drop_pct > $limit_pct} {
    puts [format "IR-FAIL %s drop on %s is %.2f mV (%.2f%%), above %.1f%% of %.2f V" \
      $load $net $drop_mv $drop_pct $limit_pct $supply]
    incr faults
  }
}

if {$faults} {
  puts "IR FAIL $load"
  exit 1
}
puts "IR PASS $load"
