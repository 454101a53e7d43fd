# Final database, DEF and netlist from the routed design after its ECO
source [file dirname [info script]]/config.tcl
set_thread_count $threads

read_views
read_db $build_dir/5_3_eco.odb
global_connect
check_power_grid -net VDD
check_power_grid -net VSS

write_db $build_dir/6_final.odb
write_def $build_dir/6_final.def
write_verilog $build_dir/6_final.v
