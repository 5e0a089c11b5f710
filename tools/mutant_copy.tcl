lassign $argv source copy cell pin net value
if {$value ni {0 1}} { error "mutant_copy.tcl: expected REFERENCE COPY CELL PIN NET 0|1" }
set stream [open $source]
set text [read $stream]
close $stream

# NAMED PIN ON THE NAMED NET
set header "\\$cell "
set start [string first $header $text]
if {$start < 0} { error "mutant_copy: no instance $cell in $source" }
if {[string first $header $text [expr {$start + 1}]] >= 0} { error "mutant_copy: $cell twice in $source" }
set end [string first ");" $text $start]
set body [string range $text $start $end]
if {![regexp -indices "\\.$pin\\((\[^()\]*)\\)" $body -> connection]} {
  error "mutant_copy: $cell has no pin $pin"
}
lassign $connection first last
set found [string trim [string range $body $first $last]]
if {[string trimleft $found \\] ne $net} { error "mutant_copy: pin $pin of $cell is on $found, not $net" }
set text [string replace $text [expr {$start + $first}] [expr {$start + $last}] "1'b$value"]

# FLOPS IN GATE FORM
# The checker refuses word cells with parameters in the netlist under test,
# so each one-bit rising-edge flop of the reference becomes a $_DFF_P_ with
# the same name and nets. Any other flop stops the copy.
set flop {\\\$dff\s+#\(\s*\.CLK_POLARITY\(1'h1\),\s*\.WIDTH\(32'd1\)\s*\)\s+(\S+)\s+\(\s*\.CLK\(}
set count [regsub -all $flop $text "\\\$_DFF_P_ \\1 (\n    .C(" text]
if {[regexp {\\\$(?!_DFF_P_ )\S+} $text other]} {
  error "mutant_copy: $other left in the copy"
}

set stream [open $copy w]
puts -nonewline $stream $text
close $stream
puts "mutant_copy: pin $pin of $cell held at $value, was on $net; $count flops"
