# Stand-alone mode constraints for the hand-off views
# The mode SDCs time the ports against the registers' mean clock arrival
# through a reference pin that a helper of the sign-off tool picks. The
# views' SDCs carry the same budgets as plain numbers instead: an input
# delay grows by the mean arrival and an output delay shrinks by it, the
# slow corner's arrival for -max and the fast corner's for -min.
set build $::env(FLOW_BUILD)
set views $build/views

foreach mode {func shift} {
  foreach corner {slow fast} {
    set file [open $views/latency_${mode}_$corner.txt]
    foreach line [split [string trim [read $file]] "\n"] {
      set latency($mode,$corner,[lindex $line 0]) [lindex $line 1]
    }
    close $file
  }

  set source [open constraints/$mode.sdc]
  set lines [split [read $source] "\n"]
  close $source
  set out [open $views/wkv_engine_$mode.sdc w]
  puts $out "# wkv_engine $mode mode for the hand-off views, written by flow/view_constraints.tcl"
  puts $out "# from constraints/$mode.sdc and the final database's mean register clock arrival"
  puts $out "# (slow corner for -max, fast corner for -min). Do not edit."
  set clock ""
  foreach line $lines {
    if {[string match "source *" $line]} {
      continue
    }
    if {[regexp {^set outside \[at_mean_arrival (\S+)\]$} $line -> clock]} {
      puts $out [format "# %s: mean register clock arrival %.2f ps at SS, %.2f ps at FF" $clock \
        $latency($mode,slow,$clock) $latency($mode,fast,$clock)]
      continue
    }
    if {[regexp {^set_(input|output)_delay \{\*\}\$outside -(max|min) (\S+) (.*)$} $line -> kind side delay ports]} {
      set arrival $latency($mode,[expr {$side eq "max" ? "slow" : "fast"}],$clock)
      set delay [expr {$kind eq "input" ? $delay + $arrival : $delay - $arrival}]
      puts $out [format "set_%s_delay -clock %s -%s %.2f %s" $kind $clock $side $delay $ports]
      continue
    }
    if {[string match {*$outside*} $line] || [string match {*arrival*} $line]} {
      error "constraints/$mode.sdc: no rule for the line '$line'"
    }
    puts $out $line
  }
  close $out
  puts "Wrote $views/wkv_engine_$mode.sdc"
}
