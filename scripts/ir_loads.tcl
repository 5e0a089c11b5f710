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
set functional_period 1176.0
set shift_period 10000.0
set tck_period 20000.0
set macro_masters {fakeram_256x128 fakeram_256x64 fakeram7_64x28}
set macro_estimate_mw [dict create fakeram_256x128 3.0 fakeram_256x64 1.8 fakeram7_64x28 0.6]

# LOADS
# Period, activity of inputs and register outputs (transitions per cycle),
# whether the macros draw their estimate, and the registers that switch.
switch -- $load {
  hashing {
    set period $functional_period
    set input_activity 0.25
    set register_activity 0.25
    set macros_active 1
    set active_registers *
  }
  shift {
    set period $shift_period
    set input_activity 0.0
    set register_activity 1.0
    set macros_active 0
    set active_registers *
  }
  mbist {
    set period $functional_period
    set input_activity 0.0
    set register_activity 0.5
    set macros_active 1
    set active_registers {u_mbist.* *.u_collar.*}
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

# ACTIVITY
# The margin is applied as a shorter period, which scales every switching
# and internal power, clock nets included. Cell leakage stays as it is.
create_clock -name clk -period [expr {$period / $margin}] [get_ports clk]
create_clock -name tck -period [expr {$tck_period / $margin}] [get_ports tck]
set_propagated_clock [all_clocks]
if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
  read_spef $::env(SPEF)
} else {
  estimate_parasitics -placement
}

set_power_activity -input -clock clk -activity $input_activity
if {$load eq "shift"} {
  set_power_activity -input_ports [get_ports {scan_in[*]}] -clock clk -activity 1.0
}
set active {}
set quiet {}
foreach cell [get_cells *] {
  if {![regexp {^(SDF|DFF|DLL|DHL|ASYNC)} [get_property $cell ref_name]]} continue
  set name [get_full_name $cell]
  set switching 0
  foreach pattern $active_registers {
    if {[string match $pattern $name]} { set switching 1 }
  }
  if {$switching} { lappend active $cell } else { lappend quiet $cell }
}
if {![llength $active]} { error "ir_loads: no register matches $active_registers" }
set_power_activity -pins [get_pins -of_objects $active -filter "direction == output"] \
  -clock clk -activity $register_activity
if {[llength $quiet]} {
  set_power_activity -pins [get_pins -of_objects $quiet -filter "direction == output"] -clock clk -activity 0.0
}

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
puts [format "FIGURE ir_%s_active_registers %d" $load [llength $active]]
puts [format "FIGURE ir_%s_power_mw %.2f" $load [expr {1000.0 * $total_w}]]
puts [format "FIGURE ir_%s_macro_estimate_mw %.2f" $load $macro_mw]

# SOURCES
# Each bump feeds its rail at three points on its own M9 strap under the pad,
# as the floorplan wrote them.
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
