# Hand-off views of both levels for chip integration

VIEWS        := $(BUILD)/views
VIEW_LEVELS  := oam_slice nightjar_oam
VIEW_CORNERS := slow typical fast
VIEW_MODES   := func shift

# The kit's corner of each view, as the layout's corners name them
view_kit_corner = $(if $(filter slow,$(1)),SS,$(if $(filter fast,$(1)),FF,TT))

# The kit's libraries of one corner, every threshold voltage
view_kit_libs = $(foreach vt,RVT LVT SLVT,$(addprefix $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_, \
                  AO_$(vt)_$(1)_nldm_211120.lib.gz INVBUF_$(vt)_$(1)_nldm_220122.lib.gz OA_$(vt)_$(1)_nldm_211120.lib.gz \
                  SEQ_$(vt)_$(1)_nldm_220123.lib SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz))
VIEW_MEMORY_LIB := $(PLATFORM_DIR)/lib/NLDM/fakeram7_256x32.lib
VIEW_MEMORY_LEF := $(PLATFORM_DIR)/lef/fakeram7_256x32.lef

# Libraries that time a level at one corner: the slice's memories, or the top's slices by their view
view_libs = $(call view_kit_libs,$(call view_kit_corner,$(2))) \
            $(if $(filter oam_slice,$(1)),$(VIEW_MEMORY_LIB),$(VIEWS)/oam_slice/oam_slice_$(2).lib)

view_final = $(if $(filter oam_slice,$(1)),$(SLICE_FINAL),$(TOP_FINAL))

# Constraints and parasitics of each level's views, and the driver that the
# slice's integration SDC states for its inputs. A release sets its own.
VIEW_SLICE_ABSTRACT ?= $(SLICE_ABSTRACT)
VIEW_TOP_SDC      ?= constraints/nightjar_oam.sdc
VIEW_SLICE_SPEF   ?= $(SLICE_FINAL)/6_final.spef
VIEW_SLICE_DRIVER ?=
VIEW_LATENCY_BOUNDS ?=
view_sdc  = $(if $(filter oam_slice,$(1)),constraints/oam_slice.sdc,$(VIEW_TOP_SDC))
view_spef = $(if $(filter oam_slice,$(1)),$(VIEW_SLICE_SPEF),$(TOP_FINAL)/6_final.spef)

.PHONY: views check-views check-views-cases check-withdrawn-views

# A missing final result is made by the level's ECO, as for the slice's
# abstract. The ECO keeps its own dates, so nothing older is redone from here.
ifndef ECO_DESIGN
$(TOP_FINAL)/6_final.odb:
	$(MAKE) eco-top
endif

# Each part of a level's views waits for that level's final result.
VIEW_PARTS = gds spef physical sdc
$(addprefix $(VIEWS)/oam_slice/,$(patsubst %,.%.done,$(VIEW_PARTS))): $(SLICE_FINAL)/6_final.odb
$(addprefix $(VIEWS)/nightjar_oam/,$(patsubst %,.%.done,$(VIEW_PARTS))): $(TOP_FINAL)/6_final.odb

# Copies of the final layout
# The top's GDS already holds the slice's, merged by the flow.
$(VIEWS)/%/.gds.done:
	@mkdir -p $(@D)
	cp $(call view_final,$*)/6_final.gds $(@D)/$*.gds
	@touch $@

# The platform has one set of extraction rules, so the three corners share one extraction.
$(VIEWS)/%/.spef.done:
	@mkdir -p $(@D)
	@echo 'parasitics of $* for the $(VIEW_CORNERS) corners'
	@$(foreach corner,$(VIEW_CORNERS),cp $(call view_spef,$*) $(@D)/$*_$(corner).spef;)
	@touch $@

# The slice's abstract and views are the ones the top was built with.
$(VIEWS)/oam_slice/.abstract.done: $(VIEW_SLICE_ABSTRACT)/oam_slice.lef
	@mkdir -p $(@D)
	cp $(VIEW_SLICE_ABSTRACT)/oam_slice.lef $(@D)/oam_slice.lef
	@$(foreach corner,$(VIEW_CORNERS),cp $(VIEW_SLICE_ABSTRACT)/oam_slice_$(corner).lib $(@D)/oam_slice_$(corner).lib;)
	@touch $@

