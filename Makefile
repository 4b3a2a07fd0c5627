# FLOW
include flow/config

BUILD := build/flow
export BUILD
export FLOW_DIR := flow
export SDC_FUNC := constraints/func.sdc
export SDC_SHIFT := constraints/shift.sdc
RTL_FILES ?= $(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")
export RTL_FILES

OPENROAD = openroad -no_init -no_splash -exit -threads $(THREADS)
TIMED = /usr/bin/time -f "$@: %e s, %M kB" -a -o $(BUILD)/logs/times.txt
COMMON = flow/common.tcl flow/config

.PHONY: flow synth floorplan pdn slices place repair dpl image route-estimate clean-flow

flow: $(BUILD)/7_dpl.odb $(BUILD)/7_dpl.png

synth: $(BUILD)/1_synth.v
floorplan: $(BUILD)/2_floorplan.odb
pdn: $(BUILD)/3_pdn.odb
slices: $(BUILD)/4_slices.odb
place: $(BUILD)/5_gpl.odb
repair: $(BUILD)/6_repair.odb
dpl: $(BUILD)/7_dpl.odb
image: $(BUILD)/7_dpl.png

$(BUILD)/logs:
	mkdir -p $(BUILD)/logs $(BUILD)/reports

$(BUILD)/1_synth.v: $(RTL_FILES) flow/synth.tcl flow/config | $(BUILD)/logs
	TMPDIR=/tmp $(TIMED) yosys -q -c flow/synth.tcl -l $(BUILD)/logs/1_synth.log

$(BUILD)/2_floorplan.odb: $(BUILD)/1_synth.v flow/floorplan.tcl flow/scan_swap.tcl $(SDC_FUNC) $(COMMON)
	$(TIMED) $(OPENROAD) -log $(BUILD)/logs/2_floorplan.log flow/floorplan.tcl

$(BUILD)/3_pdn.odb: $(BUILD)/2_floorplan.odb flow/pdn.tcl $(COMMON)
	$(TIMED) $(OPENROAD) -log $(BUILD)/logs/3_pdn.log flow/pdn.tcl

$(BUILD)/4_slices.odb: $(BUILD)/3_pdn.odb flow/place_slices.tcl $(COMMON)
	$(TIMED) $(OPENROAD) -log $(BUILD)/logs/4_slices.log flow/place_slices.tcl

$(BUILD)/5_gpl.odb: $(BUILD)/4_slices.odb flow/global_place.tcl flow/scan_stitch.tcl $(COMMON)
	$(TIMED) $(OPENROAD) -log $(BUILD)/logs/5_gpl.log flow/global_place.tcl

$(BUILD)/6_repair.odb: $(BUILD)/5_gpl.odb flow/repair.tcl $(COMMON)
	$(TIMED) $(OPENROAD) -log $(BUILD)/logs/6_repair.log flow/repair.tcl

$(BUILD)/7_dpl.odb: $(BUILD)/6_repair.odb flow/detail_place.tcl flow/report_mode.tcl $(SDC_SHIFT) $(COMMON)
	$(TIMED) $(OPENROAD) -log $(BUILD)/logs/7_dpl.log flow/detail_place.tcl
	MODE=func $(OPENROAD) -log $(BUILD)/logs/7_func.log flow/report_mode.tcl
	MODE=shift $(OPENROAD) -log $(BUILD)/logs/7_shift.log flow/report_mode.tcl

$(BUILD)/%.png: $(BUILD)/%.odb flow/image.tcl flow/image.py
	IMAGE_STAGE=$* $(OPENROAD) -log $(BUILD)/logs/$*_image.log flow/image.tcl
	klayout -zz -rd boxes=$(BUILD)/$*.boxes -rd picture=$@ -r flow/image.py

route-estimate: $(BUILD)/7_dpl.odb flow/route_estimate.tcl
	$(TIMED) $(OPENROAD) -log $(BUILD)/logs/7_route_estimate.log flow/route_estimate.tcl

clean-flow:
	rm -rf $(BUILD)/[1-9]_* $(BUILD)/logs $(BUILD)/reports $(BUILD)/scan.chains

# BENCH

# CASES

# SIGNOFF
