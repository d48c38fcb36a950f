# supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# top grid, M1 to M7, with its supply pins on the M7 straps
define_pdn_grid -name top -voltage_domains CORE -pins M7
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
# M7 straps every 5.4 um: at 10.8 um the drop reached 1.44% at the lanes, against the top's 1%
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 0.224 -pitch 5.4 -offset 2.0
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}

# V6 cuts at the default pitch stand 34 nm apart, under the 45 nm the rules ask for
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch {0.34 0.08}

# lanes: their M6 straps join the top's M7 straps
define_pdn_grid -name lane -macro -cells rfft_lane -voltage_domains CORE -halo {1.0 1.0 1.0 1.0}
add_pdn_connect -grid lane -layers {M6 M7} -cut_pitch {0.34 0.08}

# memories: their M4 pins join the top's M5 straps
define_pdn_grid -name memory -macro -cells fakeram_256x128 -voltage_domains CORE -halo {2.0 2.0 2.0 2.0}
add_pdn_connect -grid memory -layers {M4 M5}