# Netlists, and the top's abstract
$(VIEWS)/%/.physical.done: flow/views/physical.tcl
	@mkdir -p $(@D)/logs
	@echo 'netlists$(if $(filter nightjar_oam,$*), and abstract) of $*'
	@env VIEW_LEVEL=$* VIEW_ODB=$(call view_final,$*)/6_final.odb VIEW_DIR=$(@D) \
	    VIEW_LEF=$(if $(filter nightjar_oam,$*),$(@D)/$*.lef) \
	    $(PNR_RUN) flow/views/physical.tcl > $(@D)/logs/physical.log 2>&1 || { tail -20 $(@D)/logs/physical.log; exit 1; }
	@grep -h '^physical:' $(@D)/logs/physical.log
	@touch $@

# One timing view, a session a corner, from the SDC without its driving cell
# and in the flow's mode: $(1) level, $(2) corner, $(3) database, $(4)
# parasitics, $(5) SDC, $(6) the view, $(7) its logs' folder. With
# VIEW_INPUT_TABLES set, the setup and hold tables of the inputs are then
# timed again on the layout at their own slews (flow/views/input_tables.tcl).
define timing-view
	env VIEW_LIBS='$(call view_libs,$(1),$(2))' VIEW_ODB=$(3) VIEW_SPEF=$(4) VIEW_SDC=$(5) \
	    VIEW_MODEL=$(if $(VIEW_INPUT_TABLES),$(7)/$(notdir $(6)).written,$(6)) $(PNR_RUN) flow/views/timing_model.tcl \
	    > $(7)/liberty_$(2).log 2>&1 || { tail -20 $(7)/liberty_$(2).log; exit 1; }
	$(if $(VIEW_INPUT_TABLES), \
	    $(PYTHON) scripts/view_inputs.py points --view $(7)/$(notdir $(6)).written --output $(7)/inputs_$(2).points \
	        > $(7)/inputs_$(2).log && \
	    env VIEW_LIBS='$(call view_libs,$(1),$(2))' VIEW_ODB=$(3) VIEW_SPEF=$(4) VIEW_SDC=$(5) \
	        VIEW_POINTS=$(7)/inputs_$(2).points VIEW_FIGURES=$(7)/inputs_$(2).figures \
	        $(PNR_RUN) flow/views/input_tables.tcl >> $(7)/inputs_$(2).log 2>&1 && \
	    $(PYTHON) scripts/view_inputs.py fill --view $(7)/$(notdir $(6)).written --figures $(7)/inputs_$(2).figures \
	        --output $(6) >> $(7)/inputs_$(2).log || { tail -20 $(7)/inputs_$(2).log; exit 1; })
endef
VIEW_INPUT_TABLES ?=

# Variables that each hold a paragraph of a release's own for the READMEs
VIEW_NOTES ?=

define newline


endef

# The top's timing views
$(VIEWS)/nightjar_oam/.liberty.done: $(TOP_FINAL)/6_final.odb flow/views/timing_model.tcl flow/views/input_tables.tcl \
                                    flow/views/view_session.tcl \
                                    scripts/view_inputs.py $(VIEW_TOP_SDC) $(VIEWS)/oam_slice/.abstract.done | $(PLATFORM)
	@mkdir -p $(@D)/logs
	@echo 'timing views of nightjar_oam at the $(VIEW_CORNERS) corners'
	$(foreach corner,$(VIEW_CORNERS),$(call timing-view,nightjar_oam,$(corner),$(TOP_FINAL)/6_final.odb,$(TOP_FINAL)/6_final.spef,$(VIEW_TOP_SDC),$(@D)/nightjar_oam_$(corner).lib,$(@D)/logs)$(newline))
	@grep -h '^timing_model:' $(@D)/logs/liberty_*.log
	@$(if $(VIEW_INPUT_TABLES),grep -h '^view_inputs: .* filled' $(@D)/logs/inputs_*.log)
	@touch $@

