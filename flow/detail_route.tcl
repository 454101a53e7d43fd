# Filler cells, then detailed route on met1 to met4
source [file dirname [info script]]/config.tcl
set_thread_count $route_threads

read_views
read_db $build_dir/5_1_grt.odb
set_routing_layers -signal $signal_layers -clock $clock_layers

# Fill
source [file dirname [info script]]/fill.tcl
fill_padded_sites
filler_placement $fill_masters
global_connect
check_placement -verbose

# The iterations are capped so that the stage ends within a session. The fourth pass took about
# 2 hours 25 minutes for 15 iterations (982 violations), and the sixteenth alone took 51 minutes
# on one worker at the south mouth of row A's middle gap (runs/full-4.rst), where the global
# route had left overflow. With the global route's overflow removed (runs/route-13.rst) the last
# iterations work on few markers: on full-12 the count still fell from 148 to 63 over the last
# six of 20 iterations, at about 2 minutes each (runs/full-14.rst), so the cap is 40. The router
# stops by itself once no violation is left.
detailed_route -output_drc $build_dir/5_2_route_drc.rpt -droute_end_iter 39 -verbose 1

# Antennas are repaired on the global route. A second detailed_route in the same session after
# repair_antennas (7,166 diodes) routed the whole design again from its guides, and its first
# iteration ended with 103,239 violations against 254 before it, so here they are only counted.
check_antennas -report_file $build_dir/5_2_route_antenna.rpt

write_db $build_dir/5_route.odb
