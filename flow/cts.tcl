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
# They stand next to the clk pin at the middle of the north edge, fixed,
# because the tree builder otherwise moves each gate to the middle of its
# group and then buffers the ungated clock 90 um out to the four of them.
set clock_pin [lindex [[lindex [[$block findBTerm clk] getBPins] 0] getBoxes] 0]
set x [expr {([$clock_pin xMin] + [$clock_pin xMax]) / 2 - 6 * $dbu}]
set y [expr {[[$block getCoreArea] yMax] - 3 * $dbu}]
set root_gates {}
foreach group {0 1 2 3} {
  set gate [$block findInst u_clock.root\\\[$group\\\].u_gate.u_cell]
  $gate setLocation [expr {$x + 3 * $group * $dbu}] $y
  lappend root_gates $gate
}

# Unit gates at their registers' centre
# The placer pulls a gate towards the logic of its enable. The tree below a
# gate starts at the gate, so it is moved to the mean position of the
# registers that it clocks, and legalized with the root gates.
set unit_gates 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]] || $inst in $root_gates} {
    continue
  }
  set sum_x 0.0
  set sum_y 0.0
  set count 0
  foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [[$iterm getInst] getLocation] sink_x sink_y
      set sum_x [expr {$sum_x + $sink_x}]
      set sum_y [expr {$sum_y + $sink_y}]
      incr count
    }
  }
  if {$count} {
    $inst setLocation [expr {round($sum_x / $count)}] [expr {round($sum_y / $count)}]
    incr unit_gates
  }
}
puts "Unit gates moved to their registers' centre: $unit_gates"
detailed_placement
foreach gate $root_gates {
  $gate setPlacementStatus FIRM
}

# Clock gates
# The root and unit gates are swapped from the ICGx1 of synthesis to the
# SLVT ICGx4, because an ICGx2 still drove a root gate's branch with 85 ps
# of slew at the slow corner.
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "ICGx1_ASAP7_75t_R"} {
    $inst swapMaster [[ord::get_db] findMaster ICGx4_ASAP7_75t_SL]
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
# above one of the registers that launch into it. A macro is then clocked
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
      lappend macro_clocks $iterm [clock_group $iterm] [$iterm getNet]
      $iterm disconnect
    }
  }
}

# Tree
# SLVT buffers, BUFx12f at the root of each group below its root gate. An
# LVT tree reached 395 ps of insertion at the slow corner. Leaf clusters of
# up to 25 flops keep the largest group at five levels, where the builder's
# own choice of 10 gave six.
clock_tree_synthesis -root_buf BUFx12f_ASAP7_75t_SL \
  -buf_list {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL} \
  -sink_clustering_enable -sink_clustering_size 25 -sink_clustering_max_diameter 50 \
  -repair_clock_nets

# Root gates on the clock port
# The builder buffers the ungated clock out to the four root gates and delays
# the faster groups to the slowest. The gates stand at the pin, so those
# buffers only add delay. They are removed with their dummy loads, and the
# groups are balanced again below, at the gate inputs.
set clock_net [[$block findBTerm clk] getNet]
set trunk_nets {}
set open_nets [list $clock_net]
while {[llength $open_nets]} {
  set net [lindex $open_nets 0]
  set open_nets [lrange $open_nets 1 end]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
      set output [[$inst findITerm Y] getNet]
      lappend trunk_nets $output
      lappend open_nets $output
    }
  }
}
foreach net $trunk_nets {
  foreach iterm [$net getITerms] {
    if {[$iterm getInst] in $root_gates} {
      $iterm disconnect
      $iterm connect $clock_net
    }
  }
}
set removed 0
foreach net $trunk_nets {
  foreach iterm [$net getITerms] {
    odb::dbInst_destroy [$iterm getInst]
    incr removed
  }
}
foreach iterm [$clock_net getITerms] {
  set inst [$iterm getInst]
  if {[string match BUF* [[$inst getMaster] getName]] || [string match clkload* [$inst getName]]} {
    odb::dbInst_destroy $inst
    incr removed
  }
}
foreach net $trunk_nets {
  odb::dbNet_destroy $net
}
puts "Removed $removed cells between the clock port and the root gates"