# Integration SDC of each mode and corner (see flow/views/block_sdc.tcl)
$(VIEWS)/%/.sdc.done: flow/views/block_sdc.tcl constraints/oam_slice.sdc $(VIEW_TOP_SDC) $(SDC_HELPER) $(VIEWS)/oam_slice/.abstract.done | $(PLATFORM)
	@mkdir -p $(@D)/sdc $(@D)/logs
	@echo 'integration SDC of $* for the $(VIEW_MODES) modes at the $(VIEW_CORNERS) corners'
	@$(foreach corner,$(VIEW_CORNERS),$(foreach mode,$(VIEW_MODES), \
	    env VIEW_LEVEL=$* VIEW_CORNER=$(corner) VIEW_MODE=$(mode) VIEW_LIBS='$(call view_libs,$*,$(corner))' \
	        VIEW_ODB=$(call view_final,$*)/6_final.odb VIEW_SPEF=$(call view_spef,$*) \
	        VIEW_SDC=$(call view_sdc,$*) VIEW_OUT=$(@D)/sdc/$*_$(mode)_$(corner).sdc \
	        VIEW_DRIVER=$(if $(filter oam_slice,$*),$(VIEW_SLICE_DRIVER)) VIEW_LATENCY_BOUNDS=$(VIEW_LATENCY_BOUNDS) \
	        VIEW_SLACK=$(@D)/logs/port_slack_$(mode)_$(corner).tsv \
	        $(PNR_RUN) flow/views/block_sdc.tcl > $(@D)/logs/sdc_$(mode)_$(corner).log 2>&1 \
	        || { tail -20 $(@D)/logs/sdc_$(mode)_$(corner).log; exit 1; };))
	@grep -h '^block_sdc:' $(@D)/logs/sdc_*.log
	@touch $@

VIEW_DONE  = $(foreach level,$(VIEW_LEVELS),$(foreach part,$(VIEW_PARTS),$(VIEWS)/$(level)/.$(part).done)) \
             $(VIEWS)/oam_slice/.abstract.done $(VIEWS)/nightjar_oam/.liberty.done

views: $(VIEW_DONE)
	@for level in $(VIEW_LEVELS); do \
	    source=$(TOP_FINAL); [ $$level = oam_slice ] && source=$(SLICE_FINAL); \
	    $(PYTHON) scripts/views_readme.py --level $$level --folder $(VIEWS)/$$level \
	        --source $$source --commit "$$(git rev-parse --short HEAD 2>/dev/null || echo unknown)" \
	        $(foreach note,$(VIEW_NOTES),--note '$($(note))'); \
	done

# Read-back of every view, a fresh session for each level, corner and mode
# The netlist with physical cells is linked once a level, without timing.
view_lefs = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
            $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
            $(if $(filter oam_slice,$(1)),$(VIEW_MEMORY_LEF),$(VIEWS)/oam_slice/oam_slice.lef)

CHECK_VIEWS_DIR := $(BUILD)/views_check

# One read-back: CHECK_LEVEL, CHECK_CORNER, CHECK_MODE (a mode, or link for the
# netlist with physical cells alone), CHECK_LOG, and CHECK_OVERRIDE, one
# setting that replaces a view by a broken copy.
.PHONY: check-view-one
check-view-one:
	env CHECK_LEVEL=$(CHECK_LEVEL) CHECK_CORNER=$(CHECK_CORNER) CHECK_MODE=$(CHECK_MODE) \
	    CHECK_LEFS='$(call view_lefs,$(CHECK_LEVEL))' CHECK_LIBS='$(call view_libs,$(CHECK_LEVEL),$(CHECK_CORNER))' \
	    CHECK_NETLIST=$(VIEWS)/$(CHECK_LEVEL)/$(CHECK_LEVEL)$(if $(filter link,$(CHECK_MODE)),_with_physical).v \
	    CHECK_VIEW_LEF=$(VIEWS)/$(CHECK_LEVEL)/$(CHECK_LEVEL).lef \
	    CHECK_VIEW_LIB=$(VIEWS)/$(CHECK_LEVEL)/$(CHECK_LEVEL)_$(CHECK_CORNER).lib \
	    $(if $(filter link,$(CHECK_MODE)),, \
	        CHECK_SPEF=$(VIEWS)/$(CHECK_LEVEL)/$(CHECK_LEVEL)_$(CHECK_CORNER).spef \
	        CHECK_SDC=$(VIEWS)/$(CHECK_LEVEL)/sdc/$(CHECK_LEVEL)_$(CHECK_MODE)_$(CHECK_CORNER).sdc \
	        CHECK_SLACK=$(VIEWS)/$(CHECK_LEVEL)/logs/port_slack_$(CHECK_MODE)_$(CHECK_CORNER).tsv) \
	    $(CHECK_OVERRIDE) $(PNR_RUN) scripts/check_views.tcl > $(CHECK_LOG) 2>&1

