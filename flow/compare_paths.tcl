# ------------------------------------------------------------------
# compare_paths.tcl    named paths on a sign-off run's database
# ------------------------------------------------------------------
# Reads the database and SPEF that a signoff run exported for one mode
# and corner, and reports the worst path from each start to each end of
# PATHS ({start end} pairs, pins or ports), so that two releases can be
# compared path by path.
foreach lib $::env(LIB_FILES) { read_liberty $lib }
read_db $::env(ODB)
sta::set_path_divider [lindex [exec grep -m1 DIVIDER $::env(SPEF)] 1]
read_spef $::env(SPEF)
sta::set_path_divider /
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

proc point {name} {
    set found [get_pins -quiet $name]
    if {[llength $found] == 0} { set found [get_ports -quiet $name] }
    if {[llength $found] == 0} { error "no pin or port $name" }
    return $found
}

foreach pair $::env(PATHS) {
    lassign $pair start end
    report_checks -path_delay $::env(CHECK) -from [point $start] -to [point $end] -fields {cap slew} -digits 3
}
