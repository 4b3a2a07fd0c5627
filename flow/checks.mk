# GATE-LEVEL CHECKS
# CHECK_DESIGN is a placed database (.odb) or a netlist written from one (.v).
CHECK_DESIGN ?= build/flow/7_dpl.odb
CHECK_BUILD ?= build/checks

.PHONY: scan-sim xprop

scan-sim: $(CHECK_DESIGN) tests/scan/scan_check.py tests/scan/scan_tb.v tests/scan/gate_netlist.py tests/scan/netlist.tcl
	python3 tests/scan/scan_check.py --design $(CHECK_DESIGN) --build $(CHECK_BUILD)/scan

xprop: $(CHECK_DESIGN) tests/xprop/xprop_check.py tests/xprop/xprop_tb.v tests/scan/gate_netlist.py tests/scan/netlist.tcl
	python3 tests/xprop/xprop_check.py --design $(CHECK_DESIGN) --build $(CHECK_BUILD)/xprop
