# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set die [[ord::get_db_block] getDieArea]
set core [ord::get_db_core]
set die_width [expr {[$die xMax] / double($dbu)}]
set die_height [expr {[$die yMax] / double($dbu)}]
set core_x [expr {[$core xMin] / double($dbu)}]
set core_y [expr {[$core yMin] / double($dbu)}]

# CORE GRID
define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch $core_m6_pitch -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.48 -pitch 10.8 -offset 2.4
add_pdn_stripe -grid core -layer M8 -width $top_strap_width -spacing [top_strap_spacing] \
  -pitch [top_strap_pitch] -offset [bump_strap_offset $die_height $core_y] -extend_to_core_ring
add_pdn_stripe -grid core -layer M9 -width $top_strap_width -spacing [top_strap_spacing] \
  -pitch [top_strap_pitch] -offset [bump_strap_offset $die_width $core_x] -extend_to_core_ring

# SUPPLY RING
# The M8 and M9 straps run out to the ring. Without it they stopped at the
# last strap of their net, so the pads of the outer bump rows lay over part
# of their straps only, and no VSS strap crossed the context SRAM.
# VDD is the inner ring: on the die of release 2.0 the M8 pair of the top
# bump row puts its VSS strap across the context SRAM and its VDD strap
# below it, so the inner ring gives the macro its VDD on M8.
add_pdn_ring -grid core -layers {M8 M9} -widths $supply_ring_width -spacings $supply_ring_spacing \
  -core_offsets $supply_ring_offset -starts_with POWER
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# The default via arrays between M6 and M7 break the V6 spacing rule.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid core -layers {M7 M8}
# The default via arrays between M8 and M9 break the V8 spacing rule.
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# MACRO GRIDS
# The macros' supply pins are M4 rails across their whole width: M5 straps
# over each macro pick them up and join the core grid on M6.
set tall_masters {}
set short_masters {}
foreach master $macro_masters {
  set height [expr {[[[ord::get_db] findMaster $master] getHeight] / double($dbu)}]
  if {$height < 2 * $core_m6_pitch} {
    lappend short_masters $master
  } else {
    lappend tall_masters $master
  }
}

define_pdn_grid -name macros -macro -cells $tall_masters -voltage_domains CORE \
  -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
add_pdn_stripe -grid macros -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 0.6
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}

# A macro lower than two M6 pitches gets one M6 pair and at most one M7 pair
# of the core grid, and the context SRAM (6 um) drew all its current through
# them. These macros carry their own M6 and M7 straps, which join M8 where
# the core's M8 straps or the ring's inner side cross them.
if {[llength $short_masters]} {
  define_pdn_grid -name short_macros -macro -cells $short_masters -voltage_domains CORE \
    -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
  add_pdn_stripe -grid short_macros -layer M5 -width 0.12 -spacing 0.072 -pitch 1.35 -offset 0.3
  add_pdn_stripe -grid short_macros -layer M6 -width 0.288 -spacing 0.096 -pitch 1.536 -offset 0.3
  add_pdn_stripe -grid short_macros -layer M7 -width 0.544 -spacing 0.48 -pitch 2.7 -offset 0.3
  add_pdn_connect -grid short_macros -layers {M4 M5}
  add_pdn_connect -grid short_macros -layers {M5 M6}
  add_pdn_connect -grid short_macros -layers {M6 M7} -cut_pitch {0.34 0.08}
  add_pdn_connect -grid short_macros -layers {M7 M8}
}

pdngen
