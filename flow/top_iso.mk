# Release 1.3: release 1.2's top on the isolated slices
# The top's layout stays as release 1.2 left it. It takes the slice's new
# abstract, views and GDS, and its slice inputs are timed again against the
# hold margin on sign-off's extraction.

ISO_SLICE_FINAL := $(ISO_FINAL)
ISO_SLICE_VIEWS := $(ISO_VIEWS)
ISO_TOP_LAYOUT  := $(BUILD)/iso/nightjar_oam/layout
ISO_TOP_FINAL  := $(ISO_TOP_LAYOUT)/results/asap7/nightjar_oam/iso
ISO_TOP_FLOW    = $(TOP_FLOW) FLOW_VARIANT=iso WORK_HOME=$(abspath $(ISO_TOP_LAYOUT)) \
                  SLICE_ABSTRACT=$(abspath $(ISO_SLICE_VIEWS)) ADDITIONAL_GDS=$(abspath $(ISO_SLICE_FINAL))/6_final.gds \
                  TIMING_SDC=$(abspath $(HOLD_SDC)) IDEAL_INPUT_DRIVER=1

ISO_TOP_KEY          := $(ISO_TOP_LAYOUT)/top.key
ISO_TOP_KEY_DEPS      = $(HOLD_TOP_FINAL)/6_final.gds $(ISO_SLICE_VIEWS)/oam_slice.lef
ISO_TOP_KEY_FILES     = flow/top_iso.mk flow/isolate/top.tcl flow/common/eco.tcl flow/common/eco.mk flow/patch/extraction.tcl \
                        flow/patch/final_spef.tcl scripts/gds_dates.py tools/extraction.tcl tools/patch.mk tools/tools.mk \
                        $(HOLD_SDC) constraints/nightjar_oam.sdc $(HOLD_TOP_FINAL)/6_final.def $(ISO_SLICE_VIEWS)/oam_slice.lef \
                        $(ISO_SLICE_FINAL)/6_final.gds $(foreach corner,$(VIEW_CORNERS),$(ISO_SLICE_VIEWS)/oam_slice_$(corner).lib)
ISO_TOP_KEY_SETTINGS  = $(HOLD_MARGIN)
ISO_TOP_SCRIPT       := flow/isolate/top.tcl
ISO_TOP_STEM         := 6_iso
ISO_TOP_RUN           = TOP_SOURCE_DIR=$(abspath $(HOLD_TOP_FINAL)) $(HOLD_MARGIN)

.PHONY: iso-top

$(eval $(call eco-stage,iso-top,ISO_TOP))

# Hand-off views of release 1.3, both levels
ISO_HANDOFF_VIEWS := $(BUILD)/iso/views
ISO_NOTE_VIEWS := Release 1.3. Every data input of the slice that drives a long wire is isolated by a buffer \
    next to its pin, so that the views of the slice hold whatever drives them. The SPEF files and the timing views \
    come from the layout extracted as the sign-off command extracts it, and are timed with the gate model of the \
    sign-off timer, which takes the inputs of a gate on one signal one by one. The setup and hold tables of every \
    input were timed again on the layout at their own index slews, and each reset is bounded with the clock latency \
    counted.
ISO_VIEW_SETTINGS = ECO_VIEW_RUN=1 VIEWS=$(ISO_HANDOFF_VIEWS) TOP_FINAL=$(ISO_TOP_FINAL) SLICE_FINAL=$(ISO_SLICE_FINAL) \
                    VIEW_SLICE_ABSTRACT=$(ISO_SLICE_VIEWS) VIEW_TOP_SDC=$(HOLD_SDC) VIEW_SLICE_SPEF=$(ISO_SPEF) \
                    VIEW_SLICE_DRIVER=$(HOLD_SLICE_DRIVER) VIEW_LATENCY_BOUNDS=1 VIEW_INPUT_TABLES=1 \
                    JOINT_INPUTS=0 JOINT_INPUTS_HOOK=tools/joint_inputs.tcl \
                    VIEW_NOTES='ISO_NOTE_VIEWS HOLD_NOTE_DRIVER'