# Counter back on the clock port
foreach iterm $counter_clocks {
  $iterm connect $clock_net
}

# Clock port buffer
# The port's driving cell would otherwise drive the wire to the tree's root
# in the middle of the core.
set clock_pin [lindex [[lindex [[$block findBTerm clk] getBPins] 0] getBoxes] 0]
set x [expr {([$clock_pin xMin] + [$clock_pin xMax]) / 2.0 / $dbu}]
set y [expr {[[$block getCoreArea] yMax] / double($dbu) - 2.0}]
insert_buffer -net clk -buffer_cell BUFx12f_ASAP7_75t_SL -location [list $x $y] \
  -buffer_name clkbuf_port -net_name clk_port

# Gated branches
# Below each unit gate the builder makes a tree of its own at about six
# registers a buffer: in run 12, 1,141 buffers for the 6,779 gated
# registers and 2.1 mW, 1.7 of it in the lanes, whose gates are open 85% of
# the time. Where a gate's registers fit in at most twelve clusters, its
# tree is replaced by one level. The registers are split by position into
# clusters of at most 25 registers and 40 um, as the ungated leaves are,
# and each cluster gets a BUFx8 at its centre, driven by the gate.
proc cell_output {inst} {
  set iterm [$inst getFirstOutput]
  if {$iterm eq "NULL"} {
    return NULL
  }
  $iterm getNet
}
proc register_clusters {iterms} {
  set points {}
  foreach iterm $iterms {
    lassign [$iterm getAvgXY] found x y
    lappend points [list $x $y $iterm]
  }
  set xs [lmap point $points {lindex $point 0}]
  set ys [lmap point $points {lindex $point 1}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {[llength $iterms] <= 25 && max($width, $height) <= 40 * $::dbu} {
    return [list $iterms]
  }
  set points [lsort -real -index [expr {$width >= $height ? 0 : 1}] $points]
  set half [expr {[llength $points] / 2}]
  concat [register_clusters [lmap point [lrange $points 0 $half-1] {lindex $point 2}]] \
    [register_clusters [lmap point [lrange $points $half end] {lindex $point 2}]]
}

proc place_at_centre {inst iterms} {
  set sum_x 0.0
  set sum_y 0.0
  foreach iterm $iterms {
    lassign [$iterm getAvgXY] found x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  $inst setLocation [expr {round($sum_x / [llength $iterms])}] [expr {round($sum_y / [llength $iterms])}]
  $inst setPlacementStatus PLACED
}

set rebuilt_gates 0
set removed_buffers 0
set leaf_count 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]] || $inst in $root_gates} {
    continue
  }
  set gated_net [[$inst findITerm GCLK] getNet]
  set registers {}
  set buffers {}
  set open_nets [list $gated_net]
  while {[llength $open_nets]} {
    set net [lindex $open_nets 0]
    set open_nets [lrange $open_nets 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set load [$iterm getInst]
      if {[[$load getMaster] isSequential]} {
        lappend registers $iterm
      } else {
        lappend buffers $load
        set output [cell_output $load]
        if {$output ne "NULL"} {
          lappend open_nets $output
        }
      }
    }
  }
  set clusters [register_clusters $registers]
  if {[llength $clusters] > 12} {
    continue
  }
  foreach iterm $registers {
    $iterm disconnect
  }
  foreach buffer $buffers {
    set output [cell_output $buffer]
    odb::dbInst_destroy $buffer
    if {$output ne "NULL"} {
      odb::dbNet_destroy $output
    }
    incr removed_buffers
  }
  foreach cluster $clusters {
    incr leaf_count
    set leaf [odb::dbInst_create $block [[ord::get_db] findMaster BUFx8_ASAP7_75t_SL] clkbuf_gated_$leaf_count]
    set leaf_net [odb::dbNet_create $block clknet_gated_$leaf_count]
    $leaf_net setSigType CLOCK
    [$leaf findITerm A] connect $gated_net
    [$leaf findITerm Y] connect $leaf_net
    foreach iterm $cluster {
      $iterm connect $leaf_net
    }
    place_at_centre $leaf $cluster
  }
  incr rebuilt_gates
}
puts "Gated branches: $rebuilt_gates gates rebuilt, $removed_buffers builder cells replaced by $leaf_count leaf buffers"

