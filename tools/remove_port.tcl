lassign $argv port source copy
if {$copy eq ""} { error "remove_port.tcl: expected PORT NETLIST COPY" }
set stream [open $source]
set text [read $stream]
close $stream

if {![regexp -indices {module\s+\S+\s*\(([^;]*)\)\s*;} $text -> list]} {
  error "remove_port: no module header in $source"
}
lassign $list first last
set ports {}
foreach item [split [string range $text $first $last] ,] {
  set name [string trim $item]
  if {$name ne $port} { lappend ports $name }
}
set text [string replace $text $first $last [join $ports ",\n    "]]
if {![regsub -line "^(\\s*)output(\\s+\\\[\[^\]\]+\\\])?\\s+$port\\s*;" $text "\\1wire\\2 $port;" text]} {
  error "remove_port: no output declaration of $port in $source"
}

set stream [open $copy w]
puts -nonewline $stream $text
close $stream
