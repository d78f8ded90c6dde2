# Layer RC fitted by flow/fit_rc.tcl to run R4, the first routed run extracted as sign-off does, 37470 nets of 5_eco_ss.spef
set_layer_rc -layer met1 -resistance 1.6693e-03 -capacitance 1.6756e-04
set_layer_rc -layer met2 -resistance 1.6677e-03 -capacitance 1.4417e-04
set_layer_rc -layer met3 -resistance 2.3340e-04 -capacitance 1.5800e-04
set_layer_rc -layer met4 -resistance 2.3330e-04 -capacitance 1.4993e-04
set_layer_rc -layer met5 -resistance 2.4163e-05 -capacitance 2.1995e-04
set_layer_rc -via mcon -resistance 9.4851e-03
set_layer_rc -via via -resistance 4.7888e-03
set_layer_rc -via via2 -resistance 3.5474e-03
set_layer_rc -via via3 -resistance 3.2977e-03
set_layer_rc -via via4 -resistance 3.8000e-04
