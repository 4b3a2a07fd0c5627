# BACK END
include flow/back_end.config
include flow/route.config
include flow/eco.config

BACK_END = $(call stamp,flow/common.tcl flow/back_end.tcl flow/config flow/back_end.config)

.PHONY: cts grt route eco finish gds clean-back-end

cts: $(BUILD)/8_cts.odb
grt: $(BUILD)/9_grt.odb
route: $(BUILD)/10_route.odb
eco: $(BUILD)/11_eco.odb
finish: $(BUILD)/final.odb
gds: $(BUILD)/final.gds

$(BUILD)/8_cts.odb: $(BUILD)/7_dpl.odb $(call stamp,flow/cts.tcl flow/clock_trunk.tcl $(SDC_FUNC)) $(BACK_END) | $(BUILD)/logs
	$(TIMED) $(OPENROAD) -log $(BUILD)/logs/8_cts.log flow/cts.tcl

$(BUILD)/9_grt.odb: $(BUILD)/8_cts.odb $(call stamp,flow/global_route.tcl flow/balance_grt.tcl flow/route.config) $(BACK_END)
	$(TIMED) $(OPENROAD) -log $(BUILD)/logs/9_grt.log flow/global_route.tcl

# ROUTE_MALLOC names an allocator for the router, such as jemalloc, which returns the memory of each finished batch of
# workers. With the C library's allocator the process keeps it and grows from batch to batch (41.2 GB in run r10,
# 22.7 GB with jemalloc and spaced rail vias in run r12). The result repeats at a fixed ROUTE_THREADS.
# The stage scripts set their thread count from THREADS, so the router gets ROUTE_THREADS through it. Before that,
# runs r12 to r14 asked for 12 and routed at 8.
$(BUILD)/10_route_drc.odb: $(BUILD)/9_grt.odb $(call stamp,flow/detail_route.tcl) $(BACK_END)
	@test -z "$(ROUTE_MALLOC)" -o -f "$(ROUTE_MALLOC)" || { echo "route: no $(ROUTE_MALLOC)"; exit 1; }
	THREADS=$(ROUTE_THREADS) LD_PRELOAD=$(ROUTE_MALLOC) $(TIMED) $(NO_ASLR) openroad -no_init -no_splash -exit \
	  -threads $(ROUTE_THREADS) -log $(BUILD)/logs/10_route.log flow/detail_route.tcl

# ROUTER MARKERS
# The router's last markers are counted against its log, and a marker is taken to sign-off only when it names a net
# with a non-default rule (flow/route_finish.tcl gives the reason). Then the routed database is extracted and reported.
$(BUILD)/10_route.odb: $(BUILD)/10_route_drc.odb $(call stamp,flow/route_markers.tcl flow/route_finish.tcl \
  flow/eco_markers.tcl) $(BACK_END)
	count=$$(sed -n 's/^router violations: \([0-9]*\)$$/\1/p' $(BUILD)/logs/10_route.log); \
	  tclsh flow/route_markers.tcl $(BUILD)/reports/10_route_drc.rpt "$$count" $(BUILD)/reports/10_route.marker_nets
	$(TIMED) $(OPENROAD) -log $(BUILD)/logs/10_route_finish.log flow/route_finish.tcl

# The last timing misses are repaired on the routed database, and only the nets that changed are routed again.
$(BUILD)/11_eco.odb: $(BUILD)/10_route.odb $(call stamp,flow/eco.tcl flow/eco.config flow/rvt.tcl) $(BACK_END)
	$(TIMED) $(OPENROAD) -log $(BUILD)/logs/11_eco.log flow/eco.tcl

$(BUILD)/final.odb: $(BUILD)/11_eco.odb $(call stamp,flow/finish.tcl flow/rvt.tcl flow/eco.config $(SDC_SHIFT)) $(BACK_END)
	$(TIMED) $(OPENROAD) -log $(BUILD)/logs/12_finish.log flow/finish.tcl

# KLayout reads the LEF files relative to the DEF's folder, so the technology file is written for the build folder.
# Without that the GDS loses its vias, with a warning only. The SRAMs have no layout in the platform.
$(BUILD)/klayout.lyt: $(PLATFORM_DIR)/KLayout/asap7.lyt $(call stamp,flow/back_end.config flow/eco.config)
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $< --output $@ --reference-dir $(BUILD) \
	  --lef-files $(addprefix $(PLATFORM_DIR)/lef/,$(GDS_LEFS))

$(BUILD)/final.gds: $(BUILD)/final.odb $(BUILD)/klayout.lyt
	GDS_ALLOW_EMPTY='fakeram_256x128' $(TIMED) klayout -zz -rd tech_file=$(BUILD)/klayout.lyt -rd layer_map= \
	  -rd in_def=$(BUILD)/final.def -rd design_name=$(DESIGN) -rd "in_files=$(GDS_FILES)" -rd seal_file= \
	  -rd out_file=$@ -r $(FLOW_HOME)/util/def2stream.py

