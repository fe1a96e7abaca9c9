# ------------------------------------------------------------------
# repair.tcl    repair at two corners, and routing with antenna rounds
# ------------------------------------------------------------------

# ------------------------------------------------------------------
# SRAM pins
# ------------------------------------------------------------------
# The resizer buffers no macro output, and an SRAM pin's limits are a
# fraction of a cell's (64 fF, 0.595 ns). An output over its load gets a
# buffer at the pin, and an input over its slew one at its driver.
proc macro_violations {check} {
    utl::teeStringBegin
    report_check_types -$check -violators -corner slow
    set pins {}
    foreach {line pin} [regexp -all -line -inline {^(\S+)\s+\S+\s+\S+\s+\S+ \(VIOLATED\)$} [utl::teeStringEnd]] {
        set term [sta::sta_to_db_pin [get_pins $pin]]
        if {[[[$term getInst] getMaster] isBlock]} { dict set pins $term 1 }
    }
    return [dict keys $pins]
}

# SRAM outputs whose load, times the margin, passes the Liberty limit
proc macro_outputs_over {margin} {
    global macro_output_limit
    set scene [sta::find_scene slow]
    set terms {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        foreach term [$inst getITerms] {
            set net [$term getNet]
            if {![$term isOutputSignal] || $net eq "NULL"} continue
            set load [expr {[[sta::find_net [$net getName]] capacitance $scene max] * 1e12}]
            if {$load * $margin > $macro_output_limit} { lappend terms $term }
        }
    }
    return $terms
}

proc buffer_macro_outputs {terms} {
    global macro_output_buffer
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    foreach term $terms {
        set box [$term getBBox]
        set macro_box [[$term getInst] getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
        set y [expr {[$box yMin] - [$macro_box yMin] < [$macro_box yMax] - [$box yMax] ?
                     [$macro_box yMin] / double($dbu) - 6 : [$macro_box yMax] / double($dbu) + 2}]
        insert_buffer -net [[$term getNet] getName] -buffer_cell $macro_output_buffer -location [list $x $y] \
            -buffer_name macro_out -net_name macro_out_net
    }
    return [llength $terms]
}

# Outputs are judged against their limit, or against it divided by
# MARGIN where one is given
proc buffer_macro_pins {{margin ""}} {
    global macro_input_buffer
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    if {$margin eq ""} {
        set count [buffer_macro_outputs [macro_violations max_capacitance]]
    } else {
        set count [buffer_macro_outputs [macro_outputs_over $margin]]
    }
    foreach term [macro_violations max_slew] {
        if {![$term isInputSignal]} continue
        foreach driver [[$term getNet] getITerms] {
            if {[$driver isOutputSignal]} { lassign [[$driver getInst] getLocation] x y }
        }
        insert_buffer -net [[$term getNet] getName] -buffer_cell $macro_input_buffer \
            -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
            -buffer_name macro_in -net_name macro_in_net
        incr count
    }
    return $count
}

# ------------------------------------------------------------------
# Repair in both modes
# ------------------------------------------------------------------
# On extracted wires (the eco stage) repair_design is left out. It counts
# the route stage's antenna diodes as fanout against the Liberty limit of
# 8, and the buffers it adds get no wire estimate (EST-0027), so it places
# weak buffers hundreds of um from their loads. The SRAM pins are buffered
# from the extracted figures before the timing repair instead.
proc repair_block {setup_margin hold_margin {on_extracted_wires 0}} {
    if {$on_extracted_wires} {
        set count [buffer_macro_pins $::electrical_margin]
    } else {
        repair_design
        set count 0
    }
    repair_timing -setup -setup_margin $setup_margin
    repair_timing -hold -hold_margin $hold_margin

    # Shift mode: scan_en and test_mode set, and rst_n timed as the shift
    # constraints time it, from the tester against clk. It drives the
    # reset synchronizer's flip-flops directly, whose removal check the
    # functional constraints leave out. The unset leaves rst_n without an
    # arrival, so the rest of the session no longer times its bound.
    set_case_analysis 1 [get_ports {scan_en test_mode}]
    unset_path_exceptions -hold -from [get_ports rst_n]
    set_input_delay {*}[at_mean_arrival clk] -min 0.0 [get_ports rst_n]
    repair_timing -hold -hold_margin $hold_margin
    unset_input_delay -min [get_ports rst_n]
    set_false_path -hold -from [get_ports rst_n]
    set_case_analysis 0 [get_ports {scan_en test_mode}]

    # Delay cells that hold repair put on long wires are buffered again
    incr count [buffer_macro_pins]
    if {!$on_extracted_wires} { repair_design }
    puts "repair: $count buffers at SRAM pins"
    return $count
}

# ------------------------------------------------------------------
# Routing shared by the route and eco stages
# ------------------------------------------------------------------
# Global route with its congestion report; any overflow, or a report
# without the total, stops the stage.
proc global_route_checked {report} {
    utl::teeStringBegin
    global_route -congestion_report_file $report -verbose
    set messages [utl::teeStringEnd]
    if {![regexp -line {^Total\s.*\s(\d+)\s*$} $messages -> overflow]} {
        error "no overflow figure in the global route report $report"
    }
    if {$overflow > 0} {
        error "global route overflow $overflow ($report)"
    }
    return $overflow
}

# Detailed route, then rounds of antenna repair, each of which reroutes
# the nets it touched. Returns the number of rounds.
proc detailed_route_with_antennas {drc_report antenna_report} {
    global antenna_iterations antenna_ratio_margin antenna_rounds filler_cells
    set arguments [list -output_drc $drc_report -verbose 1 -drc_report_iter_step 10]
    detailed_route {*}$arguments
    set round 0
    while {[check_antennas -report_file $antenna_report] && $round < $antenna_rounds} {
        remove_fillers
        repair_antennas -iterations $antenna_iterations -ratio_margin $antenna_ratio_margin
        filler_placement $filler_cells
        global_connect
        detailed_route {*}$arguments
        incr round
    }
    return $round
}
