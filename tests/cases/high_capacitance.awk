# Raise one layer's capacitance by 10% in a layer RC file
# The layer is given as -v layer=NAME.
$1 == "set_layer_rc" && $3 == layer { $7 = sprintf("%.4e", $7 * 1.1) }
{ print }
