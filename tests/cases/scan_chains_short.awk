BEGIN { FS = OFS = "\t" }
$1 == 5 && $3 == "flop" { if (held != "") print held; held = $0; next }
$1 == 5 && $3 == "output" { $2 = $2 - 1; $6 = 1 - $6; held = ""; print; next }
{ print }
