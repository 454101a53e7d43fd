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

# The iterations are capped so that a route that does not converge still ends with a database
# and its violation report. A route that converges ends at zero violations well before the cap.
detailed_route -output_drc $build_dir/5_2_route_drc.rpt -droute_end_iter 30 -verbose 1

# Antennas
# The router's own check decides. Each round puts diodes beside the failing gate pins, in room
# that the fill gives up, and routes again, which reroutes only around the changes.
for {set round 1} {$round <= 3 && [check_antennas] > 0} {incr round} {
    remove_fillers
    repair_antennas -ratio_margin 10
    filler_placement $fill_masters
    global_connect
    detailed_route -output_drc $build_dir/5_2_route_drc.rpt -droute_end_iter 30 -verbose 1
}
check_antennas -report_file $build_dir/5_2_route_antenna.rpt

write_db $build_dir/5_route.odb
