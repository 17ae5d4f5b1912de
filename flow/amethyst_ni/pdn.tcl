# Power grid of the top: rails and 5.4 um M5 and M6 straps for its own cells, M7 straps over everything,
# M8 and M9 for power only, fed by the bumps on M9

# supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# top's cells
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513

# M7 over the tiles too, where the west leg's links share it with the supply
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 4.856 -pitch 10.8 -offset 2.0

# M8 and M9 carry only supply. With bumps at 12 um plus multiples of 50 um, an offset of 3 um
# puts two straps of each net wholly under every 20 um pad.
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 3.4 -pitch 10.0 -offset 3.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 3.4 -pitch 10.0 -offset 3.0

# Pad straps in the western columns
# The bumps feed the grid only through the M9 straps under their pads. In the three pad columns at
# x = 12, 62 and 112 um, which serve the corner, the west leg and the inner corner beside the lost
# bump, a narrow strap of each net in each gap doubles the straps under a pad to four a net. The
# grid generator drops any strap wider than 0.5 um from these gaps.
add_pdn_stripe -grid core -layer M9 -width 0.5 -spacing 4.5 -pitch 50.0 -offset 5.5 -number_of_straps 3 -nets {VSS VDD}
add_pdn_stripe -grid core -layer M9 -width 0.5 -spacing 4.5 -pitch 50.0 -offset 15.5 -number_of_straps 3 -nets {VSS VDD}

# Vias between M6 and M7 and between M8 and M9 are spread out, since the default arrays break the
# kit's cut spacing there.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# tiles: their M6 supply pins up to the top's M7
define_pdn_grid -name tiles -voltage_domains CORE -macro -cells ni_tile -halo {2.0 2.0 2.0 2.0}
add_pdn_connect -grid tiles -layers {M6 M7} -cut_pitch 0.078
