# ------------------------------------------------------------------
# extract.tcl    extraction at the sign-off corners
# ------------------------------------------------------------------
# The platform's extraction rules are nominal and hold no via resistance,
# and setRC.tcl gives each cut 2 ohm where the tech LEF gives up to 22.
# The routed block is therefore extracted with the LEF's cut resistance,
# and its capacitance is read 12% over nominal at the slow corner and 12%
# under at the fast one, the spread of the kit's other rule sets, so
# that repair and reports see the figures that sign-off judges.
set capacitance_scale {slow 1.12 fast 0.88}

proc cut_resistances {lef} {
    set cuts  {}
    set layer ""
    set cut   0
    set channel [open $lef]
    while {[gets $channel line] >= 0} {
        regsub {#.*} $line {} line
        if {[regexp {^\s*LAYER\s+(\S+)\s*$} $line -> name]} {
            set layer $name
            set cut 0
        } elseif {$layer eq ""} {
            continue
        } elseif {[regexp {^\s*TYPE\s+CUT\s*;} $line]} {
            set cut 1
        } elseif {$cut && [regexp {^\s*RESISTANCE\s+([0-9.eE+-]+)\s*;} $line -> ohms]} {
            dict set cuts $layer $ohms
        } elseif {[regexp {^\s*END\s+(\S+)\s*$} $line -> name] && $name eq $layer} {
            set layer ""
        }
    }
    close $channel
    if {[dict size $cuts] == 0} {
        error "no cut layer with a resistance in $lef"
    }
    return $cuts
}

# A copy of SPEF with the corner's capacitance, beside it as NAME.CORNER.spef
proc scaled_copy {spef corner} {
    global capacitance_scale
    set copy [file rootname $spef].$corner.spef
    set scale [dict get $capacitance_scale $corner]
    exec sed -e "0,/^\\*C_UNIT 1 PF/s//*C_UNIT $scale PF/" $spef > $copy
    if {[catch {exec grep -m1 -c "^\\*C_UNIT $scale PF" $copy}]} {
        error "no capacitance unit of 1 PF to scale in $spef"
    }
    return $copy
}

# Extracts into SPEF (nominal capacitance) and reads the scaled copy of
# each loaded corner
proc extract_corners {spef corners} {
    set tech [ord::get_db_tech]
    dict for {name ohms} [cut_resistances [lindex $::env(LEF_FILES) 0]] {
        set layer [$tech findLayer $name]
        if {$layer ne "NULL"} { $layer setResistance $ohms }
    }
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    write_spef $spef
    foreach corner $corners {
        set copy [scaled_copy $spef $corner]
        if {[llength $corners] > 1} {
            read_parasitics $copy -corner $corner
        } else {
            read_parasitics $copy
        }
    }
}
