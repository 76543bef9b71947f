# Floorplan, power grid, scan and placement of the slice and the top

LAYOUT_THREADS ?= 6
LAYOUT_PYTHON  ?= python3
PICTURE_TOOL   ?= openroad

# The platform bars SDF* and more in its own list, so the list is passed on
# the command line: DFFHQx4 has no scan twin, and the scan flops stay sizable.
LAYOUT_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7_75t_* DFFLQx4_ASAP7_75t_* DFFASRHQNx1_ASAP7_75t_* ICG*

ORFS_FLOW = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
            NUM_CORES=$(LAYOUT_THREADS) DONT_USE_CELLS='$(LAYOUT_DONT_USE)' \
            PLATFORM_DIR=$(PLATFORM_DIR)

# Slice
SLICE_CONFIG   := $(abspath flow/oam_slice/config.mk)
SLICE_LAYOUT   := $(BUILD)/oam_slice/layout
SLICE_RESULTS  := $(SLICE_LAYOUT)/results/asap7/oam_slice/base
SLICE_NETLIST  ?= $(BUILD)/oam_slice/synth/oam_slice.v
SLICE_ABSTRACT := $(BUILD)/oam_slice/abstract
SLICE_SYNTH_FLOW = $(ORFS_FLOW) DESIGN_CONFIG=$(SLICE_CONFIG) SYNTH_NETLIST_FILES=$(abspath $(SLICE_NETLIST))
SLICE_FLOW       = $(SLICE_SYNTH_FLOW) \
                   -o $(abspath $(SLICE_RESULTS))/1_2_yosys.v -o $(abspath $(SLICE_RESULTS))/1_2_yosys.sdc

# The routed slice after its timing ECO (flow/eco.mk)
SLICE_FINAL := $(SLICE_LAYOUT)/results/asap7/oam_slice/eco

SLICE_PLACE_TARGET := place-slice
SLICE_PLACED_ODB   := $(SLICE_RESULTS)/3_place.odb
SLICE_LAYOUT_LOGS  := $(SLICE_LAYOUT)/logs/asap7/oam_slice/base

.PHONY: outline-slice floorplan-slice place-slice cts-slice route-slice finish-slice abstract-slice picture-slice \
        outline-top floorplan-top place-top cts-top route-top finish-top picture-top picture-slice-final picture-top-final check-floorplan check-floorplan-top \
        check-floorplan-cases

# The outline follows the netlist's area, at the utilization and height that
# the slice's settings give. A new outline redoes the floorplan.
slice_setting = $(shell sed -n 's/^export $(1) *= *//p' flow/oam_slice/config.mk)

$(SLICE_LAYOUT)/outline.mk: $(SLICE_NETLIST) flow/oam_slice/outline.py flow/oam_slice/config.mk | $(PLATFORM)
	@mkdir -p $(@D)
	$(LAYOUT_PYTHON) flow/oam_slice/outline.py --netlist $< \
	    --lef $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
	          $(PLATFORM_DIR)/lef/fakeram7_256x32.lef \
	    --utilization $(call slice_setting,SLICE_UTILIZATION) --core-rows $(call slice_setting,SLICE_CORE_ROWS) \
	    --margin $(call slice_setting,SLICE_CORE_MARGIN) --halo $(call slice_setting,MACRO_ROWS_HALO_X) \
	    --channel-min $(call slice_setting,SLICE_CHANNEL_MIN) --stack-gap $(call slice_setting,SLICE_STACK_GAP) --widening $(call slice_setting,SLICE_CENTRE_WIDENING) \
	    --output $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; rm -f $(SLICE_RESULTS)/2_*; fi

outline-slice: $(SLICE_LAYOUT)/outline.mk

# The flow tracks dates alone, so a change in the content of any layout script,
# setting or constraint of a level redoes that level from its floorplan.
define layout-key
	@mkdir -p $(@D)
	@{ sha256sum $(sort $(1)); } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; rm -f $(2)/2_* $(2)/3_* $(2)/4_* $(2)/5_* $(2)/6_*; fi
endef

