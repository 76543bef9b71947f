# Release 1.2: views on sign-off's extraction, and hold at the top's inputs
# with any driver
# The released layouts and scripts stay as they are. The slice's views are
# written again from its released layout, and the top's inputs get their
# hold cells by a timing ECO on release 1.1's final database.

HOLD_DIR         := $(BUILD)/hold
HOLD_SDC         := constraints/nightjar_oam_hold.sdc
HOLD_SLICE_SPEF  := $(HOLD_DIR)/oam_slice/oam_slice.spef
HOLD_SLICE_VIEWS := $(HOLD_DIR)/oam_slice/abstract
HOLD_SLICE_DRIVER := BUFx2_ASAP7_75t_R
RELEASED_SLICE_ABSTRACT := $(BUILD)/oam_slice/abstract

.PHONY: views-slice-hold hold-top

# The slice's parasitics as sign-off extracts them
$(HOLD_DIR)/oam_slice/extract.key: FORCE $(SLICE_FINAL)/6_final.odb
	$(call write-key,$(SLICE_FINAL)/6_final.odb flow/ports/extract.tcl flow/patch/extraction.tcl tools/extraction.tcl \
	    tools/patch.mk,$(TOOL_VERSIONS))

$(HOLD_SLICE_SPEF): $(HOLD_DIR)/oam_slice/extract.key
	rm -f $@
	$(SLICE_FLOW) FLOW_VARIANT=eco WORK_HOME=$(abspath $(HOLD_DIR)/oam_slice/layout) run \
	    RUN_SCRIPT=$(abspath flow/ports/extract.tcl) RUN_LOG_NAME_STEM=extract \
	    EXTRACT_ODB=$(abspath $(SLICE_FINAL))/6_final.odb EXTRACT_SPEF=$(abspath $@)
	test -f $@

# The slice's timing views from that extraction, a session a corner, in the
# flow's mode and without the driving cell, as the released ones were made
$(HOLD_SLICE_VIEWS)/views.key: FORCE $(HOLD_SLICE_SPEF)
	$(call write-key,$(HOLD_SLICE_SPEF) $(RELEASED_SLICE_ABSTRACT)/oam_slice.lef flow/views/timing_model.tcl \
	    flow/views/input_tables.tcl flow/views/view_session.tcl tools/joint_inputs.tcl scripts/view_inputs.py \
	    constraints/oam_slice.sdc $(SDC_HELPER),$(TOOL_VERSIONS))

# The views of release 1.2 take their inputs' tables from the layout.
$(HOLD_SLICE_VIEWS)/oam_slice.lef: VIEW_INPUT_TABLES = 1
$(HOLD_SLICE_VIEWS)/oam_slice.lef: $(HOLD_SLICE_VIEWS)/views.key | $(PLATFORM)
	@mkdir -p $(@D)/logs
	rm -f $@
	$(foreach corner,$(VIEW_CORNERS),$(call timing-view,oam_slice,$(corner),$(SLICE_FINAL)/6_final.odb,$(HOLD_SLICE_SPEF),constraints/oam_slice.sdc,$(@D)/oam_slice_$(corner).lib,$(@D)/logs)$(newline))
	@grep -h '^timing_model:' $(@D)/logs/liberty_*.log
	@grep -h '^view_inputs: .* filled' $(@D)/logs/inputs_*.log
	cp $(RELEASED_SLICE_ABSTRACT)/oam_slice.lef $@

views-slice-hold: $(HOLD_SLICE_VIEWS)/oam_slice.lef

# The port hold ECO on release 1.1's final top
HOLD_TOP_LAYOUT := $(HOLD_DIR)/nightjar_oam/layout
HOLD_TOP_FINAL  := $(HOLD_TOP_LAYOUT)/results/asap7/nightjar_oam/hold
HOLD_TOP_FLOW    = $(TOP_FLOW) FLOW_VARIANT=hold WORK_HOME=$(abspath $(HOLD_TOP_LAYOUT)) \
                   SLICE_ABSTRACT=$(abspath $(HOLD_SLICE_VIEWS)) TIMING_SDC=$(abspath $(HOLD_SDC)) IDEAL_INPUT_DRIVER=1
HOLD_MARGIN      = ECO_HOLD_MARGIN=$(call eco_margin,flow/nightjar_oam/config.mk,HOLD)

