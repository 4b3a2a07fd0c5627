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

# Committed hand-off views, written by make views and copied by make views-commit
[[rebuilt]]
committed = "views/ieper_dpe.lef"
built = "build/flow/views/ieper_dpe.lef"

[[rebuilt]]
committed = "views/ieper_dpe_SS.lib"
built = "build/flow/views/ieper_dpe_SS.lib"

[[rebuilt]]
committed = "views/ieper_dpe_FF.lib"
built = "build/flow/views/ieper_dpe_FF.lib"

[[rebuilt]]
committed = "views/func.sdc"
built = "build/flow/views/func.sdc"

[[rebuilt]]
committed = "views/shift.sdc"
built = "build/flow/views/shift.sdc"

[[rebuilt]]
committed = "views/ieper_dpe.slices"
built = "build/flow/views/ieper_dpe.slices"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched into chains after synthesis"

# Ports that the specification sizes wider than the data
[[allow]]
what = "constant_output"
names = ["m_luma_tdata[11]", "m_luma_tdata[12]", "m_luma_tdata[13]", "m_luma_tdata[14]", "m_luma_tdata[15]", "s_axil_rdata[12]", "s_axil_rdata[13]", "s_axil_rdata[14]", "s_axil_rdata[15]", "s_axil_rdata[16]", "s_axil_rdata[17]", "s_axil_rdata[18]", "s_axil_rdata[19]", "s_axil_rdata[20]", "s_axil_rdata[21]", "s_axil_rdata[22]", "s_axil_rdata[23]", "s_axil_rdata[24]", "s_axil_rdata[25]", "s_axil_rdata[26]", "s_axil_rdata[27]", "s_axil_rdata[28]", "s_axil_rdata[29]", "s_axil_rdata[30]", "s_axil_rdata[31]", "s_axil_bresp[0]", "s_axil_rresp[0]"]
reason = "luma and its occlusion flag fill 11 bits of a 16-bit beat, every register is 12 bits wide, and the responses are OKAY or SLVERR, whose low bit is 0"

[[allow]]
what = "unread_input"
names = ["s_mono_tdata[10]", "s_mono_tdata[11]", "s_mono_tdata[12]", "s_mono_tdata[13]", "s_mono_tdata[14]", "s_mono_tdata[15]", "s_color_tdata[10]", "s_color_tdata[11]", "s_color_tdata[12]", "s_color_tdata[13]", "s_color_tdata[14]", "s_color_tdata[15]", "s_axil_awaddr[0]", "s_axil_awaddr[1]", "s_axil_araddr[0]", "s_axil_araddr[1]", "s_axil_wdata[12]", "s_axil_wdata[13]", "s_axil_wdata[14]", "s_axil_wdata[15]", "s_axil_wdata[16]", "s_axil_wdata[17]", "s_axil_wdata[18]", "s_axil_wdata[19]", "s_axil_wdata[20]", "s_axil_wdata[21]", "s_axil_wdata[22]", "s_axil_wdata[23]", "s_axil_wdata[24]", "s_axil_wdata[25]", "s_axil_wdata[26]", "s_axil_wdata[27]", "s_axil_wdata[28]", "s_axil_wdata[29]", "s_axil_wdata[30]", "s_axil_wdata[31]", "s_axil_wstrb[2]", "s_axil_wstrb[3]"]
reason = "pixels are 10 bits in a 16-bit beat, registers are word-aligned and 12 bits wide, so the upper write data and its strobes are not stored"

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

[[fault]]
name = "slvt_swap"
build = "FAULT_IN=build/flow/final.odb FAULT_OUT=build/flow/final.odb openroad -no_init -no_splash -exit tests/faults/slvt_swap.tcl"
command = "make -o build/flow/final.odb check-final CHECK_PARTS=slvt"
says = "SLVT on"
needs = ["build/flow/final.odb", "build/flow/final.spef", "build/flow/4_slices.sites"]

