include = "signoff/ieper_dpe.limits.toml"
design = "design.json"

[files]
synth = "build/flow/1_synth.v"
odb = "build/flow/final.odb"
gds = "build/flow/final.gds"

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.v"]

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[power]
workload = "test=workload"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched into chains after synthesis"

# Faults planted to show that the project's own checks fail on a bad input.
[[fault]]
name = "sram_turned"
build = "FAULT_IN=build/flow/final.odb FAULT_OUT=build/flow/final.odb openroad -no_init -no_splash -exit tests/faults/flip_sram.tcl"
command = "CHECK_STAGE=placed CHECK_DB=build/flow/final.odb CORE_ASPECT=1.5 CORE_UTILIZATION=56 SRAM_CHANNEL=12.0 MACRO_HALO=2.0 SCAN_CHAINS=16 openroad -no_init -no_splash -exit flow/check_floorplan.tcl"
says = "expected at position"
needs = ["build/flow/final.odb"]

[[fault]]
name = "scan_enable_low"
build = "FAULT_IN=build/flow/final.odb FAULT_OUT=build/flow/final.odb openroad -no_init -no_splash -exit tests/faults/scan_enable_low.tcl"
command = "python3 tests/scan/scan_check.py --design build/flow/final.odb --build build/checks/scan_fault"
says = "do not shift as stitched"
needs = ["build/flow/final.odb"]

[[fault]]
name = "bvalid_without_reset"
build = "FAULT_IN=build/flow/final.odb FAULT_OUT=build/flow/final.odb openroad -no_init -no_splash -exit tests/faults/bvalid_no_reset.tcl"
command = "python3 tests/xprop/xprop_check.py --design build/flow/final.odb --build build/checks/xprop_fault"
says = "FAIL"
needs = ["build/flow/final.odb"]
