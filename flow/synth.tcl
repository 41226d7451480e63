# Synthesis of wkv_engine at the slow corner
yosys -import
source flow/config.tcl
file mkdir $build

# Kit cells and macros as black boxes
set kit [concat [cell_libraries SS [lsort -unique [concat $flop_vt $logic_vts]]] \
  [lmap macro $macros {string cat $libraries/$macro.lib}]]
foreach file $kit {
  read_liberty -lib $file
}
set dont_use_args [concat {*}[lmap cell $dont_use {list -dont_use $cell}]]

# Sources
set files [exec python3 -c {import json; print(" ".join(json.load(open("design.json"))["files"]))}]
read_slang --top $design {*}$files
hierarchy -check -top $design

# Small arrays to word registers
# Each unpacked array becomes one register per element, named after the
# element (product_1[1]), before the coarse pass can merge the write ports
# of an array's elements into one wide word. Merged, the token shift's
# product_1[1] and scaled_2[1] came out as upper bits of element 0, and
# signoff's rtl check could not pair them with the RTL by name.
yosys proc
memory_collect
memory_map
opt_clean

# Coarse and fine synthesis
# Booth multipliers and Kogge-Stone carry chains, since the lanes' and the
# recurrence's multiply-adds set the clock. State machines keep the encoding
# and register names of the RTL: Yosys's FSM recoding of the reciprocal's
# leading-one state left 66 registers that signoff's rtl check could not
# match by name in run A.
synth -top $design -flatten -booth -nofsm -noabc -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v

# Register names
# Each flop is named after the signal that it holds, for equivalence and
# for the scan exclusions.
splitnets
yosys rename -wire {t:$_*DFF*}
opt_clean -purge

# Flops
dfflibmap -liberty $libraries/asap7sc7p5t_SEQ_${flop_vt}_SS_nldm_220123.lib {*}$dont_use_args
opt
setundef -zero

# Logic mapping for 900 MHz
# ABC maps for delay at 800 ps, which leaves clock-to-output, setup,
# uncertainty, derates and wires out of the 1,111 ps period. Its own
# buffering and sizing are left out: they turn LVT cells into RVT ones of the
# same area, and placement sizes by the real wires. ABC crashes in mapping
# when given a single Vt flavour, so it always gets two.
set liberty_args {}
foreach file [cell_libraries SS $logic_vts] {
  lappend liberty_args -liberty $file
}
abc -D 800 {*}$liberty_args {*}$dont_use_args

# Ties, port feed-throughs and cleanup
splitnets
opt_clean -purge
hilomap -hicell TIEHIx1_ASAP7_75t_R H -locell TIELOx1_ASAP7_75t_R L
insbuf -buf BUFx2_ASAP7_75t_R A Y
opt_clean -purge

# Reports and netlist
tee -o $build/synth_check.txt check -mapped
tee -o $build/synth_stat.txt stat {*}[concat {*}[lmap file $kit {list -liberty $file}]]
write_verilog -noattr -noexpr -nohex -nodec $build/1_synth.v
