# Repair and detailed placement of wkv_engine, with the worst setup paths
source flow/config.tcl
open_stage $build/5_scan.odb
set reports $build/reports
file mkdir $reports

# Slew, capacitance and fanout
estimate_parasitics -placement
repair_design
global_connect

# Legal placement
detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement

# Setup at the slow corner
# The flow constraints carry the 30 ps uncertainty and the 5% derates;
# clocks are still ideal.
report_worst_slack -max
report_tns -max
report_checks -path_delay max -scenes slow -group_path_count 40 -endpoint_path_count 1 \
  -format end > $reports/place_setup_endpoints.txt
report_checks -path_delay max -scenes slow -group_path_count 20 -endpoint_path_count 1 \
  -fields {slew capacitance fanout} -digits 1 > $reports/place_setup_paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area
report_cell_usage -file $reports/place_cells.txt

# Threshold voltage share of the standard cells
array set flavours {R 0 L 0 SL 0}
foreach inst [[ord::get_db_block] getInsts] {
  if {[regexp {_ASAP7_75t_(R|L|SL)$} [[$inst getMaster] getName] -> flavour]} {
    incr flavours($flavour)
  }
}
set cells [expr {$flavours(R) + $flavours(L) + $flavours(SL)}]
puts [format "Cells by Vt: RVT %d, LVT %d, SLVT %d (SLVT %.1f%%, at most 35%%)" \
  $flavours(R) $flavours(L) $flavours(SL) [expr {100.0 * $flavours(SL) / $cells}]]

write_db $build/6_place.odb

# Picture of the cells and macros, without the grid
save_image -resolution 0.25 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  $build/6_place.png