# HOLD BY PATH CLASS
# Worst hold and endpoints under 5 ps for port and register paths, at global route and on the final database.
$(BUILD)/reports/9_grt.hold: $(BUILD)/9_grt.odb flow/report_hold.tcl
	HOLD_DB=$< HOLD_SPEF=global_route HOLD_STAGE=9_grt HOLD_REPORT=$@ \
	  $(OPENROAD) -log $(BUILD)/logs/9_grt_hold.log flow/report_hold.tcl

$(BUILD)/reports/final.hold: $(BUILD)/final.odb flow/report_hold.tcl
	HOLD_DB=$< HOLD_SPEF=$(BUILD)/final.spef HOLD_STAGE=final HOLD_REPORT=$@ \
	  $(OPENROAD) -log $(BUILD)/logs/final_hold.log flow/report_hold.tcl

.PHONY: hold-classes
hold-classes: $(BUILD)/reports/9_grt.hold $(BUILD)/reports/final.hold

# WIRE ECO
# A change from a Tcl file on a routed database, with only the nets that it touches routed again. The stage writes to
# ECO_BUILD alone, and the routed DEF before and after are compared net by net. The database is not rebuilt for it.
ECO_DB ?= $(BUILD)/final.odb
ECO_EDIT ?= tests/cases/eco/hold_buffers.tcl
ECO_BUILD ?= build/eco_wires
ECO_SPEF ?=
# What the detailed router sees of the nets that keep their wires (all, guides or window), and the margin of the
# window in um. flow/eco_wires.tcl gives the reasons.
ECO_ROUTE_SCOPE ?= window
ECO_WINDOW_MARGIN ?= 30
# Last detailed route iteration. Iterations 0 to 2 route only the nets without wires.
ECO_ROUTE_END_ITER ?= 1
# A file of nets to route again besides those that the change touches, one name a line; empty for none.
ECO_REROUTE_NETS ?=
# 1: the nets in ECO_REROUTE_NETS are routed with the default rule.
ECO_DEFAULT_RULE ?= 0

.PHONY: eco-wires check-compare-routes check-eco-markers check-route-markers
eco-wires:
	@test -f $(ECO_DB) || { echo "eco-wires: no $(ECO_DB)"; exit 1; }
	mkdir -p $(ECO_BUILD)
	rm -f $(ECO_BUILD)/eco_wires.odb $(ECO_BUILD)/eco_wires_failed.odb $(ECO_BUILD)/after.def $(ECO_BUILD)/eco_wires.rpt
	ECO_DB=$(ECO_DB) ECO_EDIT=$(ECO_EDIT) ECO_BUILD=$(ECO_BUILD) ECO_SPEF=$(ECO_SPEF) ECO_ROUTE_SCOPE=$(ECO_ROUTE_SCOPE) \
	  ECO_WINDOW_MARGIN=$(ECO_WINDOW_MARGIN) ECO_ROUTE_END_ITER=$(ECO_ROUTE_END_ITER) ECO_REROUTE_NETS=$(ECO_REROUTE_NETS) \
	  ECO_DEFAULT_RULE=$(ECO_DEFAULT_RULE) \
	  /usr/bin/time -f "eco-wires: %e s, %M kB" -a -o $(ECO_BUILD)/times.txt \
	  $(OPENROAD) -log $(ECO_BUILD)/eco_wires.log flow/eco_wires.tcl
	python3 flow/compare_routes.py $(ECO_BUILD)/before.def $(ECO_BUILD)/after.def --rerouted $(ECO_BUILD)/rerouted.nets \
	  > $(ECO_BUILD)/compare_routes.txt; status=$$?; cat $(ECO_BUILD)/compare_routes.txt; exit $$status

# The comparison passes on a hand-written pair and fails when one untouched net has moved.
check-compare-routes:
	python3 flow/compare_routes.py tests/cases/eco/routes_before.def tests/cases/eco/routes_after.def \
	  --rerouted tests/cases/eco/rerouted.nets
	! python3 flow/compare_routes.py tests/cases/eco/routes_before.def tests/cases/eco/routes_after_moved.def \
	  --rerouted tests/cases/eco/rerouted.nets

# The route repair's marker list passes on a hand-written report of four markers and writes their four nets, and fails
# on a wrong count and on a marker that names only a supply net and a cell.
check-route-markers:
	mkdir -p build/checks/route_markers
	tclsh flow/route_markers.tcl tests/cases/eco/markers.rpt 4 build/checks/route_markers/marker.nets
	test "$$(cat build/checks/route_markers/marker.nets)" = "$$(printf 'hold[2]\nhold_net_1\nnet_far\nnet_near')"
	! tclsh flow/route_markers.tcl tests/cases/eco/markers.rpt 5 build/checks/route_markers/wrong_count.nets
	! tclsh flow/route_markers.tcl tests/cases/route/markers_supply.rpt 2 build/checks/route_markers/supply.nets

# The wire ECO's marker rule counts a planted marker on a new cell and two on rerouted nets against the change.
check-eco-markers:
	tclsh tests/eco/markers_test.tcl

