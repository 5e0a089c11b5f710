BEGIN { if (pin == "") pin = "m_axis_tvalid" }
$1 == "PIN" && $2 == pin { inside = 1 }
inside && $1 == "END" && $2 == pin { inside = 0; next }
!inside { print }
