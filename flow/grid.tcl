# Power grid of the scg block

# Connect the supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name Core -power VDD -ground VSS

# Build rails on M1 and M2, straps up to M9, block pins on M9
define_pdn_grid -name core -pins {M9}
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins

# Most of the drop lies in the thin rails between M5 straps and in the via
# stacks from M2 up to M5, so M5 straps stand about every half M6 pitch. The
# pitch is 56 M5 tracks of 48 nm, and the offset puts each strap's centre on
# a track, so that no strap takes a track in part.
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 2.688 -offset 0.276
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.416 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.0 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.0 -pitch 10.8 -offset 2.0
add_pdn_connect -grid core -layers {M1 M2}
# Put the stack's M3 and M4 landings on the routing tracks at their least
# width, so that each takes one track. At full width off the grid they took
# three to five of the twelve M4 tracks in a gcell at every strap column.
add_pdn_connect -grid core -layers {M2 M5} -ongrid {M3 M4} -min_width_layers {M3 M4}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Macro grids end half a micron from the macros, inside the rows' halo, so that
# the core straps still reach the rails of the rows beside the macros
set grid_halo 0.5

# Cross the banks' M4 stripes, which run east to west in every allowed
# orientation, with M5 straps
define_pdn_grid -name sram -macro -cells $macro_master -orient {R0 MY MX R180} -halo $grid_halo
add_pdn_stripe -grid sram -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 0.9
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}

pdngen

# Give M8 and M9 the resistance that the platform leaves out, for drop analysis
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
