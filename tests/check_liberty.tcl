# ------------------------------------------------------------------
# check_liberty.tcl    timing model of one corner against the block
# ------------------------------------------------------------------
foreach name {INPUT LIBERTY CORNER} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "check_liberty: $name is not set"
    }
}
foreach name {INPUT LIBERTY} {
    if {![file isfile $::env($name)]} {
        error "check_liberty: no file at $::env($name)"
    }
}
set corner $::env(CORNER)
if {![regexp {^[a-z]+_(\d+)p(\d+)V_(m?)(\d+)C$} $corner -> volts decimals minus degrees]} {
    error "check_liberty: corner $corner gives no voltage and temperature"
}

# Only the database is read, for the ports, so the model is the one
# Liberty library in the timer.
read_db $::env(INPUT)
set block  [ord::get_db_block]
set design [$block getName]

# The reader only warns about a group that it skips
utl::teeStringBegin
read_liberty $::env(LIBERTY)
set messages [utl::teeStringEnd]
if {[regexp -line {^.*(WARNING|ERROR|Warning|Error).*$} $messages line]} {
    error "$::env(LIBERTY): $line"
}

set failures 0
proc report {name passed detail} {
    puts [format "%s %-12s %s" [expr {$passed ? "PASS" : "FAIL"}] $name $detail]
    if {!$passed} { incr ::failures }
}

# ------------------------------------------------------------------
# Library and conditions
# ------------------------------------------------------------------
set library ${design}_$corner
set cells [get_lib_cells -quiet $library/$design]
report cell [expr {[llength $cells] == 1}] "[llength $cells] cell $design in library $library"
if {[llength $cells] != 1} {
    error "check_liberty: $failures failures"
}

set channel [open $::env(LIBERTY)]
set text [read $channel]
close $channel
set conditions {}
foreach name {nom_voltage nom_temperature} {
    if {![regexp -line "^\\s*$name\\s*:\\s*(\[-0-9.\]+)\\s*;" $text -> value]} {
        error "check_liberty: $::env(LIBERTY) has no $name"
    }
    dict set conditions $name $value
}
set volts   "$volts.$decimals"
set degrees [expr {$minus eq "m" ? -$degrees : $degrees}]
report conditions [expr {abs([dict get $conditions nom_voltage] - $volts) < 1e-6 && \
                         abs([dict get $conditions nom_temperature] - $degrees) < 1e-6}] \
    "[dict get $conditions nom_voltage] V, [dict get $conditions nom_temperature] C for corner $corner"

# ------------------------------------------------------------------
# Pins
# ------------------------------------------------------------------
set directions {INPUT input OUTPUT output INOUT bidirectional}
set pins {}
foreach pin [get_lib_pins $library/$design/*] {
    if {![$pin is_bus]} { dict set pins [get_name $pin] [get_property $pin direction] }
}
set missing {}
set wrong   {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set name [$bterm getName]
    if {![dict exists $pins $name]} {
        lappend missing $name
    } elseif {[dict get $pins $name] ne [dict get $directions [$bterm getIoType]]} {
        lappend wrong "$name [dict get $pins $name]"
    }
}
report pins [expr {![llength $missing] && ![llength $wrong]}] \
    "[dict size $pins] pins, missing {[lrange $missing 0 4]}, wrong {[lrange $wrong 0 4]}"

set clocks {}
foreach name {clk hclk} {
    set pattern [format {pin\("?%s"?\)\s*\x7b[^\x7d]*clock\s*:\s*true} $name]
    if {[regexp $pattern $text]} { lappend clocks $name }
}
report clocks [expr {[llength $clocks] == 2}] "clock pins {$clocks}"

if {$failures} {
    error "check_liberty: $failures failures"
}
puts "check_liberty: PASS"
