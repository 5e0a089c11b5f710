BEGIN { if (shift == "") shift = 5 }
/^ *pin\(/ { inside = ($0 ~ "^ *pin\\(\"" pin "\"\\)"); matched = 0 }
inside && /timing\(\)/ { matched = 0 }
inside && $0 ~ "timing_type : " type ";" { matched = 1 }
inside && matched && /"[-0-9.,]+"/ {
  line = $0
  out = ""
  while (match(line, /"[-0-9.,]+"/)) {
    count = split(substr(line, RSTART + 1, RLENGTH - 2), values, ",")
    shifted = ""
    for (i = 1; i <= count; i++) shifted = shifted (i > 1 ? "," : "") (values[i] + shift)
    out = out substr(line, 1, RSTART) shifted "\""
    line = substr(line, RSTART + RLENGTH)
  }
  print out line
  next
}
{ print }
