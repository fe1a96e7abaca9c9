# ------------------------------------------------------------------
# wire_report.tcl    long SRAM pin nets and weak drivers on the global route
# ------------------------------------------------------------------

# Global route length of every net, in um
proc global_route_lengths {file} {
    suppress_message GRT 237
    report_wire_length -net [get_nets *] -global_route -file $file
    unsuppress_message GRT 237
    set lengths [dict create]
    set channel [open $file]
    gets $channel
    while {[gets $channel line] >= 0} {
        if {![regexp {^grt: (\S+) ([0-9.eE+-]+) \d+} $line -> name length]} {
            close $channel
            error "unparsed wire length line: $line"
        }
        dict set lengths $name $length
    }
    close $channel
    return $lengths
}

proc net_length {lengths net} {
    set name [$net getName]
    if {![dict exists $lengths $name]} { error "no global route length for net $name" }
    return [dict get $lengths $name]
}

proc pin_centre {term} {
    set box [$term getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Cells that the resizer cannot size up: delay cells, and gates whose
# family has a single drive strength
proc weak_masters {} {
    set sizes [dict create]
    foreach cell [get_lib_cells */sg13g2_*] {
        set name [get_name $cell]
        if {[regexp {^(.*)_(\d+)$} $name -> family]} { dict lappend sizes $family $name }
    }
    set weak {}
    dict for {family names} $sizes {
        if {[string match sg13g2_dly* $family] || [llength [lsort -unique $names]] == 1} {
            lappend weak {*}$names
        }
    }
    return $weak
}

proc report_sram_wires {lengths_file report} {
    set block  [ord::get_db_block]
    set dbu    [$block getDbUnitsPerMicron]
    set length [global_route_lengths $lengths_file]
    set weak   [weak_masters]

    set sram_rows {}
    foreach macro [$block getInsts] {
        if {![[$macro getMaster] isBlock]} continue
        foreach term [$macro getITerms] {
            set net [$term getNet]
            if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || ![$term isInputSignal]} continue
            set driver ""
            foreach other [$net getITerms] {
                if {[$other isOutputSignal]} { set driver $other }
            }
            if {$driver eq ""} continue
            lassign [pin_centre $term] x0 y0
            lassign [pin_centre $driver] x1 y1
            set distance [expr {(abs($x1 - $x0) + abs($y1 - $y0)) / double($dbu)}]
            set wire [net_length $length $net]
            lappend sram_rows [list $wire $distance [$macro getName]/[[$term getMTerm] getName] \
                [[[$driver getInst] getMaster] getName]]
        }
    }
    set sram_rows [lsort -real -decreasing -index 0 $sram_rows]

    set weak_rows {}
    foreach inst [$block getInsts] {
        set master [[$inst getMaster] getName]
        if {[lsearch -exact $weak $master] < 0} continue
        foreach term [$inst getITerms] {
            set net [$term getNet]
            if {![$term isOutputSignal] || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
            if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
            set wire [net_length $length $net]
            if {$wire > 300.0} { lappend weak_rows [list $wire $master [$inst getName]] }
        }
    }
    set weak_rows [lsort -real -decreasing -index 0 $weak_rows]

    set over_two 0
    foreach row $sram_rows {
        if {[lindex $row 0] > 2.0 * max([lindex $row 1], 50.0)} { incr over_two }
    }
    set delay_count 0
    foreach row $weak_rows {
        if {[string match sg13g2_dly* [lindex $row 1]]} { incr delay_count }
    }
    set top [lindex $sram_rows 0]
    set line [format "sram_wires pins=%d longest_um=%.1f longest_ratio=%.2f over_twice_distance=%d weak_drivers_over_300um=%d delay_cells_over_300um=%d" \
        [llength $sram_rows] [lindex $top 0] [expr {[lindex $top 0] / max([lindex $top 1], 1.0)}] $over_two \
        [llength $weak_rows] $delay_count]
    set channel [open $report w]
    puts $channel $line
    puts $channel "\nLongest SRAM input nets (global route um, driver distance um, ratio, pin, driver)"
    foreach row [lrange $sram_rows 0 19] {
        lassign $row wire distance pin master
        puts $channel [format "%8.1f %8.1f %6.2f  %s  %s" $wire $distance [expr {$wire / max($distance, 1.0)}] $pin $master]
    }
    puts $channel "\nDelay cells and one-size gates driving over 300 um (global route um, cell, instance)"
    foreach row $weak_rows {
        puts $channel [format "%8.1f  %s  %s" {*}$row]
    }
    close $channel
    puts $line
    return $line
}
