# WIRE PARASITICS
# Fitted by scripts/fit_wire_rc.py to sign-off's slow-corner extraction of
# the routed release database of bdb75ca (59,293 nets), which carries 12% more
# capacitance than nominal. The platform's own values give Metal5 less than
# half its extracted capacitance and each cut a tenth of the tech LEF's
# resistance, so repair saw too little load.
set_layer_rc -layer Metal1 -resistance 8.54576E-03 -capacitance 1e-10
set_layer_rc -layer Metal2 -resistance 1.55E-03 -capacitance 1.69E-04
set_layer_rc -layer Metal3 -resistance 0.91E-03 -capacitance 1.93E-04
set_layer_rc -layer Metal4 -resistance 0.89E-03 -capacitance 1.83E-04
set_layer_rc -layer Metal5 -resistance 0.51E-03 -capacitance 2.09E-04
set_wire_rc -signal -resistance 1.20E-03 -capacitance 1.83E-04
set_wire_rc -clock -resistance 0.90E-03 -capacitance 1.95E-04

# VIAS
# Ohm a cut, as the tech LEF gives them
set_layer_rc -via Via1 -resistance 20.0E-3
set_layer_rc -via Via2 -resistance 20.0E-3
set_layer_rc -via Via3 -resistance 20.0E-3
set_layer_rc -via Via4 -resistance 20.0E-3
set_layer_rc -via TopVia1 -resistance 4.0E-3
set_layer_rc -via TopVia2 -resistance 2.2E-3
