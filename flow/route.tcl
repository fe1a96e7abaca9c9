# ------------------------------------------------------------------
# route.tcl    global and detailed route of the beamformer
# ------------------------------------------------------------------
set ::clock_tree_built 1
source [file dirname [info script]]/settings.tcl
source [file dirname [info script]]/checked_read.tcl
source [file dirname [info script]]/route_settings.tcl
source [file dirname [info script]]/repair.tcl
source [file dirname [info script]]/wire_report.tcl
set reports $::env(REPORT_DIR)

# Hold is repaired at the fast corner too, before detailed routing
define_corners slow fast
foreach lib $::env(LIB_FILES)      { read_liberty -corner slow $lib }
foreach lib $::env(FAST_LIB_FILES) { read_liberty -corner fast $lib }
read_db $::env(INPUT)
read_constraints $::env(SDC)
source $::env(RC_FILE)
set_dont_use $dont_use_cells
set block   [ord::get_db_block]
set dbu     [$block getDbUnitsPerMicron]

set_propagated_clock [all_clocks]
set_wire_rc -clock -layer $clock_estimate_layer
set_routing_layers -signal $min_signal_layer-$max_signal_layer -clock $clock_min_layer-$max_signal_layer
foreach {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}

# ------------------------------------------------------------------
# Diodes at the macro edges
# ------------------------------------------------------------------
set diode_master [[ord::get_db] findMaster $diode_cell]
set diode_pin    [lindex [lmap term [$diode_master getMTerms] {
    expr {[$term getSigType] eq "SIGNAL" ? [$term getName] : [continue]}
}] 0]
set diodes 0
proc add_diode {net x y} {
    global block diode_master diode_pin diodes
    set diode [odb::dbInst_create $block $diode_master macro_diode_$diodes]
    $diode setLocation $x $y
    $diode setPlacementStatus PLACED
    [$diode findITerm $diode_pin] connect $net
    incr diodes
}

set offset [expr {int($diode_offset_um * $dbu)}]
foreach macro [$block getInsts] {
    if {![[$macro getMaster] isBlock]} continue
    set box [$macro getBBox]
    foreach term [$macro getITerms] {
        set net [$term getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
        if {[$term isInputSignal]} {
            set pin [$term getBBox]
            set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
            if {[$pin yMin] - [$box yMin] < [$box yMax] - [$pin yMax]} {
                add_diode $net $x [expr {[$box yMin] - $offset - 4 * $dbu}]
            } else {
                add_diode $net $x [expr {[$box yMax] + $offset}]
            }
        } elseif {[$term isOutputSignal]} {
            foreach sink [$net getITerms] {
                if {![$sink isInputSignal] || [$sink getInst] eq $macro} continue
                lassign [[$sink getInst] getLocation] x y
                add_diode $net [expr {$x + $offset}] $y
            }
        }
    }
}
puts "macro diodes: $diodes"
global_connect
detailed_placement
check_placement -verbose

# ------------------------------------------------------------------
# Global route
# ------------------------------------------------------------------
set overflow [global_route_checked $reports/route_congestion.rpt]

# ------------------------------------------------------------------
# Timing on routed estimates
# ------------------------------------------------------------------
estimate_parasitics -global_routing

# Port budgets count from the registers' mean arrival on these wires
read_constraints $::env(SDC)
report_checks -path_delay max -group_path_count 5 -digits 3 > $reports/route_global_paths.txt
report_checks -path_delay min -group_path_count 5 -digits 3 >> $reports/route_global_paths.txt

proc route_line {label} {
    global overflow
    return [format "%s mode=func corners=slow,fast overflow=%d setup_wns_ns=%.3f setup_tns_ns=%.3f hold_wns_ns=%.3f hold_tns_ns=%.3f" \
        $label $overflow [expr {min([worst_slack -max], 0.0)}] [total_negative_slack -max] \
        [expr {min([worst_slack -min], 0.0)}] [total_negative_slack -min]]
}
set before [route_line global_route]
puts $before

# ------------------------------------------------------------------
# Repair on the global route
# ------------------------------------------------------------------
# With the incremental global route, repair legalized the whole block
# after every few buffers and gave no table row of repair_design in 30
# minutes. The repair therefore works on placement estimates at both
# corners, and the block is routed globally again.
estimate_parasitics -placement
set macro_buffers [repair_block $route_setup_margin_ns $route_hold_margin_ns]
detailed_placement
check_placement -verbose
global_connect
set overflow [global_route_checked $reports/route_congestion_repair.rpt]
estimate_parasitics -global_routing
report_checks -path_delay max -group_path_count 5 -digits 3 > $reports/route_repaired_paths.txt
report_checks -path_delay min -group_path_count 5 -digits 3 >> $reports/route_repaired_paths.txt
set after [route_line repaired]
puts $after
set channel [open $reports/route_global.txt w]
puts $channel $before
puts $channel $after
close $channel
report_sram_wires $reports/route_lengths.txt $reports/route_sram_wires.txt
write_db $::env(BUILD_DIR)/route_global.odb

# ------------------------------------------------------------------
# Antennas on the global route
# ------------------------------------------------------------------
repair_antennas -iterations $antenna_iterations -ratio_margin $antenna_ratio_margin
check_placement -verbose

# ------------------------------------------------------------------
# Filler cells
# ------------------------------------------------------------------
# Placed before detailed routing, so the router sees their rails.
filler_placement $filler_cells
global_connect
check_placement -verbose

# ------------------------------------------------------------------
# Detailed route
# ------------------------------------------------------------------
set round [detailed_route_with_antennas $reports/route_drc.rpt $reports/route_antennas.txt]

utl::teeStringBegin
check_antennas -report_file $reports/route_antennas.txt
set antenna_messages [utl::teeStringEnd]
set violations [detailed_route_num_drvs]
set line [format "detailed_route drc_violations=%d antenna_rounds=%d macro_diodes=%d macro_buffers=%d" $violations $round $diodes $macro_buffers]
puts $line
set channel [open $reports/route_summary.txt w]
puts $channel $line
puts $channel [string trim $antenna_messages]
close $channel

write_db $::env(OUTPUT)
