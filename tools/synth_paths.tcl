# SETTINGS
# synth.tcl is run up to its DESIGN section, so that the netlist is timed with the libraries and layout
# estimate that it was built with.
set file [open tools/synth.tcl]
set script [read $file]
close $file
set end [string first "\n# DESIGN\n" $script]
if {$end < 0} {
    error "tools/synth.tcl has no DESIGN section to stop at"
}
eval [string range $script 0 $end]

# DESIGN
# The netlist as written, timed as report_checks times it after synthesis
read_verilog $::env(SYNTH_NETLIST)
link_design -as_written $top
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

# PATHS
# The worst path from each start port and through each pin in full, then its ten worst endpoints
set report $::env(SYNTH_REPORT)
report_worst_slack -max > $report
foreach port [env_or SYNTH_FROM {}] {
    report_checks -from [get_ports $port] >> $report
    report_checks -from [get_ports $port] -group_path_count 10 -format end >> $report
}
foreach pin [env_or SYNTH_THROUGH {}] {
    report_checks -through [get_pins $pin] >> $report
    report_checks -through [get_pins $pin] -group_path_count 10 -format end >> $report
}
