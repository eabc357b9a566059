# supplies
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Standard cell grid of the top's own logic on M1 to M6, under a mesh on M7 to M9 that covers
# the die. M8 and M9 carry only supplies. The M9 straps are fed from bumps at 50 um.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.544 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.6 -pitch 25.0 -offset 5.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.6 -pitch 25.0 -offset 5.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# V6 cuts at pdngen's default pitch break the spacing rule, and so do V8 cuts
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Partitions bring their supplies as M6 straps, joined to the top's M7 straps. The top's M5
# stripes stop 1 um short of a partition's north and south edges: a stripe in line with an M5 pin
# there left the router no access to it (DRT-0073).
define_pdn_grid -name partitions -voltage_domains CORE -macro -cells {kve_bank kve_merge} -halo {0 1 0 1}
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch {0.34 0.08}

# the query SRAM brings VDD and VSS on M4, reached from the M5 stripes that cross it
define_pdn_grid -name sram -voltage_domains CORE -macro -cells fakeram7_64x256 -halo {1 1 1 1}
add_pdn_connect -grid sram -layers {M4 M5}
