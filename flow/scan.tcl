# Scan insertion of wkv_engine: flop swap and 16 chains stitched by location
source flow/config.tcl
open_stage $build/4_global_place.odb

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set scan_enable [[$block findBTerm scan_en] getNet]

# odb swaps only masters with equal pins, so the scan flop is made anew in
# the same place under the same name.
proc scan_twin {inst master} {
  set name [$inst getName]
  set location [$inst getLocation]
  set status [$inst getPlacementStatus]
  set nets {}
  foreach pin {CLK D QN} {
    lappend nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst

  set twin [odb::dbInst_create $::block [$::db findMaster $master] $name]
  $twin setLocation {*}$location
  $twin setPlacementStatus $status
  foreach {pin net} $nets {
    if {$net ne "NULL"} {
      [$twin findITerm $pin] connect $net
    }
  }
  [$twin findITerm SE] connect $::scan_enable
  return $twin
}

# Scan flops
# DFFHQN has a scan twin, SDFH, of the same drive. Both give QN = !D, so the
# swap keeps the function, and each chain inverts at every stage.
# Synchronizers, the rotation counter and the flops on the ungated clock or
# on reg_clk are left out, which also keeps every chain off a synchronizer.
array set group_flops {0 {} 1 {} 2 {} 3 {}}
array set left_out {synchronizer 0 rotation 0 ungated 0}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^DFFHQN(x\d)_(ASAP7_75t_\w+)$} $master -> drive flavour]} {
    continue
  }
  set name [$inst getName]
  set group [clock_group [$inst findITerm CLK]]
  if {[string match *sync_stage* $name]} {
    incr left_out(synchronizer)
  } elseif {[string match *rotation_count* $name]} {
    incr left_out(rotation)
  } elseif {$group < 0} {
    incr left_out(ungated)
  } else {
    lappend group_flops($group) [scan_twin $inst SDFH${drive}_${flavour}]
  }
}
puts "Flops left out: $left_out(synchronizer) synchronizer, $left_out(rotation) rotation counter, $left_out(ungated) on the ungated clock or reg_clk"

# Group balance
set counts {}
foreach group {0 1 2 3} {
  lappend counts [llength $group_flops($group)]
  puts "Group $group: [llength $group_flops($group)] scan flops"
}
puts [format "Largest group over smallest: %.2f (plan: at most 1.30)" \
  [expr {double([tcl::mathfunc::max {*}$counts]) / [tcl::mathfunc::min {*}$counts]}]]

# Chain order
# A group's flops are cut by x into four strips of equal count, one chain
# each, west to east like the group's pins on the north edge. A chain runs
# south through the west half of its strip and back north through the east
# half, in 5 um bands that alternate direction, so both ends lie near the
# north pins.
proc location {inst} {
  lassign [$inst getLocation] x y
  return [list [expr {double($x) / $::dbu}] [expr {double($y) / $::dbu}]]
}

proc by_x {a b} {
  expr {[lindex [location $a] 0] < [lindex [location $b] 0] ? -1 : 1}
}

proc serpentine {flops direction} {
  set keyed {}
  foreach inst $flops {
    lassign [location $inst] x y
    set band [expr {int(floor($y / 5.0))}]
    if {$direction eq "south"} {
      set band [expr {-$band}]
    }
    set along [expr {$band % 2 ? -$x : $x}]
    lappend keyed [list $band $along $inst]
  }
  lmap entry [lsort -integer -index 0 [lsort -real -index 1 $keyed]] {lindex $entry 2}
}

proc chain_order {flops} {
  set half [expr {[llength $flops] / 2}]
  set sorted [lsort -command by_x $flops]
  concat [serpentine [lrange $sorted 0 [expr {$half - 1}]] south] \
    [serpentine [lrange $sorted $half end] north]
}

# Stitching
# SI takes the previous stage's QN. The scan outputs stand in the netlist
# tied low, and the tie cell gives way to the chain's last QN.
proc output_net {inst} {
  set output [$inst findITerm QN]
  set net [$output getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block [$inst getName]_scan]
    $output connect $net
  }
  return $net
}

foreach group {0 1 2 3} {
  set flops [lsort -command by_x $group_flops($group)]
  set total [llength $flops]
  foreach strip {0 1 2 3} {
    set chain [expr {4 * $group + $strip}]
    set first [expr {$strip * $total / 4}]
    set last [expr {($strip + 1) * $total / 4 - 1}]
    set order [chain_order [lrange $flops $first $last]]

    set port [$block findBTerm scan_in\[$chain\]]
    set previous [$port getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block scan_in\[$chain\]]
      $port connect $previous
    }
    foreach inst $order {
      [$inst findITerm SI] connect $previous
      set previous [output_net $inst]
    }

    set port [$block findBTerm scan_out\[$chain\]]
    set tied [$port getNet]
    $port disconnect
    $port connect $previous
    foreach iterm [$tied getITerms] {
      if {![string match TIELO* [[[$iterm getInst] getMaster] getName]]} {
        error "scan_out\[$chain\] is driven by [[$iterm getInst] getName], not by a tie cell"
      }
      odb::dbInst_destroy [$iterm getInst]
    }
    odb::dbNet_destroy $tied
    puts "Chain $chain (group $group): [llength $order] flops"
  }
}

# Port buffers
buffer_ports -inputs -outputs
global_connect

write_db $build/5_scan.odb
