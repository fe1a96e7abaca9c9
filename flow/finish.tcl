# ------------------------------------------------------------------
# finish.tcl    metal fill, final views and routed timing
# ------------------------------------------------------------------
set ::clock_tree_built 1
source [file dirname [info script]]/open.tcl
source [file dirname [info script]]/checked_read.tcl
source [file dirname [info script]]/extract.tcl
set reports $::env(REPORT_DIR)
set final   [file rootname $::env(OUTPUT)]
set_propagated_clock [all_clocks]

# ------------------------------------------------------------------
# Metal fill
# ------------------------------------------------------------------
# The platform's rules fill TopMetal2 too, which is the chip's, so the
# stage fills from a copy without that layer
set fill_rules $::env(BUILD_DIR)/fill_rules.json
exec python3 -c {
import json, sys
rules = json.load(open(sys.argv[1]))
if sys.argv[3] not in rules["layers"]:
    sys.exit(f"no {sys.argv[3]} in the fill rules")
del rules["layers"][sys.argv[3]]
json.dump(rules, open(sys.argv[2], "w"), indent=1)
} $::env(FILL_RULES) $fill_rules $forbidden_layer
density_fill -rules $fill_rules
global_connect

# ------------------------------------------------------------------
# Final database and netlist
# ------------------------------------------------------------------
# An instance and a net of one name make an illegal Verilog module and
# an ambiguous SPEF node, so the stage stops on any.
set block [ord::get_db_block]
set instances {}
foreach inst [$block getInsts] { dict set instances [$inst getName] 1 }
set clashes {}
foreach net [$block getNets] {
    if {[dict exists $instances [$net getName]]} { lappend clashes [$net getName] }
}
if {[llength $clashes]} {
    error "[llength $clashes] nets share an instance's name: [lrange $clashes 0 9]"
}

# Written ahead of extraction, which drops the router's patches
write_db $::env(OUTPUT)
write_def $final.def
write_verilog $final.v

# ------------------------------------------------------------------
# Extraction and timing at the slow corner
# ------------------------------------------------------------------
define_process_corner -ext_model_index 0 X
extract_corners $final.spef slow
scaled_copy $final.spef fast

# Port budgets count from the built tree's mean arrival
read_constraints $::env(SDC)
check_constraints

report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 3 > $reports/final_paths.txt
report_checks -path_delay min -group_path_count 5 -digits 3 >> $reports/final_paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/final_electrical.txt
report_design_area > $reports/final_area.txt

set line [format "final mode=func corner=slow_1p08V_125C parasitics=extracted setup_wns_ns=%.3f setup_tns_ns=%.3f hold_wns_ns=%.3f hold_tns_ns=%.3f" \
    [expr {min([worst_slack -max], 0.0)}] [total_negative_slack -max] \
    [expr {min([worst_slack -min], 0.0)}] [total_negative_slack -min]]
set channel [open $reports/final_timing.txt w]
puts $channel $line
close $channel
puts $line
