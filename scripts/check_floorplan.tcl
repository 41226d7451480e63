# Floorplan and scan check of a placed database: utilization, aspect ratio,
# SLVT share, keep-outs, pin sides, macro orientation, scan chains and
# routing layers
source flow/config.tcl
read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

source scripts/check_common.tcl
proc um {value} {
  expr {double($value) / $::dbu}
}

# Utilization and aspect ratio
# Cells, taps and macros over the core: 52% within a point once routed,
# and 46 to 53% before the clock tree and repair have added their share.
set core [$block getCoreArea]
set core_width [um [$core dx]]
set core_height [um [$core dy]]
set used 0.0
set cells 0
set slvt_cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "CORE_SPACER"} {
    continue
  }
  set used [expr {$used + [um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master getType] ne "CORE_WELLTAP" && ![$master isBlock]} {
    incr cells
    if {[string match *_SL [$master getName]]} {
      incr slvt_cells
    }
  }
}
set utilization [expr {100.0 * $used / ($core_width * $core_height)}]
set aspect [expr {$core_width / $core_height}]
puts [format "Utilization %.1f%%, core %.1f x %.1f um, aspect %.3f" $utilization $core_width $core_height $aspect]
set routed 0
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
lassign [expr {$routed ? {51.0 53.0} : {46.0 53.0}}] low high
if {$utilization < $low || $utilization > $high} {
  fail [format "utilization %.1f%% is outside %.0f to %.0f%%" $utilization $low $high]
}
if {abs($aspect - 1.5) > 0.02} {
  fail [format "aspect ratio %.3f is not 1.5" $aspect]
}

# SLVT share of the standard cells, taps and fill aside
set slvt_limit 35.0
if {[info exists ::env(CHECK_SLVT_LIMIT)]} {
  set slvt_limit $::env(CHECK_SLVT_LIMIT)
}
set slvt_share [expr {100.0 * $slvt_cells / max($cells, 1)}]
puts [format "SLVT cells %d of %d, %.1f%%" $slvt_cells $cells $slvt_share]
if {$slvt_share > $slvt_limit} {
  fail [format "SLVT share %.1f%% is above %.1f%%" $slvt_share $slvt_limit]
}

# Macros by kind, as the floorplan finds them
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}

# Keep-outs
# No row comes within 3 um beside or 2 um above or below a macro.
foreach macro $macros {
  set box [$macro getBBox]
  set x0 [expr {[$box xMin] - 3 * $dbu}]
  set x1 [expr {[$box xMax] + 3 * $dbu}]
  set y0 [expr {[$box yMin] - 2 * $dbu}]
  set y1 [expr {[$box yMax] + 2 * $dbu}]
  foreach row [$block getRows] {
    set rbox [$row getBBox]
    if {[$rbox xMin] < $x1 && $x0 < [$rbox xMax] && [$rbox yMin] < $y1 && $y0 < [$rbox yMax]} {
      fail "row [$row getName] enters the keep-out of [$macro getName]"
      break
    }
  }
}

# Macro orientation
# Never turned by 90 degrees. Input macros FN (pins east), state macros N
# (pins west), results FN, parameter macros FS, and each pair of weight
# banks S then FS across a channel of about 20 um.
set pairs {1 {} 2 {}}
foreach macro $macros {
  set name [$macro getName]
  set orient [$macro getOrient]
  switch [[$macro getMaster] getName] {
    fakeram_256x128 {
      set expected [expr {[string match *token_shift* $name] ? "MY" : "R0"}]
    }
    fakeram7_64x256 {
      dict lappend pairs [clock_group [$macro findITerm clk]] $macro
      set expected {R180 MX}
    }
    fakeregfile_128x64 {
      set expected MX
    }
    fakeregfile_64x64 {
      set expected MY
    }
  }
  if {$orient ni $expected} {
    fail "macro $name is $orient, expected $expected"
  }
}
dict for {group banks} $pairs {
  if {[llength $banks] != 2} {
    fail "group $group has [llength $banks] weight banks, expected 2"
    continue
  }
  lassign [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} $banks] left right
  set channel [um [expr {[[$right getBBox] xMin] - [[$left getBBox] xMax]}]]
  puts [format "Bank pair of group %d: %s %s, %s %s, channel %.1f um" $group \
    [$left getName] [$left getOrient] [$right getName] [$right getOrient] $channel]
  if {[$left getOrient] ne "R180" || [$right getOrient] ne "MX"} {
    fail "bank pair of group $group does not face its channel"
  }
  if {$channel < 15.0 || $channel > 25.0} {
    fail [format "bank channel of group %d is %.1f um" $group $channel]
  }
}

