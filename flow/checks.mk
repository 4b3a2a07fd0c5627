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
