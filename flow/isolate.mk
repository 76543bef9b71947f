# Release 1.3: the slice's long-wire inputs isolated at their pins
# A buffer next to the pin of each chosen input takes the wire behind it off
# the pin, so that the slice's views hold a short stub and one buffer input
# there in place of a long wire lumped into one capacitance. The ECO starts
# from the released slice's final database and keeps every released cell.

ISO_DIR      := $(BUILD)/iso/oam_slice
ISO_LAYOUT   := $(ISO_DIR)/layout
ISO_FINAL    := $(ISO_LAYOUT)/results/asap7/oam_slice/iso
ISO_VIEWS    := $(ISO_DIR)/abstract
ISO_SPEF     := $(ISO_DIR)/oam_slice.spef
ISO_WIRES    := $(ISO_DIR)/wires
ISO_FLOW      = $(SLICE_FLOW) FLOW_VARIANT=iso WORK_HOME=$(abspath $(ISO_LAYOUT))

# The released slice, $(SLICE_FINAL) of layout.mk, which make reads after
# this file, so the rules below cannot take it as a prerequisite.
ISO_SOURCE   := $(BUILD)/oam_slice/layout/results/asap7/oam_slice/eco

# Inputs that get a buffer, by port name, and the buffer
# A port group is buffered where the lumped pin moves the arrival of any of
# its bits at the first load by more than 1 ps, half the bound on the ends at
# the slice boundary, at the fast or the slow corner of the input wire table
# (make input-wires-released). Every read bit of such a group gets one, and
# a port whose net has no load gets none.
ISO_PORTS  := pkt_desc_data* pkt_cwreq_data* host_req_addr* host_req_wdata* host_req_write scan_in*
ISO_BUFFER := BUFx2_ASAP7_75t_R

# Input wires, before and after
# The table takes the top's driver of every slice input, as the slice's
# integration SDC states it, at the fast and slow corners.
WIRES_CORNERS := fast slow

# One layout's table at one corner: $(1) label, $(2) database, $(3) SPEF, $(4) corner
define input-wires
	$(foreach step,lumped rc ideal,env WIRES_STEP=$(step) WIRES_LIBS='$(call view_libs,oam_slice,$(4))' \
	    WIRES_ODB=$(2) WIRES_SPEF=$(3) WIRES_DRIVER=$(HOLD_SLICE_DRIVER) WIRES_DIR=$(ISO_WIRES) WIRES_LABEL=$(1)_$(4) \
	    $(PNR_RUN) scripts/input_wires.tcl > $(ISO_WIRES)/$(1)_$(4)_$(step).log 2>&1 \
	    || { tail -5 $(ISO_WIRES)/$(1)_$(4)_$(step).log; exit 1; }$(newline))
	@grep -h '^input wires: [0-9]' $(ISO_WIRES)/$(1)_$(4)_ideal.log
endef

.PHONY: input-wires-iso input-wires-released isolate-slice isolate-slice-cases equiv-iso-slice views-slice-iso

input-wires-released:
	@mkdir -p $(ISO_WIRES)
	$(foreach corner,$(WIRES_CORNERS),$(call input-wires,released,$(SLICE_FINAL)/6_final.odb,$(HOLD_SLICE_SPEF),$(corner))$(newline))

input-wires-iso: input-wires-released $(ISO_FINAL)/6_final.gds
	$(foreach corner,$(WIRES_CORNERS),$(call input-wires,iso,$(ISO_FINAL)/6_final.odb,$(ISO_FINAL)/6_final.spef,$(corner))$(newline))

# The ECO on the released slice
ISO_KEY          := $(ISO_LAYOUT)/iso.key
ISO_KEY_FILES     = flow/isolate.mk flow/isolate/isolate.tcl flow/common/eco.tcl flow/common/eco.mk flow/patch/extraction.tcl \
                    flow/patch/final_spef.tcl scripts/gds_dates.py tools/extraction.tcl tools/patch.mk tools/tools.mk \
                    constraints/oam_slice.sdc flow/oam_slice/config.mk $(ISO_SOURCE)/6_final.odb
ISO_KEY_SETTINGS  = $(ISO_PORTS) $(ISO_BUFFER)
ISO_SCRIPT       := flow/isolate/isolate.tcl
ISO_STEM         := 6_iso
ISO_RUN           = ISO_SOURCE_DIR=$(abspath $(ISO_SOURCE)) ISO_PORTS='$(ISO_PORTS)' ISO_BUFFER=$(ISO_BUFFER)

$(eval $(call eco-stage,isolate-slice,ISO))

# The ECO must refuse the clock and an output before it changes anything.
# It must also stop on each fault that a case of tests/cases/isolate puts in
# after its edit, with the case's message.
ISO_CASE_FLOW = $(SLICE_FLOW) FLOW_VARIANT=iso_case WORK_HOME=$(abspath $(ISO_LAYOUT))
ISO_CASES    := tests/cases/isolate

