# SETTINGS
# synth.tcl is run as it stands up to its DESIGN section, so that a unit gets the level's libraries, cell
# choice and register rules and cannot drift from them.
set file [open tools/synth.tcl]
set script [read $file]
close $file
set end [string first "\n# DESIGN\n" $script]
if {$end < 0} {
    error "tools/synth.tcl has no DESIGN section to stop at"
}
eval [string range $script 0 $end]

# DESIGN
# The level's SDC names the level's ports, so a unit is timed by one period for all its clocks, with a fifth
# of it at each port.
set rtl_options [list -top $top]
foreach module [env_or SYNTH_BLACKBOX {}] {
    lappend rtl_options -blackbox $module
}
foreach parameter [env_or SYNTH_PARAMETERS {}] {
    lappend rtl_options -parameter $parameter
}
read_rtl {*}$rtl_options {*}$::env(SYNTH_FILES)

synthesize -effort medium -period $::env(SYNTH_PERIOD)
report_results
write_netlist -flat $out/$::env(SYNTH_NAME).v
