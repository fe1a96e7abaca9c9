# ------------------------------------------------------------------
# clock_report.tcl    insertion delay, skew and SRAM clock lead
# ------------------------------------------------------------------
# Latencies are taken from the clock pin through the built tree, with
# extracted parasitics where SPEF names them and placement estimates
# otherwise, at the slow and fast corners.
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
foreach name {insertion_limit_ns macro_lead_min_ns macro_lead_max_ns macro_lead_fast_min_ns macro_lead_fast_max_ns} {
    if {![info exists $name] || ![string is double -strict [set $name]]} {
        error "$limits gives no number for $name"
    }
}
set windows [dict create \
    slow [list $macro_lead_min_ns $macro_lead_max_ns] \
    fast [list $macro_lead_fast_min_ns $macro_lead_fast_max_ns]]

# ------------------------------------------------------------------
# Views and parasitics of both corners
# ------------------------------------------------------------------
# Each corner reads its own Liberty files, so open.tcl reads none.
foreach name {LIB_FILES FAST_LIB_FILES} {
    if {![info exists ::env($name)] || [llength $::env($name)] == 0} {
        error "no Liberty files in $name"
    }
}
define_corners slow fast
foreach lib $::env(LIB_FILES) { read_liberty -corner slow $lib }
foreach lib $::env(FAST_LIB_FILES) { read_liberty -corner fast $lib }
set ::env(LIB_FILES) {}

set ::clock_tree_built 1
source [file dirname [info script]]/open.tcl

# The make targets name only the slow parasitics. The fast ones lie
# beside them, written by the same extraction.
if {[info exists ::env(SPEF)]} {
    set fast_spef [regsub {\.slow\.spef$} $::env(SPEF) .fast.spef]
    if {[info exists ::env(FAST_SPEF)]} {
        set fast_spef $::env(FAST_SPEF)
    }
    foreach {corner spef} [list slow $::env(SPEF) fast $fast_spef] {
        if {$corner eq "fast" && $spef eq $::env(SPEF)} {
            error "no fast parasitics beside $::env(SPEF)"
        }
        if {![file isfile $spef]} {
            error "no parasitics at $spef"
        }
        read_parasitics $spef -corner $corner
    }
    set parasitics extracted
} else {
    set_wire_rc -clock -layer $clock_estimate_layer
    estimate_parasitics -placement
    set parasitics placement
}
set reports $::env(REPORT_DIR)

# ------------------------------------------------------------------
# Branch of every clock pin
# ------------------------------------------------------------------
# The clock gates above a net, from the root down. The walk stops at a
# port and fails on any driver that is not a buffer or a clock gate.
proc gates_above {net} {
    global gates_cache
    set key [$net getName]
    if {[info exists gates_cache($key)]} { return $gates_cache($key) }
    set driver ""
    foreach term [$net getITerms] {
        if {[$term isOutputSignal]} { set driver [$term getInst] }
    }
    if {$driver eq ""} {
        if {[llength [$net getBTerms]] == 0} { error "clock net $key has no driver" }
        set gates_cache($key) {}
        return {}
    }
    set master [[$driver getMaster] getName]
    if {[string match sg13g2_slgcp_* $master]} {
        # OpenDB escapes the brackets of instance names
        set name  [string map {\\ {}} [$driver getName]]
        set gates [concat [gates_above [[$driver findITerm CLK] getNet]] [list $name]]
    } elseif {[regexp {^sg13g2_(buf|inv)_} $master]} {
        set gates [gates_above [[$driver findITerm A] getNet]]
    } else {
        error "unparsed clock driver [$driver getName] ($master) on $key"
    }
    set gates_cache($key) $gates
    return $gates
}

# Latency at each corner, the mean of early and late arrival as the
# port budgets take it
proc pin_latency {pin} {
    set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
    if {[dict size $times] != 1} { return {} }
    return [list [lindex [dict keys $times] 0] [lindex [dict values $times] 0]]
}

