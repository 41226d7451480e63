# Stand-alone mode constraints for the hand-off views
# The mode SDCs time the ports against the clock at a reference register
# that a procedure of the sign-off tool picks. The views' SDCs carry the same
# budgets as plain numbers instead, one file for each mode and corner, with
# the reference register's clock arrival at that corner folded in. The
# sign-off timing takes the reference's late arrival for -max and its early
# arrival for -min, for outputs as well as inputs, so an input delay grows
# and an output delay shrinks by that arrival.
set build $::env(FLOW_BUILD)
set views $build/views

foreach mode {func shift} {
  set source [open constraints/$mode.sdc]
  set lines [split [read $source] "\n"]
  close $source

  foreach corner {slow fast} {
    set file [open $views/latency_${mode}_$corner.txt]
    foreach line [split [string trim [read $file]] "\n"] {
      lassign $line clock label late early
      set reference($clock) $label
      set arrival($clock,max) $late
      set arrival($clock,min) $early
    }
    close $file

    set out [open $views/wkv_engine_${mode}_$corner.sdc w]
    puts $out "# wkv_engine $mode mode at the $corner corner for the hand-off views, written by"
    puts $out "# flow/view_constraints.tcl from constraints/$mode.sdc and the final database. Do not edit."
    set clock ""
    foreach line $lines {
      if {[string match "source *" $line]} {
        continue
      }
      if {[regexp {^set outside \[at_mean_arrival (\S+)\]$} $line -> clock]} {
        puts $out [format "# %s at the reference register %s: %.2f ps late, %.2f ps early" \
          $clock $reference($clock) $arrival($clock,max) $arrival($clock,min)]
        continue
      }
      if {[regexp {^set_(input|output)_delay \{\*\}\$outside -(max|min) (\S+) (.*)$} $line -> kind side delay ports]} {
        if {$kind eq "input"} {
          set delay [expr {$delay + $arrival($clock,$side)}]
        } else {
          set delay [expr {$delay - $arrival($clock,$side)}]
        }
        puts $out [format "set_%s_delay -clock %s -%s %.2f %s" $kind $clock $side $delay $ports]
        continue
      }
      if {[string match {*$outside*} $line] || [string match {*arrival*} $line]} {
        error "constraints/$mode.sdc: no rule for the line '$line'"
      }
      puts $out $line
    }
    close $out
    puts "Wrote $views/wkv_engine_${mode}_$corner.sdc"
  }
}
