# Timing ECO of wkv_engine on the routed database
source flow/config.tcl
set ::clock_tree_built 1
open_stage $build/8_route.odb
set block [ord::get_db_block]
set reports $build/reports
file mkdir $reports

# Routed parasitics
# The routing stage's extraction, read at both corners, replaces the
# global-route estimate that the last repair saw.
foreach corner {slow fast} {
  read_spef -corner $corner $build/8_route.spef
}
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min

# Macro clock sources
# A macro's clock must come through buffers alone from its group's root
# gate. The tree stage of run 6 hung the three input memories below the
# token shift's unit clock gate, which stops their clock while the unit
# idles. The tree stage now picks only registers on the macro's own clock
# net; any macro still found behind a unit gate has its own buffer chain
# moved up to the net that feeds that gate's clock pin.
proc is_buffer {inst} {
  string match BUF* [[$inst getMaster] getName]
}
set moved_nets {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getName] ni {clk rclk wclk}} {
      continue
    }
    set chain_input $iterm
    set net [$iterm getNet]
    while {[llength [$net getITerms]] == 2 && [is_buffer [[$net getFirstOutput] getInst]]} {
      set chain_input [[[$net getFirstOutput] getInst] findITerm A]
      set net [$chain_input getNet]
    }
    set source $net
    while {[$source getFirstOutput] ne "NULL" && [is_buffer [[$source getFirstOutput] getInst]]} {
      set source [[[[$source getFirstOutput] getInst] findITerm A] getNet]
    }
    set gate [[$source getFirstOutput] getInst]
    if {![string match ICG* [[$gate getMaster] getName]] || [string match u_clock.root* [$gate getName]]} {
      continue
    }
    set parent [[$gate findITerm CLK] getNet]
    $chain_input disconnect
    $chain_input connect $parent
    dict set moved_nets [$net getName] $net
    dict set moved_nets [$parent getName] $parent
    puts "[$inst getName]/[[$iterm getMTerm] getName]: moved from below [$gate getName] to [$parent getName]"
  }
}

# Rotation counter clock
# The tree stage brings the two counter flops, which hang on the clock port
# ahead of the tree and drive the scan_group port, within 30 ps of the
# registers' mean clock. On routed parasitics that is checked again, and
# more delay cells go in front of them where they fell behind.
delay_counter_clock clkdelay_counter_eco {}

# Hold by threshold voltage
# A hold miss is first mended on its own path, without a wire change. In
# run 14 the one hold miss (-0.2 ps at SS, behind a scan input's port
# buffer) and one endpoint inside the 2 ps margin took two hold buffers in
# the top row, and the detailed route of that change stopped on DRT-1231 (a
# pin without access point) after 32 minutes.
set swapped [hold_vt_swaps 2.0]
puts "ECO: [llength $swapped] cells to a slower threshold voltage, hold [worst_slack -min], setup [worst_slack -max]"

# Repair
# Each repair runs only where it has work: repair_design for a pin over
# its slew or capacitance limit, setup and hold repair for a miss, or after
# any change to the clock tree below. In run 7, a slew miss on scan enables
# that repair_design could not mend on the loaded extraction started every
# repair, and the hold margin alone then put one buffer at an endpoint with
# +0.9 ps, whose routing cost a detailed route over the whole block. Cells
# and places are recorded first, so that only the nets of new, resized or
# moved cells lose their wires in global routing.
array set before {}
foreach inst [$block getInsts] {
  set before([$inst getName]) [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}
set misses [list setup [worst_slack -max] hold [worst_slack -min] \
  slew [sta::max_slew_violation_count] capacitance [sta::max_capacitance_violation_count]]
puts "ECO: routed misses $misses"
global_route -start_incremental

# Clock tree on routed parasitics
# The tree stage balances on placement estimates. In run 16 the routed tree
# clocked the output packer's branch 20 ps after every other sink (350.9 ps
# at SS, over the 350 ps limit), a parameter memory's write clock 6 ps
# before the next sink (skew 105.5 ps), and a skew-window BUFx2 drove eight
# flops at 62 ps of slew at TT. Three steps mend such cases here: a branch
# buffer above sinks later than 335 ps is hung one buffer higher up the
# tree, sinks more than 76 ps before the latest then get a delay cell in
# front of their leaf buffer (a macro pin in front of its own clock
# buffer), and a clock buffer whose sinks see more than 85 ps at SS, about
# 57 ps at TT, is sized up.
proc clock_arrival {iterm} {
  get_property [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] arrival_max_rise
}
proc input_arrival {inst} {
  get_property [get_pins [$inst getName]/A] arrival_max_rise
}
proc net_driver {iterm} {
  set driver [[$iterm getNet] getFirstOutput]
  if {$driver eq "NULL"} {
    return ""
  }
  $driver getInst
}

set clock_sinks {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getName] in {clk rclk wclk}} {
        lappend clock_sinks $iterm
      }
    }
  } elseif {[$master isSequential] && ![string match ICG* [$master getName]]} {
    set iterm [$inst findITerm CLK]
    if {$iterm ne "NULL" && [clock_group $iterm] >= 0} {
      lappend clock_sinks $iterm
    }
  }
}
set sink_arrival {}
foreach iterm $clock_sinks {
  dict set sink_arrival $iterm [clock_arrival $iterm]
}

