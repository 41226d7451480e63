# Hold by threshold voltage on the ECO route's extraction
# The ECO route lays every wire again, so its extraction can show a few
# picoseconds of hold miss that the ECO session's estimate did not. Cells
# on such paths move to slower threshold voltages, which changes no wire,
# so the extraction stays valid and no route follows. A miss that this
# cannot mend stays for sign-off to report.
source flow/config.tcl
set ::clock_tree_built 1
open_stage $build/8_eco.odb
set reports $build/reports
foreach corner {slow fast} {
  read_spef -corner $corner $build/8_eco.spef
}

set swapped [hold_vt_swaps 2.0]
puts "ECO hold: [llength $swapped] cells to a slower threshold voltage"
if {[llength $swapped]} {
  write_db $build/8_eco.odb
}
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min
report_checks -path_delay min -scenes fast -group_path_count 40 -endpoint_path_count 1 \
  -format end > $reports/eco_hold_endpoints.txt
