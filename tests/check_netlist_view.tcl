# ------------------------------------------------------------------
# check_netlist_view.tcl    supply netlist linked against the kit's LEF
# ------------------------------------------------------------------
foreach name {NETLIST DESIGN LEF_FILES} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "check_netlist_view: $name is not set"
    }
}
foreach path [concat $::env(NETLIST) $::env(LEF_FILES)] {
    if {![file isfile $path]} {
        error "check_netlist_view: no file at $path"
    }
}

foreach lef $::env(LEF_FILES) { read_lef $lef }

# The kit's Liberty files have no supply pins, so the netlist is linked
# against the LEF alone and the link's note of every cell without a
# Liberty view is expected. Any other message stops the check, because
# the reader only warns about a pin or a cell that it cannot find.
utl::teeStringBegin
read_verilog $::env(NETLIST)
link_design $::env(DESIGN)
set messages [utl::teeStringEnd]
foreach line [split $messages \n] {
    if {[regexp {WARNING|ERROR} $line] && ![regexp {ORD-2011} $line]} {
        error "$::env(NETLIST): $line"
    }
}
set block [ord::get_db_block]

# ------------------------------------------------------------------
# Supply pins
# ------------------------------------------------------------------
# Every supply pin of every cell and macro is on the one net of its
# type, and that net is a port of the block.
set nets     {POWER {} GROUND {}}
set floating {}
set count    0
foreach inst [$block getInsts] {
    incr count
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type ni {POWER GROUND}} continue
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            lappend floating "[$inst getName]/[[$iterm getMTerm] getName]"
        } else {
            dict lappend nets $type [$net getName]
        }
    }
}
set failures 0
foreach type {POWER GROUND} {
    set names [lsort -unique [dict get $nets $type]]
    set ported [expr {[llength $names] == 1 && [$block findBTerm [lindex $names 0]] ne "NULL"}]
    puts [format "%s %-8s %d pins on nets {%s}" [expr {$ported ? "PASS" : "FAIL"}] [string tolower $type] \
        [llength [dict get $nets $type]] [lrange $names 0 4]]
    if {!$ported} { incr failures }
}
puts [format "%s floating %d supply pins unconnected {%s}" [expr {[llength $floating] ? "FAIL" : "PASS"}] \
    [llength $floating] [lrange $floating 0 4]]
if {[llength $floating]} { incr failures }

if {$failures} {
    error "check_netlist_view: $failures failures"
}
puts "check_netlist_view: PASS, $count instances"
