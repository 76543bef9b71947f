# The top's ends at the slice boundary, sign-off against flat timing

BOUNDARY_TOP_OUT   ?= $(BUILD)/signoff/nightjar_oam_hold
BOUNDARY_SLICE_OUT ?= $(BUILD)/signoff/oam_slice
BOUNDARY_DIR       ?= $(BUILD)/hold/own_checks/boundary
BOUNDARY_CORNERS   ?= SS TT FF
BOUNDARY_MODES     ?= func
BOUNDARY_SDC       ?= constraints/nightjar_oam_hold.sdc
BOUNDARY_LIMIT     ?= 2
BOUNDARY_PROBLEMS  ?= 20
# One gate model for every end (0 or 1). Left empty, the ends out of the
# slices are timed one by one and those into them with joint inputs.
BOUNDARY_JOINT_INPUTS ?=

# Sign-off's slack against flat timing, a router session and a table at each
# corner and mode
# $(1) name in messages, $(2) folder, $(3) corners, $(4) modes, $(5) the top's
# sign-off run, $(6) the slice's, $(7) SDC, $(8) gate model (0, 1 or empty),
# $(9) the session, $(10) the table and its own options, $(11) a command
# that gives the verdict over every corner and mode, if any
define slack-table
	@mkdir -p $(2)
	@bad=0; \
	for corner in $(3); do \
	    case $$corner in SS) libs='$(call flat_libs,SS)';; TT) libs='$(call flat_libs,TT)';; \
	        FF) libs='$(call flat_libs,FF)';; \
	        *) echo "$(1) $$corner: FAIL, no libraries for the corner"; bad=1; continue;; esac; \
	    for mode in $(4); do \
	        run=$(2)/$${corner}_$$mode; \
	        rm -f $$run.flat.tsv $$run.tsv $$run.groups.tsv; \
	        env $(call joint_inputs_env,$(strip $(8))) TABLE_CORNER=$$corner TABLE_MODE=$$mode TABLE_LIBS="$$libs" \
	            TOP_NETLIST=$(strip $(5))/layout/final.v SLICE_NETLIST=$(strip $(6))/layout/final.v \
	            TOP_SPEF=$(strip $(5))/parasitics/$$corner.spef SLICE_SPEF=$(strip $(6))/parasitics/$$corner.spef \
	            TABLE_SDC=$(strip $(7)) TOP_PORT_SDC=$(strip $(5))/timing/$$mode/$$corner/effective.sdc \
	            TABLE_FLAT=$$run.flat.tsv JOINT_INPUTS_HOOK=$(joint_inputs_hook) \
	            $(PNR_RUN) $(strip $(9)) > $$run.log 2>&1 \
	            || { echo "$(1) $$corner $$mode: FAIL, the router's session stopped ($$run.log)"; \
	                 grep -h 'Error\|ERROR' $$run.log | tail -3; bad=1; continue; }; \
	        $(PYTHON) $(strip $(10)) --signoff $(strip $(5))/timing/$$mode/$$corner/sta.tsv --flat $$run.flat.tsv \
	            --label "$$corner $$mode" --table $$run.tsv || bad=1; \
	    done; \
	done; \
	$(if $(strip $(11)),$(strip $(11)) || bad=1;) \
	exit $$bad
endef

# A copy of the top's run with slacks moved must fail with every expected
# message
# $(1) target, $(2) folder, $(3) the case's folder, $(4) the top's sign-off
# run, $(5) the moves, $(6) the check and its settings, $(7) the messages,
# $(8) what moved (end or port)
define slack-table-case
	@mkdir -p $(2)
	@$(PYTHON) tests/cases/boundary/make_case.py --source $(strip $(4)) --dest $(3)/signoff --corner FF --mode func \
	    $(strip $(5)) --shift -5
	@if $(MAKE) --no-print-directory $(strip $(6)) > $(3)/check.log 2>&1; then \
	    echo '$(1): a slack moved by 5 ps passed'; exit 1; fi
	@while IFS= read -r message; do \
	    grep -h -F -e "$$message" $(3)/check.log \
	    || { echo '$(1): failed without the message for the moved $(8)'; tail -5 $(3)/check.log; exit 1; }; \
	done < $(strip $(7))
