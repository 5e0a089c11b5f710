set flow_dir [file join [file dirname [info script]] .. flow]
source $flow_dir/settings.tcl
set handoff $::env(HANDOFF)
set corner $::env(CORNER)
set mode $::env(MODE)
set session ${mode}_$corner
if {![dict exists {SS slow FF fast} $corner] || $mode ni {func shift capture mbist}} {
  error "check_top_views: $session is no mode (func, shift, capture, mbist) and corner (SS, FF)"
}

set findings 0
proc finding {text} {
  incr ::findings
  puts "TOP-VIEWS-FAIL $::session $text"
}

proc finish {} {
  if {$::findings} {
    puts "TOP-VIEWS FAIL $::session"
    exit 1
  }
  puts "TOP-VIEWS PASS $::session"
  exit 0
}

proc view_file {variable default} {
  set path [expr {[info exists ::env($variable)] && $::env($variable) ne "" ? $::env($variable) : $default}]
  if {![file readable $path]} {
    finding "no file $path"
    finish
  }
  return $path
}

# VIEWS UNDER THE TOP
set model_name [expr {$mode eq "func" ? "${top_module}_$corner" : "${top_module}_$session"}]
set lef_view [view_file LEF_VIEW $handoff/$top_module.lef]
set lib_view [view_file LIB_VIEW $handoff/lib/$model_name.lib]
set top_netlist [view_file TOP_NETLIST [file join [file dirname [info script]] .. tests cases top_two_matchers.v]]

set flow_corners [dict get {SS slow FF fast} $corner]
source $flow_dir/load.tcl
read_lef $lef_view
read_liberty $lib_view
read_verilog $top_netlist
if {[catch {link_design top_two_matchers} message]} {
  finding "link: $message"
  finish
}

