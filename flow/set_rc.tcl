# Wire and via parasitics for the flow's estimates
# The capacitance is the platform's. The resistance is that of sky130A's
# maximum extraction rules at minimum width, which signoff extracts with
# at ss: 1.7 to 1.9 times the platform's on met1 to met3. With the platform's
# values, repair left an 800 um wire into a record macro that signoff read
# at 2.1 ns of slew (run full-4).
set_layer_rc -layer li1 -capacitance 1.499e-04 -resistance 9.098e-02
set_layer_rc -layer met1 -capacitance 1.72375e-04 -resistance 1.665e-03
set_layer_rc -layer met2 -capacitance 1.36233e-04 -resistance 1.665e-03
set_layer_rc -layer met3 -capacitance 2.14962e-04 -resistance 2.322e-04
set_layer_rc -layer met4 -capacitance 1.48128e-04 -resistance 2.322e-04
set_layer_rc -layer met5 -capacitance 1.54087e-04 -resistance 2.416e-05

set_layer_rc -via mcon -resistance 9.3e-3
set_layer_rc -via via -resistance 4.5e-3
set_layer_rc -via via2 -resistance 3.41e-3
set_layer_rc -via via3 -resistance 3.41e-3
set_layer_rc -via via4 -resistance 0.38e-3

set_wire_rc -signal -layer met2
set_wire_rc -clock -layer met3
