# ------------------------------------------------------------------
# eco.tcl    two-corner timing repair on the routed beamformer
# ------------------------------------------------------------------
# The route stage repairs both corners on placement estimates. What the
# extracted wires still miss is repaired here, and the block is routed
# again. A block with nothing to repair passes through unchanged.
source [file dirname [info script]]/settings.tcl
source [file dirname [info script]]/checked_read.tcl
source [file dirname [info script]]/route_settings.tcl
source [file dirname [info script]]/repair.tcl
source [file dirname [info script]]/extract.tcl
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
extract_corners $scratch.spef {slow fast}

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
# Drivers over their limits
# ------------------------------------------------------------------
# repair_design is left out here (see repair.tcl), so a cell that drives
# more extracted load than its capacitance or slew limit allows is moved
# up its own family (sg13g2_buf_4 to sg13g2_buf_8) until it meets the
# limit or the family ends. A driver at the end of its family (a flip-flop
# or a one-size gate on a long wire) gets a buffer beside it that takes
# the whole net. SRAMs and clock nets are left alone.
set electrical_buffer sg13g2_buf_8

# The full reroute below lengthens some wires, so loads and slews are
# judged against their limits divided by this factor.
set electrical_margin 1.15

# Output capacitance limit of each cell in a Liberty file, in pF
proc capacitance_limits {liberty} {
    set limits {}
    set default ""
    set cells {}
    set cell ""
    set channel [open $liberty]
    while {[gets $channel line] >= 0} {
        if {[regexp {^\s*default_max_capacitance\s*:\s*([0-9.]+)} $line -> value]} {
            set default $value
        } elseif {[regexp {^\s*cell\s*\(\s*"?([^")\s]+)"?\s*\)} $line -> cell]} {
            lappend cells $cell
        } elseif {$cell ne "" && [regexp {^\s*max_capacitance\s*:\s*"?([0-9.]+)} $line -> value]} {
            if {![dict exists $limits $cell] || $value < [dict get $limits $cell]} { dict set limits $cell $value }
        }
    }
    close $channel
    foreach cell $cells {
        if {![dict exists $limits $cell] && $default ne ""} { dict set limits $cell $default }
    }
    if {[dict size $limits] == 0} {
        error "no capacitance limit in $liberty"
    }
    return $limits
}

# The lowest slew limit in a Liberty file, in ns
proc sram_slew_limit {liberty} {
    set channel [open $liberty]
    set limits {}
    foreach {match value} [regexp -all -inline {max_transition\s*:\s*"?([0-9.]+)} [read $channel]] {
        lappend limits $value
    }
    close $channel
    if {[llength $limits] == 0} {
        error "no slew limit in $liberty"
    }
    return [tcl::mathfunc::min {*}$limits]
}

set cell_limits [capacitance_limits $::env(CELL_LIB_SLOW)]
set cell_input_slew [sram_slew_limit $::env(CELL_LIB_SLOW)]
set sram_input_slew [sram_slew_limit $::env(SRAM_LIB_SLOW)]
set macro_output_limit [dict get [capacitance_limits $::env(SRAM_LIB_SLOW)] $sram_master]

# Drivers that got a buffer keep the routed wire's parasitics on the
# short net to it until the block is routed again, so they are not
# judged a second time.
set buffered_drivers {}

# A net whose load passes this share of its driver's limit also has the
# slew at its cell inputs judged with the margin, because a weak gate can
# break the slew limit well inside its capacitance limit.
set slew_check_share 0.3

proc violating_nets {} {
    global cell_limits electrical_margin buffered_drivers cell_input_slew slew_check_share
    set scene [sta::find_scene slow]
    set nets {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] in {POWER GROUND CLOCK}} continue
        set driver [cell_driver $net]
        if {$driver eq "" || [dict exists $buffered_drivers [$driver getInst]]} continue
        set master [[[$driver getInst] getMaster] getName]
        if {![dict exists $cell_limits $master]} continue
        set limit [dict get $cell_limits $master]
        set load [expr {[[sta::find_net [$net getName]] capacitance $scene max] * 1e12}]
        if {$load * $electrical_margin > $limit} {
            dict set nets $net 1
        } elseif {$load > $slew_check_share * $limit} {
            foreach term [$net getITerms] {
                if {![$term isInputSignal] || [[[$term getInst] getMaster] isBlock]} continue
                set pin [get_pins -quiet "[[$term getInst] getName]/[[$term getMTerm] getName]"]
                if {$pin ne "" && [get_property $pin slew_max] * $electrical_margin > $cell_input_slew} {
                    dict set nets $net 1
                    break
                }
            }
        }
    }
    utl::teeStringBegin
    report_check_types -max_slew -violators -corner slow
    set report [utl::teeStringEnd]
    foreach {line pin} [regexp -all -line -inline {^(\S+)\s+\S+\s+\S+\s+\S+ \(VIOLATED\)$} $report] {
        set sta_pin [get_pins -quiet $pin]
        if {$sta_pin eq ""} continue
        set net [[sta::sta_to_db_pin $sta_pin] getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
        set driver [cell_driver $net]
        if {$driver ne "" && ![dict exists $buffered_drivers [$driver getInst]]} { dict set nets $net 1 }
    }
    return [dict keys $nets]
}

# The cell output that drives NET, or nothing for an SRAM or a port
proc cell_driver {net} {
    foreach term [$net getITerms] {
        if {[$term isOutputSignal] && ![[[$term getInst] getMaster] isBlock]} { return $term }
    }
    return ""
}

proc sram_inputs {} {
    return [get_pins -quiet -filter "direction == input" -of_objects [get_cells -quiet -filter "ref_name =~ RM_IHPSG13_*" *]]
}

# The hold repair puts delay cells next to the registers, and cells that
# the repair adds get no wire estimate on this view. An SRAM input that a
# cell weaker than the buffer drives from farther than this is therefore
# found by its distance, and gets a buffer beside the driver that takes
# the far inputs.
set sram_reach_um 120

proc buffer_far_sram_inputs {} {
    global macro_input_buffer sram_reach_um cell_limits
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set buffer_limit [dict get $cell_limits $macro_input_buffer]
    set far {}
    foreach pin [sram_inputs] {
        set term [sta::sta_to_db_pin $pin]
        set net [$term getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
        set driver [cell_driver $net]
        if {$driver eq ""} continue
        set master [[[$driver getInst] getMaster] getName]
        if {![dict exists $cell_limits $master] || [dict get $cell_limits $master] >= $buffer_limit} continue
        set box [$term getBBox]
        set driver_box [$driver getBBox]
        set distance [expr {abs([$box xMin] + [$box xMax] - [$driver_box xMin] - [$driver_box xMax]) / 2 +
                            abs([$box yMin] + [$box yMax] - [$driver_box yMin] - [$driver_box yMax]) / 2}]
        if {$distance > $sram_reach_um * $dbu} { dict lappend far $driver $pin }
    }
    dict for {driver pins} $far {
        lassign [[$driver getInst] getLocation] x y
        insert_buffer -load_pins $pins -buffer_cell $macro_input_buffer \
            -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
            -buffer_name sram_in -net_name sram_in_net
    }
    puts "eco: [dict size $far] buffers beside drivers of far SRAM inputs"
    return [dict size $far]
}

# An SRAM input near its slew limit gets a buffer. One beside the driver
# takes the net's slow SRAM inputs when the driver is weaker than the
# buffer, and one beside the pin otherwise, since a buffer beside the pin
# would leave the weak driver on the long wire. The pins are found first,
# since the resizer cannot insert cells while the parasitics come from the
# global route (EST-0104).
proc slow_sram_inputs {} {
    global macro_input_buffer sram_input_slew electrical_margin cell_limits
    set buffer_limit [dict get $cell_limits $macro_input_buffer]
    set at_driver {}
    set at_pin {}
    foreach sta_pin [sram_inputs] {
        set term [sta::sta_to_db_pin $sta_pin]
        set net [$term getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
        if {[get_property $sta_pin slew_max] * $electrical_margin <= $sram_input_slew} continue
        set driver [cell_driver $net]
        if {$driver eq ""} continue
        set master [[[$driver getInst] getMaster] getName]
        if {[dict exists $cell_limits $master] && [dict get $cell_limits $master] < $buffer_limit} {
            dict lappend at_driver $driver $sta_pin
        } else {
            lappend at_pin $term $sta_pin
        }
    }
    return [list $at_driver $at_pin]
}

proc buffer_slow_sram_inputs {slow} {
    global macro_input_buffer buffered_drivers
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    lassign $slow at_driver at_pin
    dict for {driver pins} $at_driver {
        lassign [[$driver getInst] getLocation] x y
        insert_buffer -load_pins $pins -buffer_cell $macro_input_buffer \
            -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
            -buffer_name sram_in -net_name sram_in_net
        dict set buffered_drivers [$driver getInst] 1
    }
    foreach {term sta_pin} $at_pin {
        set box [$term getBBox]
        set macro_box [[$term getInst] getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
        set y [expr {[$box yMin] - [$macro_box yMin] < [$macro_box yMax] - [$box yMax] ?
                     [$macro_box yMin] / double($dbu) - 10 : [$macro_box yMax] / double($dbu) + 6}]
        insert_buffer -load_pins $sta_pin -buffer_cell $macro_input_buffer -location [list $x $y] \
            -buffer_name sram_in -net_name sram_in_net
    }
    set count [expr {[dict size $at_driver] + [llength $at_pin] / 2}]
    puts "eco: $count buffers for slow SRAM inputs"
    return $count
}

proc upsize_electrical {} {
    global dont_use_cells
    set db [ord::get_db]
    set count 0
    for {set pass 0} {$pass < 4} {incr pass} {
        set resized 0
        set drivers {}
        foreach net [violating_nets] {
            set driver [cell_driver $net]
            if {$driver ne ""} { dict set drivers [$driver getInst] 1 }
        }
        foreach inst [dict keys $drivers] {
            if {![regexp {^(.*)_(\d+)$} [[$inst getMaster] getName] -> family size]} continue
            foreach larger {2 4 8 16} {
                if {$larger <= $size} continue
                set master [$db findMaster ${family}_$larger]
                if {$master ne "NULL" && "${family}_$larger" ni $dont_use_cells} {
                    $inst swapMaster $master
                    incr resized
                    break
                }
            }
        }
        if {$resized == 0} break
        incr count $resized
    }
    puts "eco: $count drivers resized for capacitance or slew"
    return $count
}

proc buffer_electrical {{nets ""}} {
    global electrical_buffer buffered_drivers
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    if {$nets eq ""} { set nets [violating_nets] }
    set count 0
    foreach net $nets {
        set driver [cell_driver $net]
        if {$driver eq "" || [string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} continue
        lassign [[$driver getInst] getLocation] x y
        insert_buffer -net [$net getName] -buffer_cell $electrical_buffer \
            -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
            -buffer_name electrical -net_name electrical_net
        dict set buffered_drivers [$driver getInst] 1
        incr count
    }
    puts "eco: $count buffers beside drivers over their limits"
    return $count
}

# ------------------------------------------------------------------
# Late clock branches
# ------------------------------------------------------------------
# Routing every clock net again moves the latest flip-flops too, past the
# insertion limit behind a heavily loaded leaf driver. Clock buffers on
# the way to a register later than this that drive more than this load
# are moved to the largest buffer.
set late_clock_ns         2.55
set late_clock_load_pf    0.2
set late_clock_buffer     sg13g2_buf_16

proc upsize_late_clock_buffers {} {
    global late_clock_ns late_clock_load_pf late_clock_buffer
    set scene [sta::find_scene slow]
    set larger [[ord::get_db] findMaster $late_clock_buffer]
    sta::worst_slack_cmd max
    set buffers {}
    foreach pin [all_registers -clock_pins] {
        set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
        if {[dict size $times] != 1} continue
        set seconds [lindex [dict values [lindex [dict values $times] 0]] 0]
        if {[sta::time_sta_ui $seconds] < $late_clock_ns} continue
        set net [[sta::sta_to_db_pin $pin] getNet]
        while {$net ne "NULL"} {
            set driver [cell_driver $net]
            if {$driver eq ""} break
            set inst [$driver getInst]
            set master [[$inst getMaster] getName]
            if {[string match sg13g2_buf_* $master]} {
                set input [$inst findITerm A]
            } elseif {[string match sg13g2_*lgcp_* $master]} {
                set input [$inst findITerm CLK]
            } else {
                break
            }
            if {$master ne $late_clock_buffer && ![dict exists $buffers $inst]} {
                set load [expr {[[sta::find_net [$net getName]] capacitance $scene max] * 1e12}]
                if {$load > $late_clock_load_pf} { dict set buffers $inst 1 }
            }
            set net [$input getNet]
        }
    }
    foreach inst [dict keys $buffers] {
        $inst swapMaster $larger
    }
    puts "eco: [dict size $buffers] clock buffers on late branches moved to $late_clock_buffer"
    return [dict size $buffers]
}

# ------------------------------------------------------------------
# Repair
# ------------------------------------------------------------------
remove_fillers
set_routing_layers -signal $min_signal_layer-$max_signal_layer -clock $clock_min_layer-$max_signal_layer
foreach {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
set clock_upsized [upsize_late_clock_buffers]
set sram_buffers [buffer_slow_sram_inputs [slow_sram_inputs]]
set upsized [upsize_electrical]
set driver_buffers [buffer_electrical]
set macro_buffers [repair_block $eco_setup_margin_ns $eco_hold_margin_ns 1]
incr upsized [upsize_electrical]
incr driver_buffers [buffer_electrical]

# ------------------------------------------------------------------
# One-size gates on setup paths
# ------------------------------------------------------------------
# The resizer cannot rebuffer on extracted wires (RSZ-0075), and gates
# such as sg13g2_o21ai_1 have no larger size, so a slow edge behind one
# of them can cost a critical path more after routing again than the
# repair saw. A gate at the end of its family on a path within this slack,
# driving more than a tenth of its capacitance limit, gets a buffer
# beside it that takes the whole net.
set critical_slack_ns      0.3
set critical_load_fraction 0.1
set critical_buffer        sg13g2_buf_4

proc buffer_critical_drivers {} {
    global critical_slack_ns critical_load_fraction critical_buffer cell_limits buffered_drivers
    set db [ord::get_db]
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set scene [sta::find_scene slow]
    set drivers {}
    foreach path_end [find_timing_paths -path_delay max -group_path_count 1000 -endpoint_path_count 1 \
                          -slack_max $critical_slack_ns -sort_by_slack -corner slow] {
        foreach pin [[$path_end path] pins] {
            set term [sta::sta_to_db_pin $pin]
            if {$term eq "NULL" || ![$term isOutputSignal]} continue
            set inst [$term getInst]
            set net [$term getNet]
            if {[[$inst getMaster] isBlock] || $net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
            if {[dict exists $buffered_drivers $inst]} continue
            set master [[$inst getMaster] getName]
            if {![regexp {^(.*)_(\d+)$} $master -> family size] || ![dict exists $cell_limits $master]} continue
            set larger 0
            foreach other {2 4 8 16} {
                if {$other > $size && [$db findMaster ${family}_$other] ne "NULL"} { set larger 1 }
            }
            if {$larger || [string match sg13g2_buf_* $master]} continue
            set load [expr {[[sta::find_net [$net getName]] capacitance $scene max] * 1e12}]
            if {$load > $critical_load_fraction * [dict get $cell_limits $master]} { dict set drivers $inst $net }
        }
    }
    dict for {inst net} $drivers {
        lassign [$inst getLocation] x y
        insert_buffer -net [$net getName] -buffer_cell $critical_buffer \
            -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
            -buffer_name critical -net_name critical_net
        dict set buffered_drivers $inst 1
    }
    puts "eco: [dict size $drivers] buffers beside one-size gates on setup paths"
    return [dict size $drivers]
}
set critical_buffers [buffer_critical_drivers]

# ------------------------------------------------------------------
# Hold on input ports
# ------------------------------------------------------------------
# An input's hold slack can rest on a detour of its wire to the first
# register, which the full reroute below may take away. The inputs
# therefore get more hold margin, by a tighter minimum input delay
# while this repair runs, and the constraints are read again after it.
# Their setup has about 3 ns to spare.
set eco_port_hold_margin_ns 0.3
set core_inputs [get_ports {smp_data[*] smp_strobe fire_strobe fire_bank}]
set bus_inputs  [get_ports {ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hwdata[*] ahb_hready}]
set_input_delay {*}[at_mean_arrival clk]  -min -$eco_port_hold_margin_ns $core_inputs
set_input_delay {*}[at_mean_arrival hclk] -min -$eco_port_hold_margin_ns $bus_inputs
repair_timing -hold -hold_margin $eco_hold_margin_ns
read_constraints $::env(SDC)
incr sram_buffers [buffer_far_sram_inputs]
detailed_placement
check_placement -verbose
global_connect

# ------------------------------------------------------------------
# Route again
# ------------------------------------------------------------------
# A fresh detailed router cannot take this block's own routing back. It
# stops on non-orthogonal segments (DRT-1010) that it made from its own
# wiring at the off-grid SRAM pins and ports, and around the repaired
# cells it meets hundreds of times the route stage's violations, even
# with every other cell locked. Every signal wire is therefore routed
# again, as the route stage routes it. The incremental global route,
# which keeps the old guides, overflows in antenna repair.
set rerouted 0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} continue
    odb::dbWire_destroy [$net getWire]
    incr rerouted
}
global_route_checked $reports/eco_congestion.rpt

# ------------------------------------------------------------------
# Loads on the new global route
# ------------------------------------------------------------------
# The outer SRAM rows face their pins into a channel, so a wire to such a
# pin runs through one of the channel's ends and can be several times the
# distance between the pins. Loads, SRAM input slews and SRAM output
# loads are therefore judged again on the global route, and the block is routed globally
# once more after each round that changed anything. A buffer beside a weak
# driver can leave the far end of such a wire near its limit, which the
# next round buffers beside the pin.
# The platform's layer values put Metal5 at 0.086 fF/um, against about
# 0.18 fF/um in a fit of the extracted routed nets longer than 100 um.
# The check takes the fitted values on Metal2 to Metal5 times the slow
# corner's 1.12.
set route_check_capacitance {Metal2 1.70e-4 Metal3 1.83e-4 Metal4 1.85e-4 Metal5 2.05e-4}
foreach {layer capacitance} $route_check_capacitance {
    set_layer_rc -layer $layer -capacitance $capacitance
}
set route_upsized 0
set route_buffers 0
for {set route_round 0} {$route_round < 3} {incr route_round} {
    estimate_parasitics -global_routing
    set buffered_drivers {}
    set upsized_now [upsize_electrical]
    set slow_nets [violating_nets]
    set slow_inputs [slow_sram_inputs]
    set loaded_outputs [macro_outputs_over $electrical_margin]
    estimate_parasitics -placement
    set buffers_now [buffer_slow_sram_inputs $slow_inputs]
    incr buffers_now [buffer_macro_outputs $loaded_outputs]
    if {[llength $slow_nets] > 0} { incr buffers_now [buffer_electrical $slow_nets] }
    incr route_upsized $upsized_now
    incr route_buffers $buffers_now
    if {$upsized_now + $buffers_now == 0} break
    detailed_placement
    check_placement -verbose
    global_connect
    global_route_checked $reports/eco_congestion.rpt
}
repair_antennas -iterations $antenna_iterations -ratio_margin $antenna_ratio_margin
filler_placement $filler_cells
global_connect
check_placement -verbose
set round [detailed_route_with_antennas $reports/eco_drc.rpt $reports/eco_antennas.txt]

# Signal nets left in a violation are routed once more from their guides.
set rerouted_again 0
if {[detailed_route_num_drvs] > 0} {
    set channel [open $reports/eco_drc.rpt]
    set names [lsort -unique [regexp -all -inline {net:\S+} [read $channel]]]
    close $channel
    foreach name $names {
        set net [$block findNet [string range $name 4 end]]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} continue
        odb::dbWire_destroy [$net getWire]
        incr rerouted_again
    }
    if {$rerouted_again > 0} {
        detailed_route -output_drc $reports/eco_drc.rpt -verbose 1 -drc_report_iter_step 10
    }
}
puts "eco: $rerouted_again nets in violation routed again"
set antennas [check_antennas -report_file $reports/eco_antennas.txt]
set violations [detailed_route_num_drvs]
write_db $::env(OUTPUT)

# ------------------------------------------------------------------
# Timing after the repair
# ------------------------------------------------------------------
extract_corners $scratch.spef {slow fast}
set after [slack_line after]
puts $after
report_check_types -max_slew -max_capacitance -violators -corner slow > $reports/eco_electrical.txt
set channel [open $reports/eco_summary.txt w]
puts $channel $before
puts $channel $after
puts $channel "eco nets_rerouted=$rerouted clock_upsized=$clock_upsized macro_buffers=$macro_buffers sram_buffers=$sram_buffers upsized=$upsized driver_buffers=$driver_buffers route_upsized=$route_upsized route_buffers=$route_buffers critical_buffers=$critical_buffers antenna_rounds=$round rerouted_again=$rerouted_again drc_violations=$violations antenna_violations=$antennas"
close $channel