isolate-slice-cases:
	@for port in clk pkt_desc_ready; do \
	    log=$(ISO_LAYOUT)/case_$$port.log; mkdir -p $(ISO_LAYOUT); \
	    if $(ISO_CASE_FLOW) run RUN_SCRIPT=$(abspath flow/isolate/isolate.tcl) RUN_LOG_NAME_STEM=6_iso_case \
	        ISO_SOURCE_DIR=$(abspath $(ISO_SOURCE)) ISO_PORTS="scan_in* $$port" ISO_BUFFER=$(ISO_BUFFER) > $$log 2>&1; then \
	        echo "isolate-slice-cases: the ECO took $$port ($$log)"; exit 1; fi; \
	    grep -h -m1 "Isolation ECO: $$port is not a data input" $$log \
	        || { echo "isolate-slice-cases: $$port failed without the message ($$log)"; tail -5 $$log; exit 1; }; \
	done
	@rows=0; bad=0; \
	while IFS=$$'\t' read -r hook message; do \
	    case "$$hook" in ''|'#'*) continue;; esac; \
	    rows=$$((rows + 1)); log=$(ISO_LAYOUT)/case_$${hook%.tcl}.log; \
	    if $(ISO_CASE_FLOW) run RUN_SCRIPT=$(abspath flow/isolate/isolate.tcl) RUN_LOG_NAME_STEM=6_iso_case \
	        ISO_SOURCE_DIR=$(abspath $(ISO_SOURCE)) ISO_PORTS='$(ISO_PORTS)' ISO_BUFFER=$(ISO_BUFFER) \
	        ISO_CASE_HOOK=$(abspath $(ISO_CASES))/$$hook < /dev/null > $$log 2>&1; then \
	        echo "isolate-slice-cases: the ECO passed with $$hook ($$log)"; bad=1; \
	    elif ! grep -h -m1 -e "$$message" $$log; then \
	        echo "isolate-slice-cases: $$hook failed without '$$message' ($$log)"; tail -5 $$log; bad=1; \
	    fi; \
	done < $(ISO_CASES)/cases.tsv; \
	if [ $$rows -eq 0 ]; then echo "isolate-slice-cases: $(ISO_CASES)/cases.tsv lists no cases"; bad=1; fi; \
	if [ $$bad -eq 0 ]; then echo "isolate-slice-cases: PASS, the clock and an output refused, $$rows faults stopped as listed"; fi; \
	exit $$bad

# Equivalence of the new netlist with the slice's RTL
ISO_EQUIV_DIR := $(BUILD)/iso/equivalence

$(ISO_EQUIV_DIR)/oam_slice.key: FORCE $(ISO_FINAL)/6_final.gds
	$(call write-key,$(ISO_FINAL)/6_final.v $(EQUIV_INPUTS),$(TOOL_VERSIONS))

$(ISO_EQUIV_DIR)/oam_slice.pass: $(ISO_EQUIV_DIR)/oam_slice.key
	$(call equivalence,oam_slice,$(SLICE_SOURCES),$(ISO_FINAL)/6_final.v,$(SLICE_SYNTH)/stages,$(ISO_EQUIV_DIR)/oam_slice)
	@cp $< $@

equiv-iso-slice: $(ISO_EQUIV_DIR)/oam_slice.pass
	$(call equivalence-answer,$(ISO_EQUIV_DIR)/oam_slice)

# The slice's abstract of release 1.3
# The SPEF is extracted as sign-off extracts it. The LEF is written again
# from the new layout by the flow's abstract script, whose own timing view is
# not kept. The timing views are made as release 1.2's, a session a corner
# with the inputs' tables timed again on the layout, and with the router's
# joint-input model off, as sign-off times the slice's gates.
$(ISO_DIR)/extract.key: FORCE $(ISO_FINAL)/6_final.gds
	$(call write-key,$(ISO_FINAL)/6_final.odb flow/ports/extract.tcl flow/patch/extraction.tcl tools/extraction.tcl \
	    tools/patch.mk,$(TOOL_VERSIONS))

$(ISO_SPEF): $(ISO_DIR)/extract.key
	rm -f $@
	$(ISO_FLOW) run RUN_SCRIPT=$(abspath flow/ports/extract.tcl) RUN_LOG_NAME_STEM=extract \
	    EXTRACT_ODB=$(abspath $(ISO_FINAL))/6_final.odb EXTRACT_SPEF=$(abspath $@)
	test -f $@

$(ISO_VIEWS)/views.key: FORCE $(ISO_SPEF)
	$(call write-key,$(ISO_SPEF) $(ISO_FINAL)/6_final.odb flow/oam_slice/abstract.tcl flow/views/timing_model.tcl \
	    flow/views/input_tables.tcl $(wildcard flow/views/view_session.tcl) scripts/view_inputs.py \
	    tools/joint_inputs.tcl constraints/oam_slice.sdc $(SDC_HELPER),$(TOOL_VERSIONS))

$(ISO_VIEWS)/oam_slice.lef: VIEW_INPUT_TABLES = 1
$(ISO_VIEWS)/oam_slice.lef: export JOINT_INPUTS = 0
$(ISO_VIEWS)/oam_slice.lef: export JOINT_INPUTS_HOOK = $(abspath tools/joint_inputs.tcl)
$(ISO_VIEWS)/oam_slice.lef: $(ISO_VIEWS)/views.key
	@mkdir -p $(@D)/logs/abstract
	rm -f $@
	$(ISO_FLOW) run RUN_SCRIPT=$(abspath flow/oam_slice/abstract.tcl) RUN_LOG_NAME_STEM=abstract \
	    CORNERS= CORNER=WC ABSTRACT_CORNER=slow ABSTRACT_DIR=$(abspath $(@D)/logs/abstract) SDC_VIEWS=1
	$(foreach corner,$(VIEW_CORNERS),$(call timing-view,oam_slice,$(corner),$(ISO_FINAL)/6_final.odb,$(ISO_SPEF),constraints/oam_slice.sdc,$(@D)/oam_slice_$(corner).lib,$(@D)/logs)$(newline))
	@grep -h '^timing_model:' $(@D)/logs/liberty_*.log
	@grep -h '^view_inputs: .* filled' $(@D)/logs/inputs_*.log
	cp $(@D)/logs/abstract/oam_slice.lef $@

views-slice-iso: $(ISO_VIEWS)/oam_slice.lef
