# Scan shift flush of the netlists of both levels

SCAN_DIR := $(BUILD)/scan_flush

SCAN_SLICE_NETLIST ?= $(BUILD)/oam_slice/layout/results/asap7/oam_slice/eco/6_final.v
SCAN_TOP_NETLIST   ?= $(BUILD)/nightjar_oam/layout/results/asap7/nightjar_oam/eco/6_final.v

.PHONY: scan-flush-slice scan-flush-top scan-trace-cases scan-flush-cases scan-netlists-placed scan-flush-placed

# Chain tracing
SCAN_LEFS    = $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
               $(PLATFORM_DIR)/lef/fakeram7_256x32.lef
SCAN_CONFIGS = oam_slice=flow/oam_slice/config.mk nightjar_oam=flow/nightjar_oam/config.mk
SCAN_TRACE   = $(PYTHON) scripts/scan_chains.py --lef $(SCAN_LEFS) --config $(SCAN_CONFIGS)

# Cell models
# The kit models only its RVT cells. The LVT and SLVT cells have the same
# functions, so they run as copies of the RVT models under their own names.
# empty.v holds the tap and filler cells.
SCAN_KIT_MODELS := $(KIT_PLATFORM)/verilog/stdcell
SCAN_CELLS      := $(SCAN_DIR)/cells
SCAN_RVT_MODELS  = $(sort $(wildcard $(SCAN_KIT_MODELS)/asap7sc7p5t_*_RVT_TT_*.v)) $(SCAN_KIT_MODELS)/empty.v
SCAN_MODELS      = $(SCAN_RVT_MODELS) $(foreach vt,L SL,$(addprefix $(SCAN_CELLS)/$(vt)/,$(notdir $(SCAN_RVT_MODELS))))
SCAN_RENAME      = @mkdir -p $(@D) && sed -e 's/_ASAP7_75t_R\b/_ASAP7_75t_$(notdir $(@D))/g' $< > $@

$(SCAN_CELLS)/L/%: $(SCAN_KIT_MODELS)/%
	$(SCAN_RENAME)

$(SCAN_CELLS)/SL/%: $(SCAN_KIT_MODELS)/%
	$(SCAN_RENAME)

# Flush of one level
# $(1) folder, $(2) top, $(3) netlists, the top's first. The bench shifts a
# pattern longer than the longest chain through all chains at once and checks
# scan_out and every flop against the traced chains.
SCAN_BENCH = tb/scan/scan_flush_tb.sv
SCAN_SIM   = $(SIM_GATE_OPTIONS) $(SIM_THREAD_OPTIONS)
scan_sources = $(SCAN_DIR)/$(1)/scan_design.sv $(SCAN_BENCH) $(2) rtl/models/fakeram7_256x32.sv $(SCAN_MODELS)

define scan-flush
	@mkdir -p $(SCAN_DIR)/$(1)
	$(SCAN_TRACE) --top $(2) --netlist $(3) --json $(SCAN_DIR)/$(1)/chains.json \
	    --bench $(SCAN_DIR)/$(1)/scan_design.sv | tee $(SCAN_DIR)/$(1)/chains.txt
	$(call simulate,scan_flush_tb,$(call scan_sources,$(1),$(3)),$(SCAN_DIR)/$(1)/flush.log,$(SCAN_SIM))
endef

scan-flush-slice: $(SCAN_MODELS) | $(PLATFORM)
	$(call scan-flush,slice,oam_slice,$(SCAN_SLICE_NETLIST))

scan-flush-top: $(SCAN_MODELS) | $(PLATFORM)
	$(call scan-flush,top,nightjar_oam,$(SCAN_TOP_NETLIST) $(SCAN_SLICE_NETLIST))

# Faults in copies of the slice netlist
# The tracer must fail on every bad case netlist. A chain cut open in its
# middle must fail both the tracer and the flush. Two flops swapped in a chain
# keep its length and parity, so the tracer passes it and only the flush's
# flop checks see it, against the tables of the good netlist.
SCAN_CASES   := $(SCAN_DIR)/cases
scan_faulty   = $(call scan_sources,cases,$(SCAN_CASES)/oam_slice_$(1).v)

