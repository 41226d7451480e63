# wkv_engine implementation flow
# Each stage reads the previous stage's database in build/flow and writes
# its own, so a change reruns the flow from the stage that it touches.

FLOW := build/flow
export FLOW_BUILD := $(FLOW)
LOGS := $(FLOW)/logs
RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
CONFIG := flow/config.tcl
OPENROAD := openroad -exit -no_init
YOSYS := yosys

export QT_QPA_PLATFORM := offscreen

.PHONY: synth floorplan pdn global_place scan place cts route eco finish ci check-flow check-floorplan clean-flow

synth: $(FLOW)/1_synth.v
floorplan: $(FLOW)/2_floorplan.odb
pdn: $(FLOW)/3_pdn.odb
global_place: $(FLOW)/4_global_place.odb
scan: $(FLOW)/5_scan.odb
place: $(FLOW)/6_place.odb
cts: $(FLOW)/7_cts.odb
route: $(FLOW)/8_route.odb
eco: $(FLOW)/8_eco.odb
finish: $(FLOW)/final.gds

$(LOGS):
	mkdir -p $@

# Content stamps
# A checkout gives every file a new date, so each stage depends on a stamp
# that changes only when the content of its scripts and inputs does. The
# previous stage's database is a plain dependency.
STAMP = md5sum $(2) > $(1).new; if cmp -s $(1).new $(1); then rm $(1).new; else mv $(1).new $(1); fi

.PHONY: stamps
stamps: | $(LOGS)
	@$(call STAMP,$(FLOW)/1_synth.md5,flow/synth.tcl $(CONFIG) design.json $(RTL))
	@$(call STAMP,$(FLOW)/2_floorplan.md5,flow/floorplan.tcl $(CONFIG))
	@$(call STAMP,$(FLOW)/3_pdn.md5,flow/pdn.tcl $(CONFIG))
	@$(call STAMP,$(FLOW)/4_global_place.md5,flow/global_place.tcl $(CONFIG) constraints/flow.sdc)
	@$(call STAMP,$(FLOW)/5_scan.md5,flow/scan.tcl $(CONFIG))
	@$(call STAMP,$(FLOW)/6_place.md5,flow/place.tcl $(CONFIG) constraints/flow.sdc)
	@$(call STAMP,$(FLOW)/7_cts.md5,flow/cts.tcl $(CONFIG) constraints/flow.sdc)
	@$(call STAMP,$(FLOW)/8_route.md5,flow/route.tcl $(CONFIG) constraints/flow.sdc)
	@$(call STAMP,$(FLOW)/8_eco.md5,flow/eco.tcl flow/eco_route.tcl flow/eco_hold.tcl $(CONFIG) constraints/flow.sdc)
	@$(call STAMP,$(FLOW)/9_finish.md5,flow/finish.tcl $(CONFIG))
	@$(call STAMP,$(FLOW)/10_views.md5,flow/views.tcl flow/model_arcs.tcl flow/view_constraints.tcl $(CONFIG) constraints/func.sdc constraints/shift.sdc)

$(FLOW)/%.md5: stamps ;

$(FLOW)/1_synth.v: $(FLOW)/1_synth.md5
	$(YOSYS) -c flow/synth.tcl > $(LOGS)/1_synth.log 2>&1 || (tail -20 $(LOGS)/1_synth.log; exit 1)
	grep -E "cells$$|Chip area" $(FLOW)/synth_stat.txt

$(FLOW)/2_floorplan.odb: $(FLOW)/1_synth.v $(FLOW)/2_floorplan.md5
	$(OPENROAD) flow/floorplan.tcl > $(LOGS)/2_floorplan.log 2>&1 || (tail -20 $(LOGS)/2_floorplan.log; exit 1)

$(FLOW)/3_pdn.odb: $(FLOW)/2_floorplan.odb $(FLOW)/3_pdn.md5
	$(OPENROAD) flow/pdn.tcl > $(LOGS)/3_pdn.log 2>&1 || (tail -20 $(LOGS)/3_pdn.log; exit 1)

$(FLOW)/4_global_place.odb: $(FLOW)/3_pdn.odb $(FLOW)/4_global_place.md5
	$(OPENROAD) flow/global_place.tcl > $(LOGS)/4_global_place.log 2>&1 || (tail -20 $(LOGS)/4_global_place.log; exit 1)

$(FLOW)/5_scan.odb: $(FLOW)/4_global_place.odb $(FLOW)/5_scan.md5
	$(OPENROAD) flow/scan.tcl > $(LOGS)/5_scan.log 2>&1 || (tail -20 $(LOGS)/5_scan.log; exit 1)
	grep -E "^(Group|Largest|Chain|Flops)" $(LOGS)/5_scan.log

$(FLOW)/6_place.odb: $(FLOW)/5_scan.odb $(FLOW)/6_place.md5
	$(OPENROAD) flow/place.tcl > $(LOGS)/6_place.log 2>&1 || (tail -20 $(LOGS)/6_place.log; exit 1)
	grep -E "^(worst slack|tns|Design area)" $(LOGS)/6_place.log

