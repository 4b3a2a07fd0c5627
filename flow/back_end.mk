# BACK END
include flow/back_end.config

BACK_END = flow/common.tcl flow/back_end.tcl flow/config flow/back_end.config

.PHONY: cts grt route finish gds clean-back-end

cts: $(BUILD)/8_cts.odb
grt: $(BUILD)/9_grt.odb
route: $(BUILD)/10_route.odb
finish: $(BUILD)/final.odb
gds: $(BUILD)/final.gds

$(BUILD)/8_cts.odb: $(BUILD)/7_dpl.odb flow/cts.tcl $(SDC_FUNC) $(BACK_END) | $(BUILD)/logs
	$(TIMED) $(OPENROAD) -log $(BUILD)/logs/8_cts.log flow/cts.tcl

$(BUILD)/9_grt.odb: $(BUILD)/8_cts.odb flow/global_route.tcl $(BACK_END)
	$(TIMED) $(OPENROAD) -log $(BUILD)/logs/9_grt.log flow/global_route.tcl

$(BUILD)/10_route.odb: $(BUILD)/9_grt.odb flow/detail_route.tcl $(BACK_END)
	$(TIMED) $(OPENROAD) -log $(BUILD)/logs/10_route.log flow/detail_route.tcl

$(BUILD)/final.odb: $(BUILD)/10_route.odb flow/finish.tcl $(SDC_SHIFT) $(BACK_END)
	$(TIMED) $(OPENROAD) -log $(BUILD)/logs/11_finish.log flow/finish.tcl

# KLayout reads the LEF files relative to the DEF's folder, so the technology file is written for the build folder.
# Without that the GDS loses its vias, with a warning only. The SRAMs have no layout in the platform.
$(BUILD)/klayout.lyt: $(PLATFORM_DIR)/KLayout/asap7.lyt
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $< --output $@ --reference-dir $(BUILD) \
	  --lef-files $(addprefix $(PLATFORM_DIR)/lef/,$(GDS_LEFS))

$(BUILD)/final.gds: $(BUILD)/final.odb $(BUILD)/klayout.lyt
	GDS_ALLOW_EMPTY='fakeram_256x128' $(TIMED) klayout -zz -rd tech_file=$(BUILD)/klayout.lyt -rd layer_map= \
	  -rd in_def=$(BUILD)/final.def -rd design_name=$(DESIGN) -rd "in_files=$(GDS_FILES)" -rd seal_file= \
	  -rd out_file=$@ -r $(FLOW_HOME)/util/def2stream.py

clean-back-end:
	rm -rf $(BUILD)/8_* $(BUILD)/9_* $(BUILD)/10_* $(BUILD)/final.* $(BUILD)/klayout.lyt
