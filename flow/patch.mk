# Functional ECO of release 1.1
# The frozen RTL and testbench stay as released, so that make still rebuilds
# release 1.0. The ECO's changes stand as patches in eco/, which are applied
# to a copy of the frozen tree under build/eco/src.

ECO_SRC     := $(BUILD)/eco/src
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
ECO_DESIGN  := eco/design.json

.PHONY: eco-tree synth-eco-top patch-top equiv-eco-top picture-eco picture-eco-final

$(ECO_SRC)/tree.key: FORCE
	$(call write-key,$(ECO_PATCHES) $(shell find rtl tb -type f),)

# A patch that does not apply cleanly, with no offset or fuzz, fails the tree.
$(ECO_SRC)/applied: $(ECO_SRC)/tree.key
	rm -rf $(ECO_SRC)/rtl $(ECO_SRC)/tb
	cp -r rtl tb $(ECO_SRC)/
	for patch in $(ECO_PATCHES); do \
	    patch -d $(ECO_SRC) -p1 -F0 --no-backup-if-mismatch < $$patch > $(ECO_SRC)/patch.log 2>&1 \
	        || { cat $(ECO_SRC)/patch.log; exit 1; }; \
	    if grep -q 'offset\|fuzz' $(ECO_SRC)/patch.log; then cat $(ECO_SRC)/patch.log; exit 1; fi; \
	done
	@cp $< $@

eco-tree: $(ECO_SRC)/applied


# Synthesis of the patched top, with the same script and settings as the
# released one
ECO_TOP_SYNTH   := $(BUILD)/eco/nightjar_oam/synth
ECO_TOP_SOURCES  = $(addprefix $(ECO_SRC)/,$(TOP_SOURCES))

$(ECO_TOP_SYNTH)/inputs.key: FORCE $(PLATFORM) $(ECO_SRC)/applied
	$(call write-key,$(ECO_TOP_SOURCES) tools/synth.tcl tools/tools.mk constraints/nightjar_oam.sdc $(SDC_HELPER) \
	    $(BUILD)/tech/platform.key $(TOP_BLOCK_LIBS),$(TOOL_VERSIONS) $(TOOL_THREADS) $(TOP_SOURCES) $(TOP_BLOCK_LIBS))

$(ECO_TOP_SYNTH)/nightjar_oam.v: $(ECO_TOP_SYNTH)/inputs.key
	$(call synthesize,nightjar_oam,$(ECO_TOP_SOURCES),constraints/nightjar_oam.sdc,oam_slice,$(TOP_BLOCK_LIBS))

synth-eco-top: $(ECO_TOP_SYNTH)/nightjar_oam.v

include tools/patch.mk

# The patched netlist with the released scan chains
# The new registers join the end of chain 32, one of the top's clk chains.
ECO_TOP_TARGET := $(BUILD)/eco/nightjar_oam/target.v

$(ECO_TOP_TARGET): $(ECO_TOP_SYNTH)/nightjar_oam.v scripts/scan_target.py $(TOP_FINAL)/6_final.odb
	$(PYTHON) scripts/scan_target.py --routed $(TOP_FINAL)/6_final.v --new $< --join 'scan_out[32]' --output $@

# The patched netlist brought into the released top's final database
# The flow's final report writes its SPEF with the router's extraction, which
# reads the clock trunks lighter than sign-off, so the SPEF of the hand-off
# views is extracted again as sign-off reads it.
ECO_TOP_LAYOUT := $(BUILD)/eco/nightjar_oam/layout
ECO_TOP_PATCH  := $(ECO_TOP_LAYOUT)/results/asap7/nightjar_oam/patch
ECO_TOP_FINAL  ?= $(ECO_TOP_PATCH)
ECO_PATCH_FLOW  = $(TOP_FLOW) FLOW_VARIANT=patch WORK_HOME=$(abspath $(ECO_TOP_LAYOUT))

# The timing margins of the release's own timing ECO (flow/eco.mk)
ECO_TOP_MARGINS = ECO_SETUP_MARGIN=$(call eco_margin,flow/nightjar_oam/config.mk,SETUP) \
                  ECO_HOLD_MARGIN=$(call eco_margin,flow/nightjar_oam/config.mk,HOLD)