$(eval $(call eco-views,views-iso,iso-top,ISO_VIEW_SETTINGS))

# The project's own checks on release 1.3's hierarchy
ISO_SIGNOFF       := $(BUILD)/signoff/nightjar_oam_iso
ISO_SLICE_SIGNOFF := $(BUILD)/signoff/oam_slice_iso
ISO_CHECKS        := $(BUILD)/iso/own_checks

.PHONY: check-views-iso check-view-timing-iso check-floorplan-iso flat-timing-iso check-boundary-iso check-top-ports-iso \
        check-port-hold-iso picture-iso-final picture-iso-slice

# The top's netlist is release 1.2's, so its equivalence with the patched RTL
# stands, and is run again on the new top's netlist.
ISO_TOP_EQUIV_DIR := $(BUILD)/iso/equivalence/nightjar_oam

$(eval $(call equivalence-eco-top,equiv-iso-top,$(ISO_TOP_EQUIV_DIR),$(ISO_TOP_FINAL)))

check-views-iso:
	@mkdir -p $(ISO_CHECKS)
	$(MAKE) --no-print-directory check-views-cases check-views $(ISO_VIEW_SETTINGS) \
	    CHECK_VIEWS_DIR=$(ISO_CHECKS)/views_check VIEW_CASES_DIR=$(ISO_CHECKS)/views_cases | tee $(ISO_CHECKS)/views_check.log
	@echo "check-views-iso: PASS, $$(grep -c '^CHECK PASS' $(ISO_CHECKS)/views_check.log) sessions read release 1.3's views back"

# Release 1.2's slice views, which lump the long input wires, must fail the
# driven point before release 1.3's views are checked.
check-view-timing-iso:
	@mkdir -p $(ISO_CHECKS)
	@if $(MAKE) --no-print-directory check-view-timing $(HOLD_VIEW_SETTINGS) JOINT_INPUTS=0 \
	    JOINT_INPUTS_HOOK=tools/joint_inputs.tcl VIEW_LEVELS=oam_slice VIEW_CORNERS=fast VIEW_MODES=func \
	    VIEW_TIMING_POINTS=10/20/4/driver VIEW_TIMING_DIR=$(ISO_CHECKS)/view_timing_1_2 \
	    > $(ISO_CHECKS)/view_timing_1_2.log 2>&1; then \
	    echo 'check-view-timing-iso: release 1.2 slice views passed the driven point'; exit 1; fi
	@grep -h -m1 'VIEW TIMING FAIL oam_slice fast func at 10/20/4/driver: .* scan_in' $(ISO_CHECKS)/view_timing_1_2.log \
	    || { echo 'check-view-timing-iso: release 1.2 slice views failed elsewhere'; tail -3 $(ISO_CHECKS)/view_timing_1_2.log; exit 1; }
	$(MAKE) --no-print-directory check-view-timing-cases check-view-timing $(ISO_VIEW_SETTINGS) \
	    VIEW_TIMING_DIR=$(ISO_CHECKS)/view_timing | tee $(ISO_CHECKS)/view_timing.log
	@echo "check-view-timing-iso: PASS, $$(grep -c '^VIEW TIMING PASS' $(ISO_CHECKS)/view_timing.log) runs on release 1.3's views" \
	    "within the tolerance, and release 1.2's slice views fail the driven point"

check-floorplan-iso: check-floorplan-cases $(SLICE_RESULTS)/3_place.def
	$(LAYOUT_PYTHON) scripts/check_floorplan.py --level slice --platform $(PLATFORM_DIR) \
	    --config flow/oam_slice/config.mk --start $(SLICE_RESULTS)/2_floorplan.def --placed $(SLICE_RESULTS)/3_place.def \
	    --routed $(ISO_SLICE_FINAL)/6_final.def --pending signoff/pending

