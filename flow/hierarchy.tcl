# Module instances of the elaborated, unflattened RTL that synthesis writes
# next to its netlist, as a dict of flat instance path and module name.
proc module_instances {file top} {
  set stream [open $file]
  set text [read $stream]
  close $stream

  # MODULE BODIES
  set children [dict create]
  set module ""
  foreach line [split $text \n] {
    if {[regexp {^\s*module\s+(\S+?)\s*[(;#]} $line -> name]} {
      set module $name
      dict set children $module {}
    } elseif {[regexp {^\s*endmodule} $line]} {
      set module ""
    } elseif {$module ne "" &&
              [regexp {^\s*([A-Za-z_][A-Za-z0-9_$]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\(\s*$} $line -> type instance]} {
      dict lappend children $module [list $type [string trimleft $instance \\]]
    }
  }

  # WALK FROM THE TOP
  set found [dict create]
  set pending [list [list $top ""]]
  while {[llength $pending]} {
    set pending [lassign $pending item]
    lassign $item module path
    if {![dict exists $children $module]} continue
    foreach child [dict get $children $module] {
      lassign $child type instance
      if {![dict exists $children $type]} continue
      set child_path [expr {$path eq "" ? $instance : "$path.$instance"}]
      dict set found $child_path [regsub {__[0-9a-f]+$} $type ""]
      lappend pending [list $type $child_path]
    }
  }
  return $found
}

proc module_instance_paths {file top wanted} {
  set paths {}
  dict for {path module} [module_instances $file $top] {
    if {$module eq $wanted} { lappend paths $path }
  }
  return $paths
}

# The innermost module instance that holds a flat cell name, as {path module}.
proc owning_instance {instances name} {
  set best [list "" top]
  dict for {path module} $instances {
    if {[string first "$path." $name] == 0 && [string length $path] > [string length [lindex $best 0]]} {
      set best [list $path $module]
    }
  }
  return $best
}
