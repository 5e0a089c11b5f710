proc bus_bits {name width} {
  set bits {}
  for {set bit 0} {$bit < $width} {incr bit} { lappend bits "$name\[$bit\]" }
  return $bits
}

# INPUT STREAM
# West half of the north edge, from west to east: controls, then each data
# byte followed by its keep bit.
set pins_input_stream {s_axis_tready s_axis_tvalid s_axis_tlast}
lappend pins_input_stream {*}[bus_bits s_axis_tuser 3] {*}[bus_bits s_axis_tid 6]
for {set byte 0} {$byte < 32} {incr byte} {
  for {set bit [expr {8 * $byte}]} {$bit < 8 * $byte + 8} {incr bit} {
    lappend pins_input_stream "s_axis_tdata\[$bit\]"
  }
  lappend pins_input_stream "s_axis_tkeep\[$byte\]"
}

# CLOCK AND RESET
# Middle of the north edge, between the streams.
set pins_middle {clk rst_n}

# REPORT STREAM
# East half of the north edge.
set pins_report_stream {m_axis_tready m_axis_tvalid m_axis_tlast}
lappend pins_report_stream {*}[bus_bits m_axis_tdata 128]

# TEST
# West edge, from north to south.
set pins_test {tck trst_n tms tdi tdo scan_en}
for {set chain 0} {$chain < 16} {incr chain} {
  lappend pins_test "scan_in\[$chain\]" "scan_out\[$chain\]"
}

# Spreads pins evenly over a stretch of one die edge, on the layer's tracks.
proc place_pin_row {pins layer edge from to} {
  set tech [ord::get_db_tech]
  set dbu [$tech getDbUnitsPerMicron]
  set die [[ord::get_db_block] getDieArea]
  set count [llength $pins]
  set step [expr {($to - $from) / double($count)}]
  foreach pin $pins {
    set along [expr {$from + $step / 2}]
    set from [expr {$from + $step}]
    switch $edge {
      north { set location [list $along [expr {[$die yMax] / double($dbu)}]] }
      west  { set location [list [expr {[$die xMin] / double($dbu)}] $along] }
    }
    place_pin -pin_name $pin -layer $layer -location $location -force_to_die_boundary
  }
}

proc place_io_pins {} {
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set die [[ord::get_db_block] getDieArea]
  set core [ord::get_db_core]
  set width [expr {[$die xMax] / double($dbu)}]
  set height [expr {[$die yMax] / double($dbu)}]
  set middle [expr {$width / 2}]
  set edge [expr {[$core xMin] / double($dbu)}]

  place_pin_row $::pins_input_stream $::pin_layer_vertical north $edge [expr {$middle - 4}]
  place_pin_row $::pins_middle $::pin_layer_vertical north [expr {$middle - 4}] [expr {$middle + 4}]
  place_pin_row $::pins_report_stream $::pin_layer_vertical north [expr {$middle + 4}] [expr {$width - $edge}]

  # The test pins stay above the banks, clear of the south macro band.
  set top [expr {$height - $edge}]
  set bottom [expr {[macro_band_top] + $edge}]
  place_pin_row [lreverse $::pins_test] $::pin_layer_horizontal west $bottom $top
}

proc macro_band_top {} {
  set top 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq "fakeram_256x128"} {
      set top [expr {max($top, [[$inst getBBox] yMax])}]
    }
  }
  return [expr {$top / double([[ord::get_db_tech] getDbUnitsPerMicron])}]
}
