# Wire and via parasitics

# Start from the platform's values
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl

# Take the vias at the technology LEF's resistance
# The platform's script sets every cut to a tenth of it, while sign-off
# extracts with the LEF's values. The command also writes the value into the
# database, from which the extraction reads it, so every stage that estimates
# or extracts wires runs these lines first.
set_layer_rc -via Via1 -resistance 20.0e-3
set_layer_rc -via Via2 -resistance 20.0e-3
set_layer_rc -via Via3 -resistance 20.0e-3
set_layer_rc -via Via4 -resistance 20.0e-3
set_layer_rc -via TopVia1 -resistance 4.0e-3
set_layer_rc -via TopVia2 -resistance 2.2e-3

# Take the routing layers' estimates from the extraction
# Resistance is the extraction rules' value at minimum width. The platform's
# values were up to six times higher, because they had taken the vias' share
# into the layers. Capacitance is fitted to sign-off's extraction of the
# routed 1.0 layouts of both levels. The platform's Metal5 value was half of
# it, and the top runs its long buses on Metal5. Metal1 keeps the platform's
# placeholder capacitance (1e-10), because no estimate routes a signal on it
# (both levels route from Metal2) and the extraction takes its own value from
# the rules file.
set_layer_rc -layer Metal1 -resistance 0.688e-3 -capacitance 1e-10
set_layer_rc -layer Metal2 -resistance 0.440e-3 -capacitance 0.123e-3
set_layer_rc -layer Metal3 -resistance 0.440e-3 -capacitance 0.211e-3
set_layer_rc -layer Metal4 -resistance 0.440e-3 -capacitance 0.156e-3
set_layer_rc -layer Metal5 -resistance 0.440e-3 -capacitance 0.189e-3
set_layer_rc -layer TopMetal1 -resistance 0.011e-3 -capacitance 0.149e-3
