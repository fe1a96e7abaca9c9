# ------------------------------------------------------------------
# density_loads.tcl    nets that the density metal must stay away from
# ------------------------------------------------------------------
# The supply wires and fill of the density release couple to the signal
# wires beside, above and below them, and a metal-only change cannot
# resize a driver afterwards. The routed release is therefore timed here
# with its wire capacitance raised by half, and every net that then
# breaks a slew or capacitance limit is listed. The planner keeps its
# supply metal and fill away from those nets' wires (density_plan.py).
# A supply wire on the very next track raised the nets' capacitance by
# 47% in all (run density-3); the planner keeps one track free of them.
set load_margin 1.5
set ::clock_tree_built 1
source [file dirname [info script]]/open.tcl
source [file dirname [info script]]/checked_read.tcl
source [file dirname [info script]]/extract.tcl
foreach name {SPEF OUTPUT} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "density_loads: $name is not set"
    }
}
if {![file isfile $::env(SPEF)]} {
    error "density_loads: no SPEF at $::env(SPEF)"
}
set_propagated_clock [all_clocks]

# ------------------------------------------------------------------
# Parasitics with the margin
# ------------------------------------------------------------------
# The slow corner's capacitance scale times the margin, on every wire
# and coupling capacitance of the extraction. Pin capacitance stays as
# Liberty gives it, since the density metal adds none.
set scale [format %.4f [expr {[dict get $capacitance_scale slow] * $load_margin}]]
set copy [file rootname $::env(OUTPUT)].spef
exec sed -e "0,/^\\*C_UNIT 1 PF/s//*C_UNIT $scale PF/" $::env(SPEF) > $copy
if {[catch {exec grep -m1 -c "^\\*C_UNIT $scale PF" $copy}]} {
    error "density_loads: no capacitance unit of 1 PF to scale in $::env(SPEF)"
}
read_parasitics $copy
check_constraints

# ------------------------------------------------------------------
# Pins over a limit
# ------------------------------------------------------------------
# Each line of the report is a section title, a column header, a rule,
# a blank or a pin that breaks its limit. Any other line stops the run,
# so that a changed report cannot pass as an empty list.
set raw [file rootname $::env(OUTPUT)].report
report_check_types -max_slew -max_capacitance -violators -digits 4 > $raw
set channel [open $raw]
set report [read $channel]
close $channel

set nets {}
set pins 0
foreach line [split $report "\n"] {
    set line [string trim $line]
    if {$line eq "" || [regexp {^-+$} $line] || [regexp {^max (slew|capacitance)$} $line]
        || [regexp {^Pin\s+Limit\s+(Slew|Cap)\s+Slack$} $line]} {
        continue
    }
    if {![regexp {^(\S+)\s+([-0-9.]+)\s+([-0-9.]+)\s+([-0-9.]+) \(VIOLATED\)$} $line -> name limit value slack]} {
        error "density_loads: unread report line '$line'"
    }
    # A port's net carries the port's name
    set pin [get_pins -quiet $name]
    if {$pin ne ""} {
        set net [get_nets -quiet -of_objects $pin]
    } elseif {[get_ports -quiet $name] ne ""} {
        set net [get_nets -quiet $name]
    } else {
        error "density_loads: no pin or port $name"
    }
    if {$net eq ""} {
        error "density_loads: $name is on no net"
    }
    # The database keeps the escapes that the timer's names drop
    set net_name [[sta::sta_to_db_net $net] getName]
    incr pins
    if {![dict exists $nets $net_name]} {
        dict set nets $net_name [format "%s limit %s value %s" $name $limit $value]
    }
}

set channel [open $::env(OUTPUT) w]
puts $channel "# Nets over a slew or capacitance limit with wire capacitance times $load_margin"
puts $channel "# at the slow corner: net, first pin over, its limit and value (ns or pF)"
dict for {net figures} $nets {
    puts $channel "$net $figures"
}
close $channel
file delete $copy
puts "density_loads: $pins pins on [dict size $nets] nets over a limit with wire capacitance times $load_margin"