clean-back-end:
	rm -rf $(BUILD)/8_* $(BUILD)/9_* $(BUILD)/10_* $(BUILD)/11_* $(BUILD)/final.* $(BUILD)/klayout.lyt $(VIEWS) \
	  $(WRITTEN_VIEWS) $(BUILD)/views.manifest

# HAND-OFF VIEWS
# GDS, abstract LEF, a timing model for each corner, the netlist, the parasitics, the constraints by mode, the scan
# chains and the slice report. OpenROAD writes the models and the LEF to WRITTEN_VIEWS, and the views recipe adds
# the first line that names the target, the script and VIEWS_RUN, so that the committed copy is the same bytes.
VIEWS := $(BUILD)/views
WRITTEN_VIEWS := $(BUILD)/views_written
COMMITTED_VIEWS := ieper_dpe.lef ieper_dpe_SS.lib ieper_dpe_FF.lib func.sdc shift.sdc ieper_dpe.slices

# copy_view SOURCE,VIEW,SCRIPT writes the header as a comment in the view's syntax, then the source
copy_view = printf '$(if $(filter %.lib,$(2)),/* %s */,# %s)\n' 'Generated by make views with $(3) from run $(VIEWS_RUN)' | cat - $(1) > $(VIEWS)/$(2)

.PHONY: views views-check views-commit views-manifest
# The kit has one set of extraction rules, so the SS and the FF SPEF are both copies of the final route's extraction.
views: $(WRITTEN_VIEWS)/ieper_dpe_SS.lib $(WRITTEN_VIEWS)/ieper_dpe_FF.lib $(BUILD)/final.gds
	@test -n "$(VIEWS_RUN)" || { echo "views: VIEWS_RUN is not set"; exit 1; }
	rm -rf $(VIEWS)
	mkdir -p $(VIEWS)
	cp $(BUILD)/final.gds $(VIEWS)/ieper_dpe.gds
	cp $(BUILD)/final.v $(VIEWS)/ieper_dpe.v
	cp $(BUILD)/final.spef $(VIEWS)/ieper_dpe_SS.spef
	cp $(BUILD)/final.spef $(VIEWS)/ieper_dpe_FF.spef
	cp $(BUILD)/scan.chains $(VIEWS)/ieper_dpe.scan_chains
	$(call copy_view,$(WRITTEN_VIEWS)/ieper_dpe.lef,ieper_dpe.lef,flow/views.tcl)
	$(call copy_view,$(WRITTEN_VIEWS)/ieper_dpe_SS.lib,ieper_dpe_SS.lib,flow/views.tcl)
	$(call copy_view,$(WRITTEN_VIEWS)/ieper_dpe_FF.lib,ieper_dpe_FF.lib,flow/views.tcl)
	$(call copy_view,$(WRITTEN_VIEWS)/func_views.sdc,func_views.sdc,flow/views.tcl)
	$(call copy_view,$(SDC_FUNC),func.sdc,$(SDC_FUNC))
	$(call copy_view,$(SDC_SHIFT),shift.sdc,$(SDC_SHIFT))
	$(call copy_view,$(BUILD)/reports/final.slices,ieper_dpe.slices,flow/slice_report.tcl)
	ls -l $(VIEWS)

# The views read back as a consumer reads them: pins against the netlist, arcs, corners, a timed wrapper, and a
# parent that routes to a sample of the LEF's pins.
views-check: views
	python3 tests/views/views_check.py --views $(VIEWS) --netlist $(BUILD)/final.v --def $(BUILD)/final.def \
	  --build build/checks/views
	CHECK_LEF=$(VIEWS)/ieper_dpe.lef CHECK_BUILD=build/checks/lef_route \
	  $(OPENROAD) -log build/checks/lef_route.log tests/views/lef_route.tcl

$(WRITTEN_VIEWS)/ieper_dpe_%.lib: $(BUILD)/final.odb $(call stamp,flow/views.tcl flow/rvt.tcl $(SDC_FUNC)) | $(BUILD)/logs
	mkdir -p $(WRITTEN_VIEWS)
	VIEWS=$(WRITTEN_VIEWS) VIEW_CORNER=$* $(TIMED) $(OPENROAD) -log $(BUILD)/logs/views_$*.log flow/views.tcl

# COMMITTED VIEWS AND MANIFEST
# The sign-off compares each committed view with the one just built ([[rebuilt]] in signoff/ieper_dpe.toml).
views-commit: views
	mkdir -p views
	cp $(addprefix $(VIEWS)/,$(COMMITTED_VIEWS)) views/

views-manifest: views
	{ echo "# views of run $(VIEWS_RUN): file, bytes, SHA-256"; \
	  cd $(VIEWS) && for view in *; do echo "$$view $$(stat -c %s $$view) $$(sha256sum < $$view | cut -d ' ' -f 1)"; done; \
	} > $(BUILD)/views.manifest
	cat $(BUILD)/views.manifest
