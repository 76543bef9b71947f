# Timing ECO on the routed and extracted levels

ECO_VARIANT := eco

# Margins, in ps
# The ECO times the extracted wires, each corner on its own read of the
# extraction, so its margin only has to cover what its own reroute moves.
# In a trial at the top, ends repaired towards 20 ps of hold came out of the
# reroute up to 1.5 ps short. 5 ps covers that, and lies below the flow's
# own 10 ps, so a layout that the flow closed goes through unchanged unless
# routing took more than 5 ps from it. A level's config.mk can set its own.
ECO_SETUP_MARGIN_DEFAULT := 5
ECO_HOLD_MARGIN_DEFAULT  := 5

# A margin from make's command line, else from the level's config.mk, else
# the default: $(1) config.mk, $(2) SETUP or HOLD
eco_margin = $(or $(ECO_$(2)_MARGIN),$(shell sed -n 's/^export ECO_$(2)_MARGIN *?*= *//p' $(1)),$(ECO_$(2)_MARGIN_DEFAULT))

.PHONY: eco-slice eco-top eco-level

# Each level runs its ECO in a make of its own, with the level's folders on
# its command line. This file is read before layout.mk, so the rules below
# could not take that file's paths when they are read.
eco-slice: finish-slice
	$(MAKE) --no-print-directory eco-level ECO_DESIGN=oam_slice ECO_LAYOUT=$(SLICE_LAYOUT) \
	    ECO_CONFIG=flow/oam_slice/config.mk ECO_FLOW_NAME=SLICE_FLOW \
	    ECO_KEY_FILES='constraints/oam_slice.sdc $(SDC_HELPER)'

eco-top: finish-top
	$(MAKE) --no-print-directory eco-level ECO_DESIGN=nightjar_oam ECO_LAYOUT=$(TOP_LAYOUT) \
	    ECO_CONFIG=flow/nightjar_oam/config.mk ECO_FLOW_NAME=TOP_FLOW \
	    ECO_KEY_FILES='constraints/nightjar_oam.sdc $(SDC_HELPER) $(addprefix $(SLICE_ABSTRACT)/,oam_slice.lef oam_slice_slow.lib oam_slice_fast.lib)'

ifdef ECO_DESIGN
ECO_SOURCE  := $(ECO_LAYOUT)/results/asap7/$(ECO_DESIGN)/base
ECO_RESULTS := $(ECO_LAYOUT)/results/asap7/$(ECO_DESIGN)/$(ECO_VARIANT)
ECO_SETUP   := $(call eco_margin,$(ECO_CONFIG),SETUP)
ECO_HOLD    := $(call eco_margin,$(ECO_CONFIG),HOLD)
ECO_FLOW     = $($(ECO_FLOW_NAME)) FLOW_VARIANT=$(ECO_VARIANT) WORK_HOME=$(abspath $(ECO_LAYOUT))

# The flow tracks dates alone, so the ECO is redone when its scripts, the
# level's constraints or the margins change in content.
$(ECO_LAYOUT)/eco.key: FORCE
	$(call write-key,flow/eco.mk $(wildcard flow/eco/*) flow/common/eco.tcl scripts/gds_dates.py tools/tools.mk $(ECO_KEY_FILES),$(ECO_SETUP) $(ECO_HOLD))

# The script removes its old results first, so a failed run leaves none.
$(ECO_RESULTS)/6_1_fill.odb: $(ECO_SOURCE)/6_final.odb $(ECO_SOURCE)/6_final.sdc $(ECO_LAYOUT)/eco.key
	$(ECO_FLOW) run RUN_SCRIPT=$(abspath flow/eco/eco.tcl) RUN_LOG_NAME_STEM=6_eco \
	    ECO_SOURCE_DIR=$(abspath $(ECO_SOURCE)) ECO_SETUP_MARGIN=$(ECO_SETUP) ECO_HOLD_MARGIN=$(ECO_HOLD)
	test -f $@ -a -f $(ECO_RESULTS)/6_1_fill.sdc

# The flow's own final report and GDS merge make the final set, the GDS with
# its dates cleared as in flow/common/eco.mk
$(ECO_RESULTS)/6_final.gds: $(ECO_RESULTS)/6_1_fill.odb
	rm -f $(ECO_RESULTS)/6_final.* $(ECO_RESULTS)/6_1_merged.gds
	cp $(ECO_RESULTS)/6_1_fill.sdc $(ECO_RESULTS)/6_final.sdc
	$(ECO_FLOW) do-6_report do-gds
	$(PYTHON) scripts/gds_dates.py $@
	test -f $@ -a -f $(ECO_RESULTS)/6_final.def -a -f $(ECO_RESULTS)/6_final.spef -a -f $(ECO_RESULTS)/6_final.v

eco-level: $(ECO_RESULTS)/6_final.gds
	@cat $(ECO_LAYOUT)/reports/asap7/$(ECO_DESIGN)/$(ECO_VARIANT)/6_eco.rpt
endif
