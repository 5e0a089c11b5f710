set flow_dir [file dirname [info script]]
source $flow_dir/settings.tcl
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach {vt flavour} $vt_flavours {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
foreach macro $macro_masters {
  read_lef $platform_dir/lef/$macro.lef
}
read_def $::env(DEF)

# CONGESTION
# The heat map needs a global route in this session. It is made on the
# same layers and with the same capacity cut as the flow's, so the map
# shows the same crowding, though not the same routes.
set heatmap [expr {[info exists ::env(HEATMAP)] && $::env(HEATMAP) eq "congestion"}]
if {$heatmap} {
  set_routing_layers -signal $min_routing_layer-$max_routing_layer
  set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer 0.25
  global_route -allow_congestion -congestion_report_file [file rootname $::env(IMAGE)].rpt
}

# Cells drawn at full detail, supply nets and their straps left out. The
# congestion picture shows the cells in outline under the heat map.
proc picture_view {file heatmap} {
  gui::fit
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Misc/Scale bar" visible true
  if {$heatmap} {
    gui::set_display_controls "Heat Maps/Routing Congestion" visible true
    gui::set_heatmap Routing ShowLegend 1
    gui::set_heatmap Routing rebuild
  } else {
    gui::set_display_controls "Layers/*" visible true
    gui::set_display_controls "Shape Types/*" visible true
    gui::set_display_controls "Shape Types/Routing/*" visible false
    gui::set_display_controls "Misc/Instances/Pins" visible true
    gui::set_display_controls "Misc/Detailed view" visible true
  }
  set width [ord::dbu_to_microns [[[ord::get_db_block] getBBox] getDX]]
  save_image -resolution [expr {$width / 1000.0}] $file
}
gui::show [list picture_view [file normalize $::env(IMAGE)] $heatmap] false
