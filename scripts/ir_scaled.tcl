# Static IR drop of both modes at 1.25 times the heavier workload's power
#
# Static drop is linear in the load current, so each mode's drop measured
# by signoff at its own power is scaled by 1.25 x P_heavy / P_mode. The
# specification's limit is 3% of the supply on each rail.
package require json
source scripts/check_common.tcl

set limit_pct 3.0
if {[info exists ::env(CHECK_IR_LIMIT)]} {
  set limit_pct $::env(CHECK_IR_LIMIT)
}
set reports [list func build/signoff/wkv_engine/report.json shift build/signoff/wkv_engine-shift/report.json]
if {[info exists ::env(CHECK_IR_REPORTS)]} {
  set reports $::env(CHECK_IR_REPORTS)
}

# Power and drop of each mode as signoff measured them
foreach {mode path} $reports {
  if {![file exists $path]} {
    fail "$mode: no signoff report at $path"
    continue
  }
  set channel [open $path]
  set report [json::json2dict [read $channel]]
  close $channel
  set figures [dict get $report figures]
  foreach figure {power_mw ir_drop_pct} {
    if {![dict exists $figures $figure] || ![string is double -strict [dict get $figures $figure]]} {
      fail "$mode: $path has no figure $figure"
      continue
    }
    set value($mode,$figure) [dict get $figures $figure]
  }
}
if {$failures} {
  puts "ir_scaled: FAIL ($failures)"
  exit 1
}

set heavy 0.0
foreach {mode path} $reports {
  set heavy [expr {max($heavy, $value($mode,power_mw))}]
}
set target [expr {1.25 * $heavy}]
puts [format "%-6s %10s %10s %12s" Mode "Power mW" "Drop %" "At 1.25x %"]
foreach {mode path} $reports {
  set power $value($mode,power_mw)
  set drop $value($mode,ir_drop_pct)
  if {$power <= 0.0} {
    fail "$mode: power $power mW"
    continue
  }
  set scaled [expr {$drop * $target / $power}]
  puts [format "%-6s %10.2f %10.3f %12.3f" $mode $power $drop $scaled]
  if {$scaled > $limit_pct} {
    fail [format "%s: %.3f%% at %.2f mW, above %.1f%%" $mode $scaled $target $limit_pct] ir_drop_scaled
  }
}

if {$failures} {
  puts "ir_scaled: FAIL ($failures)"
  exit 1
}
puts "ir_scaled: passed"
