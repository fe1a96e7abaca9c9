# ------------------------------------------------------------------
# power_idle.tcl    block power of one simulated activity window
# ------------------------------------------------------------------
source [file dirname [info script]]/cts_settings.tcl

if {![file isfile $::env(INPUT)]} {
    error "no database at $::env(INPUT)"
}
foreach lib $::env(LIB_FILES) { read_liberty $lib }
read_db $::env(INPUT)
set block [ord::get_db_block]

# ------------------------------------------------------------------
# Netlist names
# ------------------------------------------------------------------
# With NAMES set, only the names that the window traces are built from
# are written: signal ports, register outputs and every leaf pin.
if {[info exists ::env(NAMES)]} {
    set names [open $::env(NAMES) w]
    foreach port [get_ports *] {
        set name [get_full_name $port]
        if {[[$block findBTerm $name] getSigType] in {POWER GROUND}} continue
        puts $names "port $name"
    }
    foreach pin [get_pins -of_objects [all_registers -cells] -filter "direction==output"] {
        puts $names "register [get_full_name $pin]"
    }
    foreach pin [get_pins -hierarchical *] {
        puts $names "pin [get_full_name $pin]"
    }
    close $names
    exit
}

# ------------------------------------------------------------------
# Constraints on the built tree
# ------------------------------------------------------------------
# Clocks are propagated from here on, as in the clock report
set ::clock_tree_built 1
utl::teeStringBegin
read_sdc $::env(SDC)
set sdc_messages [utl::teeStringEnd]
if {[regexp -line {^.*(WARNING|ERROR).*$} $sdc_messages line]} {
    error "$::env(SDC): $line"
}

# ------------------------------------------------------------------
# Parasitics
# ------------------------------------------------------------------
# A SPEF that names a net or pin missing from the database belongs to
# another run, so any warning of the read stops the run.
if {[info exists ::env(SPEF)]} {
    if {![file isfile $::env(SPEF)]} {
        error "no parasitics at $::env(SPEF)"
    }

    # read_spef takes a node net:1 of a net named like an instance for a
    # pin of that instance, and drops the node with its wire.
    set shared {}
    foreach net [$block getNets] {
        if {[$block findInst [$net getName]] ne "NULL"} { lappend shared [$net getName] }
    }
    if {[llength $shared]} {
        error "[llength $shared] nets share their name with an instance, first [lindex $shared 0]"
    }

    utl::teeStringBegin
    read_spef $::env(SPEF)
    set spef_messages [utl::teeStringEnd]
    if {[regexp -line {^.*(WARNING|ERROR).*$} $spef_messages line]} {
        error "$::env(SPEF): $line"
    }
    utl::teeStringBegin
    report_parasitic_annotation
    set annotation [utl::teeStringEnd]
    if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]} {
        error "unparsed parasitic annotation: $annotation"
    }
    puts "parasitics extracted unannotated_drivers $unannotated"
} else {
    source $::env(RC_FILE)
    set_wire_rc -clock -layer $clock_estimate_layer
    estimate_parasitics -placement
    puts "parasitics placement"
}

# ------------------------------------------------------------------
# Clock network
# ------------------------------------------------------------------
# OpenSTA caps a pin's activity at one transition per slew. A clock
# port that still drives its sinks directly has slews of nanoseconds,
# which would cap the clock, so a database without a tree is refused.
set root_nets {}
foreach clock [all_clocks] {
    foreach port [get_property $clock sources] {
        set net [get_nets [[[$block findBTerm [get_full_name $port]] getNet] getName]]
        set loads [get_pins -of_objects $net -filter "direction==input"]
        if {[llength $loads] > $clock_fanout_limit} {
            error "[get_full_name $port] drives [llength $loads] pins, so $::env(INPUT) has no clock tree"
        }
        puts [format "clock_root %s net %s cap_f %.6e period_ns %.4f" [get_full_name $clock] \
            [get_full_name $net] [$net capacitance [sta::cmd_scene] max] [get_property $clock period]]

        # The root is the end of the repeater chain from the port
        while {[llength $loads] == 1 && [get_property [get_cells -of_objects $loads] is_buffer]} {
            set net [get_nets -of_objects [get_pins -of_objects [get_cells -of_objects $loads] -filter "direction==output"]]
            set loads [get_pins -of_objects $net -filter "direction==input"]
        }
        dict set root_nets [get_full_name $net] 1
    }
}

set clock_pins {}
set clock_nets [sta::find_all_clk_nets]
foreach db_net $clock_nets {
    foreach pin [get_pins -of_objects [get_nets [$db_net getName]]] {
        dict set clock_pins [get_full_name $pin] 1
    }
}
puts "clock_network nets [llength $clock_nets] pins [dict size $clock_pins]"

# ------------------------------------------------------------------
# Activity
# ------------------------------------------------------------------
read_vcd -scope $::env(SCOPE) $::env(VCD)
report_activity_annotation

# Tie cells are roots of the timing graph, and OpenSTA gives every root
# without a trace the default input activity, a tenth of the fastest
# clock. Their outputs are set constant instead.
foreach {cell duty} {sg13g2_tiehi 1 sg13g2_tielo 0} {
    set ties [get_pins -quiet -of_objects [get_cells -quiet -filter "ref_name==$cell" *] -filter "direction==output"]
    if {[llength $ties]} {
        set_power_activity -pins $ties -density 0 -duty $duty
    }
    puts "tie_cells $cell [llength $ties]"
}

set traced {}
set channel [open $::env(TRACED)]
while {[gets $channel name] >= 0} {
    dict set traced $name 1
}
close $channel

# Origin of each leaf pin's activity
set origins {}
foreach pin [get_pins -hierarchical *] {
    set name [get_full_name $pin]
    set origin [lindex [get_property $pin activity] 2]
    dict incr origins "all $origin"
    if {[dict exists $clock_pins $name]} { dict incr origins "clock $origin" }
    if {[dict exists $traced $name]} { dict incr origins "traced $origin" }
}
dict for {key count} $origins {
    puts "activity [lindex $key 0] [lindex $key 1] $count"
}

# Gates on the root nets
set root_gates {}
foreach gate [get_cells -filter "ref_name==$root_gate_cell" *] {
    set clock_pin [get_pins -of_objects $gate -filter "lib_pin_name==CLK"]
    if {![dict exists $root_nets [get_full_name [get_nets -of_objects $clock_pin]]]} {
        continue
    }
    lappend root_gates $gate
    set gated_clock [get_pins -of_objects $gate -filter "lib_pin_name==GCLK"]
    lassign [get_property $gated_clock activity] density duty origin
    puts [format "clock_gate %s density_per_ns %.4f duty %.4f origin %s" \
        [get_full_name $gate] [expr {$density * 1e-9}] $duty $origin]
}

# ------------------------------------------------------------------
# Power
# ------------------------------------------------------------------
report_power -digits 4
report_power -format json -digits 6 > $::env(REPORT)
if {[llength $root_gates]} {
    report_power -instances $root_gates -digits 4
}