# LINK
# The layout tool links an instance whose abstract lacks a pin of the
# netlist with a warning and leaves the connection out, so each pin of the
# abstract and of the model is looked up in the other.
set model_cell [get_lib_cells -quiet $model_name/$top_module]
if {![llength $model_cell]} {
  finding "link: the model has no cell $top_module in library $model_name"
  finish
}
set model_pins [lsort -dictionary [lmap pin [get_lib_pins -quiet $model_name/$top_module/*] { get_name $pin }]]
set matchers {}
set unlinked {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master getName] ne $top_module} continue
  set name [$inst getName]
  lappend matchers $name
  set abstract_pins {}
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} continue
    lappend abstract_pins [$mterm getName]
  }
  foreach pin $model_pins {
    if {$pin ni $abstract_pins} {
      finding "link: $name/$pin is in the model, not in the abstract"
      lappend unlinked $name/$pin
    } elseif {![llength [get_nets -quiet -of_objects [get_pins -quiet $name/$pin]]]} {
      finding "link: $name/$pin is connected to no net"
      lappend unlinked $name/$pin
    }
  }
  foreach pin $abstract_pins {
    if {$pin ni $model_pins} {
      finding "link: $name/$pin is in the abstract, not in the model"
      lappend unlinked $name/$pin
    }
  }
}
if {[llength $matchers] != 2} { finding "link: [llength $matchers] instances of $top_module, not two" }

# A pin that neither view has leaves its top port open. A port left open
# by a pin found above is not counted twice.
set unlinked_pins [lsort -unique [lmap pin $unlinked { lindex [split $pin /] end }]]
foreach port [get_ports *] {
  set name [get_full_name $port]
  set net [get_nets -quiet $name]
  if {[llength $net] && [llength [get_pins -quiet -of_objects $net]]} continue
  set explained 0
  foreach pin $unlinked_pins {
    if {[string range $name end-[expr {[string length $pin] - 1}] end] eq $pin} { set explained 1 }
  }
  if {!$explained} { finding "link: top port $name reaches no pin of a matcher" }
}
puts "check_top_views: [llength $matchers] matchers of [llength $model_pins] pins linked with $model_name"

# CLOCKS
# The block's clk period in this mode at the grade (CIM_GRADE), and tck
source [file join [file dirname [info script]] .. constraints grade.sdc]
create_clock -name clk -period [expr {$mode eq "shift" ? $shift_period : $clk_period}] [get_ports clk]
create_clock -name tck -period 20000 [get_ports tck]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]
set_propagated_clock [get_clocks {clk tck}]

# The budgets count from the mean clock arrival at the block's registers.
# The top's own registers stand on virtual clocks that lag the clock port
# by the block's insertion delay, midway between the model's shortest and
# longest clock tree path, as a top tree balanced against the block would.
# That lag is derated as every clock path of the block is, 5% each way.
sta::with_output_to_variable latency_report { report_clock_latency -include_internal_latency }
set latencies [dict create]
set clock ""
set edges ""
foreach line [split $latency_report \n] {
  if {[regexp {^Clock (\S+)$} $line -> clock]} {
    set edges ""
  } elseif {[regexp {^(\w+) -> \w+$} $line -> edges]} {
  } elseif {$clock ne "" && $edges eq "rise" && [regexp {^\s*(-?[0-9.]+)\s+(-?[0-9.]+) latency$} $line -> shortest longest]} {
    dict set latencies $clock [list $shortest $longest]
  }
}
set insertion [dict create]
foreach clock {clk tck} {
  if {![dict exists $latencies $clock]} {
    finding "no insertion delay of $clock in the latency report"
    finish
  }
  lassign [dict get $latencies $clock] shortest longest
  dict set insertion $clock [expr {($shortest + $longest) / 2.0}]
  create_clock -name ${clock}_top -period [get_property [get_clocks $clock] period]
  set_clock_latency -min [expr {0.95 * [dict get $insertion $clock]}] [get_clocks ${clock}_top]
  set_clock_latency -max [expr {1.05 * [dict get $insertion $clock]}] [get_clocks ${clock}_top]
  puts [format "FIGURE top_views_%s_%s_insertion_ps %.2f (%.2f to %.2f)" $session $clock \
    [dict get $insertion $clock] $shortest $longest]
}
set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# The model's check arcs hold the block's derates, and its delay arcs take
# the top's, so only cell and net delays are derated here.
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# PORT BUDGETS
# group, block ports, direction, clock, outside max (ps), modes that time it.
# Every minimum is 0. s_axis_tlast reaches no register, so it has no arc,
# and the resets carry only the block's wire bound.
set all_modes {func shift capture mbist}
set budgets [list \
  stream_in {s_axis_tdata[*] s_axis_tkeep[*] s_axis_tid[*] s_axis_tuser[*] s_axis_tvalid} in clk $stream_in_budget $all_modes \
  stream_ready {s_axis_tready} out clk $stream_in_budget $all_modes \
  report_ready {m_axis_tready} in clk $report_budget $all_modes \
  report_out {m_axis_tdata[*] m_axis_tlast m_axis_tvalid} out clk $report_budget $all_modes \
  tap_in {tms tdi} in tck 8000 $all_modes \
  tap_out {tdo} out tck 8000 $all_modes \
  scan_in {scan_in[*] scan_en} in clk 4000 shift \
  scan_out {scan_out[*]} out clk 4000 shift]

set timed {}
foreach {group block_ports direction clock outside modes} $budgets {
  if {$mode ni $modes} continue
  foreach inst $matchers {
    set ports {}
    foreach pattern $block_ports {
      foreach pin [get_pins -quiet $inst/$pattern] {
        if {[get_full_name $pin] in $unlinked} continue
        lappend ports [get_full_name [get_ports -of_objects [get_nets -of_objects $pin]]]
      }
    }
    if {![llength $ports]} {
      finding "$group of $inst: no pin of [join $block_ports { }] reaches a top port"
      continue
    }
    if {$direction eq "in"} {
      set_input_delay -clock ${clock}_top -max $outside [get_ports $ports]
      set_input_delay -clock ${clock}_top -min 0 [get_ports $ports]
    } else {
      set_output_delay -clock ${clock}_top -max $outside [get_ports $ports]
      set_output_delay -clock ${clock}_top -min 0 [get_ports $ports]
    }
    foreach port $ports { lappend timed [list $group $direction $port] }
  }
}

# SLACK AT EACH PORT
set worst [dict create]
foreach item $timed {
  lassign $item group direction port
  foreach {side check} {max setup min hold} {
    if {$direction eq "in"} {
      set path_end [find_timing_paths -from [get_ports $port] -path_delay $side]
    } else {
      set path_end [find_timing_paths -to [get_ports $port] -path_delay $side]
    }
    if {$path_end eq "" || [$path_end is_unconstrained]} {
      finding "$port: the model has no $check arc for it"
      continue
    }
    set slack [expr {1e12 * [$path_end slack]}]
    if {$slack < 0} { finding [format "%s: %s slack %.2f ps" $port $check $slack] }
    if {![dict exists $worst $group $check] || $slack < [lindex [dict get $worst $group $check] 0]} {
      dict set worst $group $check [list $slack $port]
    }
  }
}

dict for {group checks} $worst {
  dict for {check entry} $checks {
    lassign $entry slack port
    puts [format "FIGURE top_views_%s_%s_%s_ps %.2f at %s" $session $group $check $slack $port]
  }
}
puts "check_top_views: [llength $timed] ports of [llength $matchers] matchers timed against their budgets"
finish
