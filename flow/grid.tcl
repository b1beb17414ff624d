read_db $::env(RESULTS_DIR)/macros.odb

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# M2 and M6 both run east-west, so the rails reach M6 only through the M5 straps, which cover the rows
# and the macros alike. M6 runs at 5.6 um (about 16% of its tracks) because it carries the macros'
# current sideways to the M7 straps.
define_pdn_grid -name core -voltage_domains CORE -pins M7 -starts_with POWER
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.216 -spacing 2.484 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 2.512 -pitch 5.6 -offset 2.0 -snap_to_grid

# Each net's M7 straps repeat every 8 um, VSS half a pitch after VDD, so that the package's 40 um array
# of feed points lands on a strap of its net at every point. They are not snapped to the tracks, which
# would stretch the pitch to 126 tracks of 64 nm (8.064 um) and walk the straps off the array.
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 3.456 -pitch 8.0 -offset 2.0

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# The default V6 arrays stand 34 nm apart where the deck asks for 45.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}

# macro supply pins are M4 bars, which the M5 straps cross
define_pdn_grid -name macros -macro -default -voltage_domains CORE -halo {1.0 1.0 1.0 1.0}
add_pdn_connect -grid macros -layers {M4 M5}

pdngen

check_power_grid -net VDD
check_power_grid -net VSS

source $::env(FLOW_DIR)/grid_share.tcl

write_db $::env(RESULTS_DIR)/grid.odb
write_def $::env(RESULTS_DIR)/grid.def
