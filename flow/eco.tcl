# ------------------------------------------------------------------
# eco.tcl    two-corner timing repair on the routed beamformer
# ------------------------------------------------------------------
# The stages before this one time the slow corner alone, so hold at
# the fast corner is first repaired here, on extracted wires, and only
# the nets that the repair touched are routed again.
source [file dirname [info script]]/settings.tcl
source [file dirname [info script]]/checked_read.tcl
source [file dirname [info script]]/route_settings.tcl
set reports $::env(REPORT_DIR)
set scratch [file rootname $::env(OUTPUT)]

define_corners slow fast
foreach lib $::env(LIB_FILES)      { read_liberty -corner slow $lib }
foreach lib $::env(FAST_LIB_FILES) { read_liberty -corner fast $lib }
read_db $::env(INPUT)
set block [ord::get_db_block]
source $::env(RC_FILE)
set_dont_use $dont_use_cells

# ------------------------------------------------------------------
# Extraction and constraints
# ------------------------------------------------------------------
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $scratch.spef
read_parasitics $scratch.spef -corner slow
read_parasitics $scratch.spef -corner fast

# Port budgets count from the registers' mean arrival on these wires
set ::clock_tree_built 1
read_constraints $::env(SDC)

proc slack_line {label} {
    set figures {}
    foreach corner {slow fast} {
        lappend figures [format "%s_setup_ns=%.3f %s_hold_ns=%.3f" $corner \
            [worst_slack -corner $corner -max] $corner [worst_slack -corner $corner -min]]
    }
    set_case_analysis 1 [get_ports {scan_en test_mode}]
    lappend figures [format "shift_hold_ns=%.3f" [worst_slack -min]]
    set_case_analysis 0 [get_ports {scan_en test_mode}]
    return "eco $label [join $figures]"
}
set before [slack_line before]
puts $before
report_checks -path_delay min -corner fast -group_path_count 5 -digits 3 > $reports/eco_paths_before.txt

# ------------------------------------------------------------------
# Repair
# ------------------------------------------------------------------
set locations {}
foreach inst [$block getInsts] {
    dict set locations [$inst getName] [list {*}[$inst getLocation] [[$inst getMaster] getName]]
}

remove_fillers
set_routing_layers -signal $min_signal_layer-$max_signal_layer -clock $clock_min_layer-$max_signal_layer
foreach {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental
repair_timing -setup -setup_margin $eco_setup_margin_ns
repair_timing -hold -hold_margin $eco_hold_margin_ns
set_case_analysis 1 [get_ports {scan_en test_mode}]
repair_timing -hold -hold_margin $eco_hold_margin_ns
set_case_analysis 0 [get_ports {scan_en test_mode}]
detailed_placement

# Every net on a new, moved or resized cell loses its wires
set touched {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    set now  [list {*}[$inst getLocation] [[$inst getMaster] getName]]
    if {[dict exists $locations $name] && [dict get $locations $name] eq $now} continue
    foreach term [$inst getITerms] {
        set net [$term getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} { dict set touched [$net getName] $net }
    }
}
dict for {name net} $touched {
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
puts "eco: [dict size $touched] nets to route again"
global_route -end_incremental -congestion_report_file $reports/eco_congestion.rpt

# ------------------------------------------------------------------
# Detailed route of the touched nets
# ------------------------------------------------------------------
filler_placement $filler_cells
global_connect
check_placement -verbose
detailed_route -output_drc $reports/eco_drc.rpt -verbose 1

# A round of antenna repair would rerun pin access and the router's
# first passes over the whole block (about 25 minutes here), so the
# repair is left to the route stage and the touched nets are only
# checked.
set antennas [check_antennas -report_file $reports/eco_antennas.txt]
set violations [detailed_route_num_drvs]
write_db $::env(OUTPUT)

# ------------------------------------------------------------------
# Timing after the repair
# ------------------------------------------------------------------
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $scratch.spef
read_parasitics $scratch.spef -corner slow
read_parasitics $scratch.spef -corner fast
set after [slack_line after]
puts $after
set channel [open $reports/eco_summary.txt w]
puts $channel $before
puts $channel $after
puts $channel "eco nets_rerouted=[dict size $touched] drc_violations=$violations antenna_violations=$antennas"
close $channel
