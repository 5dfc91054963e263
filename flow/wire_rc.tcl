# ------------------------------------------------------------------
# wire_rc.tcl : wire RC of the estimates before routing
# ------------------------------------------------------------------

# Sourced after the platform's values, whose via resistances stand.
# The layer and wire values below are fitted to the kit's extraction
# (OpenRCX with the platform's rules) on run 6's routed netlist by
# flow/rc_correlation.tcl and flow/rc_correlation.py; the method, the
# fit and the timing before and after are in the run record "Run 6:
# estimated parasitics against the extraction", sections 2 and 3.
# On that netlist the placement estimate went from 41.2 ps optimistic
# to 3.0 ps pessimistic in setup at SS, and the global-route estimate
# from 36.5 to 29.3 ps optimistic. Values in kOhm/um and fF/um.

set_layer_rc -layer M1 -resistance 7.04175e-02 -capacitance 1.00000e-10
set_layer_rc -layer M2 -resistance 4.57622e-02 -capacitance 1.90157e-01
set_layer_rc -layer M3 -resistance 4.28376e-02 -capacitance 1.62224e-01
set_layer_rc -layer M4 -resistance 2.29107e-02 -capacitance 1.88743e-01
set_layer_rc -layer M5 -resistance 2.10824e-02 -capacitance 1.32300e-01
set_layer_rc -layer M6 -resistance 1.35875e-02 -capacitance 1.90042e-01
set_layer_rc -layer M7 -resistance 1.38721e-02 -capacitance 1.44983e-01
set_wire_rc -signal -resistance 4.15449e-02 -capacitance 1.91578e-01
set_wire_rc -clock  -resistance 4.43717e-02 -capacitance 1.34431e-01
