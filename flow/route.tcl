# Global and detailed routing of wkv_engine
source flow/config.tcl
set ::clock_tree_built 1
open_stage $build/7_cts.odb
set reports $build/reports
file mkdir $reports

# Global route
# Without -allow_congestion the router stops on any overflow, so detailed
# routing only starts from a clean global route.
set_global_routing_layer_adjustment M2-M7 0.25
global_route -congestion_report_file $reports/route_congestion.rpt -verbose

# Repair on global routes
# Wire parasitics from the global routes cost setup and hold against the
# placement estimate, so both are repaired again and the changed nets routed
# incrementally.
estimate_parasitics -global_routing
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min
global_route -start_incremental
repair_timing -setup -skip_last_gasp
repair_timing -hold -hold_margin 10
detailed_placement
global_route -end_incremental -congestion_report_file $reports/route_congestion_repair.rpt
global_connect
estimate_parasitics -global_routing
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min

# Detailed route
set route_options [list -output_drc $reports/route_drc.rpt -verbose 1]
detailed_route {*}$route_options

# Antennas
# The kit's technology LEF states no antenna rules, so this normally finds
# nothing and no diodes are placed.
if {[check_antennas -report_file $reports/route_antennas.txt]} {
  repair_antennas
  detailed_route {*}$route_options
  check_antennas -report_file $reports/route_antennas.txt
}

write_db $build/8_route.odb

# Timing on extracted parasitics
# The database is written first, because extraction drops the router's
# patches.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/8_route.spef
foreach corner {slow fast} {
  read_spef -corner $corner $build/8_route.spef
}
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min
report_checks -path_delay max -scenes slow -group_path_count 40 -endpoint_path_count 1 \
  -format end > $reports/route_setup_endpoints.txt
report_checks -path_delay min -scenes fast -group_path_count 40 -endpoint_path_count 1 \
  -format end > $reports/route_hold_endpoints.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators
