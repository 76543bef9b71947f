# Flat timing across the hierarchy, from both levels' sign-off runs

FLAT_DIR        := $(BUILD)/flat
FLAT_TOP_OUT    ?= $(BUILD)/signoff/nightjar_oam
FLAT_SLICE_OUT  ?= $(BUILD)/signoff/oam_slice
FLAT_CORNERS    ?= SS FF
FLAT_TOP_SDC    ?= constraints/nightjar_oam.sdc

# The router's gate model (0 or 1), left at its default when empty
FLAT_JOINT_INPUTS ?=
joint_inputs_hook := tools/joint_inputs.tcl
joint_inputs_env = $(if $(1),JOINT_INPUTS=$(1) JOINT_INPUTS_HOOK=$(joint_inputs_hook),-u JOINT_INPUTS)

# The kit's libraries of one corner, every threshold voltage, and the memory
flat_libs = $(foreach vt,RVT LVT SLVT,$(addprefix $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_, \
              AO_$(vt)_$(1)_nldm_211120.lib.gz INVBUF_$(vt)_$(1)_nldm_220122.lib.gz OA_$(vt)_$(1)_nldm_211120.lib.gz \
              SEQ_$(vt)_$(1)_nldm_220123.lib SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz)) \
            $(PLATFORM_DIR)/lib/NLDM/fakeram7_256x32.lib

.PHONY: flat-timing flat-timing-cases clock-window
flat-timing: | $(PLATFORM)
	@mkdir -p $(FLAT_DIR)
	@for corner in $(FLAT_CORNERS); do \
	    case $$corner in SS) libs='$(call flat_libs,SS)';; TT) libs='$(call flat_libs,TT)';; FF) libs='$(call flat_libs,FF)';; \
	        *) echo "flat timing: no libraries for corner $$corner"; exit 1;; esac; \
	    env $(call joint_inputs_env,$(FLAT_JOINT_INPUTS)) FLAT_CORNER=$$corner FLAT_LIBS="$$libs" \
	        TOP_NETLIST=$(FLAT_TOP_OUT)/layout/final.v SLICE_NETLIST=$(FLAT_SLICE_OUT)/layout/final.v \
	        TOP_SPEF=$(FLAT_TOP_OUT)/parasitics/$$corner.spef SLICE_SPEF=$(FLAT_SLICE_OUT)/parasitics/$$corner.spef \
	        FLAT_SDC=$(FLAT_TOP_SDC) TOP_PORT_SDC=$(FLAT_TOP_OUT)/timing/func/$$corner/effective.sdc \
	        FLAT_REPORT=$(FLAT_DIR)/$$corner.rpt \
	        $(PNR_RUN) scripts/flat_timing.tcl > $(FLAT_DIR)/$$corner.log 2>&1 \
	        || { tail -20 $(FLAT_DIR)/$$corner.log; exit 1; }; \
	    grep -h '^flat timing' $(FLAT_DIR)/$$corner.log; \
	done

# The check must fail where a slack falls short: here the slow corner asked
# for 1 ns, which no path has.
flat-timing-cases:
	@mkdir -p $(FLAT_DIR)
	@if $(MAKE) --no-print-directory flat-timing FLAT_CORNERS=SS FLAT_MIN_SLACK=1.0 FLAT_DIR=$(FLAT_DIR)/case \
	    > $(FLAT_DIR)/case.log 2>&1; then echo 'flat timing passed a slack of 1 ns'; exit 1; fi
	@grep -h -m1 'FAIL, under' $(FLAT_DIR)/case.log || { echo 'flat timing failed without its message'; exit 1; }

# The skew between the clk and axi_clk roots that the top tolerates at its
# ports, from the slack of the paths between the two, on the top's sign-off run
clock-window: | $(PLATFORM)
	@mkdir -p $(FLAT_DIR)
	@for corner in $(FLAT_CORNERS); do \
	    case $$corner in SS) libs='$(call flat_libs,SS) $(SLICE_ABSTRACT)/oam_slice_slow.lib';; \
	        FF) libs='$(call flat_libs,FF) $(SLICE_ABSTRACT)/oam_slice_fast.lib';; \
	        *) echo "clock window: no libraries for corner $$corner"; exit 1;; esac; \
	    env CORNER=$$corner LIBS="$$libs" ODB=$(TOP_FINAL)/6_final.odb \
	        SPEF=$(FLAT_TOP_OUT)/parasitics/$$corner.spef SDC=constraints/nightjar_oam.sdc \
	        REPORT=$(FLAT_DIR)/window_$$corner.rpt \
	        $(PNR_RUN) scripts/clock_window.tcl > $(FLAT_DIR)/window_$$corner.log 2>&1 \
	        || { tail -20 $(FLAT_DIR)/window_$$corner.log; exit 1; }; \
	    grep -h '^clock window' $(FLAT_DIR)/window_$$corner.log; \
	done