sta::worst_slack_cmd max
set flops  {}
set macros {}
foreach pin [all_registers -clock_pins] {
    set name  [get_full_name $pin]
    set cell  [get_cells -of_objects $pin]
    set gates [gates_above [[sta::sta_to_db_pin $pin] getNet]]
    set top   [expr {[llength $gates] ? [lindex $gates 0] : "ungated"}]
    set leaf  [expr {[llength $gates] ? [lindex $gates end] : "ungated"}]

    set latency [pin_latency $pin]
    if {$latency eq ""} {
        error "no propagated clock at $name"
    }
    lassign $latency clock times
    foreach corner {slow fast} {
        if {![dict exists $times $corner] || ![string is double -strict [dict get $times $corner]]} {
            error "no $corner latency at $name"
        }
        dict set times $corner [sta::time_sta_ui [dict get $times $corner]]
    }
    set record [list $name $clock $top $leaf $times]
    if {[string match RM_IHPSG13_* [get_property $cell ref_name]]} {
        lappend macros $record
    } else {
        lappend flops $record
    }
}

# ------------------------------------------------------------------
# Figures and limits
# ------------------------------------------------------------------
set failures 0
set channel [open $reports/clock_report.txt w]

proc say {line} {
    global channel
    puts $line
    puts $channel $line
}

proc fail {line} {
    global failures
    say "FAIL $line"
    incr failures
}

# Count, spread and the earliest and latest pins of a group of records
proc spread {records corner} {
    set ordered [lsort -real -index 1 [lmap record $records {
        list [lindex $record 0] [dict get [lindex $record 4] $corner]
    }]]
    set times [lmap entry $ordered {lindex $entry 1}]
    set mean  [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    lassign [lindex $ordered 0] first_pin first
    lassign [lindex $ordered end] last_pin last
    return [list [llength $times] $first $mean $last $first_pin $last_pin]
}

proc spread_line {label records corner} {
    lassign [spread $records $corner] count first mean last
    return [format "%s count=%d min_ns=%.3f mean_ns=%.3f max_ns=%.3f skew_ns=%.3f" \
        $label $count $first $mean $last [expr {$last - $first}]]
}

set clocks [lsort -unique [lmap record $flops {lindex $record 1}]]
foreach record $macros {
    if {[lindex $record 1] ni $clocks} {
        error "clock [lindex $record 1] reaches no flip-flop"
    }
}

foreach corner {slow fast} {
    foreach clock $clocks {
        set members [lmap record $flops {expr {[lindex $record 1] eq $clock ? $record : [continue]}}]
        lassign [spread $members $corner] count first mean last first_pin last_pin
        say [spread_line "clock_latency clock=$clock corner=$corner parasitics=$parasitics sinks=flops" $members $corner]
        puts $channel "  earliest $first_pin"
        puts $channel "  latest   $last_pin"
        if {$corner eq "slow" && $clock eq "clk" && $last >= $insertion_limit_ns} {
            fail [format "insertion clock=%s max_ns=%.3f limit_ns=%.3f" $clock $last $insertion_limit_ns]
        }

        # Top-level branches, then the flip-flops of each gate's own
        # subtree, which go to the report file only
        foreach level {top leaf} index {2 3} {
            set groups {}
            foreach record $members { dict lappend groups [lindex $record $index] $record }
            foreach branch [lsort [dict keys $groups]] {
                set line [spread_line "branch_latency clock=$clock corner=$corner level=$level branch=$branch" \
                    [dict get $groups $branch] $corner]
                if {$level eq "top"} { say $line } else { puts $channel $line }
            }
        }

        # SRAM clock pins against the flip-flops' mean
        lassign [dict get $windows $corner] low high
        foreach record [lsort -index 0 $macros] {
            lassign $record name macro_clock top leaf times
            if {$macro_clock ne $clock} continue
            set lead [expr {$mean - [dict get $times $corner]}]
            say [format "macro_lead clock=%s corner=%s pin=%s branch=%s latency_ns=%.3f lead_ns=%.3f window_ns=%.2f..%.2f" \
                $clock $corner $name $top [dict get $times $corner] $lead $low $high]
            if {$lead < $low || $lead > $high} {
                fail [format "macro_lead corner=%s pin=%s lead_ns=%.3f window_ns=%.2f..%.2f" \
                    $corner $name $lead $low $high]
            }
        }
    }
}
close $channel

if {$failures} {
    error "clock_report: $failures failures"
}
puts "clock_report: PASS"