# Registers on branch nets
# The builder leaves a register that forms a cluster of its own on the
# branch net above the leaves (run 12: u_reg_port.read_hold[11] at the end
# of a 100 um branch, 88 ps of slew at the typical corner). Such a register
# moves to the nearest leaf buffer of that branch.
set moved_registers 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set leaves {}
  set registers {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set load [$iterm getInst]
    if {[string match BUF* [[$load getMaster] getName]]} {
      set output [cell_output $load]
      if {$output eq "NULL"} {
        continue
      }
      foreach sink [$output getITerms] {
        set master [[$sink getInst] getMaster]
        if {[$sink isInputSignal] && [$master isSequential] && ![string match ICG* [$master getName]]} {
          lappend leaves $load
          break
        }
      }
    } elseif {[[$load getMaster] isSequential] && ![string match ICG* [[$load getMaster] getName]]} {
      lappend registers $iterm
    }
  }
  if {[llength $leaves] < 2} {
    continue
  }
  foreach iterm $registers {
    lassign [$iterm getAvgXY] found x y
    set nearest ""
    foreach leaf $leaves {
      lassign [$leaf getLocation] leaf_x leaf_y
      set distance [expr {hypot($leaf_x - $x, $leaf_y - $y)}]
      if {$nearest eq "" || $distance < $best} {
        set nearest $leaf
        set best $distance
      }
    }
    $iterm disconnect
    $iterm connect [[$nearest findITerm Y] getNet]
    incr moved_registers
  }
}
puts "Registers moved from branch nets to leaves: $moved_registers"

# Wide leaves
# Where a group has few ungated registers left, the builder can join
# distant ones on one leaf (run 14: ten dequantizer and seven output
# registers 117 um apart, with the buffer between them, 60.4 ps of slew at
# the typical corner against 60). A leaf whose registers span more than
# the builder's 50 um is split into clusters as the gated branches are.
# The leaf buffer moves to the first cluster's centre, and each other
# cluster gets a buffer of the same kind on the leaf buffer's input net.
set split_leaves 0
set added_leaves 0
foreach inst [$block getInsts] {
  if {![string match BUF* [[$inst getMaster] getName]]} {
    continue
  }
  set output [cell_output $inst]
  if {$output eq "NULL" || [$output getSigType] ne "CLOCK"} {
    continue
  }
  set registers {}
  set xs {}
  set ys {}
  foreach iterm [$output getITerms] {
    set master [[$iterm getInst] getMaster]
    if {[$iterm isInputSignal] && [$master isSequential] && ![string match ICG* [$master getName]]} {
      lappend registers $iterm
      lassign [$iterm getAvgXY] found x y
      lappend xs $x
      lappend ys $y
    }
  }
  if {[llength $registers] < 2} {
    continue
  }
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {max($width, $height) <= 50 * $dbu} {
    continue
  }
  set input_net [[$inst findITerm A] getNet]
  set clusters [register_clusters $registers]
  for {set index 0} {$index < [llength $clusters]} {incr index} {
    set cluster [lindex $clusters $index]
    if {$index == 0} {
      set leaf $inst
    } else {
      incr added_leaves
      set leaf [odb::dbInst_create $block [$inst getMaster] clkbuf_split_$added_leaves]
      set leaf_net [odb::dbNet_create $block clknet_split_$added_leaves]
      $leaf_net setSigType CLOCK
      [$leaf findITerm A] connect $input_net
      [$leaf findITerm Y] connect $leaf_net
      foreach iterm $cluster {
        $iterm disconnect
        $iterm connect $leaf_net
      }
    }
    place_at_centre $leaf $cluster
  }
  incr split_leaves
}
puts "Wide leaves split: $split_leaves, leaf buffers added: $added_leaves"

