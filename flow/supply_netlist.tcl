source flow/load.tcl
read_db $flow_dir/$::env(ROUTED_STAGE).odb

# The same routed database as the final netlist, with the supply pins of every cell and block connected
write_verilog -include_pwr_gnd $flow_dir/final_pg.v