HOLD_TOP_KEY          := $(HOLD_TOP_LAYOUT)/hold.key
HOLD_TOP_KEY_DEPS      = $(ECO_TOP_FINAL)/6_final.gds $(HOLD_SLICE_VIEWS)/oam_slice.lef
HOLD_TOP_KEY_FILES     = flow/ports.mk flow/ports/hold.tcl flow/common/eco.tcl flow/common/eco.mk flow/patch/extraction.tcl \
                         flow/patch/final_spef.tcl scripts/gds_dates.py tools/extraction.tcl tools/patch.mk tools/tools.mk \
                         $(HOLD_SDC) constraints/nightjar_oam.sdc $(ECO_TOP_FINAL)/6_final.odb $(HOLD_SLICE_VIEWS)/oam_slice.lef \
                         $(foreach corner,$(VIEW_CORNERS),$(HOLD_SLICE_VIEWS)/oam_slice_$(corner).lib)
HOLD_TOP_KEY_SETTINGS  = $(HOLD_MARGIN)
HOLD_TOP_SCRIPT       := flow/ports/hold.tcl
HOLD_TOP_STEM         := 6_hold
HOLD_TOP_RUN           = HOLD_SOURCE_DIR=$(abspath $(ECO_TOP_FINAL)) $(HOLD_MARGIN)

$(eval $(call eco-stage,hold-top,HOLD_TOP))

# Hand-off views of release 1.2, both levels
HOLD_VIEWS := $(HOLD_DIR)/views
HOLD_NOTE_VIEWS := Release 1.2. The SPEF files and the timing views come from the layout extracted as the \
    sign-off command extracts it. The setup and hold tables of every input were timed again on the layout at \
    their own index slews, and each reset is bounded with the clock latency counted, so that the views time \
    within 1 ps or 1% of the netlist (make check-view-timing).
HOLD_NOTE_DRIVER := The SDC files of the slice state a BUFx2_ASAP7_75t_R on every input but the clock, the \
    driver that the top gives it. Those of the top state none, since its inputs meet hold with an ideal driver.
HOLD_VIEW_SETTINGS = ECO_VIEW_RUN=1 VIEWS=$(HOLD_VIEWS) TOP_FINAL=$(HOLD_TOP_FINAL) VIEW_SLICE_ABSTRACT=$(HOLD_SLICE_VIEWS) \
                     VIEW_TOP_SDC=$(HOLD_SDC) VIEW_SLICE_SPEF=$(HOLD_SLICE_SPEF) VIEW_SLICE_DRIVER=$(HOLD_SLICE_DRIVER) \
                     VIEW_LATENCY_BOUNDS=1 VIEW_INPUT_TABLES=1 \
                     VIEW_NOTES='HOLD_NOTE_VIEWS HOLD_NOTE_DRIVER'

$(eval $(call eco-views,views-hold,hold-top,HOLD_VIEW_SETTINGS))

# Hold of the top's inputs with an ideal driver, on sign-off's parasitics
# and final netlist, at every corner and in both modes
HOLD_SIGNOFF   := $(BUILD)/signoff/nightjar_oam_hold
HOLD_CHECKS    := $(HOLD_DIR)/own_checks
PORT_HOLD_OUT  ?= $(HOLD_SIGNOFF)
PORT_HOLD_LIBS ?= $(HOLD_SLICE_VIEWS)
PORT_HOLD_NETLIST ?= $(PORT_HOLD_OUT)/layout/final.v
# One SPEF for every corner, in place of the sign-off run's three
PORT_HOLD_SPEF ?=
PORT_HOLD_DIR  ?= $(HOLD_CHECKS)/port_hold
signoff_corner = $(if $(filter slow,$(1)),SS,$(if $(filter fast,$(1)),FF,TT))

.PHONY: check-port-hold check-port-hold-cases

check-port-hold: | $(PLATFORM)
	@mkdir -p $(PORT_HOLD_DIR)
	@bad=0; \
	for corner in $(VIEW_CORNERS); do for mode in $(VIEW_MODES); do \
	    case $$corner in slow) kit=SS; libs='$(call view_kit_libs,SS) $(PORT_HOLD_LIBS)/oam_slice_slow.lib';; \
	        typical) kit=TT; libs='$(call view_kit_libs,TT) $(PORT_HOLD_LIBS)/oam_slice_typical.lib';; \
	        fast) kit=FF; libs='$(call view_kit_libs,FF) $(PORT_HOLD_LIBS)/oam_slice_fast.lib';; esac; \
	    log=$(PORT_HOLD_DIR)/$${corner}_$$mode.log; \
	    env HOLD_CORNER=$$corner HOLD_MODE=$$mode HOLD_LIBS="$$libs" HOLD_NETLIST=$(PORT_HOLD_NETLIST) \
	        HOLD_SPEF=$(or $(PORT_HOLD_SPEF),$(PORT_HOLD_OUT)/parasitics/$$kit.spef) HOLD_SDC=$(HOLD_SDC) \
	        HOLD_REPORT=$(PORT_HOLD_DIR)/$${corner}_$$mode.tsv \
	        $(PNR_RUN) scripts/port_hold.tcl > $$log 2>&1 || bad=1; \
	    grep -h '^port hold' $$log || { echo "$$log: no verdict"; tail -3 $$log; bad=1; }; \
	done; done; \
	exit $$bad

