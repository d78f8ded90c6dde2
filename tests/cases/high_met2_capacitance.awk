# Raise met2's capacitance by 10% in a layer RC file
$1 == "set_layer_rc" && $3 == "met2" { $7 = sprintf("%.4e", $7 * 1.1) }
{ print }
