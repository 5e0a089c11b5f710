# Damages a DEF for the ECO comparison's bad case: the first placed cell
# moves one site (54 database units) to the right, and the first special
# wire segment that continues a statement is dropped.
/^COMPONENTS / { in_components = 1 }
/^END COMPONENTS/ { in_components = 0 }
/^SPECIALNETS / { in_special = 1 }
/^END SPECIALNETS/ { in_special = 0 }
in_components && !moved && match($0, /\+ PLACED \( -?[0-9]+ /) {
  split(substr($0, RSTART, RLENGTH), parts, " ")
  sub(/\+ PLACED \( -?[0-9]+ /, "+ PLACED ( " (parts[4] + 54) " ")
  moved = 1
}
in_special && !dropped && $1 == "NEW" && $0 !~ /;[[:space:]]*$/ { dropped = 1; next }
{ print }
END { if (!moved || !dropped) { print "eco_def_damaged: nothing to damage" > "/dev/stderr"; exit 1 } }
