# Detailed routing of the ECO stage's changes, and its extraction
source flow/config.tcl
set ::clock_tree_built 1
open_stage $build/8_eco_repair.odb
set reports $build/reports
file mkdir $reports

detailed_route -output_drc $reports/eco_drc.rpt -verbose 1
write_routed 8_eco eco
