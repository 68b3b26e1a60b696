# MODE
# The 1 GHz grade. The file is read once a mode, with vls_top_mode set to func (the default) or shift beforehand.
if {![info exists vls_top_mode]} {
    set vls_top_mode func
}
if {$vls_top_mode ni {func shift}} {
    error "vls_top_mode is $vls_top_mode, where func or shift was expected"
}
set_units -time ps -capacitance fF

# Every port delay counts from the mean arrival of its clock at the registers of vls_top, as in the
# block's sign-off, not from the clock pin. The chip's tree must therefore bring the clock to those
# registers in step with its own, which the clock tree path arcs of the block's Liberty allow for.
if {$vls_top_mode eq "func"} {

    # CLOCKS
    create_clock -name clk -period 1000 [get_ports clk]
    set_clock_uncertainty -setup 35 [get_clocks clk]
    set_clock_uncertainty -hold 8 [get_clocks clk]

    # TEST CONTROL
    # The clock mux passes clk and blocks scan_clk, and no flop shifts.
    set_case_analysis 0 [get_ports scan_mode]
    set_case_analysis 0 [get_ports scan_en]

    # INSTRUCTION AND RESULT INTERFACE
    set inputs [get_ports -filter {direction == input} {instr_* result_*}]
    set outputs [get_ports -filter {direction == output} {instr_* result_*}]
    set_input_delay -clock clk -max 545 $inputs
    set_input_delay -clock clk -min 0 $inputs
    set_output_delay -clock clk -max 502 $outputs
    set_output_delay -clock clk -min 0 $outputs

    # LOAD AND STORE INTERFACE
    set inputs [get_ports -filter {direction == input} {load_* store_*}]
    set outputs [get_ports -filter {direction == output} {load_* store_*}]
    set_input_delay -clock clk -max 451 $inputs
    set_input_delay -clock clk -min 0 $inputs
    set_output_delay -clock clk -max 400 $outputs
    set_output_delay -clock clk -min 0 $outputs

    # RESET, TEST AND THE IDLE SCAN CLOCK
    set inputs [get_ports {rst_n scan_clk scan_mode scan_en scan_in*}]
    set_input_delay -clock clk -max 545 $inputs
    set_input_delay -clock clk -min 0 $inputs
    set_output_delay -clock clk -max 502 [get_ports scan_out*]
    set_output_delay -clock clk -min 0 [get_ports scan_out*]

} else {

    # CLOCKS
    create_clock -name scan_clk -period 10000 [get_ports scan_clk]
    set_clock_uncertainty -setup 35 [get_clocks scan_clk]
    set_clock_uncertainty -hold 8 [get_clocks scan_clk]

    # TEST CONTROL
    # The clock mux passes scan_clk and every flop shifts.
    set_case_analysis 1 [get_ports scan_mode]
    set_case_analysis 1 [get_ports scan_en]

    # ALL PORTS
    set inputs [all_inputs -no_clocks]
    set_input_delay -clock scan_clk -max 5000 $inputs
    set_input_delay -clock scan_clk -min 0 $inputs
    set_output_delay -clock scan_clk -max 5000 [all_outputs]
    set_output_delay -clock scan_clk -min 0 [all_outputs]
}

# DRIVERS AND LOADS
# The weakest driver and the largest load that the block was signed off with
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]
