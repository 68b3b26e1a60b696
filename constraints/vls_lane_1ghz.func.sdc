# CLOCKS
create_clock -name clk -period 1000 [get_ports clk]
set_clock_uncertainty -setup 35 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# TEST CONTROL
# Scan shift is off in functional mode. The flow may leave it free so that shift paths get hold repair.
if {![info exists ::flow_scan_free] || !$::flow_scan_free} {
    set_case_analysis 0 [get_ports scan_en]
}

source constraints/derates.sdc

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]

# TOP BOUNDARY
# Inputs are registered at the pin and outputs leave from a register. The lane keeps the 296 ps that it has at
# 850 MHz, so the top takes 704 ps of each boundary path. The scan enable keeps half of the period for its tree.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set registered {}
foreach port [all_inputs -no_clocks] {
    if {[get_full_name $port] ne "scan_en"} { lappend registered $port }
}
set_input_delay {*}$outside -max 704 $registered
set_input_delay {*}$outside -min 0 $registered
set_input_delay {*}$outside -max 500 [get_ports scan_en]
set_input_delay {*}$outside -min 0 [get_ports scan_en]
set_output_delay {*}$outside -max 704 [all_outputs]
set_output_delay {*}$outside -min 0 [all_outputs]