check-views: | $(PLATFORM)
	@test -f $(VIEWS)/nightjar_oam/README.txt || { echo 'check-views: no views under $(VIEWS); make views first'; exit 1; }
	@mkdir -p $(CHECK_VIEWS_DIR)
	@bad=0; \
	for level in $(VIEW_LEVELS); do for corner in $(VIEW_CORNERS); do \
	    for mode in $(VIEW_MODES) $$([ $$corner = slow ] && echo link); do \
	        log=$(CHECK_VIEWS_DIR)/$${level}_$${corner}_$$mode.log; \
	        $(MAKE) --no-print-directory -s check-view-one CHECK_LEVEL=$$level CHECK_CORNER=$$corner CHECK_MODE=$$mode \
	            CHECK_LOG=$$log || bad=1; \
	        grep -h '^CHECK \(PASS\|FAIL\)' $$log || { echo "$$log: the check ended without a verdict"; tail -5 $$log; bad=1; }; \
	    done; \
	done; done; \
	exit $$bad

# Each broken view must fail the read-back with the message that its case names.
VIEW_CASES_DIR := $(BUILD)/views_cases

check-views-cases: | $(PLATFORM)
	@test -f $(VIEWS)/nightjar_oam/README.txt || { echo 'check-views-cases: no views under $(VIEWS); make views first'; exit 1; }
	$(PYTHON) tests/cases/views/make_cases.py --views $(VIEWS) --out $(VIEW_CASES_DIR)
	@bad=0; rows=0; \
	while IFS=$$'\t' read -r name level corner mode setting expect; do \
	    rows=$$((rows + 1)); log=$(VIEW_CASES_DIR)/$$name.log; \
	    if $(MAKE) --no-print-directory -s check-view-one CHECK_LEVEL=$$level CHECK_CORNER=$$corner CHECK_MODE=$$mode \
	        CHECK_LOG=$$log CHECK_OVERRIDE="$$setting" < /dev/null > /dev/null 2>&1; then \
	        echo "case $$name: MISSED, the broken view passed ($$log)"; bad=1; \
	    elif grep -q -F -- "$$expect" $$log; then \
	        echo "case $$name: fails as expected: $$(grep -h -m1 '^CHECK FAIL' $$log)"; \
	    else \
	        echo "case $$name: MISSED, expected '$$expect' ($$log)"; tail -3 $$log; bad=1; \
	    fi; \
	done < $(VIEW_CASES_DIR)/cases.tsv; \
	if [ $$rows -eq 0 ]; then echo 'check-views-cases: no cases'; bad=1; fi; \
	echo "check-views-cases: $$rows cases"; \
	exit $$bad

# The withdrawn memory shape in no final netlist, DEF, LEF or GDS
WITHDRAWN_LIST := $(PLATFORM_DIR)/withdrawn.txt
WITHDRAWN_FILES = $(foreach level,$(VIEW_LEVELS),$(addprefix $(VIEWS)/$(level)/$(level),.v _with_physical.v .lef .gds) \
                    $(addprefix $(call view_final,$(level))/6_final,.def .v))

check-withdrawn-views: $(PLATFORM)
	@test -f $(VIEWS)/nightjar_oam/README.txt || { echo 'check-withdrawn-views: no views under $(VIEWS); make views first'; exit 1; }
	$(PYTHON) tests/cases/views/make_cases.py --withdrawn-only --out $(VIEW_CASES_DIR)
	$(PYTHON) scripts/check_withdrawn_views.py --withdrawn $(WITHDRAWN_LIST) --cases tests/cases/views/withdrawn.json \
	    --case-dir $(VIEW_CASES_DIR)
	$(PYTHON) scripts/check_withdrawn_views.py --withdrawn $(WITHDRAWN_LIST) $(WITHDRAWN_FILES)
