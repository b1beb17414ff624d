read_db $::env(RESULTS_DIR)/macros.odb
set block [ord::get_db_block]

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# M2 and M6 both run east-west, so the rails reach M6 only through the M5 straps, which cover the rows
# and the macros alike. M6 is the only layer that carries current sideways from the M7 feed columns to
# the macros, so its straps are 0.416 um wide at 5.6 um (about 21% of its tracks).
define_pdn_grid -name core -voltage_domains CORE -pins M7 -starts_with POWER
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.216 -spacing 2.484 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.416 -spacing 2.384 -pitch 5.6 -offset 2.0 -snap_to_grid

# The package has one 40 um array of feed sites, centred on the die, and both nets share it in a
# chessboard. Each site column gets twelve 0.544 um M7 straps at 1.28 um that alternate between the nets,
# so every column carries both and no load is more than 20 um from its net on M6. The strap order flips
# from one column to the next. A feed point then sits on the strap next to its site, 0.64 um east of
# the centre in every second row and 0.64 um west in the rows between, and any two points stay 40 um
# apart. Straps 0.64 or 0.70 um apart were not all placed by the grid generator, and at 1.28 um they are.
set die [$block getDieArea]
set dbu [$block getDbUnitsPerMicron]
set die_width [expr {([$die xMax] - [$die xMin]) / double($dbu)}]
set feed_west [expr {($die_width - 40.0 * floor($die_width / 40.0)) / 2}]
set core_west [expr {[[$block getCoreArea] xMin] / double($dbu)}]
foreach column {0 1} {
    for {set strap -6} {$strap < 6} {incr strap} {
        set net_name [expr {($strap + $column) % 2 == 0 ? "VDD" : "VSS"}]
        add_pdn_stripe -grid core -layer M7 -width 0.544 -pitch 80.0 -nets $net_name \
            -offset [expr {$feed_west + 40.0 * $column + 1.28 * ($strap + 0.5) - $core_west}]
    }
}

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
