# Timing-driven global placement of wkv_engine
source flow/config.tcl
open_stage $build/3_pdn.odb

# Synthesis buffers are taken out, so that placement and repair buffer by
# the real wire lengths.
remove_buffers

# A target density of 0.6 keeps each unit compact around its macros, since
# the cells take only a quarter of the space that the macros leave.
global_placement -timing_driven -density 0.6 -pad_left 1 -pad_right 1
estimate_parasitics -placement
report_worst_slack -max
report_tns -max

# Supplies of the cells that placement added
global_connect
write_db $build/4_global_place.odb