# Macro clocks back on the tree, each behind its own buffer
# A macro hangs on the net two buffers above one of the registers of its
# own group that launch into its inputs: the one whose clock arrives
# nearest the mean of all registers that launch into it. Run 7 took the
# register nearest the macro, which for some macros sat on a leaf far from
# the launching registers' arrival. Only registers whose
# clock comes through buffers alone from the macro's own clock net qualify.
# A register behind a unit clock gate would hang the macro on a clock that
# stops while its unit idles. The macro's buffer stands at that register.
# Where the register lies more than 60 um from the macro's pin, a second
# buffer repeats the clock at two thirds of the way: in the first trial of
# 1.1 the parameter memories' read clocks came 190 ps after their buffers
# over a 100 um wire.
proc clock_source {net} {
  while {[$net getFirstOutput] ne "NULL"} {
    set driver [[$net getFirstOutput] getInst]
    if {![string match BUF* [[$driver getMaster] getName]]} {
      break
    }
    set net [[$driver findITerm A] getNet]
  }
  return $net
}
# A net driven by a buffer, or the A pin of a buffer on such a net
proc buffered {object} {
  if {[string match *ITerm* $object]} {
    set object [$object getNet]
  }
  if {$object eq "NULL" || [$object getFirstOutput] eq "NULL"} {
    return 0
  }
  string match BUF* [[[[$object getFirstOutput] getInst] getMaster] getName]
}
proc clock_arrival {iterm} {
  get_property [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] arrival_max_rise
}
proc mean_arrival {iterms} {
  set total 0.0
  foreach iterm $iterms {
    set total [expr {$total + [clock_arrival $iterm]}]
  }
  expr {$total / [llength $iterms]}
}

# Registers that launch into a macro clock pin's own inputs: every input
# for clk, the r* inputs for rclk and the w* inputs for wclk
proc launching_registers {iterm} {
  set inst [[$iterm getInst] getName]
  set clock [[$iterm getMTerm] getName]
  set inputs {}
  foreach input [get_pins -of_objects [get_cells $inst] -filter "direction == input"] {
    set name [get_property $input lib_pin_name]
    if {$name ni {clk rclk wclk} && ($clock eq "clk" || [string index $clock 0] eq [string index $name 0])} {
      lappend inputs $input
    }
  }
  set registers {}
  foreach start [get_fanin -to $inputs -startpoints_only -only_cells -flat] {
    set inst [sta::sta_to_db_inst $start]
    if {$inst eq "NULL" || [$inst findITerm CLK] eq "NULL"} {
      continue
    }
    set register [$inst findITerm CLK]
    if {[clock_group $register] >= 0} {
      lappend registers $register
    }
  }
  return $registers
}

set_propagated_clock [all_clocks]
estimate_parasitics -placement

set registers_of [dict create 0 {} 1 {} 2 {} 3 {}]
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    set iterm [$inst findITerm CLK]
    dict lappend registers_of [clock_group $iterm] $iterm
  }
}

# Unit gates up the tree
# A gated register sees the clock through its gate, and through the gate's
# own tree where it has one, so it comes later than the ungated registers
# of its group. In three passes, each unit gate whose registers trail the
# group's ungated registers by more than 20 ps is hung one buffer level
# higher on its group's tree. A gate never climbs onto the root gate's own
# net, whose driver stands at the clock pin, nor onto a net with 16 loads
# already: in the first trial one group buffer came to drive 56 gates at
# 180 ps of slew.
set_propagated_clock [all_clocks]
estimate_parasitics -placement

