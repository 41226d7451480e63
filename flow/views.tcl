# Hand-off views of wkv_engine at one corner
# Each corner is written in a session of its own, because with both corners
# loaded the fast timing model takes the slow clock-to-output delays.
source flow/config.tcl
set corner $::env(VIEW_CORNER)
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

# Functional constraints on the extracted routes
# The clock ports lose their driving cell, which the timing model would
# otherwise count into every arc from them.
set ::clock_tree_built 1
read_sdc constraints/func.sdc
set_drive 0 [get_ports {clk reg_clk}]
read_spef $build/8_eco.spef
set_propagated_clock [all_clocks]

write_timing_model -library_name wkv_engine_$corner $views/wkv_engine_$corner.lib

# Abstract, netlist and constraints, once
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views/wkv_engine.lef
  write_verilog $views/wkv_engine.v
  file copy -force $build/8_eco.spef $views/wkv_engine.spef
  file copy -force constraints/func.sdc $views/wkv_engine_func.sdc
  file copy -force constraints/shift.sdc $views/wkv_engine_shift.sdc
}
