/^ *pin\(/ { inside = ($0 ~ "^ *pin\\(\"" pin "\"\\)") }
inside && /timing\(\)/ { depth = 0; group = ""; collecting = 1 }
collecting {
  group = group $0 "\n"
  depth += gsub(/\{/, "{") - gsub(/\}/, "}")
  if (depth == 0) {
    collecting = 0
    if (group !~ "timing_type : " type ";") printf "%s", group
  }
  next
}
{ print }