proc gated_registers {gate} {
  set registers {}
  set open_nets [list [[$gate findITerm GCLK] getNet]]
  while {[llength $open_nets]} {
    set net [lindex $open_nets 0]
    set open_nets [lrange $open_nets 1 end]
    if {$net eq "NULL"} {
      continue
    }
    foreach iterm [$net getITerms] {
      set master [[$iterm getInst] getMaster]
      if {![$iterm isInputSignal]} {
        continue
      }
      if {[string match BUF* [$master getName]]} {
        lappend open_nets [[[$iterm getInst] findITerm Y] getNet]
      } elseif {[$master isSequential] && ![string match ICG* [$master getName]]} {
        lappend registers $iterm
      }
    }
  }
  return $registers
}

# Registers of each group behind buffers alone
foreach group {0 1 2 3} {
  set ungated_total($group) 0.0
  set ungated_count($group) 0
}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set iterm [$inst findITerm CLK]
  set source [clock_source [$iterm getNet]]
  set group [clock_group $iterm]
  if {$group < 0 || [$source getFirstOutput] eq "NULL"
      || [[[$source getFirstOutput] getInst] getName] ne [[lindex $root_gates $group] getName]} {
    continue
  }
  set ungated_total($group) [expr {$ungated_total($group) + [clock_arrival $iterm]}]
  incr ungated_count($group)
}

set gate_levels 0
for {set pass 1} {$pass <= 3} {incr pass} {
  set moved 0
  foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]] || $inst in $root_gates} {
      continue
    }
    set registers [gated_registers $inst]
    if {![llength $registers]} {
      continue
    }
    set group [clock_group [lindex $registers 0]]
    set trail [expr {[mean_arrival $registers] - $ungated_total($group) / max(1, $ungated_count($group))}]
    set clock_pin [$inst findITerm CLK]
    set net [$clock_pin getNet]
    if {$trail <= 20.0 || ![buffered $net] || ![buffered [[[$net getFirstOutput] getInst] findITerm A]]} {
      continue
    }
    set above [[[[$net getFirstOutput] getInst] findITerm A] getNet]
    if {[llength [$above getITerms]] > 16} {
      continue
    }
    $clock_pin disconnect
    $clock_pin connect $above
    incr moved
  }
  estimate_parasitics -placement
  incr gate_levels $moved
  puts "Unit gates up the tree, pass $pass: $moved gates one level up"
}

# Group balance
# Each group's latest register clock is brought up to the slowest group's by
# delay buffers in front of its root gate, so that paths between groups see
# no more skew than paths inside one. A BUFx2 adds about 22 ps here, so a
# group within 16 ps of the slowest gets none: in 1.1's first tree a buffer
# for 13.6 ps made group 3 the latest by 9 ps and set the insertion.
foreach group {0 1 2 3} {
  set latest($group) 0.0
  foreach iterm [dict get $registers_of $group] {
    set latest($group) [expr {max($latest($group), [clock_arrival $iterm])}]
  }
}
set slowest [tcl::mathfunc::max $latest(0) $latest(1) $latest(2) $latest(3)]
set delay_count 0
foreach group {0 1 2 3} gate $root_gates {
  set need [expr {$slowest - $latest($group)}]
  set before [clock_arrival [$gate findITerm CLK]]
  lassign [$gate getLocation] x y
  while {$need > 16.0} {
    incr delay_count
    insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -load_pins [get_pins [$gate getName]/CLK] \
      -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu - 1.0}]] \
      -buffer_name clkdelay_$delay_count -net_name clknet_delay_$delay_count
    estimate_parasitics -placement
    set after [clock_arrival [$gate findITerm CLK]]
    set need [expr {$need - ($after - $before)}]
    set before $after
  }
  puts [format "Group %d: latest register clock %.1f ps, %.1f ps below the slowest after the delay buffers" \
    $group $latest($group) $need]
}

