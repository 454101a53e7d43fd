# Filler cells, then detailed route on met1 to met4
source [file dirname [info script]]/config.tcl
set_thread_count $route_threads

read_views
read_db $build_dir/5_1_grt.odb
set_routing_layers -signal $signal_layers -clock $clock_layers

# Fill
# Decap and fill go in before the router, which then sees their met1 shapes.
filler_placement $fill_masters
global_connect
check_placement -verbose

# The iterations are capped so that the stage ends within a session. Uncapped, the third pass
# came down from 93,471 violations to 254 in 13 iterations and 75 minutes, and each further
# iteration took 5 to 7 minutes for a fifth of what was left. The ECO stage routes again and
# takes up what is left here.
detailed_route -output_drc $build_dir/5_2_route_drc.rpt -droute_end_iter 12 -verbose 1

# Antennas
# The router's own check decides. Each round puts diodes beside the failing gate pins, in room
# that the fill gives up, and routes again, which reroutes only around the changes.
for {set round 1} {$round <= 2 && [check_antennas] > 0} {incr round} {
    remove_fillers
    repair_antennas -ratio_margin 10
    filler_placement $fill_masters
    global_connect
    detailed_route -output_drc $build_dir/5_2_route_drc.rpt -droute_end_iter 4 -verbose 1
}
check_antennas -report_file $build_dir/5_2_route_antenna.rpt

write_db $build_dir/5_route.odb
