set platform_dir $::env(FLOW_HOME)/platforms/asap7
set design $::env(DESIGN)
if {![file exists $design]} { error "scan_shift: no database $design" }

if {[file extension $design] eq ".odb"} {
  read_db $design
} else {
  read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
  foreach flavour {R L SL} {
    read_lef $platform_dir/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
  }
  foreach macro {fakeram_256x128 fakeram_256x64 fakeram7_64x28} {
    read_lef $platform_dir/lef/$macro.lef
  }
  read_def $design
}
write_verilog $::env(NETLIST)