# Macro clocks on the tree
# Hung after the group balance, so that the launching registers' mean
# counts every group's delay buffers.
set macro_count 0
foreach {iterm group source} $macro_clocks {
  set launchers [launching_registers $iterm]
  set own {}
  foreach register $launchers {
    if {[clock_group $register] == $group && [clock_source [$register getNet]] eq $source} {
      lappend own $register
    }
  }
  if {![llength $own]} {
    error "no register on the clock net of [[$iterm getInst] getName] launches into it"
  }
  set mean [mean_arrival $launchers]
  set best ""
  foreach register $own {
    set off [expr {abs([clock_arrival $register] - $mean)}]
    if {$best eq "" || $off < $best_off} {
      set best $register
      set best_off $off
    }
  }
  set net [$best getNet]
  foreach level {1 2} {
    if {![buffered $net] || ![buffered [[[$net getFirstOutput] getInst] findITerm A]]} {
      break
    }
    set net [[[[$net getFirstOutput] getInst] findITerm A] getNet]
  }
  set macro_launchers($iterm) $launchers
  incr macro_count
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx8_ASAP7_75t_SL] clkbuf_macro_$macro_count]
  set macro_net [odb::dbNet_create $block clknet_macro_$macro_count]
  $macro_net setSigType CLOCK
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $macro_net
  lassign [$best getAvgXY] found rx ry
  lassign [$iterm getAvgXY] found px py
  set distance [expr {hypot($px - $rx, $py - $ry) / $dbu}]
  if {$distance > 60.0} {
    set repeater [odb::dbInst_create $block [[ord::get_db] findMaster BUFx8_ASAP7_75t_SL] clkbuf_macro_${macro_count}_far]
    set far_net [odb::dbNet_create $block clknet_macro_${macro_count}_far]
    $far_net setSigType CLOCK
    [$repeater findITerm A] connect $macro_net
    [$repeater findITerm Y] connect $far_net
    $iterm connect $far_net
    $repeater setLocation [expr {round($rx + 2 * ($px - $rx) / 3.0)}] [expr {round($ry + 2 * ($py - $ry) / 3.0)}]
    $repeater setPlacementStatus PLACED
    set rx [expr {round($rx + ($px - $rx) / 3.0)}]
    set ry [expr {round($ry + ($py - $ry) / 3.0)}]
  } else {
    $iterm connect $macro_net
  }
  $buffer setLocation $rx $ry
  $buffer setPlacementStatus PLACED
  puts [format "%s/%s on %s: %d launching registers (%d of its group) at %.1f ps mean, tap register %s at %.1f ps, %.0f um from the pin" \
    [[$iterm getInst] getName] [[$iterm getMTerm] getName] [$net getName] [llength $launchers] \
    [llength $own] $mean [[$best getInst] getName] [clock_arrival $best] $distance]
}

set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Late macro taps
# Where a group's own ungated registers are few, as in group 3, the
# builder delays their whole branch by a chain of buffers to meet the
# group's gated branches, and a macro hung on that branch over a long wire
# comes far after its launching registers. Such a macro's buffer is moved
# up the chain, one buffer at a time, until the macro clocks no later than
# its launching registers' mean.
foreach {iterm group source} $macro_clocks {
  set first [[[$iterm getNet] getFirstOutput] getInst]
  if {[string match *_far [$first getName]]} {
    set first [[[[$first findITerm A] getNet] getFirstOutput] getInst]
  }
  set input [$first findITerm A]
  for {set step 0} {$step < 16} {incr step} {
    set late [expr {[clock_arrival $iterm] - [mean_arrival $macro_launchers($iterm)]}]
    if {$late <= 0.0 || ![buffered $input] || ![buffered [[[[$input getNet] getFirstOutput] getInst] findITerm A]]} {
      break
    }
    set above [[[[[$input getNet] getFirstOutput] getInst] findITerm A] getNet]
    $input disconnect
    $input connect $above
    estimate_parasitics -placement
  }
  if {$step} {
    puts [format "%s/%s moved up %d buffers, now %.1f ps after its launching registers" \
      [[$iterm getInst] getName] [[$iterm getMTerm] getName] $step \
      [expr {[clock_arrival $iterm] - [mean_arrival $macro_launchers($iterm)]}]]
  }
}

