# CLOCKS
create_clock -name clk -period 1000 [get_ports clk]
set_clock_uncertainty -setup 35 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# TEST CONTROL
# Functional mode: the clock mux passes clk and blocks scan_clk.
set_case_analysis 0 [get_ports scan_mode]
# Scan shift is off in functional mode. The flow may leave it free so that shift paths get hold repair.
if {![info exists ::flow_scan_free] || !$::flow_scan_free} {
    set_case_analysis 0 [get_ports scan_en]
}

source constraints/derates.sdc

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Instruction and result interface
set inputs [get_ports -filter {direction == input} {instr_* result_*}]
set outputs [get_ports -filter {direction == output} {instr_* result_*}]
set_input_delay {*}$outside -max 545 $inputs
set_input_delay {*}$outside -min 0 $inputs
set_output_delay {*}$outside -max 502 $outputs
set_output_delay {*}$outside -min 0 $outputs

# Load and store interface
set inputs [get_ports -filter {direction == input} {load_* store_*}]
set outputs [get_ports -filter {direction == output} {load_* store_*}]
set_input_delay {*}$outside -max 451 $inputs
set_input_delay {*}$outside -min 0 $inputs
set_output_delay {*}$outside -max 400 $outputs
set_output_delay {*}$outside -min 0 $outputs

# Reset, test and the idle scan clock
set inputs [get_ports {rst_n scan_clk scan_mode scan_en scan_in*}]
set_input_delay {*}$outside -max 545 $inputs
set_input_delay {*}$outside -min 0 $inputs
set_output_delay {*}$outside -max 502 [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]
