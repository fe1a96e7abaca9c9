# ------------------------------------------------------------------
# density_timing.tcl    extraction and timing of the density change
# ------------------------------------------------------------------
set ::clock_tree_built 1
source [file dirname [info script]]/open.tcl
source [file dirname [info script]]/checked_read.tcl
source [file dirname [info script]]/extract.tcl
set reports $::env(REPORT_DIR)
set final   [file rootname $::env(INPUT)]
set_propagated_clock [all_clocks]

# ------------------------------------------------------------------
# Extraction and timing at the slow corner
# ------------------------------------------------------------------
# The supply metal is extracted with the signal wires. OpenRCX reads no
# fill, so the fill shapes add nothing here (see run density-3). The
# steps repeat the finish stage's, whose script stays as released.
define_process_corner -ext_model_index 0 X
extract_corners $final.spef slow
scaled_copy $final.spef fast

read_constraints $::env(SDC)
check_constraints

report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 3 > $reports/final_paths.txt
report_checks -path_delay min -group_path_count 5 -digits 3 >> $reports/final_paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/final_electrical.txt

set line [format "density mode=func corner=slow_1p08V_125C parasitics=extracted setup_wns_ns=%.3f setup_tns_ns=%.3f hold_wns_ns=%.3f hold_tns_ns=%.3f" \
    [expr {min([worst_slack -max], 0.0)}] [total_negative_slack -max] \
    [expr {min([worst_slack -min], 0.0)}] [total_negative_slack -min]]
set channel [open $reports/final_timing.txt w]
puts $channel $line
close $channel
puts $line
