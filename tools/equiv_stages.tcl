# The synthesis script run again with its inner stages written out for eqcheck, which does not change the netlist
rename synthesize synthesize_without_stages
proc synthesize {args} {
    synthesize_without_stages {*}$args -stages $::env(SYNTH_STAGES)
}
source tools/synth.tcl
