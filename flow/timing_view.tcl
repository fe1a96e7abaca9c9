# ------------------------------------------------------------------
# timing_view.tcl    Liberty timing model of the block at one corner
# ------------------------------------------------------------------
# One corner a session. With several corners loaded, the fast model
# takes the slow corner's clock-to-output and hides hold misses at the
# top.
source [file dirname [info script]]/checked_read.tcl
foreach name {INPUT SDC LIB_FILES CORNER OUTPUT} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "timing_view: $name is not set"
    }
}
foreach path [concat $::env(INPUT) $::env(SDC) $::env(LIB_FILES)] {
    if {![file isfile $path]} {
        error "timing_view: no file at $path"
    }
}
set corner $::env(CORNER)

# Placement parasitics serve only a database that is not routed yet.
# The views target never sets this.
set placement_parasitics [expr {[info exists ::env(PLACEMENT_PARASITICS)] && $::env(PLACEMENT_PARASITICS) eq "1"}]
if {!$placement_parasitics} {
    if {![info exists ::env(SPEF)] || $::env(SPEF) eq ""} {
        error "timing_view: SPEF is not set"
    }
    if {![file isfile $::env(SPEF)]} {
        error "timing_view: no SPEF at $::env(SPEF)"
    }
}

# ------------------------------------------------------------------
# Database and constraints
# ------------------------------------------------------------------
# The functional constraints are read without their driving cells,
# because write_timing_model counts a port's driving cell into every arc
# that starts there, the clock ports' too.
rename set_driving_cell sdc_set_driving_cell
proc set_driving_cell {args} {}
set ::clock_tree_built 1
source [file dirname [info script]]/open.tcl
rename set_driving_cell {}
rename sdc_set_driving_cell set_driving_cell
set_propagated_clock [all_clocks]

# ------------------------------------------------------------------
# Parasitics
# ------------------------------------------------------------------
if {$placement_parasitics} {
    puts "timing_view: placement parasitics, not for hand-off"
    estimate_parasitics -placement
} else {
    read_parasitics $::env(SPEF)
}
report_parasitic_annotation

# ------------------------------------------------------------------
# Model
# ------------------------------------------------------------------
set design [[ord::get_db_block] getName]
set start  [clock seconds]
write_timing_model -library_name ${design}_$corner -cell_name $design $::env(OUTPUT)
puts [format "timing_view: %s written in %d s" $::env(OUTPUT) [expr {[clock seconds] - $start}]]
