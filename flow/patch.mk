# Functional ECO of release 1.1
# The frozen RTL and testbench stay as released, so that make still rebuilds
# release 1.0. The ECO's changes stand as patches in eco/, which are applied
# to a copy of the frozen tree under build/eco/src.

ECO_SRC     := $(BUILD)/eco/src
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
ECO_DESIGN  := eco/design.json

.PHONY: eco-tree synth-eco-top patch-top picture-eco picture-eco-final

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
ECO_TOP_LAYOUT  := $(BUILD)/eco/nightjar_oam/layout
ECO_PATCH_FINAL := $(ECO_TOP_LAYOUT)/results/asap7/nightjar_oam/patch
ECO_TOP_FINAL   ?= $(ECO_PATCH_FINAL)
ECO_PATCH_FLOW   = $(TOP_FLOW) FLOW_VARIANT=patch WORK_HOME=$(abspath $(ECO_TOP_LAYOUT))

# The timing margins of the release's own timing ECO (flow/eco.mk)
ECO_TOP_MARGINS = ECO_SETUP_MARGIN=$(call eco_margin,flow/nightjar_oam/config.mk,SETUP) \
                  ECO_HOLD_MARGIN=$(call eco_margin,flow/nightjar_oam/config.mk,HOLD)

ECO_PATCH_KEY          := $(ECO_TOP_LAYOUT)/patch.key
ECO_PATCH_KEY_DEPS      = $(ECO_TOP_TARGET)
ECO_PATCH_KEY_FILES     = flow/patch.mk $(wildcard flow/patch/*) flow/common/eco.tcl flow/common/eco.mk scripts/gds_dates.py \
                          tools/patch.mk tools/netlist_update.tcl tools/extraction.tcl constraints/nightjar_oam.sdc \
                          $(ECO_TOP_TARGET) $(TOP_FINAL)/6_final.odb $(TOP_FINAL)/6_final.sdc
ECO_PATCH_KEY_SETTINGS  = $(ECO_TOP_MARGINS)
ECO_PATCH_SCRIPT       := flow/patch/functional.tcl
ECO_PATCH_STEM         := 6_patch
ECO_PATCH_RUN           = PATCH_SOURCE_DIR=$(abspath $(TOP_FINAL)) PATCH_NETLIST=$(abspath $(ECO_TOP_TARGET)) \
                          NETLIST_UPDATE_TCL=$(NETLIST_UPDATE_TCL) $(ECO_TOP_MARGINS)
ECO_PATCH_RUN_DEPS      = $(ECO_TOP_TARGET)

$(eval $(call eco-stage,patch-top,ECO_PATCH))

# Equivalence of the ECO's final netlist with the patched RTL
ECO_EQUIV_DIR := $(BUILD)/eco/equivalence/nightjar_oam

$(eval $(call equivalence-eco-top,equiv-eco-top,$(ECO_EQUIV_DIR),$(ECO_TOP_FINAL)))

# The project's own checks on the hierarchy of the ECO: the released slice
# under the ECO's top
ECO_SIGNOFF    := $(BUILD)/signoff/nightjar_oam_eco
ECO_VIEWS      := $(BUILD)/eco/views
ECO_CHECKS     := $(BUILD)/eco/own_checks
ECO_TOP_LAYOUT_FILES = $(ECO_TOP_FINAL)/6_final.def
ECO_VIEW_SETTINGS = ECO_VIEW_RUN=1 VIEWS=$(ECO_VIEWS) TOP_FINAL=$(ECO_TOP_FINAL)

.PHONY: check-views-eco flat-timing-eco

# The ECO's hand-off views, both levels, the slice's unchanged
$(eval $(call eco-views,views-eco,patch-top,ECO_VIEW_SETTINGS))

check-views-eco:
	$(MAKE) --no-print-directory check-views-cases check-views $(ECO_VIEW_SETTINGS) \
	    CHECK_VIEWS_DIR=$(ECO_CHECKS)/views_check VIEW_CASES_DIR=$(ECO_CHECKS)/views_cases

flat-timing-eco:
	$(MAKE) --no-print-directory flat-timing-cases flat-timing FLAT_TOP_OUT=$(ECO_SIGNOFF) FLAT_DIR=$(ECO_CHECKS)/flat

$(eval $(call eco-top-checks,eco,$(ECO_TOP_FINAL),$(SLICE_ABSTRACT),ECO_VIEW_SETTINGS,$(ECO_CHECKS),$(ECO_SIGNOFF),$(SLICE_FINAL)))

# The west end of the ECO's final top, with the cells of the netlist update
# and of repair highlighted
# Highlights need the picture tool's window, so it runs with one, offscreen,
# and the script ends it.
ECO_PICTURE ?= runs/nightjar_oam_eco_west.png

picture-eco: $(ECO_PATCH_FINAL)/6_final.gds
	rm -f $(ECO_PICTURE)
	env QT_QPA_PLATFORM=offscreen PLATFORM_DIR=$(PLATFORM_DIR) DEF=$(ECO_PATCH_FINAL)/6_final.def \
	    PICTURE=$(ECO_PICTURE) PICTURE_WIDTH=720 PICTURE_AREA='0 0 45 40' LEFS='$(abspath $(SLICE_ABSTRACT))/oam_slice.lef' \
	    PICTURE_CELLS=$(ECO_TOP_LAYOUT)/reports/asap7/nightjar_oam/patch/6_patch_cells.txt \
	    $(PICTURE_TOOL) -gui -no_splash flow/patch/picture.tcl
	test -f $(ECO_PICTURE)

# The whole routed top of the ECO, for the README
picture-eco-final: $(ECO_PATCH_FINAL)/6_final.gds
	env QT_QPA_PLATFORM=offscreen PLATFORM_DIR=$(PLATFORM_DIR) DEF=$(ECO_PATCH_FINAL)/6_final.def \
	    PICTURE=runs/nightjar_oam_eco_final.png PICTURE_WIDTH=1600 LEFS='$(abspath $(SLICE_ABSTRACT))/oam_slice.lef' \
	    $(PICTURE_TOOL) -no_splash -exit flow/oam_slice/picture.tcl
