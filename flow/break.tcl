source flow/load.tcl
read_libraries
read_db $::env(FROM_DIR)/6_spares.odb
set block [ord::get_db_block]
set fault $::env(FAULT)

# FAULTS
# A copy of a good stage with one fault, for the placement run to stop at
set srams [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} \
    [lmap inst [$block getInsts] { expr {[[$inst getMaster] getName] eq $sram_master ? $inst : [continue]} }]]
switch $fault {
    macro_outside {
        # The memory whose east edge is the die's, one nanometre further east
        set sram [lindex [lsort -command {apply {{a b} {expr {[[$b getBBox] xMax] - [[$a getBBox] xMax]}}}} $srams] 0]
        lassign [$sram getLocation] x y
        $sram setPlacementStatus PLACED
        $sram setLocation [expr {$x + 1}] $y
        $sram setPlacementStatus LOCKED
        puts "break: [$sram getName] moved to [expr {$x + 1}] $y"
    }
    supply_open {
        set sram [lindex $srams 0]
        foreach iterm [$sram getITerms] {
            if {[$iterm getSigType] eq "POWER"} {
                $iterm disconnect
                puts "break: [$sram getName]/[[$iterm getMTerm] getName] disconnected"
            }
        }
    }
    default {
        error "unknown fault $fault"
    }
}
write_db $flow_dir/6_spares.odb
