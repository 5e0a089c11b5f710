# Inputs from the environment: SDC, SHIFT_SDC, RESULTS.
set flow_dir [file dirname [info script]]
source $flow_dir/settings.tcl
source $flow_dir/checks.tcl
source $flow_dir/report.tcl
source $flow_dir/macros.tcl
source $flow_dir/scan.tcl
set results $::env(RESULTS)
set started [clock seconds]

set_thread_count $flow_threads
# Setup is timed at SS and hold at FF.
set flow_corners {slow fast}
source $flow_dir/load.tcl

read_db $results/3_3_place_dp.odb
set_mode func
set faults [read_sdc_strict $::env(SDC)]
define_scene slow -mode func -liberty $corner_libraries(slow)
define_scene fast -mode func -liberty $corner_libraries(fast)
source $flow_dir/parasitics.tcl
set_dont_use $dont_use_cells
set_routing_layers -signal $min_routing_layer-$max_routing_layer
flow_stop_on $faults "constraints"

# MACRO CLOCK PINS
# The tree builder gives the SRAMs a tree of their own and clocks them well
# ahead of their registers. A macro whose clock pin hangs on clk itself comes
# off it here and goes onto a leaf net of the register tree once it stands.
# A macro behind its own clock gate stays there: the gate is a sink of the
# register tree like any other.
proc gate_driven {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [string match ICG* [[[$iterm getInst] getMaster] getName]]} { return 1 }
  }
  return 0
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set macro_pins {}
set gated_macros 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set pin [$inst findITerm clk]
  if {$pin eq "NULL" || [$pin getNet] eq "NULL"} { error "cts: macro [$inst getName] has no clock net" }
  if {[gate_driven [$pin getNet]]} { incr gated_macros; continue }
  lappend macro_pins $pin
  $pin disconnect
}
puts "cts: [llength $macro_pins] macro clock pins moved to the register tree, $gated_macros behind their own gates"

# CLOCK TREE
# The platform prices clock wires at 51 ohm/um, while the trunks are
# routed on M5 and above at about 19. The leaves run on M2 and M3, whose
# slew after extraction is well above the estimate, so the aim stays 15 ps
# under the 60 ps that sign-off allows at TT.
set_wire_rc -clock -layer M5
estimate_parasitics -placement
# A leaf cluster spans less than a bank and its two halos. No leaf then
# serves registers in two channels, where its buffer belonged to neither
# region, and none runs up a whole channel, where a leaf of 47 registers
# over 60 um reached 85 ps of slew at TT.
set cluster_diameter [expr {[macro_width fakeram_256x128] + 2 * $macro_halo - 1.0}]
clock_tree_synthesis -root_buf BUFx16f_ASAP7_75t_L -tree_buf BUFx12f_ASAP7_75t_L \
  -buf_list {BUFx16f_ASAP7_75t_L BUFx12f_ASAP7_75t_L} -max_skew 40 -max_slew 45 \
  -sink_clustering_max_diameter $cluster_diameter

# MACROS ON THE REGISTER TREE
# Each macro takes the free clk leaf whose driver is nearest its clock pin,
# through a buffer of its own beside the pin, since the macro's clock pin
# and wire would slow the leaf's other edges.
proc clock_sink {iterm} {
  expr {[$iterm isInputSignal] && [$iterm isClocked] && ![string match ICG* [[[$iterm getInst] getMaster] getName]]}
}

set leaves {}
foreach net [$block getNets] {
  set driver NULL
  set sinks 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { set driver $iterm } elseif {[clock_sink $iterm]} { incr sinks }
  }
  if {$driver eq "NULL" || !$sinks} continue
  if {![string match BUF* [[[$driver getInst] getMaster] getName]]} continue
  if {[scan_clock_branch $net] ne "port:clk"} continue
  lappend leaves [list $net {*}[lrange [$driver getAvgXY] 1 2]]
}
if {[llength $macro_pins] && ![llength $leaves]} { error "cts: no leaf net found on the clk tree" }

set macro_buffers 0
foreach pin $macro_pins {
  lassign [$pin getAvgXY] found x y
  set best_distance inf
  foreach leaf $leaves {
    lassign $leaf net leaf_x leaf_y
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$distance < $best_distance} {
      set best_distance $distance
      set best $net
    }
  }
  $pin connect $best
  set name macro_clock_[incr macro_buffers]
  insert_buffer -load_pins [list [[$pin getInst] getName]/clk] -buffer_cell BUFx12f_ASAP7_75t_L \
    -location [list [expr {$x / $dbu}] [expr {$y / $dbu}]] -buffer_name $name -net_name $name
  puts [format "cts: %s/clk on %s through %s, %.1f um from the leaf driver" \
    [[$pin getInst] getName] [$best getName] $name [expr {$best_distance / $dbu}]]
}

