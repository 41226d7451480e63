# Hand-off views of wkv_engine at one corner, in one mode
# Each corner is read in a session of its own, because with both corners
# loaded the fast timing model takes the slow clock-to-output delays, and a
# generated clock's latency mixes the corners.
source flow/config.tcl
set corner $::env(VIEW_CORNER)
set mode $::env(VIEW_MODE)
set views $build/views
file mkdir $views

array set corner_tag {slow SS fast FF}
set_thread_count $threads
source $platform/liberty_suppressions.tcl
foreach file [cell_libraries $corner_tag($corner) [layout_vts]] {
  read_liberty $file
}
foreach macro $macros {
  read_liberty $libraries/$macro.lib
}
read_db $build/final.odb
set_layers

# Mode constraints on the extracted routes
# The parasitics come first, because the constraints pick each clock's
# reference register (the one nearest the mean arrival) when they are read.
read_spef $build/8_eco.spef
set ::clock_tree_built 1
read_sdc constraints/$mode.sdc
set_propagated_clock [all_clocks]

# Clock arrival at each clock's reference register, late and early, which
# the mode's port budgets count from, for flow/view_constraints.tcl
set latency_file [open $views/latency_${mode}_$corner.txt w]
foreach {key pin} [array get ::clock_arrival::chosen] {
  regexp {^([^,]+),(.*)$} $key -> clock label
  set edge [sta::time_sta_ui [[sta::find_clock $clock] time rise]]
  puts $latency_file [format "%s %s %.2f %.2f" $clock $label \
    [expr {[get_property $pin arrival_max_rise] - $edge}] [expr {[get_property $pin arrival_min_rise] - $edge}]]
}
close $latency_file

# Abstract, netlist and parasitics, once
if {$mode eq "func" && $corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views/wkv_engine.lef
  write_verilog $views/wkv_engine.v
  file copy -force $build/8_eco.spef $views/wkv_engine.spef
}

# Timing models, late and early
# flow/model_arcs.tcl changes the session's derates and uncertainty, so it
# comes last.
if {$mode eq "func"} {
  write_timing_model -library_name wkv_engine_$corner $views/wkv_engine_$corner.lib
  source flow/model_arcs.tcl
}
