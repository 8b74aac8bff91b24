# ----------------------------------------------------------------------------
# rc.tcl   Top wire and via values fitted to sign-off
# ----------------------------------------------------------------------------

# Metal R in kohm/um and C in fF/um, fitted net by net to the sign-off
# extraction of the routed base of run 012 over M2 to M7. M1 keeps the
# platform's values, and M8 and M9 take the resistance of the extraction
# rules, which the drop analysis of the final report needs.
set_layer_rc -layer M1 -resistance 7.04175e-2 -capacitance 1e-10
set_layer_rc -layer M2 -resistance 3.010e-2   -capacitance 2.105e-1
set_layer_rc -layer M3 -resistance 3.156e-2   -capacitance 9.53e-2
set_layer_rc -layer M4 -resistance 1.837e-2   -capacitance 2.155e-1
set_layer_rc -layer M5 -resistance 1.904e-2   -capacitance 1.376e-1
set_layer_rc -layer M6 -resistance 1.216e-2   -capacitance 1.488e-1
set_layer_rc -layer M7 -resistance 1.254e-2   -capacitance 1.789e-1
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# ----------------------------------------------------------------------------
# Vias
# ----------------------------------------------------------------------------

# Resistance of one cut, as sign-off sets it on the technology
set_layer_rc -via V1 -resistance 1.72e-2
set_layer_rc -via V2 -resistance 1.72e-2
set_layer_rc -via V3 -resistance 1.72e-2
set_layer_rc -via V4 -resistance 1.18e-2
set_layer_rc -via V5 -resistance 1.18e-2
set_layer_rc -via V6 -resistance 8.2e-3
set_layer_rc -via V7 -resistance 8.2e-3
set_layer_rc -via V8 -resistance 6.3e-3
set_layer_rc -via V9 -resistance 6.3e-3

# ----------------------------------------------------------------------------
# Placement estimates
# ----------------------------------------------------------------------------

# Signal wires take the length-weighted mean of M2 to M7. Clock trunks are
# priced as M5, as the clock tree script also sets.
set_wire_rc -signal -resistance 1.882e-2 -capacitance 1.757e-1
set_wire_rc -clock  -layer M5
