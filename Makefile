# FLOW
include flow/config

BUILD := build/flow
export BUILD
export FLOW_DIR := flow
export SDC_FUNC := constraints/func.sdc
export SDC_SHIFT := constraints/shift.sdc
RTL_FILES ?= $(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")
export RTL_FILES

# OpenROAD runs with address randomization off, so that an order that follows memory addresses repeats between runs
NO_ASLR := setarch $(shell uname -m) -R
OPENROAD = $(NO_ASLR) openroad -no_init -no_splash -exit -threads $(THREADS)
TIMED = /usr/bin/time -f "$@: %e s, %M kB" -a -o $(BUILD)/logs/times.txt

# CONTENT STAMPS
# A stage depends on the stamps of its source files, not on the files. A stamp is rewritten only when the file's
# content changes, so a checkout laid anew over an old build folder rebuilds only the stages whose inputs changed.
HASH := $(BUILD)/hash
stamp = $(addprefix $(HASH)/,$(addsuffix .md5,$(1)))
$(HASH)/%.md5: % FORCE
	@mkdir -p $(dir $@); md5sum $< > $@.new; if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
.PHONY: FORCE
FORCE:

COMMON = $(call stamp,flow/common.tcl flow/config)

.PHONY: flow synth floorplan pdn slices place repair dpl image route-estimate clean-flow

flow: $(BUILD)/7_dpl.odb $(BUILD)/7_dpl.png $(BUILD)/reports/7_dpl.slices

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

$(BUILD)/1_synth.v: $(call stamp,$(RTL_FILES) flow/synth.tcl flow/abc.script flow/config) | $(BUILD)/logs
	TMPDIR=/tmp $(TIMED) yosys -q -c flow/synth.tcl -l $(BUILD)/logs/1_synth.log

$(BUILD)/2_floorplan.odb: $(BUILD)/1_synth.v $(call stamp,flow/floorplan.tcl flow/scan_swap.tcl $(SDC_FUNC)) $(COMMON) | $(BUILD)/logs
	$(TIMED) $(OPENROAD) -log $(BUILD)/logs/2_floorplan.log flow/floorplan.tcl

$(BUILD)/3_pdn.odb: $(BUILD)/2_floorplan.odb $(call stamp,flow/pdn.tcl) $(COMMON) | $(BUILD)/logs
	$(TIMED) $(OPENROAD) -log $(BUILD)/logs/3_pdn.log flow/pdn.tcl

$(BUILD)/4_slices.odb: $(BUILD)/3_pdn.odb $(call stamp,flow/place_slices.tcl) $(COMMON) | $(BUILD)/logs
	$(TIMED) $(OPENROAD) -log $(BUILD)/logs/4_slices.log flow/place_slices.tcl

$(BUILD)/5_gpl.odb: $(BUILD)/4_slices.odb $(call stamp,flow/global_place.tcl flow/scan_stitch.tcl) $(COMMON) | $(BUILD)/logs
	$(TIMED) $(OPENROAD) -log $(BUILD)/logs/5_gpl.log flow/global_place.tcl

$(BUILD)/6_repair.odb: $(BUILD)/5_gpl.odb $(call stamp,flow/repair.tcl) $(COMMON) | $(BUILD)/logs
	$(TIMED) $(OPENROAD) -log $(BUILD)/logs/6_repair.log flow/repair.tcl

$(BUILD)/7_dpl.odb: $(BUILD)/6_repair.odb $(call stamp,flow/detail_place.tcl flow/report_mode.tcl $(SDC_SHIFT)) $(COMMON) | $(BUILD)/logs
	$(TIMED) $(OPENROAD) -log $(BUILD)/logs/7_dpl.log flow/detail_place.tcl
	MODE=func $(OPENROAD) -log $(BUILD)/logs/7_func.log flow/report_mode.tcl
	MODE=shift $(OPENROAD) -log $(BUILD)/logs/7_shift.log flow/report_mode.tcl

$(BUILD)/%.png: $(BUILD)/%.odb $(call stamp,flow/image.tcl flow/image.py) | $(BUILD)/logs
	IMAGE_STAGE=$* $(OPENROAD) -log $(BUILD)/logs/$*_image.log flow/image.tcl
	klayout -zz -rd boxes=$(BUILD)/$*.boxes -rd picture=$@ -r flow/image.py

# SLICE REPORTS
# Each scripted register against its site, after detailed placement and on the final database.
$(BUILD)/4_slices.sites: $(BUILD)/4_slices.odb

SLICE_REPORTS := $(BUILD)/reports/7_dpl.slices $(BUILD)/reports/final.slices
$(SLICE_REPORTS): $(BUILD)/reports/%.slices: $(BUILD)/%.odb $(BUILD)/4_slices.sites \
  $(call stamp,flow/slice_report.tcl flow/slices.tcl) $(COMMON) | $(BUILD)/logs
	SLICE_DB=$< SLICE_SITES=$(BUILD)/4_slices.sites SLICE_REPORT=$@ \
	  $(OPENROAD) -log $(BUILD)/logs/$*_slices.log flow/slice_report.tcl

route-estimate: $(BUILD)/7_dpl.odb $(call stamp,flow/route_estimate.tcl)
	$(TIMED) $(OPENROAD) -log $(BUILD)/logs/7_route_estimate.log flow/route_estimate.tcl

clean-flow:
	rm -rf $(BUILD)/[1-9]_* $(BUILD)/logs $(BUILD)/reports $(BUILD)/scan.chains

# BACK END AND GATE-LEVEL CHECKS
# The run named in the first line of each view. Set it to the run whose databases the views are built from.
VIEWS_RUN := r20
include flow/back_end.mk
views: $(BUILD)/reports/final.slices
CHECK_DESIGN ?= $(BUILD)/7_dpl.odb
include flow/checks.mk

# FLOORPLAN AND SCAN CHECK
CHECK_PLACED_DB ?= $(BUILD)/7_dpl.odb

.PHONY: check-floorplan
# The checks judge the databases as they are, so a stale stage is not rebuilt under them, and a missing one fails.
CHECK_PENDING := signoff/pending
check-floorplan: flow/check_floorplan.tcl
	PENDING_FILE=$(CHECK_PENDING) CHECK_STAGE=floorplan CHECK_DB=$(BUILD)/2_floorplan.odb $(OPENROAD) -log $(BUILD)/logs/check_floorplan.log flow/check_floorplan.tcl
	CHECK_STAGE=placed CHECK_DB=$(CHECK_PLACED_DB) $(OPENROAD) -log $(BUILD)/logs/check_placed.log flow/check_floorplan.tcl

# BENCH
BENCH_BUILD := build/bench
BENCH_RUNS := $(shell python3 -c "import json; print(' '.join(run.replace(' ', ':') for run in json.load(open('design.json'))['bench']['plusargs']))")

# Runs the bench built in folder $(1) once for each run in $(2)
define bench_runs
	@failed=0; for run in $(2); do \
	  args=$$(echo $$run | tr ':' ' '); \
	  $(1)/obj/Vieper_dpe_tb $$args +period_ns=0.8333 > $(1)/run.log 2>&1; \
	  if [ "$$(grep -c 'BENCH FAIL' $(1)/run.log)" = 0 ] && grep -q '^BENCH PASS' $(1)/run.log; then echo "pass $$args"; else echo "FAIL $$args"; tail -n 5 $(1)/run.log; failed=1; fi; \
	done; exit $$failed
endef

.PHONY: bench
bench: | $(BENCH_BUILD)
	verilator --binary --timing -j 4 -Wno-fatal --top-module ieper_dpe_tb -Itb --Mdir $(BENCH_BUILD)/obj $(RTL_FILES) tb/models/*.v tb/ieper_dpe_tb.sv > $(BENCH_BUILD)/build.log
	$(call bench_runs,$(BENCH_BUILD),$(BENCH_RUNS))

$(BENCH_BUILD):
	mkdir -p $@

# BENCH AT DISPARITY_RANGE 128
# The bench sets no parameter of the design, so this build takes a copy of the top with its default changed. The
# cases keep their expectation at 96, which the backpressure case alone does not give at 128.
BENCH128_BUILD := build/bench128
BENCH128_RUNS := $(filter-out +test=backpressure%,$(BENCH_RUNS))

.PHONY: bench-128
bench-128: | $(BENCH128_BUILD)
	sed 's/DISPARITY_RANGE = 96/DISPARITY_RANGE = 128/' rtl/ieper_dpe.sv > $(BENCH128_BUILD)/ieper_dpe.sv
	grep -q 'DISPARITY_RANGE = 128' $(BENCH128_BUILD)/ieper_dpe.sv
	verilator --binary --timing -j 4 -Wno-fatal --top-module ieper_dpe_tb -Itb --Mdir $(BENCH128_BUILD)/obj \
	  $(filter-out rtl/ieper_dpe.sv,$(RTL_FILES)) $(BENCH128_BUILD)/ieper_dpe.sv tb/models/*.v tb/ieper_dpe_tb.sv > $(BENCH128_BUILD)/build.log
	$(call bench_runs,$(BENCH128_BUILD),$(BENCH128_RUNS))

$(BENCH128_BUILD):
	mkdir -p $@

# MATCHER UNIT BENCH
# Every case runs from zeros, from all ones and from random starts. With a limit derived from the unreset width_q,
# seeds 4, 8, 34, 44 and 74 would cut row 0 of block 0 of the first band at word 11, 6, 4, 1 and 8 instead of 13.
UNIT_BUILD := build/unit
MATCHER_FILES := rtl/dpe_clock_gate.sv rtl/dpe_sad_lane.sv rtl/dpe_sad_array.sv rtl/dpe_grad_reader.sv rtl/dpe_matcher.sv
MATCHER_CASES := $(patsubst %/bands.hex,%,$(sort $(wildcard tests/cases/matcher/*/bands.hex)))
MATCHER_STARTS := zeros ones 1 2 3 4 8 34 44 74

