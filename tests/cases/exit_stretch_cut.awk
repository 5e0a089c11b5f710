/^ *[A-Za-z0-9_]+ +\\u_reset\.stretch_count\[[0-9]+\]/ { inside = 1 }
inside && match($0, /\.QN\([^)]*\)/) {
  net = substr($0, RSTART + 4, RLENGTH - 5)
  sub(/\.QN\([^)]*\)/, ".QN(stretch_cut_" cuts + 0 ")")
  ties = ties sprintf(" TIEHIx1_ASAP7_75t_R stretch_tie_%d (.H(%s));\n", cuts + 0, net)
  cuts++
}
inside && /\);/ { inside = 0; print; printf "%s", ties; ties = ""; next }
{ print }
END {
  if (cuts != 4) {
    print "exit_stretch_cut.awk: " cuts + 0 " stretch counter outputs found, not 4" > "/dev/stderr"
    exit 1
  }
}
