# TECHNOLOGY AND CELLS
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach {vt flavour} $vt_flavours {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
foreach macro $macro_masters {
  read_lef $platform_dir/lef/$macro.lef
}

# TIMING VIEWS
# A stage names the corners it times in flow_corners before it sources this
# file, and gets the slow corner alone otherwise. The slow corner is read
# first, since the first library sets the units. The macros have a typical
# view only, which serves in every corner.
if {![info exists flow_corners]} { set flow_corners {slow} }
set lib_dir $platform_dir/lib/NLDM
set corner_codes {slow SS fast FF typical TT}
set cell_libraries {
  AO_%s_%s_nldm_211120.lib.gz INVBUF_%s_%s_nldm_220122.lib.gz OA_%s_%s_nldm_211120.lib.gz
  SIMPLE_%s_%s_nldm_211120.lib.gz SEQ_%s_%s_nldm_220123.lib
}
array unset corner_libraries
foreach corner $flow_corners {
  if {![dict exists $corner_codes $corner]} { error "load: unknown corner $corner" }
  set corner_libraries($corner) {}
  foreach {vt flavour} $vt_flavours {
    foreach pattern $cell_libraries {
      set library $lib_dir/asap7sc7p5t_[format $pattern $vt [dict get $corner_codes $corner]]
      read_liberty $library
      lappend corner_libraries($corner) $library
    }
  }
}
foreach macro $macro_masters {
  read_liberty $lib_dir/$macro.lib
  foreach corner $flow_corners {
    lappend corner_libraries($corner) $lib_dir/$macro.lib
  }
}
