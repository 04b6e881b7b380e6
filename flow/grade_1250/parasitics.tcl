# Wire parasitics of the 1.25 GHz grade, fitted to the sign-off extraction (run r18)

# These values are in the units of the first library read, and the router also writes the via
# values into the technology's cut layers for its extraction. Source the file after the libraries
# and after the platform's setRC.tcl, and before the extraction rules are named, since layer values
# set after the rules replace them in the router's estimates.

# Via resistance
# The sign-off extraction lengthens every wire by half its width at each end and the router's
# does not, which comes to about half an ohm at each via. It is added to the platform's values.
set_layer_rc -via V1 -resistance 1.76E-02
set_layer_rc -via V2 -resistance 1.78E-02
set_layer_rc -via V3 -resistance 1.78E-02
set_layer_rc -via V4 -resistance 1.24E-02
set_layer_rc -via V5 -resistance 1.24E-02
set_layer_rc -via V6 -resistance 8.70E-03
set_layer_rc -via V7 -resistance 8.70E-03

# Layers, for estimates on global routes
# Resistance is the extraction rules' value a micron. Capacitance is fitted net by net, so it also
# takes in the layers that the global routes choose against the detailed routes, which puts M4 and
# M7 above their extracted values.
set_layer_rc -layer M2 -resistance 2.97E-02 -capacitance 1.396E-01
set_layer_rc -layer M3 -resistance 3.13E-02 -capacitance 1.219E-01
set_layer_rc -layer M4 -resistance 1.80E-02 -capacitance 1.534E-01
set_layer_rc -layer M5 -resistance 1.90E-02 -capacitance 1.489E-01
set_layer_rc -layer M6 -resistance 1.19E-02 -capacitance 1.521E-01
set_layer_rc -layer M7 -resistance 1.25E-02 -capacitance 2.085E-01

# Estimates from the fitted extraction rules, in every stage
source $::env(FLOW_TOOL_PROCS)
use_extraction_rules $::env(FLOW_PLATFORM_DIR)/rcx_patterns.rules
