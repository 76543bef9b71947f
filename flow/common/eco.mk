# Rules that the ECO stages after release 1.0 share

# One ECO stage on a routed level: $(1) its target, $(2) the prefix of its
# settings. The stage sets the folder of its results (_FINAL), its flow
# command (_FLOW), its key with the key's prerequisites, files and settings
# (_KEY, _KEY_DEPS, _KEY_FILES, _KEY_SETTINGS), and its script, log stem and
# the script's settings (_SCRIPT, _STEM, _RUN). _RUN_DEPS can name more
# prerequisites of the run. The report is the log stem's, in the reports
# folder that mirrors the results.
define eco-stage
$$($(2)_KEY): FORCE $$($(2)_KEY_DEPS)
	$$(call write-key,$$($(2)_KEY_FILES),$$($(2)_KEY_SETTINGS))

$$($(2)_FINAL)/6_1_fill.odb: $$($(2)_KEY) $$($(2)_RUN_DEPS)
	$$($(2)_FLOW) run RUN_SCRIPT=$$(abspath $$($(2)_SCRIPT)) RUN_LOG_NAME_STEM=$$($(2)_STEM) $$($(2)_RUN)
	test -f $$@ -a -f $$($(2)_FINAL)/6_1_fill.sdc

# The flow's final report and GDS merge, then the final SPEF as sign-off
# extracts it. The merge stamps the GDS with the time of the run, so its dates
# are cleared to keep the same layout's GDS the same bytes.
$$($(2)_FINAL)/6_final.gds: $$($(2)_FINAL)/6_1_fill.odb
	rm -f $$($(2)_FINAL)/6_final.* $$($(2)_FINAL)/6_1_merged.gds
	cp $$($(2)_FINAL)/6_1_fill.sdc $$($(2)_FINAL)/6_final.sdc
	$$($(2)_FLOW) do-6_report do-gds
	$$(PYTHON) scripts/gds_dates.py $$@
	$$($(2)_FLOW) run RUN_SCRIPT=$$(abspath flow/patch/final_spef.tcl) RUN_LOG_NAME_STEM=$$($(2)_STEM)_spef
	test -f $$@ -a -f $$($(2)_FINAL)/6_final.def -a -f $$($(2)_FINAL)/6_final.v -a -f $$($(2)_FINAL)/6_final.spef

$(1): $$($(2)_FINAL)/6_final.gds
	@cat $$(subst /results/,/reports/,$$($(2)_FINAL))/$$($(2)_STEM).rpt
endef

# Equivalence of a top's final netlist with the patched RTL: $(1) target,
# $(2) the job's folder, $(3) the top's results
define equivalence-eco-top
$(2).key: FORCE $(3)/6_final.gds
	$$(call write-key,$(3)/6_final.v $$(ECO_TOP_SOURCES) $$(EQUIV_TOP_FILES),$$(TOOL_VERSIONS))

$(2).pass: $(2).key
	$$(call equivalence-top,$$(ECO_TOP_SOURCES),$(3)/6_final.v,$$(ECO_TOP_SYNTH)/stages,$(2))
	@cp $$< $$@

.PHONY: $(1)
$(1): eco-tree $(2).pass
	$$(call equivalence-answer,$(2))
endef

# A release's hand-off views of both levels, which make views also writes:
# $(1) target, $(2) the stage that they wait for, $(3) the name of the
# release's view settings
define eco-views
ifndef ECO_VIEW_RUN
views: $(1)
endif

.PHONY: $(1)
$(1): $(2)
	$$(MAKE) --no-print-directory views $$($(3))
endef

# The project's own checks on a release's hierarchy that take the release's
# files alone: $(1) the release's suffix, $(2) the top's results, $(3) the
# slice's views, $(4) the name of the release's view settings, $(5) the
# folder of the checks, $(6) the top's sign-off run, $(7) the slice's
# results. A release that has a slice of its own gives $(8), the slice's
# sign-off run, and its slice is checked too.
define eco-top-checks
.PHONY: check-withdrawn-views-$(1) check-floorplan-$(1)-top check-vt-$(1) check-ir-split-$(1) check-xstate-$(1) scan-flush-$(1)

check-withdrawn-views-$(1):
	$$(MAKE) --no-print-directory check-withdrawn-views $$($(4)) VIEW_CASES_DIR=$(5)/views_cases

# The floorplan, pins, taps, layers, SLVT and chains of the final top against
# the release's floorplan
check-floorplan-$(1)-top: check-floorplan-cases
	$$(LAYOUT_PYTHON) scripts/check_floorplan.py --level top --platform $$(PLATFORM_DIR) \
	    --config flow/nightjar_oam/config.mk --lef $(3)/oam_slice.lef \
	    --start $$(TOP_RESULTS)/2_floorplan.def --placed $(2)/6_final.def --pending signoff/pending

check-vt-$(1):
	$$(MAKE) --no-print-directory check-vt $(if $(8),VT_SLICE_LAYOUT=$(7)/6_final.def )VT_TOP_LAYOUT=$(2)/6_final.def

check-ir-split-$(1):
	$$(MAKE) --no-print-directory check-ir-split $(if $(8),IR_SLICE_REPORT=$(8)/report.json )IR_TOP_REPORT=$(6)/report.json

# Four-state after reset on the patched RTL, and with XCHECK_LEVEL=gates on
# both levels' final netlists
check-xstate-$(1): eco-tree
	$$(MAKE) --no-print-directory check-xstate XCHECK_DIR=$(5)/xcheck XCHECK_LEVEL=$$(XCHECK_LEVEL) \
	    XCHECK_RTL='$$(ECO_TOP_SOURCES) $$$$(XCHECK_SRAM_MODEL) $$$$(XCHECK_ICG_MODEL)' \
	    XCHECK_TOP_NETLIST=$(2)/6_final.v XCHECK_SLICE_NETLIST=$(7)/6_final.v

scan-flush-$(1):
	$$(MAKE) --no-print-directory scan-flush-cases $(if $(8),scan-flush-slice )scan-flush-top SCAN_DIR=$(5)/scan_flush \
	    SCAN_TOP_NETLIST=$(2)/6_final.v$(if $(8), SCAN_SLICE_NETLIST=$(7)/6_final.v)
endef
