# M6 raised, outside M2 to M5
$1 == "set_layer_rc" && $3 == "M6" { $7 = sprintf("%.5E", $7 * 1.10) }

# clock wire left as in the kit
$1 == "set_wire_rc" && $2 == "-clock" { $6 = sprintf("%.5E", $6 / 1.10) }

# unreadable option
$1 == "set_layer_rc" && $3 == "V8" { $4 = "-res" }

{ print }