$(FLOW)/7_cts.odb: $(FLOW)/6_place.odb $(FLOW)/7_cts.md5
	$(OPENROAD) flow/cts.tcl > $(LOGS)/7_cts.log 2>&1 || (tail -20 $(LOGS)/7_cts.log; exit 1)
	grep -E "^(worst slack|tns|Design area)" $(LOGS)/7_cts.log

$(FLOW)/8_route.odb: $(FLOW)/7_cts.odb $(FLOW)/8_route.md5
	$(OPENROAD) flow/route.tcl > $(LOGS)/8_route.log 2>&1 || (tail -20 $(LOGS)/8_route.log; exit 1)
	grep -E "^Total .* / |Number of violations|^(worst slack|tns)" $(LOGS)/8_route.log

# The ECO stage repairs on the routed database; where it changed anything,
# a second session routes the changes and extracts, and a third mends hold
# on that extraction by threshold voltage alone.
$(FLOW)/8_eco.odb: $(FLOW)/8_route.odb $(FLOW)/8_eco.md5
	rm -f $(FLOW)/8_eco_repair.odb
	$(OPENROAD) flow/eco.tcl > $(LOGS)/8_eco.log 2>&1 || (tail -20 $(LOGS)/8_eco.log; exit 1)
	grep -E "^(ECO|Rotation)|^(worst slack|tns)" $(LOGS)/8_eco.log
	if [ -f $(FLOW)/8_eco_repair.odb ]; then \
	  $(OPENROAD) flow/eco_route.tcl > $(LOGS)/8_eco_route.log 2>&1 || { tail -20 $(LOGS)/8_eco_route.log; exit 1; }; \
	  grep -E "Number of violations|^(worst slack|tns)" $(LOGS)/8_eco_route.log; \
	fi
	$(OPENROAD) flow/eco_hold.tcl > $(LOGS)/8_eco_hold.log 2>&1 || (tail -20 $(LOGS)/8_eco_hold.log; exit 1)
	grep -E "^ECO hold|^(worst slack|tns)" $(LOGS)/8_eco_hold.log

$(FLOW)/final.gds: $(FLOW)/8_eco.odb $(FLOW)/9_finish.md5
	$(OPENROAD) flow/finish.tcl > $(LOGS)/9_finish.log 2>&1 || (tail -20 $(LOGS)/9_finish.log; exit 1)
	grep -E "ERROR|All LEF cells|No orphan" $(LOGS)/9_finish.log

# CI: the bench, coverage and mutants on the RTL, then the flow through
# global placement and scan, held to its constraints in every mode, to the
# floorplan and scan targets, and to signoff's early checks
SIGNOFF := signoff run signoff/wkv_engine.toml -j 8

.PHONY: ci ci-function early xcheck scan-shift check-clock signoff prove-low-bits

ci: ci-function xcheck check-flow check-floorplan early scan-shift

ci-function:
	$(SIGNOFF) --only lock,design,bench,coverage,mutants --out build/signoff/ci-function

# Mutant survivor 29 (bit 2 of the v-phase term sum inverted): with the
# reciprocal's and the addend's two low bits clear, the term's carry row has
# three low zero bits, so bit 2 of the sum carries into nothing
LOW_BITS_PROPERTY := low_bits_clear
prove-low-bits:
	$(YOSYS) -p "read_slang rtl/wkv_multiplier.sv tests/multiplier_low_bits.sv --top wkv_multiplier_low_bits; proc; flatten; opt; sat -prove $(LOW_BITS_PROPERTY) 1 -verify" > build/prove_low_bits.log 2>&1 || { grep -E "SAT|FAIL|ERROR" build/prove_low_bits.log; exit 1; }
	grep "SAT proof finished" build/prove_low_bits.log

xcheck:
	bash scripts/xcheck.sh

CHECK_STAGE := 7_cts
check-clock: $(FLOW)/$(CHECK_STAGE).odb
	status=0; \
	for mode in func shift; do for corner in slow fast; do \
	  CHECK_MODE=$$mode CHECK_CORNER=$$corner CHECK_DB=$< $(OPENROAD) scripts/clock_report.tcl || status=1; \
	done; done; \
	CHECK_DB=$< $(OPENROAD) scripts/hold_buffers.tcl || status=1; \
	exit $$status

scan-shift: $(FLOW)/5_scan.odb
	bash scripts/scan_shift.sh $(FLOW)/5_scan.odb

early: $(FLOW)/5_scan.odb
	$(SIGNOFF) --early $(FLOW)/5_scan.odb --out build/signoff/ci-early