flat-timing-iso:
	@mkdir -p $(ISO_CHECKS)
	$(MAKE) --no-print-directory flat-timing-cases flat-timing FLAT_TOP_OUT=$(ISO_SIGNOFF) FLAT_SLICE_OUT=$(ISO_SLICE_SIGNOFF) \
	    FLAT_DIR=$(ISO_CHECKS)/flat FLAT_TOP_SDC=$(HOLD_SDC) FLAT_CORNERS='SS TT FF' FLAT_JOINT_INPUTS=0 | tee $(ISO_CHECKS)/flat.log
	@awk '/^flat timing [A-Z]*: setup slack/ {sub(/:$$/, "", $$3); sub(/,$$/, "", $$6); \
	    corners = corners sep $$3 " " $$6 "/" $$10; sep = ", "} \
	    END {if (corners == "") exit 1; print "flat-timing-iso: PASS, setup/hold slack in ns at " corners}' $(ISO_CHECKS)/flat.log

check-boundary-iso:
	@mkdir -p $(ISO_CHECKS)
	$(MAKE) --no-print-directory check-boundary-cases check-boundary BOUNDARY_TOP_OUT=$(ISO_SIGNOFF) \
	    BOUNDARY_SLICE_OUT=$(ISO_SLICE_SIGNOFF) BOUNDARY_DIR=$(ISO_CHECKS)/boundary BOUNDARY_JOINT_INPUTS=0 \
	    | tee $(ISO_CHECKS)/boundary.log
	@echo "check-boundary-iso: PASS, every end at the slice boundary within 2 ps at" \
	    "$$(sed -n 's/^boundary \([A-Z]*\) func: PASS.*/\1/p' $(ISO_CHECKS)/boundary.log | paste -s -d' ')"

check-top-ports-iso:
	$(MAKE) --no-print-directory check-top-ports-cases check-top-ports PORTS_TOP_OUT=$(ISO_SIGNOFF) \
	    PORTS_SLICE_OUT=$(ISO_SLICE_SIGNOFF) PORTS_DIR=$(ISO_CHECKS)/ports

check-port-hold-iso:
	@mkdir -p $(ISO_CHECKS)
	$(MAKE) --no-print-directory check-port-hold PORT_HOLD_OUT=$(ISO_SIGNOFF) PORT_HOLD_LIBS=$(ISO_SLICE_VIEWS) \
	    PORT_HOLD_DIR=$(ISO_CHECKS)/port_hold | tee $(ISO_CHECKS)/port_hold.log
	@awk '/^port hold .*: PASS, / {runs++; slack = $$(NF-3); if (least == "" || slack + 0 < least + 0) {least = slack; where = $$3 " " $$4 " at " $$NF}} \
	    END {if (runs == 0) exit 1; sub(/: at /, " at ", where); \
	    printf "check-port-hold-iso: PASS, %d runs, least %s ps (%s)\n", runs, least, where}' $(ISO_CHECKS)/port_hold.log

$(eval $(call eco-top-checks,iso,$(ISO_TOP_FINAL),$(ISO_SLICE_VIEWS),ISO_VIEW_SETTINGS,$(ISO_CHECKS),$(ISO_SIGNOFF),$(ISO_SLICE_FINAL),$(ISO_SLICE_SIGNOFF)))

# The whole routed top of release 1.3, for the README
picture-iso-final: $(ISO_TOP_FINAL)/6_final.gds
	env QT_QPA_PLATFORM=offscreen PLATFORM_DIR=$(PLATFORM_DIR) DEF=$(ISO_TOP_FINAL)/6_final.def \
	    PICTURE=runs/nightjar_oam_iso_final.png PICTURE_WIDTH=1600 LEFS='$(abspath $(ISO_SLICE_VIEWS))/oam_slice.lef' \
	    $(PICTURE_TOOL) -no_splash -exit flow/oam_slice/picture.tcl

# The isolated slice, with its new buffers along the north and south edges
picture-iso-slice: $(ISO_SLICE_FINAL)/6_final.gds
	env QT_QPA_PLATFORM=offscreen PLATFORM_DIR=$(PLATFORM_DIR) DEF=$(ISO_SLICE_FINAL)/6_final.def \
	    PICTURE=runs/oam_slice_iso_final.png PICTURE_WIDTH=900 LEFS='$(PLATFORM_DIR)/lef/fakeram7_256x32.lef' \
	    $(PICTURE_TOOL) -no_splash -exit flow/oam_slice/picture.tcl
