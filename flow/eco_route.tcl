# Detailed routing of the ECO stage's changes, and its extraction
source flow/config.tcl
set ::clock_tree_built 1
open_stage $build/8_eco_repair.odb
set block [ord::get_db_block]
set reports $build/reports
file mkdir $reports

# Every wire routed again from the guides
# Routed around the old wires, the ECO's changes stopped the router on
# DRT-1231 (a pin without access point, on untouched nets) in runs 14 and
# 15, after it had kept a few hundred M1 and M2 spacing violations through
# two passes. The guides of global routing stay, so the nets take the same
# corridors as before.
set destroyed 0
foreach net [$block getNets] {
  if {[$net getSigType] in {SIGNAL CLOCK} && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr destroyed
  }
}
puts "ECO route: wires of $destroyed nets removed"

detailed_route -output_drc $reports/eco_drc.rpt -verbose 1
write_routed 8_eco eco