# SMALL CLOCKS
# The tree builder may leave a clock of ten registers or fewer with no
# buffer, which sign-off rejects. A port or a clock gate that still drives
# register clock pins directly gets one buffer.
set small_trees 0
foreach net [$block getNets] {
  set driver ""
  set sinks 0
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} { set driver [$bterm getName] }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [string match ICG* [[[$iterm getInst] getMaster] getName]]} {
      set driver [[$iterm getInst] getName]
    } elseif {[clock_sink $iterm]} {
      incr sinks
    }
  }
  if {$driver eq "" || !$sinks} continue
  set name clock_root_[incr small_trees]
  insert_buffer -net [$net getName] -buffer_cell BUFx6f_ASAP7_75t_L -buffer_name $name -net_name $name
  puts "cts: $driver drove $sinks clock pins directly, now through $name"
}

# CLOCK BUFFERS IN THE CHANNELS
# Leaf buffers of a channel's registers and the macros' own clock buffers
# join its region before any repair, since moving them later shifts the
# clock arrivals that hold repair counted on.
puts "cts: [channel_buffers] clock buffers joined the macro channels"
detailed_placement

# CONSTRAINTS BEHIND THE TREE
# Port budgets count from the mean arrival at the registers, which exists
# only now.
set ::clock_tree_built 1
set_mode func
set faults [read_sdc_strict $::env(SDC)]
flow_stop_on $faults "constraints behind the tree"
estimate_parasitics -placement
report_clock_skew -clocks clk -scenes slow

# SETUP AT SS
repair_timing -setup

# HOLD AT FF
# Scan shift is timed too. Its hops run from a flop's output straight into
# the next scan input, often across leaf nets, and are the shortest paths
# of the design.
read_sdc -mode shift $::env(SHIFT_SDC)
define_scene shift_fast -mode shift -liberty $corner_libraries(fast)
set hold_margin 20
repair_timing -hold -hold_margin $hold_margin
# New buffers that serve only a channel's cells join its region, or the
# legalizer would put them outside the channel.
puts "cts: [channel_buffers] buffers joined the macro channels"

detailed_placement
check_placement -verbose
estimate_parasitics -placement
write_db $results/4_cts.odb

# PORT REGISTERS
# Sign-off wants each register on a port path within 30 ps of the mean
# clock arrival. mean_clock_arrival comes with the constraints.
proc port_register_offset {scene} {
  set registers {}
  foreach port [get_ports {s_axis_t* m_axis_tready} -filter "direction == input"] {
    lappend registers {*}[get_fanout -from $port -endpoints_only -flat]
  }
  foreach port [get_ports m_axis_t* -filter "direction == output"] {
    lappend registers {*}[get_fanin -to $port -startpoints_only -flat]
  }
  set mean [mean_clock_arrival clk $scene]
  set worst 0.0
  foreach cell [lsort -unique [lmap pin $registers { get_full_name [get_cells -of_objects $pin] }]] {
    set clock_pin [get_pins -quiet $cell/CLK]
    if {$clock_pin eq ""} continue
    sta::with_output_to_variable text {report_arrival -scene $scene -digits 3 $clock_pin}
    if {[regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
      set offset [expr {($early + $late) / 2 - $mean}]
      if {abs($offset) > abs($worst)} { set worst $offset }
    }
  }
  return $worst
}

# REPORTS
file mkdir $results/reports
set stream [open $results/reports/cts.txt w]
report_cells $stream
foreach {scene side} {slow max fast min shift_fast min} {
  report_line $stream [format "%-22s %.1f ps, total %.1f ps" "${side}_slack_$scene" \
    [worst_slack -$side -scene $scene] [total_negative_slack -$side -scene $scene]]
}
foreach scene {slow fast} {
  report_line $stream [format "%-22s %.1f ps" port_register_$scene [port_register_offset $scene]]
}
report_line $stream [format "%-22s %d s" stage_time [expr {[clock seconds] - $started}]]
close $stream
report_clock_skew -clocks {clk tck} -scenes {slow fast} > $results/reports/cts_skew.txt
report_clock_latency -clocks {clk tck} -scenes slow >> $results/reports/cts_skew.txt
report_checks -path_delay min -scenes {fast shift_fast} -group_path_count 5 > $results/reports/cts_hold.txt
report_checks -path_delay max -scenes slow -group_path_count 5 > $results/reports/cts_setup.txt