# Pin sides
# Weights south, activations west, outputs east, the rest north, with clk
# at the middle of the north edge
set die [$block getDieArea]
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set pins [$bterm getBPins]
  if {![llength $pins]} {
    fail "port $name has no pin"
    continue
  }
  set box [lindex [[lindex $pins 0] getBoxes] 0]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set side [lindex [lsort -real -index 1 [list \
    [list south [expr {$y - [$die yMin]}]] [list north [expr {[$die yMax] - $y}]] \
    [list west [expr {$x - [$die xMin]}]] [list east [expr {[$die xMax] - $x}]]]] 0 0]
  switch -glob $name {
    wgt_* { set expected south }
    act_* { set expected west }
    out_* { set expected east }
    default { set expected north }
  }
  if {$side ne $expected} {
    fail "port $name is on the $side edge, expected $expected"
  }
  if {[[$box getTechLayer] getRoutingLevel] > 7} {
    fail "port $name is on [[$box getTechLayer] getName]"
  }
  if {$name eq "clk" && abs([um [expr {$x - ([$die xMin] + [$die xMax]) / 2}]]) > 2.0} {
    fail "clk is not at the middle of the north edge"
  }
}

# Scan chains
# Each chain is traced from scan_in through SI and QN, past buffers, to
# scan_out. 16 chains, four in each group, every flop of a chain in the
# chain's group, and every scan flop on exactly one chain.
proc loads {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match BUF* $master]} {
      set found [concat $found [loads [[$inst findITerm Y] getNet]]]
    } elseif {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "SI"} {
      lappend found $inst
    }
  }
  foreach bterm [$net getBTerms] {
    if {[string match scan_out* [$bterm getName]]} {
      lappend found [$bterm getName]
    }
  }
  return $found
}

set scan_flops 0
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    incr scan_flops
  }
}
set on_chains 0
array set group_flops {0 0 1 0 2 0 3 0}
for {set chain 0} {$chain < 16} {incr chain} {
  set group [expr {$chain / 4}]
  set length 0
  set next [loads [[$block findBTerm scan_in\[$chain\]] getNet]]
  while {1} {
    if {[llength $next] != 1} {
      fail "chain $chain forks or breaks after $length flops: $next"
      break
    }
    set flop [lindex $next 0]
    if {$flop eq "scan_out\[$chain\]"} {
      break
    }
    if {[string match scan_* $flop]} {
      fail "chain $chain ends at $flop"
      break
    }
    if {[info exists visited($flop)]} {
      fail "chain $chain passes [$flop getName] twice"
      break
    }
    set visited($flop) 1
    if {[clock_group [$flop findITerm CLK]] != $group} {
      fail "chain $chain leaves group $group at [$flop getName]"
      break
    }
    incr length
    set next [loads [[$flop findITerm QN] getNet]]
  }
  incr on_chains $length
  incr group_flops($group) $length
  puts "Chain $chain (group $group): $length flops"
}
foreach group {0 1 2 3} {
  puts "Group $group: $group_flops($group) scan flops"
}
set counts [lmap group {0 1 2 3} {set group_flops($group)}]
set balance [expr {double([tcl::mathfunc::max {*}$counts]) / max(1, [tcl::mathfunc::min {*}$counts])}]
puts [format "Largest group over smallest: %.2f" $balance]
if {$balance > 1.3} {
  fail [format "the largest group has %.2f times the flops of the smallest, more than 1.3" $balance] scan_balance
}
if {$on_chains != $scan_flops} {
  fail "$on_chains flops on chains, but $scan_flops scan flops"
}

# Routing layers
# Signals and clocks end at M7, and M8 and M9 hold only supply straps.
set tech [[ord::get_db] getTech]
foreach {kind layers} [list signal $signal_layers clock $clock_layers] {
  set top [$tech findLayer [lindex [split $layers -] 1]]
  if {[$top getRoutingLevel] > 7} {
    fail "$kind routing reaches [$top getName]"
  }
}
if {[$block getMaxRoutingLayer] > 7} {
  fail "the database routes signals up to level [$block getMaxRoutingLayer]"
}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach shape [$swire getWires] {
      if {![$shape isVia] && [[$shape getTechLayer] getRoutingLevel] > 7} {
        fail "signal net [$net getName] has a shape on [[$shape getTechLayer] getName]"
        break
      }
    }
  }
}

if {$failures} {
  puts "check_floorplan: FAILED ($failures)"
  exit 1
}
puts "check_floorplan: passed"
