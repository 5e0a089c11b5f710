BEGIN { if (pin == "") pin = "clk" }
$1 == "PIN" && $2 == pin { inside = 1 }
inside && $1 == "RECT" {
  match($0, /^ */)
  printf "%sRECT  %.3f %s %.3f %s ;\n", substr($0, 1, RLENGTH), $2 + 0.864, $3, $4 + 0.864, $5
  next
}
inside && $1 == "END" && $2 == pin { inside = 0 }
{ print }
