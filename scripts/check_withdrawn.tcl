set platform $::env(PLATFORM_DIR)
set netlist tests/cases/withdrawn_macro.v

read_lef [glob $platform/lef/*_tech_*.lef]
foreach lef [lsort [glob $platform/lef/fake*.lef]] {
    read_lef $lef
}
foreach lib [lsort [glob $platform/lib/NLDM/fake*.lib]] {
    read_liberty $lib
}
read_verilog $netlist

# The link must fail, and for want of the withdrawn memory's views
set failed [catch {link_design withdrawn_macro} message]
set master [[ord::get_db] findMaster fakeram_256x64]
if {$failed && $master eq "NULL"} {
    puts "PASS: no view of fakeram_256x64, and the link failed ($message)"
    exit 0
}
puts "FAIL: $netlist links or finds fakeram_256x64 in $platform"
exit 1
