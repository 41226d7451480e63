# Repair and detailed placement of wkv_engine, with the worst setup paths
source flow/config.tcl
open_stage $build/5_scan.odb
set reports $build/reports
file mkdir $reports

# scan_en tree
# scan_en reaches about 9,300 scan enables and the clock gates' test
# enables. repair_design buffers a net of that size as a chain: in run 6,
# twenty BUFx16 and BUFx24 cells, 1.97 ns from the port to the last, against
# the 1 ns bound on scan_en. A tree is planted first instead: a BUFx12f for
# each tile of a 16 x 12 grid over the core, driving the enables in the
# tile, then a BUFx16f for each tile of a 4 x 3 grid, driving those, and a
# BUFx24 at the middle of the twelve, on the port buffer's net. Each buffer
# stands at the mean of its loads. Run 7's 12 x 8 leaves, about 120 enables
# each, routed to 368 ps of slew at 30 of them (limit 320 ps).
#
# The leaves drive the scan flops' SE pins and nothing else. The sign-off
# modes hold those pins by case analysis, and a load that shared their nets
# (a clock gate's test enable, a root gate's enable, the core reset
# synchronizer's clear) would be read as held too, so the crossings that
# scan_en makes there would not be searched. Those loads hang on the branches.
proc plant_tree {net columns rows cell prefix {loads {}}} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set tile_width [expr {double([$core dx]) / $columns}]
  set tile_height [expr {double([$core dy]) / $rows}]
  if {![llength $loads]} {
    set loads [$net getITerms]
  }
  set tiles {}
  foreach iterm $loads {
    if {[$iterm isOutputSignal]} {
      continue
    }
    lassign [$iterm getAvgXY] found x y
    set column [expr {min($columns - 1, max(0, int(($x - [$core xMin]) / $tile_width)))}]
    set row [expr {min($rows - 1, max(0, int(($y - [$core yMin]) / $tile_height)))}]
    dict lappend tiles [list $column $row] $iterm
  }
  set count 0
  dict for {tile iterms} $tiles {
    incr count
    buffer_loads $iterms $cell ${prefix}_$count ${prefix}_net_$count
  }
  return $count
}
set scan_enable_nets {}
set scan_enable_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    dict set scan_enable_nets [[[$inst findITerm SE] getNet] getName] 1
    lappend scan_enable_pins [$inst findITerm SE]
  }
}
if {[dict size $scan_enable_nets] != 1} {
  error "scan enables on [dict size $scan_enable_nets] nets, expected one"
}
set scan_enable_net [[ord::get_db_block] findNet [lindex [dict keys $scan_enable_nets] 0]]
puts "scan_en tree: [llength [$scan_enable_net getITerms]] pins on [$scan_enable_net getName]"
puts "scan_en tree: [plant_tree $scan_enable_net 16 12 BUFx12f_ASAP7_75t_L scan_en_leaf $scan_enable_pins] leaf buffers"
puts "scan_en tree: [plant_tree $scan_enable_net 4 3 BUFx16f_ASAP7_75t_L scan_en_branch] branch buffers"
puts "scan_en tree: [plant_tree $scan_enable_net 1 1 BUFx24_ASAP7_75t_L scan_en_root] root buffer"

# Slew, capacitance and fanout
# With 20% slew margin, since routed wires came out slower than the
# placement estimate (run 7: 30 scan enables at 368 ps after routing).
estimate_parasitics -placement
repair_design -slew_margin 20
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
report_checks -path_delay max -scenes slow -from [get_ports scan_en] -digits 1 \
  > $reports/place_scan_en.txt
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
