# Power grid of the 1.25 GHz grade: M1 and M2 rails, M5 straps over rows and macros, M6 and M7 at
# half the 1.1 GHz grade's pitch over the whole L, dense M8 and M9

# Supply nets of cells, taps and macros
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid, with the block's supply pins on M9 where the bumps land
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3

# The grade draws about 80 mW against 70 mW, and most of the 1.1 GHz grade's drop sat in M5 and in
# the sparse M6 and M7 between the M8 straps and the rows. Halving the M6 and M7 pitch everywhere
# keeps every strap of that grid and puts a pair between each two of them, as the hot-spot ECO did
# in the upper leg alone. The M7 offset still puts a pair just inside the notch's vertical edge.
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 10.8 -offset 1.0
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.096 -pitch 10.8 -offset 0.24
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 2.4 -pitch 8.0 -offset 1.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 2.4 -pitch 8.0 -offset 3.76

# Vias. V6 and V8 arrays get a wider cut pitch: at the default one the V6 cuts stand closer than
# the 45 nm that the kit's rules ask, and the V8 arrays break the GDS merge.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Macros: their own supply is on M4 stripes, which the M5 straps above them take up
define_pdn_grid -name macros -voltage_domains CORE -macro -cells fakeram_256x128 -halo 0.2
add_pdn_stripe -grid macros -layer M5 -width 0.12 -spacing 0.072 -pitch 5.2 -offset 0.5
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}

pdngen
