# Scan shift slack of the ECO result, on the parasitics extracted after its route
source [file dirname [info script]]/config.tcl
source [file dirname [info script]]/eco_common.tcl
set_thread_count $threads

read_views
read_db $build_dir/5_3_eco.odb
foreach corner $corners {
    read_spef -corner $corner $build_dir/5_3_eco_routed_$corner.spef
}
set ::clock_tree_built 1
read_sdc $shift_sdc
set channel [open $build_dir/5_3_eco_shift.rpt w]
puts $channel [join [slack_summary "shift after"] \n]
close $channel
