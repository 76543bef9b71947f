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

.PHONY: check-boundary check-boundary-cases

check-boundary: | $(PLATFORM)
	@mkdir -p $(BOUNDARY_DIR)
	@bad=0; \
	for corner in $(BOUNDARY_CORNERS); do \
	    case $$corner in SS) libs='$(call flat_libs,SS)';; TT) libs='$(call flat_libs,TT)';; \
	        FF) libs='$(call flat_libs,FF)';; \
	        *) echo "boundary $$corner: FAIL, no libraries for the corner"; bad=1; continue;; esac; \
	    for mode in $(BOUNDARY_MODES); do \
	        run=$(BOUNDARY_DIR)/$${corner}_$$mode; \
	        rm -f $$run.flat.tsv $$run.tsv; \
	        env $(call joint_inputs_env,$(BOUNDARY_JOINT_INPUTS)) BOUNDARY_CORNER=$$corner BOUNDARY_MODE=$$mode BOUNDARY_LIBS="$$libs" \
	            TOP_NETLIST=$(BOUNDARY_TOP_OUT)/layout/final.v SLICE_NETLIST=$(BOUNDARY_SLICE_OUT)/layout/final.v \
	            TOP_SPEF=$(BOUNDARY_TOP_OUT)/parasitics/$$corner.spef SLICE_SPEF=$(BOUNDARY_SLICE_OUT)/parasitics/$$corner.spef \
	            BOUNDARY_SDC=$(BOUNDARY_SDC) TOP_PORT_SDC=$(BOUNDARY_TOP_OUT)/timing/$$mode/$$corner/effective.sdc \
	            BOUNDARY_FLAT=$$run.flat.tsv JOINT_INPUTS_HOOK=$(joint_inputs_hook) \
	            $(PNR_RUN) scripts/boundary_table.tcl > $$run.log 2>&1 \
	            || { echo "boundary $$corner $$mode: FAIL, the router's session stopped ($$run.log)"; \
	                 grep -h 'Error\|ERROR' $$run.log | tail -3; bad=1; continue; }; \
	        $(PYTHON) scripts/boundary_table.py --signoff $(BOUNDARY_TOP_OUT)/timing/$$mode/$$corner/sta.tsv \
	            --flat $$run.flat.tsv --label "$$corner $$mode" --table $$run.tsv --limit $(BOUNDARY_LIMIT) \
	            --problems $(BOUNDARY_PROBLEMS) $(if $(BOUNDARY_JOINT_INPUTS),--joint-inputs $(BOUNDARY_JOINT_INPUTS)) || bad=1; \
	    done; \
	done; \
	exit $$bad

# A copy of the top's run with one boundary hold slack 5 ps short must fail
# at that end.
BOUNDARY_CASE = $(BOUNDARY_DIR)/case
check-boundary-cases: | $(PLATFORM)
	@mkdir -p $(BOUNDARY_DIR)
	@$(PYTHON) tests/cases/boundary/make_case.py --source $(BOUNDARY_TOP_OUT) --dest $(BOUNDARY_CASE)/signoff \
	    --corner FF --mode func --end 'u_slice0/aging_tick[0]' --side min --shift -5
	@if $(MAKE) --no-print-directory check-boundary BOUNDARY_TOP_OUT=$(BOUNDARY_CASE)/signoff BOUNDARY_DIR=$(BOUNDARY_CASE) \
	    BOUNDARY_CORNERS=FF BOUNDARY_MODES=func BOUNDARY_PROBLEMS=100000 > $(BOUNDARY_CASE)/check.log 2>&1; then \
	    echo 'check-boundary-cases: a slack moved by 5 ps passed'; exit 1; fi
	@grep -h -F -f tests/cases/boundary/expected.txt $(BOUNDARY_CASE)/check.log \
	    || { echo 'check-boundary-cases: failed without the message for the moved end'; tail -5 $(BOUNDARY_CASE)/check.log; exit 1; }

# The top's output ports, sign-off against flat timing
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
	@mkdir -p $(PORTS_DIR)
	@bad=0; \
	for corner in $(PORTS_CORNERS); do \
	    case $$corner in SS) libs='$(call flat_libs,SS)';; TT) libs='$(call flat_libs,TT)';; \
	        FF) libs='$(call flat_libs,FF)';; \
	        *) echo "ports $$corner: FAIL, no libraries for the corner"; bad=1; continue;; esac; \
	    for mode in $(PORTS_MODES); do \
	        run=$(PORTS_DIR)/$${corner}_$$mode; \
	        rm -f $$run.flat.tsv $$run.tsv $$run.groups.tsv; \
	        env $(call joint_inputs_env,$(PORTS_JOINT_INPUTS)) PORTS_CORNER=$$corner PORTS_MODE=$$mode PORTS_LIBS="$$libs" \
	            TOP_NETLIST=$(PORTS_TOP_OUT)/layout/final.v SLICE_NETLIST=$(PORTS_SLICE_OUT)/layout/final.v \
	            TOP_SPEF=$(PORTS_TOP_OUT)/parasitics/$$corner.spef SLICE_SPEF=$(PORTS_SLICE_OUT)/parasitics/$$corner.spef \
	            PORTS_SDC=$(PORTS_SDC) TOP_PORT_SDC=$(PORTS_TOP_OUT)/timing/$$mode/$$corner/effective.sdc \
	            PORTS_FLAT=$$run.flat.tsv \
	            $(PNR_RUN) scripts/port_table.tcl > $$run.log 2>&1 \
	            || { echo "ports $$corner $$mode: FAIL, the router's session stopped ($$run.log)"; \
	                 grep -h 'Error\|ERROR' $$run.log | tail -3; bad=1; continue; }; \
	        $(PYTHON) scripts/port_table.py --signoff $(PORTS_TOP_OUT)/timing/$$mode/$$corner/sta.tsv \
	            --flat $$run.flat.tsv --label "$$corner $$mode" --table $$run.tsv --groups $$run.groups.tsv \
	            --limit $(PORTS_LIMIT) || bad=1; \
	    done; \
	done; \
	exit $$bad

# A copy of the top's run with one output's setup slack 5 ps short must fail
# at that port.
PORTS_CASE = $(PORTS_DIR)/case
check-top-ports-cases: | $(PLATFORM)
	@mkdir -p $(PORTS_DIR)
	@$(PYTHON) tests/cases/boundary/make_case.py --source $(PORTS_TOP_OUT) --dest $(PORTS_CASE)/signoff \
	    --corner FF --mode func --end 'fr_cmd_valid[6]' --side max --shift -5
	@if $(MAKE) --no-print-directory check-top-ports PORTS_TOP_OUT=$(PORTS_CASE)/signoff PORTS_DIR=$(PORTS_CASE) \
	    PORTS_CORNERS=FF PORTS_MODES=func > $(PORTS_CASE)/check.log 2>&1; then \
	    echo 'check-top-ports-cases: a slack moved by 5 ps passed'; exit 1; fi
	@grep -h -F -f tests/cases/ports/expected.txt $(PORTS_CASE)/check.log \
	    || { echo 'check-top-ports-cases: failed without the message for the moved port'; tail -5 $(PORTS_CASE)/check.log; exit 1; }
