# ------------------------------------------------------------------
# check_sdc_view.tcl    hand-off constraints on the hand-off netlist
# ------------------------------------------------------------------
# Run in sta. OpenSTA only warns about an object that a constraint or
# a parasitic names and the netlist lacks, so any message fails.
proc fail {reason} {
    puts "FAIL check_sdc_view: $reason"
    exit 1
}

proc quiet {what script} {
    sta::redirect_string_begin
    set failed [catch {uplevel 1 $script} error]
    set messages [sta::redirect_string_end]
    if {$failed} { fail "$what: $error" }
    if {[regexp -line {^.*(Warning|Error|WARNING|ERROR).*$} $messages line]} { fail "$what: $line" }
}

foreach name {DESIGN NETLIST LIB_FILES SPEF SDC MODE CORNER} {
    if {![info exists ::env($name)] || $::env($name) eq ""} { fail "$name is not set" }
}
foreach path [concat $::env(NETLIST) $::env(LIB_FILES) $::env(SPEF) $::env(SDC)] {
    if {![file isfile $path]} { fail "no file at $path" }
}

# ------------------------------------------------------------------
# Netlist, parasitics and constraints
# ------------------------------------------------------------------
foreach lib $::env(LIB_FILES) {
    quiet $lib { read_liberty $lib }
}
quiet $::env(NETLIST) {
    read_verilog $::env(NETLIST)
    link_design $::env(DESIGN)
}
quiet $::env(SPEF) { read_spef $::env(SPEF) }
quiet $::env(SDC)  { read_sdc $::env(SDC) }

# check_setup prints only what it finds
sta::redirect_string_begin
check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks
set findings [string trim [sta::redirect_string_end]]
if {$findings ne ""} { fail "check_setup: [lindex [split $findings \n] 0]" }

# ------------------------------------------------------------------
# Slack
# ------------------------------------------------------------------
set setup [worst_slack -max]
set hold  [worst_slack -min]
foreach value [list $setup $hold] {
    if {![string is double -strict $value]} { fail "no slack: $value" }
}
puts [format "check_sdc_view: mode=%s corner=%s cells=%d setup_ns=%.3f hold_ns=%.3f" \
    $::env(MODE) $::env(CORNER) [llength [get_cells *]] $setup $hold]
puts "check_sdc_view: PASS"