# Release 1.1's top, whose inputs were repaired behind a BUFx2 alone, must
# fail. Its final netlist and SPEF stand in for a sign-off run of its own,
# since its SPEF is extracted as sign-off extracts.
check-port-hold-cases:
	@mkdir -p $(HOLD_CHECKS)
	@if $(MAKE) --no-print-directory check-port-hold PORT_HOLD_NETLIST=$(ECO_TOP_FINAL)/6_final.v \
	    PORT_HOLD_SPEF=$(ECO_TOP_FINAL)/6_final.spef PORT_HOLD_LIBS=$(RELEASED_SLICE_ABSTRACT) \
	    PORT_HOLD_DIR=$(HOLD_CHECKS)/port_hold_case > $(HOLD_CHECKS)/port_hold_case.log 2>&1; then \
	    echo 'check-port-hold-cases: release 1.1 passed'; exit 1; fi
	@grep -h -m1 'miss hold with an ideal driver' $(HOLD_CHECKS)/port_hold_case.log \
	    || { echo 'check-port-hold-cases: release 1.1 failed without the message'; tail -5 $(HOLD_CHECKS)/port_hold_case.log; exit 1; }

# Equivalence of the ECO's final netlist with the patched RTL
HOLD_EQUIV_DIR := $(HOLD_DIR)/equivalence/nightjar_oam

$(eval $(call equivalence-eco-top,equiv-hold-top,$(HOLD_EQUIV_DIR),$(HOLD_TOP_FINAL)))

.PHONY: check-views-hold check-view-timing-hold check-top-ports-hold flat-timing-hold picture-hold-final

# The project's own checks on release 1.2's hierarchy
# Release 1.1's slice views, which state no driver, read -2.80 ps of hold at
# scan_in[3], which the read-back must fail on.
check-views-hold:
	$(MAKE) --no-print-directory check-views-cases check-views $(HOLD_VIEW_SETTINGS) \
	    CHECK_VIEWS_DIR=$(HOLD_CHECKS)/views_check VIEW_CASES_DIR=$(HOLD_CHECKS)/views_cases
	@mkdir -p $(HOLD_CHECKS)
	@if $(MAKE) --no-print-directory -s check-view-one VIEWS=$(ECO_VIEWS) TOP_FINAL=$(ECO_TOP_FINAL) ECO_VIEW_RUN=1 \
	    CHECK_LEVEL=oam_slice CHECK_CORNER=fast CHECK_MODE=func CHECK_LOG=$(HOLD_CHECKS)/views_release_1_1.log; then \
	    echo 'check-views-hold: release 1.1 views passed the port slack read-back'; exit 1; fi
	@grep -h -m1 'under the driver and load that the views state' $(HOLD_CHECKS)/views_release_1_1.log \
	    || { echo 'check-views-hold: release 1.1 views failed without the port slack message'; exit 1; }

check-view-timing-hold:
	$(MAKE) --no-print-directory check-view-timing-cases check-view-timing $(HOLD_VIEW_SETTINGS) \
	    VIEW_TIMING_DIR=$(HOLD_CHECKS)/view_timing

check-top-ports-hold:
	$(MAKE) --no-print-directory check-top-ports-cases check-top-ports

flat-timing-hold:
	$(MAKE) --no-print-directory flat-timing-cases flat-timing FLAT_TOP_OUT=$(HOLD_SIGNOFF) FLAT_DIR=$(HOLD_CHECKS)/flat \
	    FLAT_TOP_SDC=$(HOLD_SDC) FLAT_CORNERS='SS TT FF'

$(eval $(call eco-top-checks,hold,$(HOLD_TOP_FINAL),$(HOLD_SLICE_VIEWS),HOLD_VIEW_SETTINGS,$(HOLD_CHECKS),$(HOLD_SIGNOFF),$(SLICE_FINAL)))

# The whole routed top of release 1.2, for the README
picture-hold-final: $(HOLD_TOP_FINAL)/6_final.gds
	env QT_QPA_PLATFORM=offscreen PLATFORM_DIR=$(PLATFORM_DIR) DEF=$(HOLD_TOP_FINAL)/6_final.def \
	    PICTURE=runs/nightjar_oam_hold_final.png PICTURE_WIDTH=1600 LEFS='$(abspath $(HOLD_SLICE_VIEWS))/oam_slice.lef' \
	    $(PICTURE_TOOL) -no_splash -exit flow/oam_slice/picture.tcl