[[fault]]
name = "slice_moved"
build = "FAULT_IN=build/flow/final.odb FAULT_OUT=build/flow/final.odb openroad -no_init -no_splash -exit tests/faults/slice_moved.tcl"
command = "make -o build/flow/final.odb check-final CHECK_PARTS=slices"
says = "from its site"
needs = ["build/flow/final.odb", "build/flow/final.spef", "build/flow/4_slices.sites"]

[[fault]]
name = "extra_stage"
build = "FAULT_IN=build/flow/final.odb FAULT_OUT=build/flow/final.odb openroad -no_init -no_splash -exit tests/faults/extra_stage.tcl"
command = "make -o build/flow/final.odb check-final CHECK_PARTS=path"
says = "after the SRAM read, not 4"
needs = ["build/flow/final.odb", "build/flow/final.spef", "build/flow/4_slices.sites"]

[[fault]]
name = "early_leaf"
build = "FAULT_IN=build/flow/final.odb FAULT_OUT=build/flow/final.odb openroad -no_init -no_splash -exit tests/faults/early_leaf.tcl"
command = "make -o build/flow/final.odb check-final CHECK_PARTS=skew"
says = "FAIL core_clk skew"
needs = ["build/flow/final.odb", "build/flow/final.spef", "build/flow/4_slices.sites"]

[[fault]]
name = "pin_moved"
build = "FAULT_IN=build/flow/final.odb FAULT_OUT=build/flow/final.odb openroad -no_init -no_splash -exit tests/faults/pin_moved.tcl"
command = "CHECK_STAGE=placed CHECK_DB=build/flow/final.odb CORE_ASPECT=1.5 CORE_UTILIZATION=56 SRAM_CHANNEL=12.0 MACRO_HALO=2.0 SCAN_CHAINS=16 openroad -no_init -no_splash -exit flow/check_floorplan.tcl"
says = "on the west side, east planned"
needs = ["build/flow/final.odb"]

[[fault]]
name = "fast_view_slow"
build = "cp build/flow/views/ieper_dpe_SS.lib build/flow/views/ieper_dpe_FF.lib"
command = "python3 tests/views/views_check.py --views build/flow/views --netlist build/flow/final.v --def build/flow/final.def --build build/checks/views_fault"
says = "FF view not faster than SS"
needs = ["build/flow/final.v", "build/flow/final.def", "build/flow/views/ieper_dpe.lef", "build/flow/views/ieper_dpe_SS.lib", "build/flow/views/ieper_dpe_FF.lib"]

[[fault]]
name = "load_limit_past_table"
build = "sed -i '0,/max_capacitance : [0-9.]*;/s//max_capacitance : 500.000;/' build/flow/views/ieper_dpe_FF.lib"
command = "python3 tests/views/views_check.py --views build/flow/views --netlist build/flow/final.v --def build/flow/final.def --build build/checks/views_fault"
says = "past the slew limit or the table"
needs = ["build/flow/final.v", "build/flow/final.def", "build/flow/views/ieper_dpe.lef", "build/flow/views/ieper_dpe_SS.lib", "build/flow/views/ieper_dpe_FF.lib"]

[[fault]]
name = "pin_set_back"
build = "sed -i '0,/RECT  0 \\([0-9.]*\\) 0.084 /s//RECT  0.216 \\1 0.3 /' build/flow/views/ieper_dpe.lef"
command = "mkdir -p build/checks && PLATFORM_DIR=$FLOW_HOME/platforms/asap7 THREADS=4 CHECK_LEF=build/flow/views/ieper_dpe.lef CHECK_BUILD=build/checks/lef_route_fault openroad -no_init -no_splash -exit -threads 4 -log build/checks/lef_route_fault.log tests/views/lef_route.tcl"
says = "lef_route: FAIL"
needs = ["build/flow/views/ieper_dpe.lef"]
