# GATE-LEVEL CHECKS
# CHECK_DESIGN is a placed database (.odb) or a netlist written from one (.v).
CHECK_DESIGN ?= build/flow/7_dpl.odb
CHECK_BUILD ?= build/checks

.PHONY: scan-sim xprop

scan-sim: tests/scan/scan_check.py tests/scan/scan_tb.v tests/scan/gate_netlist.py tests/scan/netlist.tcl
	python3 tests/scan/scan_check.py --design $(CHECK_DESIGN) --build $(CHECK_BUILD)/scan

xprop: tests/xprop/xprop_check.py tests/xprop/xprop_tb.v tests/scan/gate_netlist.py tests/scan/netlist.tcl
	python3 tests/xprop/xprop_check.py --design $(CHECK_DESIGN) --build $(CHECK_BUILD)/xprop

# LAYOUT TARGETS
# Skew is held to a tenth of the core_clk period, and the gap between the clocks' mean insertion to the setup
# uncertainty. The designed tree is held to 50 ps: its first routed run had 49.7 ps (run r12), and with the balance on
# global-route wires 40.9 ps (run r13).
CHECK_FINAL_DB ?= $(BUILD)/final.odb
export LANE_INPUT_PATTERN := *u_lane.ref_q*
export CLOCK_SKEW_LIMIT := 50
export CLOCK_GAP_LIMIT := 25
export SRAM_ADVANCE_TOLERANCE := 20

.PHONY: check-final
check-final: flow/check_final.tcl flow/slices.tcl
	CHECK_DB=$(CHECK_FINAL_DB) CHECK_SPEF=$(CHECK_FINAL_DB:.odb=.spef) CHECK_SITES=$(BUILD)/4_slices.sites \
	  $(OPENROAD) -log $(CHECK_BUILD)/check_final.log flow/check_final.tcl

# RUNNING MINIMUM
# Each array with the width of its compare key. The color-to-mono array excludes no candidate, so synthesis drops key
# bit 14 there.
export RUNNING_MIN_ARRAYS := u_matcher.u_cm_array:14 u_matcher.u_mc_array:15
# The final database is checked unless CHECK_DESIGN is given, because the default CHECK_DESIGN is the placed one.
RUNNING_MIN_DB := $(if $(filter file,$(origin CHECK_DESIGN)),$(BUILD)/final.odb,$(CHECK_DESIGN))
RUNNING_MIN_REPORT := $(BUILD)/reports/$(basename $(notdir $(RUNNING_MIN_DB))).running_min
RUNNING_MIN_FAULT := $(CHECK_BUILD)/running_min_fault

.PHONY: check-running-min check-running-min-fault
check-running-min: flow/check_running_min.tcl
	@mkdir -p $(CHECK_BUILD) $(BUILD)/reports
	rm -f $(RUNNING_MIN_REPORT)
	CHECK_DB=$(RUNNING_MIN_DB) CHECK_REPORT=$(RUNNING_MIN_REPORT) \
	  $(OPENROAD) -log $(CHECK_BUILD)/check_running_min.log flow/check_running_min.tcl

# The fault needs only a placed database. The check must fail on the faulted bit and still pass the other array, so
# a check that stops for any other reason does not count.
check-running-min-fault: flow/check_running_min.tcl tests/faults/running_min_stage.tcl
	@mkdir -p $(CHECK_BUILD)
	rm -f $(RUNNING_MIN_FAULT).odb $(RUNNING_MIN_FAULT).rpt
	FAULT_IN=$(CHECK_DESIGN) FAULT_OUT=$(RUNNING_MIN_FAULT).odb \
	  $(OPENROAD) -log $(RUNNING_MIN_FAULT)_plant.log tests/faults/running_min_stage.tcl
	! CHECK_DB=$(RUNNING_MIN_FAULT).odb CHECK_REPORT=$(RUNNING_MIN_FAULT).rpt \
	  $(OPENROAD) -log $(RUNNING_MIN_FAULT).log flow/check_running_min.tcl
	grep -E 'FAIL u_matcher\.u_cm_array\.best_cost_q\[5\][^:]*: no combinational path from its own output' $(RUNNING_MIN_FAULT).rpt
	grep -E '^u_matcher\.u_mc_array +[0-9]+ +[0-9]+ +pass' $(RUNNING_MIN_FAULT).rpt
	@echo "check-running-min-fault: the check fails on the planted stage"

# CLOCK PHASE
# Worst setup and hold between core_clk and reg_clk at SS and FF, one corner a session, and from them the phase error
# that reg_clk may have at its pin. CLOCK_PHASE_SPEF=placement times a placed database on placement estimates with
# ideal clocks.
CLOCK_PHASE_DB ?= $(CHECK_FINAL_DB)
CLOCK_PHASE_SPEF ?= $(CLOCK_PHASE_DB:.odb=.spef)
CLOCK_PHASE_REPORT = $(BUILD)/reports/$(basename $(notdir $(CLOCK_PHASE_DB))).clock_phase

.PHONY: report-clock-phase
report-clock-phase: flow/report_clock_phase.tcl flow/clock_phase.py | $(BUILD)/logs
	rm -f $(CLOCK_PHASE_REPORT) $(CLOCK_PHASE_REPORT).SS $(CLOCK_PHASE_REPORT).FF
	for corner in SS FF; do \
	  PHASE_CORNER=$$corner PHASE_DB=$(CLOCK_PHASE_DB) PHASE_SPEF=$(CLOCK_PHASE_SPEF) \
	    PHASE_REPORT=$(CLOCK_PHASE_REPORT).$$corner \
	    $(OPENROAD) -log $(BUILD)/logs/clock_phase_$$corner.log flow/report_clock_phase.tcl || exit 1; \
	done
	python3 flow/clock_phase.py $(CLOCK_PHASE_REPORT).SS $(CLOCK_PHASE_REPORT).FF --report $(CLOCK_PHASE_REPORT)

# The phase report passes on a hand-written pair of corner reports and fails on a missing section, a line it can't
# parse and a crossing without paths. refuse_phase SS,FF,MESSAGE wants exit status 1 and MESSAGE.
CLOCK_PHASE_CASES := tests/cases/clock_phase
refuse_phase = python3 flow/clock_phase.py $(CLOCK_PHASE_CASES)/$(1) $(CLOCK_PHASE_CASES)/$(2) \
  --report $(CHECK_BUILD)/clock_phase/bad.clock_phase > $(CHECK_BUILD)/clock_phase/bad.txt; \
  test $$? = 1 && grep -q "clock_phase: FAIL .*$(3)" $(CHECK_BUILD)/clock_phase/bad.txt

.PHONY: check-clock-phase
check-clock-phase:
	mkdir -p $(CHECK_BUILD)/clock_phase
	python3 flow/clock_phase.py $(CLOCK_PHASE_CASES)/good.SS $(CLOCK_PHASE_CASES)/good.FF \
	  --report $(CHECK_BUILD)/clock_phase/good.clock_phase > /dev/null
	diff $(CLOCK_PHASE_CASES)/good.clock_phase $(CHECK_BUILD)/clock_phase/good.clock_phase
	$(call refuse_phase,good.SS,missing_hold.FF,no core_clk to reg_clk hold)
	$(call refuse_phase,unparsed.SS,good.FF,unparsed.SS:4: can't parse)
	$(call refuse_phase,good.SS,no_path.FF,no path from core_clk to reg_clk)
