set design $::env(DESIGN)
set platform $::env(PLATFORM_DIR)
set flow_dir $::env(FLOW_DIR)
set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "SS"}]
source flow/settings/asap7.tcl
source flow/settings/$design.tcl
if {[info exists ::env(SDC_FILE)]} {
    set sdc_file $::env(SDC_FILE)
}

# Views of hardened blocks: LEF and this corner's Liberty
set block_lefs {}
set block_libs {}
if {[info exists ::env(BLOCK_VIEWS)]} {
    foreach folder $::env(BLOCK_VIEWS) {
        lappend block_lefs {*}[glob $folder/*.lef]
        lappend block_libs {*}[glob $folder/*_$corner.lib]
    }
}

proc read_libraries {} {
    foreach lib [concat [corner_libs $::corner] $::block_libs] {
        read_liberty $lib
    }
}

# A constraint that matches nothing or fails is an error
proc read_sdc_strictly {file} {
    utl::teeStringBegin
    set failed [catch {read_sdc $file} message]
    set messages [utl::teeStringEnd]
    if {$failed} {
        error "$file: $message"
    }
    set warnings [regexp -all -inline -line {^\[(WARNING|ERROR) [A-Z]+-[0-9]+\].*$} $messages]
    if {[llength $warnings]} {
        error "$file: [expr {[llength $warnings] / 2}] warnings, the first: [lindex $warnings 0]"
    }
}

proc read_constraints {} {
    read_sdc_strictly $::sdc_file
    source $::rc_script
    set_dont_use $::dont_use_cells
}

# A netlist from synthesis
proc load_netlist {netlist} {
    read_lef $::tech_lef
    foreach lef [concat $::cell_lefs [list $::sram_lef] $::block_lefs] {
        read_lef $lef
    }
    read_libraries
    read_verilog $netlist
    link_design $::design
    read_constraints
}

# The checkpoint of an earlier stage
proc load_stage {name} {
    read_libraries
    read_db $::flow_dir/$name.odb
    read_constraints
}

proc save_stage {name} {
    write_db $::flow_dir/$name.odb
}

proc snap {value grid} {
    expr {round($value / $grid) * $grid}
}

proc snap_down {value grid} {
    expr {floor($value / $grid + 1e-6) * $grid}
}
