# ------------------------------------------------------------------
# sdc_view.tcl    one mode's constraints as the routed block is timed
# ------------------------------------------------------------------
source [file dirname [info script]]/checked_read.tcl
foreach name {INPUT SDC LIB_FILES OUTPUT} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "sdc_view: $name is not set"
    }
}
foreach path [concat $::env(INPUT) $::env(SDC) $::env(LIB_FILES)] {
    if {![file isfile $path]} {
        error "sdc_view: no file at $path"
    }
}

# Placement parasitics serve only a database that is not routed yet.
# The views target never sets this.
set placement_parasitics [expr {[info exists ::env(PLACEMENT_PARASITICS)] && $::env(PLACEMENT_PARASITICS) eq "1"}]
if {!$placement_parasitics} {
    if {![info exists ::env(SPEF)] || $::env(SPEF) eq ""} {
        error "sdc_view: SPEF is not set"
    }
    if {![file isfile $::env(SPEF)]} {
        error "sdc_view: no SPEF at $::env(SPEF)"
    }
}

foreach lib $::env(LIB_FILES) { read_liberty $lib }
read_db $::env(INPUT)

# ------------------------------------------------------------------
# Parasitics
# ------------------------------------------------------------------
# They come before the constraints, so that the port budgets count from
# the register nearest the mean arrival on the extracted tree.
if {$placement_parasitics} {
    puts "sdc_view: placement parasitics, not for hand-off"
    source $::env(RC_FILE)
    estimate_parasitics -placement
} else {
    read_parasitics $::env(SPEF)
}

# ------------------------------------------------------------------
# Constraints on the built tree
# ------------------------------------------------------------------
set ::clock_tree_built 1
read_constraints $::env(SDC)
set_propagated_clock [all_clocks]

foreach clock [all_clocks] {
    set name [get_name $clock]
    puts [format "sdc_view: clock %s mean register arrival %.3f ns, budgets from %s" $name \
        [mean_clock_arrival $name] [get_full_name [lindex [at_mean_arrival $name] end]]]
}

write_sdc -no_timestamp -digits 4 $::env(OUTPUT)