.PHONY: check-matcher
check-matcher:
	@test -n "$(MATCHER_CASES)" || { echo "FAIL no case in tests/cases/matcher"; exit 1; }
	rm -rf $(UNIT_BUILD)/cases $(UNIT_BUILD)/runs
	mkdir -p $(UNIT_BUILD)/runs
	tests/cases/matcher/generate.sh $(UNIT_BUILD)/cases
	diff -r -x README.rst -x generate.sh tests/cases/matcher $(UNIT_BUILD)/cases
	verilator --binary --timing -j 4 -Wno-fatal --top-module dpe_matcher_tb --Mdir $(UNIT_BUILD)/obj \
	  $(MATCHER_FILES) tb/models/ICGx2_ASAP7_75t_L.v tb/unit/dpe_matcher_tb.sv > $(UNIT_BUILD)/build.log 2>&1
	@failed=0; for folder in $(MATCHER_CASES); do for start in $(MATCHER_STARTS); do \
	  case $$start in \
	    zeros) args= ;; \
	    ones) args=+verilator+rand+reset+1 ;; \
	    *) args="+verilator+rand+reset+2 +verilator+seed+$$start" ;; \
	  esac; \
	  log=$(UNIT_BUILD)/runs/$$(basename $$folder)_$$start.log; \
	  if timeout 60 $(UNIT_BUILD)/obj/Vdpe_matcher_tb +dir=$$folder $$args > $$log 2>&1 && grep -q '^PASS$$' $$log; then \
	    echo "pass $$(basename $$folder) $$start"; \
	  else \
	    echo "FAIL $$(basename $$folder) $$start"; grep -m 3 -E 'ERROR|Error|Fatal' $$log; failed=1; \
	  fi; \
	done; done; exit $$failed