$(ECO_TOP_LAYOUT)/patch.key: FORCE $(ECO_TOP_TARGET)
	$(call write-key,flow/patch.mk $(wildcard flow/patch/*) flow/common/eco.tcl tools/patch.mk tools/netlist_update.tcl tools/extraction.tcl \
	    constraints/nightjar_oam.sdc $(ECO_TOP_TARGET) $(TOP_FINAL)/6_final.odb $(TOP_FINAL)/6_final.sdc,$(ECO_TOP_MARGINS))

$(ECO_TOP_PATCH)/6_1_fill.odb: $(ECO_TOP_LAYOUT)/patch.key $(ECO_TOP_TARGET)
	$(ECO_PATCH_FLOW) run RUN_SCRIPT=$(abspath flow/patch/functional.tcl) RUN_LOG_NAME_STEM=6_patch \
	    PATCH_SOURCE_DIR=$(abspath $(TOP_FINAL)) PATCH_NETLIST=$(abspath $(ECO_TOP_TARGET)) \
	    NETLIST_UPDATE_TCL=$(NETLIST_UPDATE_TCL) $(ECO_TOP_MARGINS)
	test -f $@ -a -f $(ECO_TOP_PATCH)/6_1_fill.sdc

$(ECO_TOP_PATCH)/6_final.gds: $(ECO_TOP_PATCH)/6_1_fill.odb
	rm -f $(ECO_TOP_PATCH)/6_final.* $(ECO_TOP_PATCH)/6_1_merged.gds
	cp $(ECO_TOP_PATCH)/6_1_fill.sdc $(ECO_TOP_PATCH)/6_final.sdc
	$(ECO_PATCH_FLOW) do-6_report do-gds
	$(ECO_PATCH_FLOW) run RUN_SCRIPT=$(abspath flow/patch/final_spef.tcl) RUN_LOG_NAME_STEM=6_patch_spef
	test -f $@ -a -f $(ECO_TOP_PATCH)/6_final.def -a -f $(ECO_TOP_PATCH)/6_final.v -a -f $(ECO_TOP_PATCH)/6_final.spef

patch-top: $(ECO_TOP_PATCH)/6_final.gds
	@cat $(ECO_TOP_LAYOUT)/reports/asap7/nightjar_oam/patch/6_patch.rpt

# Equivalence of the ECO's final netlist with the patched RTL
ECO_EQUIV_DIR := $(BUILD)/eco/equivalence/nightjar_oam

$(ECO_EQUIV_DIR).key: FORCE $(ECO_TOP_FINAL)/6_final.gds
	$(call write-key,$(ECO_TOP_FINAL)/6_final.v $(ECO_TOP_SOURCES) $(EQUIV_TOP_FILES),$(TOOL_VERSIONS))

$(ECO_EQUIV_DIR).pass: $(ECO_EQUIV_DIR).key
	$(call equivalence-top,$(ECO_TOP_SOURCES),$(ECO_TOP_FINAL)/6_final.v,$(ECO_TOP_SYNTH)/stages,$(ECO_EQUIV_DIR))
	@cp $< $@

equiv-eco-top: $(ECO_EQUIV_DIR).pass
	$(call equivalence-answer,$(ECO_EQUIV_DIR))

# The project's own checks on the hierarchy of the ECO: the released slice
# under the ECO's top
ECO_SIGNOFF    := $(BUILD)/signoff/nightjar_oam_eco
ECO_VIEWS      := $(BUILD)/eco/views
ECO_CHECKS     := $(BUILD)/eco/own_checks
ECO_TOP_LAYOUT_FILES = $(ECO_TOP_FINAL)/6_final.def

.PHONY: views-eco check-views-eco check-withdrawn-views-eco check-floorplan-eco-top flat-timing-eco \
        check-vt-eco check-ir-split-eco check-xstate-eco scan-flush-eco

# The ECO's hand-off views, both levels, the slice's unchanged
ifndef ECO_VIEW_RUN
views: views-eco
endif

views-eco: patch-top
	$(MAKE) --no-print-directory views ECO_VIEW_RUN=1 VIEWS=$(ECO_VIEWS) TOP_FINAL=$(ECO_TOP_FINAL)

check-views-eco:
	$(MAKE) --no-print-directory check-views-cases check-views ECO_VIEW_RUN=1 VIEWS=$(ECO_VIEWS) TOP_FINAL=$(ECO_TOP_FINAL) \
	    CHECK_VIEWS_DIR=$(ECO_CHECKS)/views_check VIEW_CASES_DIR=$(ECO_CHECKS)/views_cases

check-withdrawn-views-eco:
	$(MAKE) --no-print-directory check-withdrawn-views ECO_VIEW_RUN=1 VIEWS=$(ECO_VIEWS) TOP_FINAL=$(ECO_TOP_FINAL) \
	    VIEW_CASES_DIR=$(ECO_CHECKS)/views_cases

# The floorplan, pins, taps, layers, SLVT and chains of the final ECO layout
# against the release's floorplan
check-floorplan-eco-top: check-floorplan-cases
	$(LAYOUT_PYTHON) scripts/check_floorplan.py --level top --platform $(PLATFORM_DIR) \
	    --config flow/nightjar_oam/config.mk --lef $(SLICE_ABSTRACT)/oam_slice.lef \
	    --start $(TOP_RESULTS)/2_floorplan.def --placed $(ECO_TOP_FINAL)/6_final.def --pending signoff/pending

flat-timing-eco:
	$(MAKE) --no-print-directory flat-timing-cases flat-timing FLAT_TOP_OUT=$(ECO_SIGNOFF) FLAT_DIR=$(ECO_CHECKS)/flat

check-vt-eco:
	$(MAKE) --no-print-directory check-vt VT_TOP_LAYOUT=$(ECO_TOP_FINAL)/6_final.def

check-ir-split-eco:
	$(MAKE) --no-print-directory check-ir-split IR_TOP_REPORT=$(ECO_SIGNOFF)/report.json

# Four-state after reset on the patched RTL, and with XCHECK_LEVEL=gates on
# the ECO's final netlist and the released slice's
check-xstate-eco: eco-tree
	$(MAKE) --no-print-directory check-xstate XCHECK_DIR=$(ECO_CHECKS)/xcheck \
	    XCHECK_RTL='$(ECO_TOP_SOURCES) $$(XCHECK_SRAM_MODEL) $$(XCHECK_ICG_MODEL)' \
	    XCHECK_TOP_NETLIST=$(ECO_TOP_FINAL)/6_final.v XCHECK_SLICE_NETLIST=$(SLICE_FINAL)/6_final.v

scan-flush-eco:
	$(MAKE) --no-print-directory scan-flush-cases scan-flush-top SCAN_DIR=$(ECO_CHECKS)/scan_flush \
	    SCAN_TOP_NETLIST=$(ECO_TOP_FINAL)/6_final.v

# The west end of the ECO's final top, with the cells of the netlist update
# and of repair highlighted
# Highlights need the picture tool's window, so it runs with one, offscreen,
# and the script ends it.
ECO_PICTURE ?= runs/nightjar_oam_eco_west.png

picture-eco: $(ECO_TOP_PATCH)/6_final.gds
	rm -f $(ECO_PICTURE)
	env QT_QPA_PLATFORM=offscreen PLATFORM_DIR=$(PLATFORM_DIR) DEF=$(ECO_TOP_PATCH)/6_final.def \
	    PICTURE=$(ECO_PICTURE) PICTURE_WIDTH=720 PICTURE_AREA='0 0 45 40' LEFS='$(abspath $(SLICE_ABSTRACT))/oam_slice.lef' \
	    PICTURE_CELLS=$(ECO_TOP_LAYOUT)/reports/asap7/nightjar_oam/patch/6_patch_cells.txt \
	    $(PICTURE_TOOL) -gui -no_splash flow/patch/picture.tcl
	test -f $(ECO_PICTURE)

# The whole routed top of the ECO, for the README
picture-eco-final: $(ECO_TOP_PATCH)/6_final.gds
	env QT_QPA_PLATFORM=offscreen PLATFORM_DIR=$(PLATFORM_DIR) DEF=$(ECO_TOP_PATCH)/6_final.def \
	    PICTURE=runs/nightjar_oam_eco_final.png PICTURE_WIDTH=1600 LEFS='$(abspath $(SLICE_ABSTRACT))/oam_slice.lef' \
	    $(PICTURE_TOOL) -no_splash -exit flow/oam_slice/picture.tcl
