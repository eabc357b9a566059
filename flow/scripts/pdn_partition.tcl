# supplies
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# standard cell grid, with the M6 straps as the partition's supply pins
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
# M5 straps every 5.4 um unless the level asks for a denser grid (KVE_PDN_M5_PITCH)
set m5_pitch 5.4
if {[info exists ::env(KVE_PDN_M5_PITCH)]} {
  set m5_pitch $::env(KVE_PDN_M5_PITCH)
}
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch $m5_pitch -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# SRAMs bring VDD and VSS on M4, reached from the M5 stripes that cross them
define_pdn_grid -name sram -voltage_domains CORE -macro -orient {R0 MY} -halo {1 1 1 1} -default
add_pdn_connect -grid sram -layers {M4 M5}
