foreach word $argv {
  if {![regexp {^([a-z_]+)=(.*)$} $word -> key value]} {
    error "synth.tcl: expected top=, rtl=, sdc=, out= or threads=, got '$word'"
  }
  set arg($key) $value
}
foreach key {top rtl sdc out} {
  if {![info exists arg($key)]} { error "synth.tcl: $key= is missing" }
}
if {![info exists arg(threads)]} { set arg(threads) 8 }
set out $arg(out)
file mkdir $out
set_thread_count $arg(threads)

# LIBRARIES
# RVT comes first: it sets the units and gives the flops, ties and clock
# buffers. The macros' typical views come last.
set platform $env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM
foreach vt {RVT LVT SLVT} {
  read_liberty [list \
    $lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz \
    $lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib]
}
set macros {fakeram_256x128 fakeram_256x64 fakeram7_64x28}
foreach macro $macros {
  read_liberty $lib_dir/$macro.lib
}

read_lef -tech $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
foreach macro $macros {
  read_lef $platform/lef/$macro.lef
}

# CELLS
# DFFHQx4 and DFFLQx4 have no scan twin, and the layout flow turns every
# DFFHQN into an SDFH, so scan flops come only from the layout flow. The
# fractional sizes crowd the pins of M1 and M2.
set_dont_use {
  DFFHQx4_ASAP7_75t_* DFFLQx4_ASAP7_75t_* SDF*_ASAP7_75t_*
  *x1p*_ASAP7_75t_* *xp*_ASAP7_75t_*
}

# REGISTERS
# The rtl check of sign-off pairs registers by name, so none is merged,
# dropped as constant or stored inverted.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# DESIGN
set sources {}
set list [open $arg(rtl)]
foreach line [split [read $list] \n] {
  set line [string trim $line]
  if {$line ne "" && ![string match #* $line]} { lappend sources $line }
}
close $list
read_rtl -top $arg(top) $sources
link_design

# KEPT CELLS
# Cells that the RTL places by hand (clock gates, the scan bypass muxes and
# their ties, the TAP's case analysis drivers) keep their names for the
# layout scripts and constraints.
set placed {}
foreach cell [get_cells -hierarchical *] {
  if {[get_property $cell is_hierarchical]} continue
  set master [get_property $cell ref_name]
  if {$master eq "register" || $master in $macros} continue
  lappend placed $cell
}
if {[llength $placed]} { set_dont_touch $placed }

# CLOCK GATING
# Registers that load under one enable share a gate of the kit, at least 8
# and at most 16 bits behind each, which one ICGx3 drives without a tree.
# Smaller sets keep their feedback multiplexer. The test enable comes out
# tied low; the layout's scan step puts it on scan_en.
# The stream registers whose enables come from the ports keep their
# multiplexers: a gate's clock comes earlier than a register's, which would
# take it out of the port budgets and of the port register skew.
set stream_registers {
  u_ingress.main* u_ingress.spare*
  u_report.m_axis_* u_report.second_beat u_report.read_pointer* u_report.beat_*
}
set_clock_gating -cells ICGx3_ASAP7_75t_R -min_bits 8 -max_bits 16 -except $stream_registers

# CONSTRAINTS
read_sdc -read_dir /opt/signoff $arg(sdc)

# SYNTHESIS
synthesize -stages $out/stages
report_results > $out/results.txt
report_cell_usage -flat > $out/cell_usage.txt
report_estimate > $out/estimate.txt
report_checks -path_count 10 > $out/paths.txt
write_register_record -flat $out/registers.tsv
write_netlist -flat $out/$arg(top).v

# COUNTS
# Buffers, ties and macros stay out of logic_cells, as in sign-off's figure.
set counts [dict create logic_cells 0 buffers 0 ties 0 flops 0 macros 0]
set flavours [dict create R 0 L 0 SL 0]
set cell_area 0.0
foreach cell [get_cells *] {
  set master [get_property $cell ref_name]
  if {$master in $macros} { dict incr counts macros; continue }
  set cell_area [expr {$cell_area + [get_property $cell area]}]
  if {[regexp {_ASAP7_75t_(R|L|SL)$} $master -> flavour]} { dict incr flavours $flavour }
  if {[string match TIE* $master]} { dict incr counts ties; continue }
  if {[get_property $cell is_buffer]} { dict incr counts buffers; continue }
  dict incr counts logic_cells
  if {[regexp {^(DFF|SDF)} $master]} { dict incr counts flops }
}
set total 0
dict for {flavour value} $flavours { incr total $value }
set report [open $out/counts.txt w]
dict for {key value} $counts { puts $report [format "%-14s %d" $key $value] }
puts $report [format "%-14s %.1f" cell_area_um2 $cell_area]
dict for {flavour value} $flavours {
  puts $report [format "%-14s %d (%.1f%%)" cells_$flavour $value [expr {100.0 * $value / max(1, $total)}]]
}
close $report
