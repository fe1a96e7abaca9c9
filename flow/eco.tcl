# ------------------------------------------------------------------
# eco.tcl    two-corner timing repair on the routed beamformer
# ------------------------------------------------------------------
# The route stage repairs both corners on placement estimates. What the
# extracted wires still miss is repaired here: cells that the repair
# leaves alone stay where they are, and only the nets whose pins changed
# or moved are routed again. A block with nothing to repair passes
# through unchanged.
source [file dirname [info script]]/settings.tcl
source [file dirname [info script]]/checked_read.tcl
source [file dirname [info script]]/route_settings.tcl
source [file dirname [info script]]/repair.tcl
set reports $::env(REPORT_DIR)
set scratch [file rootname $::env(OUTPUT)]

define_corners slow fast
foreach lib $::env(LIB_FILES)      { read_liberty -corner slow $lib }
foreach lib $::env(FAST_LIB_FILES) { read_liberty -corner fast $lib }
read_db $::env(INPUT)
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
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
# Anything to repair?
# ------------------------------------------------------------------
proc misses {} {
    set count 0
    foreach corner {slow fast} {
        foreach check {max min} {
            if {[worst_slack -corner $corner -$check] < 0.0} { incr count }
        }
    }
    set_case_analysis 1 [get_ports {scan_en test_mode}]
    if {[worst_slack -min] < 0.0} { incr count }
    set_case_analysis 0 [get_ports {scan_en test_mode}]
    incr count [sta::max_slew_violation_count]
    incr count [sta::max_capacitance_violation_count]
    return $count
}
set before_misses [misses]
puts "eco: $before_misses misses before repair (slack kinds and electrical pins)"

if {$before_misses == 0} {
    write_db $::env(OUTPUT)
    set channel [open $reports/eco_summary.txt w]
    puts $channel $before
    puts $channel "eco nothing_to_repair nets_rerouted=0 macro_buffers=0 antenna_rounds=0"
    close $channel
    exit
}

# ------------------------------------------------------------------
# Repair
# ------------------------------------------------------------------
proc net_pins {net} {
    return [lsort [lmap term [$net getITerms] {
        string cat [[$term getInst] getName] / [[$term getMTerm] getName]
    }]]
}

remove_fillers
set locations {}
foreach inst [$block getInsts] {
    dict set locations [$inst getName] [list {*}[$inst getLocation] [[$inst getMaster] getName]]
}
set connections {}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    dict set connections [$net getName] [net_pins $net]
}

set_routing_layers -signal $min_signal_layer-$max_signal_layer -clock $clock_min_layer-$max_signal_layer
foreach {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental
set macro_buffers [repair_block $eco_setup_margin_ns $eco_hold_margin_ns]

# Only new and resized cells are legalized. In trial eco-3 the detailed
# placement moved 2,677 routed cells, and the router then met 939,231
# violations around them.
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $locations $name] || [$inst getPlacementStatus] ne "PLACED"} continue
    if {[dict get $locations $name] eq [list {*}[$inst getLocation] [[$inst getMaster] getName]]} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }
check_placement -verbose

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
# So does every net whose pins changed: a removed buffer merges two nets
# and their wires.
set changed 0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [dict exists $touched [$net getName]]} continue
    if {![dict exists $connections [$net getName]] || [dict get $connections [$net getName]] ne [net_pins $net]} {
        dict set touched [$net getName] $net
        incr changed
    }
}

# A fresh detailed router misreads a wire whose path turns onto a point
# with an extension, which it writes at the off-grid SRAM pins and the
# ports, and stops on a non-orthogonal segment (DRT-1010, run final-1).
# Every such wire is routed again on its guides.
proc extended_wire {wire} {
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    while {[set op [$decoder next]] != $::odb::dbWireDecoder_END_DECODE} {
        if {$op == $::odb::dbWireDecoder_POINT_EXT} { return 1 }
    }
    return 0
}
set extended 0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [dict exists $touched [$net getName]]} continue
    if {[$net getWire] ne "NULL" && [extended_wire [$net getWire]]} {
        dict set touched [$net getName] $net
        incr extended
    }
}
dict for {name net} $touched {
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
set rerouted [dict size $touched]
puts "eco: $rerouted nets to route again, $changed with changed pins, $extended with extension points, [llength $locked] cells locked"
global_route -end_incremental -congestion_report_file $reports/eco_congestion.rpt

# ------------------------------------------------------------------
# Detailed route of the touched nets, with antenna rounds
# ------------------------------------------------------------------
filler_placement $filler_cells
global_connect
check_placement -verbose
set round [detailed_route_with_antennas $reports/eco_drc.rpt $reports/eco_antennas.txt]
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
report_check_types -max_slew -max_capacitance -violators -corner slow > $reports/eco_electrical.txt
set channel [open $reports/eco_summary.txt w]
puts $channel $before
puts $channel $after
puts $channel "eco nets_rerouted=$rerouted changed_pins=$changed extended_wires=$extended cells_locked=[llength $locked] macro_buffers=$macro_buffers antenna_rounds=$round drc_violations=$violations antenna_violations=$antennas"
close $channel
