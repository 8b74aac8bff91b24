# ----------------------------------------------------------------------------
# rc.tcl   Lane wire and via values fitted to sign-off
# ----------------------------------------------------------------------------

# Metal R in kohm/um and C in fF/um, fitted net by net to the sign-off
# extraction of run 010 over M2 to M5. The fitted C is scaled by 0.83,
# because global routes in the lane run longer than the detailed routes and
# the unscaled values put the estimate 45 ps below sign-off's setup slack.
# M1, M6 and M7 carry no signal routes in the lane and keep the platform's
# values. M8 and M9 take the resistance of the extraction rules.
set_layer_rc -layer M1 -resistance 7.04175e-2 -capacitance 1e-10
set_layer_rc -layer M2 -resistance 3.122e-2   -capacitance 2.188e-1
set_layer_rc -layer M3 -resistance 3.205e-2   -capacitance 1.338e-1
set_layer_rc -layer M4 -resistance 1.833e-2   -capacitance 1.478e-1
set_layer_rc -layer M5 -resistance 1.916e-2   -capacitance 1.579e-1
set_layer_rc -layer M6 -resistance 1.18619e-2 -capacitance 1.76146e-1
set_layer_rc -layer M7 -resistance 1.25311e-2 -capacitance 1.47030e-1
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

# Signal wires take the length-weighted mean of M2 to M5. Clock trunks run on
# M4 and M5 and are priced as M5, as the clock tree script also sets.
set_wire_rc -signal -resistance 2.539e-2 -capacitance 1.582e-1
set_wire_rc -clock  -layer M5
