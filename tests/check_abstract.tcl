# ------------------------------------------------------------------
# check_abstract.tcl    abstract LEF against the routed block
# ------------------------------------------------------------------
foreach name {INPUT LEF} {
    if {![info exists ::env($name)] || ![file isfile $::env($name)]} {
        error "check_abstract: no file for $name"
    }
}
source [file dirname [info script]]/../flow/settings.tcl

read_db $::env(INPUT)
set block  [ord::get_db_block]
set design [$block getName]
set tech   [[ord::get_db] getTech]

# The reader only warns about a statement that it skips, so any
# message stops the check.
utl::teeStringBegin
read_lef -library $::env(LEF)
set lef_messages [utl::teeStringEnd]
if {[regexp -line {^.*(WARNING|ERROR).*$} $lef_messages line]} {
    error "$::env(LEF): $line"
}
set master [[ord::get_db] findMaster $design]
if {$master eq "NULL"} {
    error "$::env(LEF) has no macro $design"
}

set failures 0
proc report {name passed detail} {
    puts [format "%s %-12s %s" [expr {$passed ? "PASS" : "FAIL"}] $name $detail]
    if {!$passed} { incr ::failures }
}

# ------------------------------------------------------------------
# Outline
# ------------------------------------------------------------------
set die [$block getDieArea]
report outline [expr {[$master getType] eq "BLOCK" && [$master getWidth] == [$die dx] && [$master getHeight] == [$die dy]}] \
    "[$master getType] [$master getWidth] x [$master getHeight] dbu, die [$die dx] x [$die dy]"

# ------------------------------------------------------------------
# Ports
# ------------------------------------------------------------------
# Signal layers from Metal1 up
set signal_layers {}
foreach layer [$tech getLayers] {
    if {[$layer getType] ne "ROUTING"} continue
    lappend signal_layers [$layer getName]
    if {[$layer getName] eq $max_signal_layer} break
}

# Every port with its use, direction and layers
set missing {}
set wrong   {}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    set mterm [$master findMTerm $name]
    if {$mterm eq "NULL"} {
        lappend missing $name
        continue
    }
    if {[$mterm getSigType] ne [$bterm getSigType] || [$mterm getIoType] ne [$bterm getIoType]} {
        lappend wrong "$name [$mterm getSigType]/[$mterm getIoType]"
        continue
    }
    set allowed [expr {[$bterm getSigType] in {POWER GROUND} ? [list $supply_pin_layer] : $signal_layers}]
    foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
            set layer [[$box getTechLayer] getName]
            if {$layer ni $allowed} { lappend wrong "$name on $layer" }
        }
    }
}
set extra {}
foreach mterm [$master getMTerms] {
    if {[$block findBTerm [$mterm getName]] eq "NULL"} { lappend extra [$mterm getName] }
}
report ports [expr {![llength $missing] && ![llength $extra] && ![llength $wrong]}] \
    "[llength [$master getMTerms]] pins for [llength [$block getBTerms]] ports, missing {$missing}, extra {$extra}, wrong {[lrange $wrong 0 4]}"

# Edge and layer of every signal pin, and its shape against the
# database's pin
set edge_of {}
foreach edge {west east north south} {
    foreach group [set pins_$edge] { dict set edge_of $group $edge }
}
set edge_layer  [list west $pin_layer_vertical east $pin_layer_vertical north $pin_layer_horizontal south $pin_layer_horizontal]
set edge_line   [list west [$die xMin] east [$die xMax] south [$die yMin] north [$die yMax]]
set edge_counts {west 0 east 0 north 0 south 0}
set astray {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set name [$bterm getName]
    regsub {\[\d+\]$} $name {} group
    if {![dict exists $edge_of $group]} {
        lappend astray "$name in no edge group"
        continue
    }
    set edge [dict get $edge_of $group]
    dict incr edge_counts $edge
    set mterm [$master findMTerm $name]
    if {$mterm eq "NULL"} continue

    set expected {}
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            lappend expected [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    set shapes {}
    foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
            lappend shapes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    if {[lsort $shapes] ne [lsort $expected]} {
        lappend astray "$name at {$shapes}, database {$expected}"
        continue
    }

    set line [dict get $edge_line $edge]
    foreach shape $shapes {
        lassign $shape layer x_min y_min x_max y_max
        set touches [expr {$edge in {west east} ? $x_min == $line || $x_max == $line : $y_min == $line || $y_max == $line}]
        if {$layer ne [dict get $edge_layer $edge] || !$touches} {
            lappend astray "$name on $layer off the $edge edge"
        }
    }
}
report edges [expr {![llength $astray]}] "pins by edge {$edge_counts}, astray {[lrange $astray 0 4]}"

# Supply pins
foreach type {POWER GROUND} {
    set names {}
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] eq $type} { lappend names [$mterm getName] }
    }
    report [string tolower $type] [expr {[llength $names] > 0}] "supply pins {$names} on $supply_pin_layer"
}

# ------------------------------------------------------------------
# Obstructions
# ------------------------------------------------------------------
# Every routing layer up to the supply pins is covered over the whole
# block, and the chip's own layer carries nothing.
set covered {}
foreach layer [$tech getLayers] {
    if {[$layer getType] ne "ROUTING"} continue
    lappend covered [$layer getName]
    if {[$layer getName] eq $supply_pin_layer} break
}
set whole {}
set partial {}
set forbidden 0
foreach box [$master getObstructions] {
    set layer [[$box getTechLayer] getName]
    if {$layer eq $forbidden_layer} { incr forbidden }
    if {[$box xMin] <= 0 && [$box yMin] <= 0 && [$box xMax] >= [$die dx] && [$box yMax] >= [$die dy]} {
        lappend whole $layer
    } else {
        lappend partial $layer
    }
}
set uncovered {}
foreach layer $covered {
    if {$layer ni $whole} { lappend uncovered $layer }
}
report obstruction [expr {![llength $uncovered]}] \
    "whole block on {[lsort -unique $whole]}, partial on {[lsort -unique $partial]}, uncovered {$uncovered}"

# Pins on the chip's layer
foreach mterm [$master getMTerms] {
    foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
            if {[[$box getTechLayer] getName] eq $forbidden_layer} { incr forbidden }
        }
    }
}
report $forbidden_layer [expr {$forbidden == 0}] "$forbidden shapes"

if {$failures} {
    error "check_abstract: $failures failures"
}
puts "check_abstract: PASS"