set late_limit 335.0
set pulled {}
dict for {iterm arrival} $sink_arrival {
  set leaf [net_driver $iterm]
  if {$arrival <= $late_limit || $leaf eq "" || [$leaf findITerm A] eq "NULL"} {
    continue
  }
  set branch [net_driver [$leaf findITerm A]]
  if {$branch eq "" || ![string match BUF* [[$branch getMaster] getName]] || [dict exists $pulled $branch]} {
    continue
  }
  set above [net_driver [$branch findITerm A]]
  if {$above eq "" || ![string match BUF* [[$above getMaster] getName]]} {
    puts "ECO: [$branch getName] above late sinks has no buffer above it"
    continue
  }
  set gain [expr {[input_arrival $branch] - [input_arrival $above]}]
  set input [$branch findITerm A]
  set old_net [$input getNet]
  set new_net [[$above findITerm A] getNet]
  $input disconnect
  $input connect $new_net
  dict set moved_nets [$old_net getName] $old_net
  dict set moved_nets [$new_net getName] $new_net
  dict set pulled $branch $gain
  puts [format "ECO: %s hung above %s, about %.1f ps earlier" [$branch getName] [$above getName] $gain]
}

# Latest sink once the pulled branches are counted earlier
set latest 0.0
dict for {iterm arrival} $sink_arrival {
  set leaf [net_driver $iterm]
  if {$leaf ne "" && [$leaf findITerm A] ne "NULL"} {
    set branch [net_driver [$leaf findITerm A]]
    if {$branch ne "" && [dict exists $pulled $branch]} {
      set arrival [expr {$arrival - [dict get $pulled $branch]}]
      dict set sink_arrival $iterm $arrival
    }
  }
  set latest [expr {max($latest, $arrival)}]
}

set window 76.0
set delayed {}
dict for {iterm arrival} $sink_arrival {
  set leaf [net_driver $iterm]
  if {$arrival >= $latest - $window || $leaf eq "" || ![string match BUF* [[$leaf getMaster] getName]]} {
    continue
  }
  if {![dict exists $delayed $leaf] || $arrival < [dict get $delayed $leaf]} {
    dict set delayed $leaf $arrival
  }
}
set delay_count 0
dict for {leaf arrival} $delayed {
  incr delay_count
  buffer_loads [list [$leaf findITerm A]] BUFx2_ASAP7_75t_L clkeco_delay_$delay_count clknet_eco_delay_$delay_count
  puts [format "ECO: delay cell before %s, whose earliest sink is at %.1f ps, latest %.1f ps" [$leaf getName] $arrival $latest]
}

array set larger {
  BUFx2_ASAP7_75t_L BUFx4_ASAP7_75t_L
  BUFx2_ASAP7_75t_R BUFx4_ASAP7_75t_R
  BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L
  BUFx4_ASAP7_75t_R BUFx8_ASAP7_75t_R
}
set resized {}
foreach iterm $clock_sinks {
  set driver [net_driver $iterm]
  if {$driver eq "" || [dict exists $resized $driver]} {
    continue
  }
  set slew [get_property [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] slew_max]
  set master [[$driver getMaster] getName]
  if {$slew <= 85.0 || ![info exists larger($master)]} {
    continue
  }
  $driver swapMaster [[ord::get_db] findMaster $larger($master)]
  dict set resized $driver $master
  puts [format "ECO: %s from %s to %s, sink slew %.1f ps" [$driver getName] $master $larger($master) $slew]
}
puts "ECO: clock tree: [dict size $pulled] branches hung higher, $delay_count delay cells, [dict size $resized] buffers sized up"

if {[dict get $misses slew] > 0 || [dict get $misses capacitance] > 0} {
  repair_design
}

# Timing repair after the tree's changes
# In run 16 the routed misses were read before the clock tree was mended,
# so hold repair was skipped. The mend clocked a group 0 branch 27 ps
# earlier and put a delay cell before a macro's clock buffer, and after the
# ECO route sign-off found -2.9 ps at input memory 2's address, a scan path
# of the flow's constraints -5.7 ps. The 4 ps margin covers the
# change of unchanged nets in the full route below, and the difference of
# the changed nets' global-route estimate from their extraction.
set tree_changed [expr {[dict size $moved_nets] + [dict size $pulled] + $delay_count + [dict size $resized] > 0}]
if {[dict get $misses setup] < 0 || $tree_changed} {
  repair_timing -setup -skip_last_gasp
}
if {[dict get $misses hold] < 0 || $tree_changed} {
  repair_timing -hold -hold_margin 4
}
puts "ECO: after repair, setup [worst_slack -max], hold [worst_slack -min]"
detailed_placement
check_placement -verbose
global_connect

set touched $moved_nets
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  if {[info exists before($name)] && $before($name) eq $now} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
      dict set touched [$net getName] $net
    }
  }
}
puts "ECO: [dict size $touched] nets to route again"

# Routing
# With nothing changed, the routed database and its extraction pass on as
# they are. Otherwise the touched nets lose their wires, global routing ends
# its incremental round, and flow/eco_route.tcl routes them in a session of
# its own: run 6's single ECO session ended in a segmentation fault after
# detailed routing, extraction and all its outputs.
if {![dict size $touched]} {
  global_route -end_incremental
  write_db $build/8_eco.odb
  file copy -force $build/8_route.spef $build/8_eco.spef
  file delete -force $build/8_eco_repair.odb
  puts "ECO: no change, routed database passed on"
  exit
}
foreach net [dict values $touched] {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental -congestion_report_file $reports/eco_congestion.rpt
write_db $build/8_eco_repair.odb
