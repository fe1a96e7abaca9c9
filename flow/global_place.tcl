# ------------------------------------------------------------------
# global_place.tcl    global placement of the beamformer
# ------------------------------------------------------------------
source [file dirname [info script]]/open.tcl

# The density never falls below the netlist's own, so that an outline
# that has grown too small still places and the floorplan check reports
# its utilization.
set block [ord::get_db_block]
set cell_area 0.0
set fixed_area 0.0
foreach inst [$block getInsts] {
    set box [$inst getBBox]
    set area [expr {double([$box getDX]) * [$box getDY]}]
    if {[$inst isFixed]} { set fixed_area [expr {$fixed_area + $area}] } else { set cell_area [expr {$cell_area + $area}] }
}
set core [$block getCoreArea]
set free_area [expr {double([$core dx]) * [$core dy] - $fixed_area}]
set density [expr {max($place_density, $cell_area / $free_area + 0.05)}]
puts [format "placement density %.3f, cells fill %.1f%% of the free core" $density [expr {100 * $cell_area / $free_area}]]

global_placement -density $density

# ------------------------------------------------------------------
# Capture registers of the outer rows
# ------------------------------------------------------------------
# The placer pulls the registers that outer-row SRAM outputs drive into
# the middle band, around the inner row, where the outputs would drive
# several times their limit. The resizer buffers no macro output, so each
# such register moves into the strip against its pin, and the long wire
# starts at the register instead. Fence regions for them make the placer
# diverge (GPL-0305).
set dbu   [$block getDbUnitsPerMicron]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set moved 0
set input_moved 0
foreach name [concat $north_outer $south_outer] {
    set macro [$block findInst [string map {\[ \\[ \] \\]} $name].u_macro]
    if {$macro eq "NULL"} { error "no SRAM instance $name.u_macro" }
    set box [$macro getBBox]
    foreach term [$macro getITerms] {
        if {![$term isOutputSignal] || [$term getNet] eq "NULL"} continue
        set loads {}
        foreach sink [[$term getNet] getITerms] {
            if {[$sink isInputSignal]} { lappend loads [$sink getInst] }
        }
        set register [lindex $loads 0]
        if {[llength $loads] != 1 || ![[$register getMaster] isSequential]} continue
        set pin [$term getBBox]
        set x [expr {([$pin xMin] + [$pin xMax]) / 2 - [[$register getMaster] getWidth] / 2}]
        if {[lsearch -exact $north_outer $name] >= 0} {
            set y [expr {[$box yMin] - 3 * $row_height}]
        } else {
            set y [expr {[$box yMax] + 2 * $row_height}]
        }
        $register setLocation $x $y
        incr moved
    }

    # Write data, address and enable registers of the echo SRAMs join
    # them, with the gate that forms an enable from two of them, so that
    # the hold delay that the tree's repair puts behind each one drives a
    # short wire. The table SRAM's address and enables come from the
    # sequencer's state within one cycle, so its registers stay put.
    if {![string match u_echo.* $name]} continue
    foreach term [$macro getITerms] {
        if {![$term isInputSignal] || [$term getNet] eq "NULL"} continue
        if {![regexp {^A_(DIN|BM|ADDR|MEN|WEN|REN)} [[$term getMTerm] getName] -> group]} continue
        set driver ""
        set others {}
        foreach sink [[$term getNet] getITerms] {
            if {[$sink isOutputSignal]} {
                set driver [$sink getInst]
            } elseif {[$sink getInst] ne $macro} {
                lappend others [$sink getInst]
            }
        }
        if {$driver eq ""} continue
        set local 1
        foreach other $others {
            if {$other eq $driver} continue
            if {[[$other getMaster] isSequential]} { set local 0; continue }
            foreach output [$other getITerms] {
                if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
                foreach load [[$output getNet] getITerms] {
                    if {[$load isInputSignal] && [$load getInst] ne $macro} { set local 0 }
                }
            }
        }
        if {!$local} continue
        set pin [$term getBBox]
        set x [expr {([$pin xMin] + [$pin xMax]) / 2 - [[$driver getMaster] getWidth] / 2}]
        set rows [expr {$group in {DIN BM} ? 6 : 9}]
        if {[lsearch -exact $north_outer $name] >= 0} {
            set y [expr {[$box yMin] - $rows * $row_height}]
        } else {
            set y [expr {[$box yMax] + ($rows - 1) * $row_height}]
        }
        $driver setLocation $x $y
        incr input_moved
    }
}
puts "capture registers moved beside the outer SRAMs: $moved"
puts "input registers moved beside the outer SRAMs: $input_moved"

# Each tie output gets its own cell beside its load
foreach {cell port} {sg13g2_tielo L_LO sg13g2_tiehi L_HI} {
    set library [get_name [get_property [lindex [get_lib_cells */$cell] 0] library]]
    repair_tie_fanout -separation $tie_separation_um $library/$cell/$port
}

# New cells join the supply nets
global_connect

check_constraints
write_db $::env(OUTPUT)