endef

.PHONY: check-boundary check-boundary-cases

check-boundary: | $(PLATFORM)
	$(call slack-table,boundary,$(BOUNDARY_DIR),$(BOUNDARY_CORNERS),$(BOUNDARY_MODES),$(BOUNDARY_TOP_OUT), \
	    $(BOUNDARY_SLICE_OUT),$(BOUNDARY_SDC),$(BOUNDARY_JOINT_INPUTS),scripts/boundary_table.tcl, \
	    scripts/boundary_table.py --limit $(BOUNDARY_LIMIT) --problems $(BOUNDARY_PROBLEMS) \
	    $(if $(BOUNDARY_JOINT_INPUTS),--joint-inputs $(BOUNDARY_JOINT_INPUTS)))

# A copy of the top's run with one boundary hold slack 5 ps short must fail
# at that end.
BOUNDARY_CASE = $(BOUNDARY_DIR)/case
check-boundary-cases: | $(PLATFORM)
	$(call slack-table-case,check-boundary-cases,$(BOUNDARY_DIR),$(BOUNDARY_CASE),$(BOUNDARY_TOP_OUT), \
	    --end 'u_slice0/aging_tick[0]' --side min, \
	    check-boundary BOUNDARY_TOP_OUT=$(BOUNDARY_CASE)/signoff BOUNDARY_DIR=$(BOUNDARY_CASE) \
	    BOUNDARY_CORNERS=FF BOUNDARY_MODES=func BOUNDARY_PROBLEMS=100000,tests/cases/boundary/expected.txt,end)

# The top's input and output ports, sign-off against flat timing
PORTS_TOP_OUT   ?= $(BOUNDARY_TOP_OUT)
PORTS_SLICE_OUT ?= $(BOUNDARY_SLICE_OUT)
PORTS_DIR       ?= $(BUILD)/hold/own_checks/ports
PORTS_CORNERS   ?= SS TT FF
PORTS_MODES     ?= func
PORTS_SDC       ?= $(BOUNDARY_SDC)
PORTS_LIMIT     ?= 2
# Sign-off's timer takes a gate's inputs one by one.
PORTS_JOINT_INPUTS ?= 0

.PHONY: check-top-ports check-top-ports-cases

check-top-ports: | $(PLATFORM)
	$(call slack-table,ports,$(PORTS_DIR),$(PORTS_CORNERS),$(PORTS_MODES),$(PORTS_TOP_OUT),$(PORTS_SLICE_OUT), \
	    $(PORTS_SDC),$(PORTS_JOINT_INPUTS),scripts/port_table.tcl, \
	    scripts/port_table.py --limit $(PORTS_LIMIT) --groups $$run.groups.tsv, \
	    $(PYTHON) scripts/port_verdict.py $(foreach corner,$(PORTS_CORNERS),$(foreach mode,$(PORTS_MODES), \
	        --run '$(corner) $(mode)' $(PORTS_DIR)/$(corner)_$(mode).tsv)))

# A copy of the top's run with one output's setup slack and one input's hold
# slack 5 ps short must fail at both ports.
PORTS_CASE = $(PORTS_DIR)/case
check-top-ports-cases: | $(PLATFORM)
	$(call slack-table-case,check-top-ports-cases,$(PORTS_DIR),$(PORTS_CASE),$(PORTS_TOP_OUT), \
	    --end 'fr_cmd_valid[6]' --side max --end 'u_slice6/fr_cmd_ready' --side min, \
	    check-top-ports PORTS_TOP_OUT=$(PORTS_CASE)/signoff PORTS_DIR=$(PORTS_CASE) PORTS_CORNERS=FF PORTS_MODES=func, \
	    tests/cases/ports/expected.txt,port)
