# ------------------------------------------------------------------
# checked_read.tcl    constraint and parasitic reads that stop on warnings
# ------------------------------------------------------------------
# OpenSTA only warns about a constraint whose name matches nothing, and
# the SPEF reader only warns when it drops a node that it cannot place,
# so every warning of either read stops the run.
proc stop_on_warning {source messages} {
    if {[regexp -line {^.*(WARNING|ERROR).*$} $messages line]} {
        error "$source: $line"
    }
}

proc read_constraints {sdc} {
    utl::teeStringBegin
    read_sdc $sdc
    stop_on_warning $sdc [utl::teeStringEnd]
}

proc read_parasitics {spef args} {
    utl::teeStringBegin
    read_spef {*}$args $spef
    stop_on_warning $spef [utl::teeStringEnd]
}
