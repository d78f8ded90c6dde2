# Layer RC fitted to run N4, 38220 nets of 5_eco_ss.spef
set_layer_rc -layer met1 -resistance 1.6693e-03 -capacitance 1.7202e-04
set_layer_rc -layer met2 -resistance 1.6678e-03 -capacitance 1.4495e-04
set_layer_rc -layer met3 -resistance 2.3351e-04 -capacitance 1.6284e-04
set_layer_rc -layer met4 -resistance 2.3302e-04 -capacitance 1.4407e-04
set_layer_rc -layer met5 -resistance 2.4163e-05 -capacitance 2.1995e-04
set_layer_rc -via mcon -resistance 9.5185e-03
set_layer_rc -via via -resistance 4.7618e-03
set_layer_rc -via via2 -resistance 3.5157e-03
set_layer_rc -via via3 -resistance 3.3558e-03
set_layer_rc -via via4 -resistance 3.8000e-04
