# Clock tree of wkv_engine, with setup and hold repair
source flow/config.tcl
open_stage $build/6_place.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set reports $build/reports
file mkdir $reports

# Clock wires
# The tree runs on M5 and above; the platform's clock estimate is nearly
# three times M5's resistance.
set_wire_rc -clock -layer M5

# Root gates
# They start next to the clk pin at the middle of the north edge. The tree
# builder then moves each gate to the root of its own group's tree and
# buffers the ungated clock out to the four of them.
set clock_pin [lindex [[lindex [[$block findBTerm clk] getBPins] 0] getBoxes] 0]
set x [expr {([$clock_pin xMin] + [$clock_pin xMax]) / 2 - 6 * $dbu}]
set y [expr {[[$block getCoreArea] yMax] - 3 * $dbu}]
foreach group {0 1 2 3} {
  set gate [$block findInst u_clock.root\\\[$group\\\].u_gate.u_cell]
  $gate setLocation [expr {$x + 3 * $group * $dbu}] $y
}
detailed_placement

# Clock gates
# The root and unit gates are swapped from the ICGx1 of synthesis to the
# LVT ICGx4, because an LVT ICGx2 still drove a root gate's branch with
# 85 ps of slew at the slow corner.
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "ICGx1_ASAP7_75t_R"} {
    $inst swapMaster [[ord::get_db] findMaster ICGx4_ASAP7_75t_L]
  }
}

# Rotation counter
# The tree builder balances the two counter flops on the ungated clock to the
# gated groups with a chain of delay buffers. They launch only the root gates'
# enables, so they are taken off the tree and hung on the clock port after it.
set counter_clocks {}
foreach inst [$block getInsts] {
  if {[string match {u_clock.rotation_count*} [$inst getName]]} {
    set iterm [$inst findITerm CLK]
    lappend counter_clocks $iterm
    $iterm disconnect
  }
}

# Macro clock pins
# The tree builder puts macro clock pins on a tree of their own and clocks
# them far from their registers. They are taken off before the tree and
# hung after it, each through a buffer of its own, on the net two buffers
# above the nearest register of their own group. A macro is then clocked
# about a buffer delay ahead of the registers that launch into it, which
# keeps hold repair at its inputs small. The buffer keeps the pin's 25 fF
# off the branch, which slowed the branch's registers by up to 150 ps.
set macro_clocks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getName] in {clk rclk wclk}} {
      lappend macro_clocks $iterm [clock_group $iterm]
      $iterm disconnect
    }
  }
}

# Tree
# LVT buffers, BUFx12f at the root of each group below its root gate.
# Leaf clusters of up to 25 flops keep the largest group at five levels,
# where the builder's own choice of 10 gave six.
clock_tree_synthesis -root_buf BUFx12f_ASAP7_75t_L \
  -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} \
  -sink_clustering_enable -sink_clustering_size 25 -sink_clustering_max_diameter 50 \
  -repair_clock_nets

# Counter back on the clock port
set clock_net [[$block findBTerm clk] getNet]
foreach iterm $counter_clocks {
  $iterm connect $clock_net
}

# Clock port buffer
# The port's driving cell would otherwise drive the wire to the tree's root
# in the middle of the core.
set clock_pin [lindex [[lindex [[$block findBTerm clk] getBPins] 0] getBoxes] 0]
set x [expr {([$clock_pin xMin] + [$clock_pin xMax]) / 2.0 / $dbu}]
set y [expr {[[$block getCoreArea] yMax] / double($dbu) - 2.0}]
insert_buffer -net clk -buffer_cell BUFx12f_ASAP7_75t_L -location [list $x $y] \
  -buffer_name clkbuf_port -net_name clk_port

# Macro clocks back on the tree, each behind its own buffer
array set registers_of {0 {} 1 {} 2 {} 3 {}}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    set iterm [$inst findITerm CLK]
    lappend registers_of([clock_group $iterm]) $iterm
  }
}
set macro_count 0
foreach {iterm group} $macro_clocks {
  lassign [$iterm getAvgXY] found x y
  set best ""
  set best_distance 1e30
  foreach register $registers_of($group) {
    lassign [$register getAvgXY] found rx ry
    set distance [expr {abs($rx - $x) + abs($ry - $y)}]
    if {$distance < $best_distance} {
      set best $register
      set best_distance $distance
    }
  }
  set net [$best getNet]
  foreach level {1 2} {
    set driver [[$net getFirstOutput] getInst]
    if {![string match BUF* [[$driver getMaster] getName]]} {
      break
    }
    set net [[$driver findITerm A] getNet]
  }
  incr macro_count
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx8_ASAP7_75t_L] clkbuf_macro_$macro_count]
  set macro_net [odb::dbNet_create $block clknet_macro_$macro_count]
  $macro_net setSigType CLOCK
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $macro_net
  $iterm connect $macro_net
  lassign [$best getAvgXY] found rx ry
  $buffer setLocation $rx $ry
  $buffer setPlacementStatus PLACED
  puts [format "%s/%s on %s, %.1f um from %s" [[$iterm getInst] getName] \
    [[$iterm getMTerm] getName] [$net getName] [expr {$best_distance / $dbu}] [[$best getInst] getName]]
}

set_propagated_clock [all_clocks]
estimate_parasitics -placement
detailed_placement
global_connect

# Port budgets from the built tree
# The constraints are read again so that at_mean_arrival counts from the
# registers' mean clock arrival.
set ::clock_tree_built 1
read_sdc constraints/flow.sdc
estimate_parasitics -placement

report_clock_latency -scenes slow -digits 1
report_clock_skew -setup -scenes slow -digits 1
report_clock_skew -hold -scenes fast -digits 1

# Setup and hold repair
repair_timing -setup -skip_last_gasp
repair_timing -hold -hold_margin 10
detailed_placement
check_placement -verbose
global_connect
estimate_parasitics -placement

report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min
report_checks -path_delay max -scenes slow -group_path_count 40 -endpoint_path_count 1 \
  -format end > $reports/cts_setup_endpoints.txt
report_checks -path_delay min -scenes fast -group_path_count 40 -endpoint_path_count 1 \
  -format end > $reports/cts_hold_endpoints.txt
report_design_area
report_cell_usage

write_db $build/7_cts.odb