check-flow: $(FLOW)/5_scan.odb
	CHECK_DB=$(FLOW)/5_scan.odb CHECK_SDC=constraints/flow.sdc CHECK_SCAN_ENABLE=X $(OPENROAD) scripts/check_flow.tcl
	CHECK_DB=$(FLOW)/5_scan.odb CHECK_SDC=constraints/func.sdc CHECK_SCAN_ENABLE=0 $(OPENROAD) scripts/check_flow.tcl
	CHECK_DB=$(FLOW)/5_scan.odb CHECK_SDC=constraints/shift.sdc CHECK_SCAN_ENABLE=1 $(OPENROAD) scripts/check_flow.tcl

check-floorplan: $(FLOW)/5_scan.odb
	CHECK_DB=$(FLOW)/5_scan.odb $(OPENROAD) scripts/check_floorplan.tcl

clean-flow:
	rm -rf $(FLOW)

# Hand-off views: GDS, abstract, timing models of both corners, netlist,
# SPEF and stand-alone constraints of both modes. Each corner and mode is
# read in a session of its own.
.PHONY: views
views: $(FLOW)/views/wkv_engine_shift_fast.sdc

$(FLOW)/views/latency_func_slow.txt: $(FLOW)/final.gds $(FLOW)/10_views.md5
	VIEW_CORNER=slow VIEW_MODE=func $(OPENROAD) flow/views.tcl > $(LOGS)/10_views_func_slow.log 2>&1 || (tail -20 $(LOGS)/10_views_func_slow.log; exit 1)

$(FLOW)/views/latency_func_fast.txt: $(FLOW)/views/latency_func_slow.txt
	VIEW_CORNER=fast VIEW_MODE=func $(OPENROAD) flow/views.tcl > $(LOGS)/10_views_func_fast.log 2>&1 || (tail -20 $(LOGS)/10_views_func_fast.log; exit 1)

$(FLOW)/views/latency_shift_%.txt: $(FLOW)/views/latency_func_fast.txt
	VIEW_CORNER=$* VIEW_MODE=shift $(OPENROAD) flow/views.tcl > $(LOGS)/10_views_shift_$*.log 2>&1 || (tail -20 $(LOGS)/10_views_shift_$*.log; exit 1)

$(FLOW)/views/wkv_engine_shift_fast.sdc: $(FLOW)/views/latency_shift_slow.txt $(FLOW)/views/latency_shift_fast.txt
	tclsh flow/view_constraints.tcl
	cp $(FLOW)/final.gds $(FLOW)/views/wkv_engine.gds

# Hand-off view checks: pins and supplies of the abstract, and the timing
# model of each corner against the block
.PHONY: check-abstract check-model
check-abstract: $(FLOW)/views/wkv_engine_shift_fast.sdc
	CHECK_LEF=$(FLOW)/views/wkv_engine.lef $(OPENROAD) scripts/abstract_report.tcl

check-model: $(FLOW)/views/wkv_engine_shift_fast.sdc
	status=0; \
	for corner in slow fast; do \
	  CHECK_CORNER=$$corner CHECK_VIEWS=$(FLOW)/views $(OPENROAD) scripts/model_check.tcl || status=1; \
	done; \
	exit $$status

# IR feed points at the bumps, written into the sign-off configuration
.PHONY: bumps
bumps: $(FLOW)/3_pdn.odb
	CHECK_DB=$(FLOW)/3_pdn.odb $(OPENROAD) scripts/bump_sources.tcl
	git diff --exit-code signoff/wkv_engine.bumps.toml

# Full sign-off: the flow to GDS, the project's own checks, then every
# check of signoff in both power workloads and the scaled IR drop. Detailed
# routing takes about an hour on 8 threads. Every step runs, and the target
# fails at the end if any of them failed.
SHIFT_POWER := -D power_mode=shift -D power_workload="test=scan +period_ns=2.5 +shift_edges=4400" \
  -D power_from=shift_begin_ns -D power_to=shift_end_ns

# SIGNOFF_FLAGS=--release applies the release bars to the main run.
SIGNOFF_FLAGS ?=

signoff: $(FLOW)/final.gds
	status=0; \
	$(MAKE) views || status=1; \
	$(MAKE) check-abstract || status=1; \
	$(MAKE) check-model || status=1; \
	CHECK_SPEF=$(FLOW)/8_eco.spef $(MAKE) check-clock CHECK_STAGE=final || status=1; \
	$(MAKE) bumps || status=1; \
	bash scripts/xcheck.sh || status=1; \
	bash scripts/scan_shift.sh $(FLOW)/final.odb || status=1; \
	CHECK_DB=$(FLOW)/final.odb $(OPENROAD) scripts/check_floorplan.tcl || status=1; \
	signoff run signoff/wkv_engine.toml -j 8 $(SIGNOFF_FLAGS) || status=1; \
	signoff run signoff/wkv_engine.toml -j 8 --only power,ir $(SHIFT_POWER) \
	  --out build/signoff/wkv_engine-shift || status=1; \
	tclsh scripts/ir_scaled.tcl || status=1; \
	exit $$status