$(SLICE_LAYOUT)/scripts.key: FORCE
	$(call layout-key,$(wildcard flow/oam_slice/* flow/scan/*) constraints/oam_slice.sdc tools/tools.mk,$(SLICE_RESULTS))

# The slice's results keep the netlist's date, so a new netlist redoes them all.
$(SLICE_RESULTS)/1_synth.odb: $(SLICE_NETLIST) constraints/oam_slice.sdc
	rm -f $(SLICE_RESULTS)/1_*
	$(SLICE_SYNTH_FLOW) synth

floorplan-slice: $(SLICE_LAYOUT)/outline.mk $(SLICE_LAYOUT)/scripts.key $(SLICE_RESULTS)/1_synth.odb
	$(SLICE_FLOW) floorplan

place-slice: floorplan-slice
	$(SLICE_FLOW) place

cts-slice: place-slice
	$(SLICE_FLOW) cts

route-slice: cts-slice
	$(SLICE_FLOW) route

finish-slice: route-slice
	$(SLICE_FLOW) finish

# Views for the top, one corner a session, from the SDC without its driving
# cell, which the views would otherwise count into every arc. With several
# corners loaded, the fast view would get the slow clock-to-output.
# A routed source is the ECO's result, an earlier stage the flow's own.
SLICE_ABSTRACT_STAGE   := $(shell sed -n 's/^export ABSTRACT_SOURCE *?= *//p' flow/oam_slice/config.mk)
SLICE_ABSTRACT_VARIANT := $(if $(filter 6_final,$(SLICE_ABSTRACT_STAGE)),eco,base)
SLICE_ABSTRACT_SOURCE  := $(SLICE_RESULTS)/../$(SLICE_ABSTRACT_VARIANT)/$(SLICE_ABSTRACT_STAGE).odb
SLICE_VIEW = $(SLICE_FLOW) FLOW_VARIANT=$(SLICE_ABSTRACT_VARIANT) run RUN_SCRIPT=$(abspath flow/oam_slice/abstract.tcl) RUN_LOG_NAME_STEM=abstract_$(1) \
             CORNERS= CORNER=$(2) ABSTRACT_CORNER=$(1) ABSTRACT_DIR=$(abspath $(SLICE_ABSTRACT)) SDC_VIEWS=1

# The ECO keeps its own dates, so only a missing result is made from here.
ifeq ($(SLICE_ABSTRACT_VARIANT),eco)
$(SLICE_ABSTRACT_SOURCE):
	$(MAKE) eco-slice
endif

$(SLICE_ABSTRACT)/oam_slice.lef: $(SLICE_ABSTRACT_SOURCE) flow/oam_slice/abstract.tcl
	@mkdir -p $(SLICE_ABSTRACT)
	$(call SLICE_VIEW,slow,WC)
	$(call SLICE_VIEW,fast,BC)
	$(call SLICE_VIEW,typical,TC)

abstract-slice: $(SLICE_ABSTRACT)/oam_slice.lef

picture-slice: $(SLICE_RESULTS)/3_place.def
	env QT_QPA_PLATFORM=offscreen PLATFORM_DIR=$(PLATFORM_DIR) DEF=$< PICTURE=runs/oam_slice_place.png PICTURE_WIDTH=560 \
	    LEFS='$(PLATFORM_DIR)/lef/fakeram7_256x32.lef' \
	    $(PICTURE_TOOL) -no_splash -exit flow/oam_slice/picture.tcl

picture-slice-final: $(SLICE_FINAL)/6_final.def
	env QT_QPA_PLATFORM=offscreen PLATFORM_DIR=$(PLATFORM_DIR) DEF=$< PICTURE=runs/oam_slice_final.png PICTURE_WIDTH=560 \
	    LEFS='$(PLATFORM_DIR)/lef/fakeram7_256x32.lef' \
	    $(PICTURE_TOOL) -no_splash -exit flow/oam_slice/picture.tcl

# Top
TOP_CONFIG   := $(abspath flow/nightjar_oam/config.mk)
TOP_LAYOUT   := $(BUILD)/nightjar_oam/layout
TOP_RESULTS  := $(TOP_LAYOUT)/results/asap7/nightjar_oam/base
TOP_FINAL    := $(TOP_LAYOUT)/results/asap7/nightjar_oam/eco
TOP_NETLIST  ?= $(BUILD)/nightjar_oam/synth/nightjar_oam.v
TOP_SYNTH_FLOW = $(ORFS_FLOW) DESIGN_CONFIG=$(TOP_CONFIG) SYNTH_NETLIST_FILES=$(abspath $(TOP_NETLIST)) \
                 SLICE_ABSTRACT=$(abspath $(SLICE_ABSTRACT))
TOP_FLOW       = $(TOP_SYNTH_FLOW) \
                 -o $(abspath $(TOP_RESULTS))/1_2_yosys.v -o $(abspath $(TOP_RESULTS))/1_2_yosys.sdc

$(TOP_LAYOUT)/outline.mk: $(SLICE_ABSTRACT)/oam_slice.lef flow/nightjar_oam/outline.py
	@mkdir -p $(@D)
	$(LAYOUT_PYTHON) flow/nightjar_oam/outline.py --slice-lef $< --output $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; rm -f $(TOP_RESULTS)/2_*; fi

outline-top: $(TOP_LAYOUT)/outline.mk

$(TOP_RESULTS)/1_synth.odb: $(TOP_NETLIST) constraints/nightjar_oam.sdc $(SLICE_ABSTRACT)/oam_slice.lef
	rm -f $(TOP_RESULTS)/1_*
	$(TOP_SYNTH_FLOW) synth

$(TOP_LAYOUT)/scripts.key: FORCE
	$(call layout-key,$(wildcard flow/nightjar_oam/* flow/scan/*) flow/oam_slice/report_paths.tcl \
	    flow/oam_slice/post_global_place.tcl flow/oam_slice/post_detail_place.tcl flow/oam_slice/pre_global_route.tcl \
	    constraints/nightjar_oam.sdc tools/tools.mk,$(TOP_RESULTS))

floorplan-top: $(TOP_LAYOUT)/outline.mk $(TOP_LAYOUT)/scripts.key $(TOP_RESULTS)/1_synth.odb
	$(TOP_FLOW) floorplan

place-top: floorplan-top
	$(TOP_FLOW) place

cts-top: place-top
	$(TOP_FLOW) cts

route-top: cts-top
	$(TOP_FLOW) route

finish-top: route-top
	$(TOP_FLOW) finish

# The whole top, and its west end (column, strip and first slices) at a
# scale where the cells show
TOP_WEST_PICTURE ?= runs/nightjar_oam_west.png

picture-top: $(TOP_RESULTS)/3_place.def
	env QT_QPA_PLATFORM=offscreen PLATFORM_DIR=$(PLATFORM_DIR) DEF=$< PICTURE=runs/nightjar_oam_place.png PICTURE_WIDTH=1600 \
	    LEFS='$(abspath $(SLICE_ABSTRACT))/oam_slice.lef' \
	    $(PICTURE_TOOL) -no_splash -exit flow/oam_slice/picture.tcl
	env QT_QPA_PLATFORM=offscreen PLATFORM_DIR=$(PLATFORM_DIR) DEF=$< PICTURE=$(TOP_WEST_PICTURE) PICTURE_WIDTH=1200 \
	    PICTURE_AREA='0 0 240 164.16' LEFS='$(abspath $(SLICE_ABSTRACT))/oam_slice.lef' \
	    $(PICTURE_TOOL) -no_splash -exit flow/oam_slice/picture.tcl

picture-top-final: $(TOP_FINAL)/6_final.def
	env QT_QPA_PLATFORM=offscreen PLATFORM_DIR=$(PLATFORM_DIR) DEF=$< PICTURE=runs/nightjar_oam_final.png PICTURE_WIDTH=1600 \
	    LEFS='$(abspath $(SLICE_ABSTRACT))/oam_slice.lef' \
	    $(PICTURE_TOOL) -no_splash -exit flow/oam_slice/picture.tcl

# Floorplan and scan targets of the placed levels
# The check first shows that it fails on each bad case. The supply vias at the
# memories' pin edges are held on the routed slice too, once it exists.
check-floorplan: check-floorplan-cases $(SLICE_RESULTS)/3_place.def
	$(LAYOUT_PYTHON) scripts/check_floorplan.py --level slice --platform $(PLATFORM_DIR) \
	    --config flow/oam_slice/config.mk --start $(SLICE_RESULTS)/2_floorplan.def --placed $(SLICE_RESULTS)/3_place.def \
	    $(if $(wildcard $(SLICE_FINAL)/6_final.def),--routed $(SLICE_FINAL)/6_final.def) --pending signoff/pending

check-floorplan-top: $(TOP_RESULTS)/3_place.def
	$(LAYOUT_PYTHON) scripts/check_floorplan.py --level top --platform $(PLATFORM_DIR) \
	    --config flow/nightjar_oam/config.mk --lef $(SLICE_ABSTRACT)/oam_slice.lef \
	    --start $(TOP_RESULTS)/2_floorplan.def --placed $(TOP_RESULTS)/3_place.def --pending signoff/pending

check-floorplan-cases: | $(PLATFORM)
	$(LAYOUT_PYTHON) scripts/check_floorplan.py --cases tests/cases/floorplan --platform $(PLATFORM_DIR)

# Global route of a placed level, for its congestion report only
congestion-slice: $(SLICE_RESULTS)/3_place.odb
	$(SLICE_FLOW) run RUN_SCRIPT=$(abspath flow/oam_slice/congestion.tcl) RUN_LOG_NAME_STEM=congestion

congestion-top: $(TOP_RESULTS)/3_place.odb
	$(TOP_FLOW) run RUN_SCRIPT=$(abspath flow/oam_slice/congestion.tcl) RUN_LOG_NAME_STEM=congestion
