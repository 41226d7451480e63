# wkv_engine implementation flow
# Each stage reads the previous stage's database in build/flow and writes
# its own, so a change reruns the flow from the stage that it touches.

FLOW := build/flow
LOGS := $(FLOW)/logs
RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
CONFIG := flow/config.tcl
OPENROAD := openroad -exit -no_init
YOSYS := yosys

export QT_QPA_PLATFORM := offscreen

.PHONY: synth floorplan pdn global_place scan place cts ci check-flow check-floorplan clean-flow

synth: $(FLOW)/1_synth.v
floorplan: $(FLOW)/2_floorplan.odb
pdn: $(FLOW)/3_pdn.odb
global_place: $(FLOW)/4_global_place.odb
scan: $(FLOW)/5_scan.odb
place: $(FLOW)/6_place.odb
cts: $(FLOW)/7_cts.odb

$(LOGS):
	mkdir -p $@

$(FLOW)/1_synth.v: flow/synth.tcl $(CONFIG) design.json $(RTL) | $(LOGS)
	$(YOSYS) -c flow/synth.tcl > $(LOGS)/1_synth.log 2>&1 || (tail -20 $(LOGS)/1_synth.log; exit 1)
	grep -E "cells$$|Chip area" $(FLOW)/synth_stat.txt

$(FLOW)/2_floorplan.odb: $(FLOW)/1_synth.v flow/floorplan.tcl $(CONFIG) | $(LOGS)
	$(OPENROAD) flow/floorplan.tcl > $(LOGS)/2_floorplan.log 2>&1 || (tail -20 $(LOGS)/2_floorplan.log; exit 1)

$(FLOW)/3_pdn.odb: $(FLOW)/2_floorplan.odb flow/pdn.tcl $(CONFIG) | $(LOGS)
	$(OPENROAD) flow/pdn.tcl > $(LOGS)/3_pdn.log 2>&1 || (tail -20 $(LOGS)/3_pdn.log; exit 1)

$(FLOW)/4_global_place.odb: $(FLOW)/3_pdn.odb flow/global_place.tcl $(CONFIG) constraints/flow.sdc | $(LOGS)
	$(OPENROAD) flow/global_place.tcl > $(LOGS)/4_global_place.log 2>&1 || (tail -20 $(LOGS)/4_global_place.log; exit 1)

$(FLOW)/5_scan.odb: $(FLOW)/4_global_place.odb flow/scan.tcl $(CONFIG) | $(LOGS)
	$(OPENROAD) flow/scan.tcl > $(LOGS)/5_scan.log 2>&1 || (tail -20 $(LOGS)/5_scan.log; exit 1)
	grep -E "^(Group|Largest|Chain|Flops)" $(LOGS)/5_scan.log

$(FLOW)/6_place.odb: $(FLOW)/5_scan.odb flow/place.tcl $(CONFIG) constraints/flow.sdc | $(LOGS)
	$(OPENROAD) flow/place.tcl > $(LOGS)/6_place.log 2>&1 || (tail -20 $(LOGS)/6_place.log; exit 1)
	grep -E "^(worst slack|tns|Design area)" $(LOGS)/6_place.log

$(FLOW)/7_cts.odb: $(FLOW)/6_place.odb flow/cts.tcl $(CONFIG) constraints/flow.sdc | $(LOGS)
	$(OPENROAD) flow/cts.tcl > $(LOGS)/7_cts.log 2>&1 || (tail -20 $(LOGS)/7_cts.log; exit 1)
	grep -E "^(worst slack|tns|Design area)" $(LOGS)/7_cts.log

# CI: the flow through global placement and scan, held to its constraints
# in every mode and to the floorplan and scan targets
ci: check-flow check-floorplan

check-flow: $(FLOW)/5_scan.odb
	CHECK_DB=$(FLOW)/5_scan.odb CHECK_SDC=constraints/flow.sdc CHECK_SCAN_ENABLE=X $(OPENROAD) scripts/check_flow.tcl
	CHECK_DB=$(FLOW)/5_scan.odb CHECK_SDC=constraints/func.sdc CHECK_SCAN_ENABLE=0 $(OPENROAD) scripts/check_flow.tcl
	CHECK_DB=$(FLOW)/5_scan.odb CHECK_SDC=constraints/shift.sdc CHECK_SCAN_ENABLE=1 $(OPENROAD) scripts/check_flow.tcl

check-floorplan: $(FLOW)/5_scan.odb
	CHECK_DB=$(FLOW)/5_scan.odb $(OPENROAD) scripts/check_floorplan.tcl

clean-flow:
	rm -rf $(FLOW)