# Skew window
# The builder balances gated branches and far leaves only coarsely, so some
# sinks arrive more than 80 ps before the latest. Each net's early sinks get
# a delay buffer of their own, in up to four rounds, until every register
# and macro clock pin lies within 70 ps of the latest. The 10 ps left are
# for the change from estimated to routed wires. The window is applied
# again after the stage's repair and legalization, which moved the latest
# sink 13.5 ps later in the first trial of this tree (skew 84.8 ps). The
# delay cell grows with the early sinks that it drives, since a BUFx4 in
# front of 59 flops took 118 ps and made them the latest sinks. Each macro
# clock buffer gets a delay cell of its own.
set window 70.0
set sinks {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getName] in {clk rclk wclk}} {
        lappend sinks $iterm
      }
    }
  } elseif {[$master isSequential] && ![string match ICG* [$master getName]]} {
    set iterm [$inst findITerm CLK]
    if {$iterm ne "NULL" && [clock_group $iterm] >= 0} {
      lappend sinks $iterm
    }
  }
}
set skew_count 0
proc skew_window {} {
  global sinks window skew_count macro_launchers
  set added 0
  for {set round 1} {$round <= 4} {incr round} {
    set arrivals {}
    foreach iterm $sinks {
      dict set arrivals $iterm [clock_arrival $iterm]
    }
    set last_arrival [tcl::mathfunc::max {*}[dict values $arrivals]]
    set early_by_net {}
    dict for {iterm arrival} $arrivals {
      if {$arrival >= $last_arrival - $window} {
        continue
      }
      # The skew limit comes first, so an early macro pin gets its delay
      # cell even where that clocks it after the registers that launch
      # into it. The cell goes in front of the macro's own clock buffer,
      # not in front of the pin: a BUFx2 driving the pin's 25 fF took 86 ps
      # at SS in run 7's tree stage.
      if {[info exists macro_launchers($iterm)]} {
        puts [format "Skew round %d: %s/%s at %.1f ps, its launching registers at %.1f ps" $round \
          [[$iterm getInst] getName] [[$iterm getMTerm] getName] $arrival \
          [mean_arrival $macro_launchers($iterm)]]
        set iterm [[[[$iterm getNet] getFirstOutput] getInst] findITerm A]
        dict lappend early_by_net $iterm $iterm
        continue
      }
      dict lappend early_by_net [$iterm getNet] $iterm
    }
    puts [format "Skew round %d: latest %.1f ps, %d nets with sinks before %.1f ps" \
      $round $last_arrival [dict size $early_by_net] [expr {$last_arrival - $window}]]
    if {![dict size $early_by_net]} {
      break
    }
    dict for {net iterms} $early_by_net {
      set cell BUFx2_ASAP7_75t_L
      if {[llength $iterms] > 24} {
        set cell BUFx12f_ASAP7_75t_SL
      } elseif {[llength $iterms] > 8} {
        set cell BUFx4_ASAP7_75t_L
      }
      incr skew_count
      incr added
      buffer_loads $iterms $cell clkskew_$skew_count clknet_skew_$skew_count
    }
    estimate_parasitics -placement
  }
  return $added
}
skew_window
puts "Skew window: $skew_count delay buffers"

# Rotation counter clock
# The two counter flops hang on the clock port ahead of the tree, so they
# clock about 220 ps before the mean of the registers.
delay_counter_clock clkdelay_counter {estimate_parasitics -placement}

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
global_connect
estimate_parasitics -placement

# Skew window again, after repair and legalization
if {[skew_window]} {
  detailed_placement
  global_connect
  estimate_parasitics -placement
  repair_timing -hold -hold_margin 10
  detailed_placement
  global_connect
  estimate_parasitics -placement
}
puts "Skew window after repair: $skew_count delay buffers in all"
check_placement -verbose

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
