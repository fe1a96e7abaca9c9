# ------------------------------------------------------------------
# views.tcl    abstract LEF and netlists of the routed block
# ------------------------------------------------------------------
foreach name {INPUT VIEWS} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "views: $name is not set"
    }
}
if {![file isfile $::env(INPUT)]} {
    error "views: no database at $::env(INPUT)"
}
if {![file isdirectory $::env(VIEWS)]} {
    error "views: no folder at $::env(VIEWS)"
}
read_db $::env(INPUT)
set block  [ord::get_db_block]
set design [$block getName]
set views  $::env(VIEWS)

# ------------------------------------------------------------------
# Abstract
# ------------------------------------------------------------------
# Every layer that the block uses is covered whole. Metal1 to Metal5
# carry signals and straps and TopMetal1 the supply pins, so only
# TopMetal2 stays free for the chip.
write_abstract_lef -bloat_occupied_layers $views/$design.lef

# ------------------------------------------------------------------
# Netlists
# ------------------------------------------------------------------
# Fillers and other cells without a signal pin stay in the netlist
# with supply pins only, for LVS at the chip.
set physical {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set signal 0
    foreach term [$master getMTerms] {
        if {[$term getSigType] ni {POWER GROUND}} { set signal 1; break }
    }
    if {!$signal} { lappend physical [$master getName] }
}
set physical [lsort -unique $physical]
puts "views: cells left out of $design.v: [expr {[llength $physical] ? $physical : {none}}]"

write_verilog -remove_cells $physical $views/$design.v
write_verilog -include_pwr_gnd $views/${design}_pg.v
