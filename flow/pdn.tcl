# Cell rails on M1 and M2, straps on M5 to M7, main straps on M8 and M9

add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid
define_pdn_grid -name core -voltage_domains CORE -pins {M9}
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
# The router's gcells are 0.57 um wide from the die's origin, and the core starts 2.16 um
# in. The M5 pairs take M4 tracks with their via stacks to the rails, so each pair (0.312 um)
# sits inside one gcell, 0.13 um from its west edge, every tenth gcell: a pair across a gcell
# boundary takes tracks from both, and release 2.0's column of overflow at x = 159 um was one.
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.7 -offset 0.25
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.256 -pitch 21.6 -offset 2.0
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.0 -pitch 21.6 -offset 4.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.0 -pitch 21.6 -offset 4.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M7 M8}

# The default via arrays break the rules on V6 and on the M8 to M9 wires, so their cuts
# are set apart.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# M5 straps over each macro join its M4 supply stripes to the M6 straps above
define_pdn_grid -name memories -voltage_domains CORE -macro -default -halo {1.0 1.0 1.0 1.0}
add_pdn_stripe -grid memories -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 1.0
add_pdn_connect -grid memories -layers {M4 M5}
add_pdn_connect -grid memories -layers {M5 M6}