# MODEL AND CASES
.PHONY: cases check-model
cases:
	python3 -m model.gen_cases

check-model:
	python3 -m model.selftest
	python3 -m model.gen_cases --check
	python3 -m model.schedule
	! python3 -m model.schedule --unsafe > /dev/null

# SIGNOFF
SIGNOFF_CONFIG := signoff/ieper_dpe.toml

.PHONY: signoff signoff-function signoff-early
signoff-function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants -j 4 --out build/signoff/function

signoff-early: $(BUILD)/7_dpl.odb
	signoff run $(SIGNOFF_CONFIG) --early $(BUILD)/7_dpl.odb -j 4 --out build/signoff/early

# The whole sign-off: every stage to GDS from this checkout, the command, then the project's own checks.
signoff: $(BUILD)/final.gds views
	signoff run $(SIGNOFF_CONFIG) -j 8 --out build/signoff/ieper_dpe $(SIGNOFF_ARGS); \
	verdict=$$?; \
	$(MAKE) -k check-floorplan scan-sim xprop check-final check-running-min views-check report-clock-phase \
	  CHECK_DESIGN=$(BUILD)/final.odb CHECK_PLACED_DB=$(BUILD)/final.odb || verdict=1; \
	exit $$verdict

# CI
# The function checks and the flow to detailed placement run side by side.
.PHONY: ci ci-function ci-flow
ci:
	$(MAKE) -j 2 ci-function ci-flow

ci-function:
	$(MAKE) check-model
	$(MAKE) check-matcher
	$(MAKE) bench-128
	$(MAKE) check-compare-routes check-eco-markers check-route-markers check-clock-phase
	$(MAKE) signoff-function

ci-flow:
	$(MAKE) $(BUILD)/7_dpl.odb $(BUILD)/reports/7_dpl.slices
	$(MAKE) check-floorplan
	$(MAKE) check-running-min CHECK_DESIGN=$(BUILD)/7_dpl.odb
	$(MAKE) check-running-min-fault
	$(MAKE) signoff-early
