# Global and detailed routing of wkv_engine
source flow/config.tcl
set ::clock_tree_built 1
open_stage $build/7_cts.odb
set reports $build/reports
file mkdir $reports

# Global route
# Without -allow_congestion the router stops on any overflow, so detailed
# routing only starts from a clean global route. Run 6 used 0.25 on every
# layer: global routing put 26% of M2's tracks and 23% of M3's in use
# against 3% of M5's, and most of detailed routing's 16,830 first-pass
# violations were on M2 (80 minutes in all). With 0.6 on M2, 0.5 on M3 and
# 0.15 above, the same tree stage's database routed globally with no
# overflow, 35% fewer wires on M2, twice as many on M5, the same total
# length, and 11 ps better setup.
set_global_routing_layer_adjustment M2 0.6
set_global_routing_layer_adjustment M3 0.5
set_global_routing_layer_adjustment M4-M7 0.15
global_route -congestion_report_file $reports/route_congestion.rpt -verbose

# Repair on global routes
# Wire parasitics from the global routes cost setup and hold against the
# placement estimate, so both are repaired again and the changed nets routed
# incrementally. The margins are for the change to routed wires: in run 6,
# with no slew margin and 10 ps of hold margin here, the routed database
# had six pins over the slew limit and hold at -1.2 ps, which cost the ECO
# stage a detailed route of 74 minutes for 21 buffers.
estimate_parasitics -global_routing
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min
global_route -start_incremental
repair_design -slew_margin 15 -cap_margin 10
repair_timing -setup -skip_last_gasp
repair_timing -hold -hold_margin 20
detailed_placement
global_route -end_incremental -congestion_report_file $reports/route_congestion_repair.rpt
global_connect
estimate_parasitics -global_routing
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min
write_db $build/8_groute.odb

# Detailed route
# A violation report after every pass shows where the first pass's
# violations lie, by rule, layer and place.
set route_options [list -output_drc $reports/route_drc.rpt -drc_report_iter_step 1 -verbose 1]
detailed_route {*}$route_options

# Antennas
# The kit's technology LEF states no antenna rules, so this normally finds
# nothing and no diodes are placed.
if {[check_antennas -report_file $reports/route_antennas.txt]} {
  repair_antennas
  detailed_route {*}$route_options
  check_antennas -report_file $reports/route_antennas.txt
}

write_routed 8_route route