# The tracer's cases need no layout, so CI runs them too.
scan-trace-cases: | $(PLATFORM)
	$(PYTHON) scripts/scan_chains.py --cases tests/cases/scan --lef $(SCAN_LEFS)

scan-flush-cases: scan-trace-cases $(SCAN_MODELS) | $(PLATFORM)
	@mkdir -p $(SCAN_CASES)
	$(SCAN_TRACE) --top oam_slice --netlist $(SCAN_SLICE_NETLIST) --bench $(SCAN_CASES)/scan_design.sv \
	    --fault cut --chain 1 --output $(SCAN_CASES)/oam_slice_cut.v | tail -2
	@if $(SCAN_TRACE) --top oam_slice --netlist $(SCAN_CASES)/oam_slice_cut.v > $(SCAN_CASES)/trace_cut.txt; then \
	    echo 'scan-flush-cases: the tracer passed the cut chain'; exit 1; fi
	@grep -h -m 1 'chain 1 stops after' $(SCAN_CASES)/trace_cut.txt \
	    || { cat $(SCAN_CASES)/trace_cut.txt; echo 'scan-flush-cases: the tracer failed for another reason'; exit 1; }
	$(call simulate-fails,scan_flush_tb,$(call scan_faulty,cut),$(SCAN_CASES)/flush_cut.log,$(SCAN_SIM),SCAN FAIL)
	@grep -h -m 4 '^SCAN MISMATCH' $(SCAN_CASES)/flush_cut.log
	$(SCAN_TRACE) --top oam_slice --netlist $(SCAN_SLICE_NETLIST) \
	    --fault swap --chain 2 --output $(SCAN_CASES)/oam_slice_swap.v | tail -1
	$(SCAN_TRACE) --top oam_slice --netlist $(SCAN_CASES)/oam_slice_swap.v | tail -1
	$(call simulate-fails,scan_flush_tb,$(call scan_faulty,swap),$(SCAN_CASES)/flush_swap.log,$(SCAN_SIM),SCAN FAIL: 0 scan_out)
	@grep -h -m 4 '^SCAN MISMATCH' $(SCAN_CASES)/flush_swap.log
	@echo 'scan-flush-cases: PASS (the tracer and the flush fail on every fault, as they must)'

# Netlists of the placed levels, for the flush before the final ones exist
SCAN_PLACED := $(SCAN_DIR)/placed

$(SCAN_PLACED)/oam_slice.v $(SCAN_PLACED)/nightjar_oam.v: TOOL_THREADS = 1

$(SCAN_PLACED)/oam_slice.v: $(BUILD)/oam_slice/layout/results/asap7/oam_slice/base/3_place.def | $(PLATFORM)
	@mkdir -p $(@D)
	env PLATFORM_DIR=$(PLATFORM_DIR) DEF=$< BLOCK_LEFS= NETLIST=$@ \
	    $(PNR_RUN) tb/scan/write_netlist.tcl > $(@D)/oam_slice.log 2>&1 || { tail -20 $(@D)/oam_slice.log; exit 1; }

$(SCAN_PLACED)/nightjar_oam.v: $(BUILD)/nightjar_oam/layout/results/asap7/nightjar_oam/base/3_place.def \
                               $(BUILD)/oam_slice/abstract/oam_slice.lef | $(PLATFORM)
	@mkdir -p $(@D)
	env PLATFORM_DIR=$(PLATFORM_DIR) DEF=$< BLOCK_LEFS=$(word 2,$^) NETLIST=$@ \
	    $(PNR_RUN) tb/scan/write_netlist.tcl > $(@D)/nightjar_oam.log 2>&1 || { tail -20 $(@D)/nightjar_oam.log; exit 1; }

scan-netlists-placed: $(SCAN_PLACED)/oam_slice.v $(SCAN_PLACED)/nightjar_oam.v

scan-flush-placed: scan-netlists-placed
	$(MAKE) --no-print-directory scan-flush-slice scan-flush-top scan-flush-cases \
	    SCAN_SLICE_NETLIST=$(SCAN_PLACED)/oam_slice.v SCAN_TOP_NETLIST=$(SCAN_PLACED)/nightjar_oam.v
