# ------------------------------------------------------------------
# clock_report.tcl    insertion delay and skew of the built tree
# ------------------------------------------------------------------
# Latencies are taken from the clock pin through the built tree, with
# extracted parasitics where SPEF names them and placement estimates
# otherwise, at the corner of the Liberty files loaded.
source [file dirname [info script]]/checked_read.tcl
if {![file isfile $::env(INPUT)]} {
    error "no database at $::env(INPUT)"
}
set limits [file dirname [info script]]/cts_settings.tcl
if {[info exists ::env(LIMITS)]} {
    set limits $::env(LIMITS)
}
if {![file isfile $limits]} {
    error "no limits file at $limits"
}
source $limits
foreach name {insertion_limit_ns macro_early_ns macro_tap_tolerance_ns} {
    if {![info exists $name] || ![string is double -strict [set $name]]} {
        error "$limits gives no number for $name"
    }
}

set ::clock_tree_built 1
source [file dirname [info script]]/open.tcl
if {[info exists ::env(SPEF)]} {
    if {![file isfile $::env(SPEF)]} {
        error "no parasitics at $::env(SPEF)"
    }
    read_parasitics $::env(SPEF)
    set parasitics extracted
} else {
    set_wire_rc -clock -layer $clock_estimate_layer
    estimate_parasitics -placement
    set parasitics placement
}
set reports $::env(REPORT_DIR)

# ------------------------------------------------------------------
# Latency of every register and macro clock pin
# ------------------------------------------------------------------
# The mean of early and late arrival, as the port budgets take it
proc pin_latency {pin} {
    set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
    if {[dict size $times] != 1} { return {} }
    lassign [dict values [lindex [dict values $times] 0]] seconds
    return [list [lindex [dict keys $times] 0] [sta::time_sta_ui $seconds]]
}

sta::worst_slack_cmd max
set figures {}
foreach pin [all_registers -clock_pins] {
    set cell [get_property [get_cells -of_objects $pin] ref_name]
    set kind [expr {[string match RM_IHPSG13_* $cell] ? "macros" : "flops"}]
    set latency [pin_latency $pin]
    if {$latency eq ""} {
        error "no propagated clock at [get_full_name $pin]"
    }
    lassign $latency clock time
    if {![string is double -strict $time]} {
        error "unparsed latency '$time' at [get_full_name $pin]"
    }
    dict lappend figures $clock,$kind $time
    dict set names $clock,$kind,$time [get_full_name $pin]
}

# ------------------------------------------------------------------
# Figures and limits
# ------------------------------------------------------------------
set failures 0
set channel [open $reports/clock_report.txt w]
set clocks {}
foreach key [dict keys $figures] {
    lappend clocks [lindex [split $key ,] 0]
}
foreach clock [lsort -unique $clocks] {
    if {![dict exists $figures $clock,flops]} {
        error "clock $clock reaches no flip-flop"
    }
    set flops  [lsort -real [dict get $figures $clock,flops]]
    set first  [lindex $flops 0]
    set last   [lindex $flops end]
    set mean   [expr {[tcl::mathop::+ {*}$flops] / [llength $flops]}]
    set line [format "clock_latency clock=%s parasitics=%s sinks=flops count=%d min_ns=%.3f mean_ns=%.3f max_ns=%.3f skew_ns=%.3f" \
        $clock $parasitics [llength $flops] $first $mean $last [expr {$last - $first}]]
    puts $line
    puts $channel $line
    puts $channel "  earliest [dict get $names $clock,flops,$first]"
    puts $channel "  latest   [dict get $names $clock,flops,$last]"

    if {$clock eq "clk" && $last >= $insertion_limit_ns} {
        set line [format "FAIL insertion clock=%s max_ns=%.3f limit_ns=%.3f" $clock $last $insertion_limit_ns]
        puts $line
        puts $channel $line
        incr failures
    }

    if {![dict exists $figures $clock,macros]} continue
    foreach time [lsort -real [dict get $figures $clock,macros]] {
        set early [expr {$mean - $time}]
        set line [format "macro_latency clock=%s pin=%s latency_ns=%.3f early_ns=%.3f" \
            $clock [dict get $names $clock,macros,$time] $time $early]
        puts $line
        puts $channel $line
        if {abs($early - $macro_early_ns) > $macro_tap_tolerance_ns} {
            set line [format "FAIL macro_early pin=%s early_ns=%.3f target_ns=%.3f" \
                [dict get $names $clock,macros,$time] $early $macro_early_ns]
            puts $line
            puts $channel $line
            incr failures
        }
    }
}
close $channel

if {$failures} {
    error "clock_report: $failures failures"
}
puts "clock_report: PASS"
