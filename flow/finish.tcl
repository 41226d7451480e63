# Fill, final database, DEF and GDS of wkv_engine
source flow/config.tcl
set ::clock_tree_built 1
open_stage $build/8_eco.odb
set reports $build/reports
file mkdir $reports

# Fill
# Plain fillers only, because decap cells placed after routing can break
# spacing to the wires. The placer fills each gap with the threshold voltage
# of its neighbours, so every flavour's fillers are named.
set fillers {}
foreach vt {R L SL} {
  lappend fillers FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}
filler_placement $fillers
check_placement -verbose
global_connect

write_db $build/final.odb
write_def $build/final.def
write_verilog $build/final.v

# GDS
# KLayout reads the DEF with the platform's technology file, whose LEF list
# is replaced by the LEFs that the database was made with. The cells' layouts
# come from the kit's GDS. The macros have no layout in the kit and stay
# empty cells with their LEF outline and pins.
set lef_files [list $platform/lef/asap7_tech_1x_201209.lef]
foreach vt {R L SL} {
  lappend lef_files $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro $macros {
  lappend lef_files $platform/lef/$macro.lef
}
set template [open $platform/KLayout/asap7.lyt]
set technology [read $template]
close $template
set lef_list ""
foreach file $lef_files {
  append lef_list "<lef-files>[file normalize $file]</lef-files>"
}
regsub {<lef-files>.*?</lef-files>} $technology $lef_list technology
set output [open $build/klayout.lyt w]
puts -nonewline $output $technology
close $output

set gds_files {}
foreach vt {R L SL} {
  lappend gds_files $platform/gds/asap7sc7p5t_28_${vt}_220121a.gds
}
set ::env(GDS_ALLOW_EMPTY) {fake(ram|regfile).*}
exec klayout -zz -rd design_name=$design -rd in_def=$build/final.def \
  -rd in_files=$gds_files -rd seal_file= -rd out_file=$build/final.gds \
  -rd tech_file=$build/klayout.lyt -rd layer_map= \
  -r $::env(FLOW_HOME)/util/def2stream.py >@ stdout 2>@ stderr

# Picture of the routed block, without the grid
save_image -resolution 0.25 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  $build/final.png
