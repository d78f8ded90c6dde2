# Layer RC fitted by flow/fit_rc.tcl to the routed run of commit 2036625-dirty, 35377 nets of 5_route_ss.spef
set_layer_rc -layer met1 -resistance 1.6626e-03 -capacitance 1.8137e-04
set_layer_rc -layer met2 -resistance 1.6631e-03 -capacitance 1.6278e-04
set_layer_rc -layer met3 -resistance 2.3192e-04 -capacitance 1.5170e-04
set_layer_rc -layer met4 -resistance 2.3197e-04 -capacitance 1.3168e-04
set_layer_rc -layer met5 -resistance 2.4163e-05 -capacitance 2.1995e-04
set_layer_rc -via mcon -resistance 9.2115e-03
set_layer_rc -via via -resistance 4.2195e-03
set_layer_rc -via via2 -resistance 3.2913e-03
set_layer_rc -via via3 -resistance 3.4764e-03
set_layer_rc -via via4 -resistance 3.8000e-04
