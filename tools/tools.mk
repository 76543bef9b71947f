# Tool commands, included by the root Makefile

SYNTH ?= gatesyn
PNR   ?= laypnr
SIM   ?= poppy
EQUIV ?= eqcheck

TOOL_THREADS ?= 4

# The flow runs on the router's OpenROAD command line.
export OPENROAD_EXE ?= $(shell command -v $(PNR))

# Hold repair pads only the ends that miss its margin. Without the option the
# router's repair also keeps slack in hand at ends that already meet it, and
# it padded thousands of paths that met hold.
export HOLD_REPAIR_ARGS ?= -hold_missed_only

PNR_RUN = $(PNR) -exit -no_init -no_splash -threads $(TOOL_THREADS)

TOOL_VERSIONS := $(shell $(SYNTH) --version; $(PNR) -version; $(EQUIV) --version | head -1)

# Synthesis of one level
# $(1) top, $(2) sources, $(3) SDC, $(4) black boxes, $(5) their slow views,
# into the target's folder.
define synthesize
	rm -rf $@ $(@D)/stages $(@D)/*.txt
	env TOP=$(1) SOURCES='$(2)' SDC=$(3) BLACKBOXES='$(4)' BLOCK_LIBS='$(5)' OUT=$(@D) \
	    PLATFORM_DIR=$(PLATFORM_DIR) THREADS=$(TOOL_THREADS) \
	    $(SYNTH) --run-record $(@D)/run.json tools/synth.tcl > $(@D)/synth.log 2>&1 \
	    || { tail -40 $(@D)/synth.log; exit 1; }
	grep -h 'FLOW-040' $(@D)/synth.log
endef

EQUIV_DIR   = $(BUILD)/eqcheck
EQUIV_FILES = tools/eqcheck/oam_slice.yml tools/eqcheck/drop_ports.py tools/tools.mk

.PHONY: eqcheck-slice
eqcheck-slice: equiv-slice

# Libraries as synthesis reads them
EQUIV_LIBS = $(foreach vt,RVT LVT SLVT,$(foreach group,INVBUF SIMPLE AO OA SEQ, \
               $(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(group)_$(vt)_SS_nldm_*.lib*))) \
             $(PLATFORM_DIR)/lib/NLDM/fakeram7_256x32.lib

# Equivalence of a netlist with the RTL
# $(1) top, $(2) sources, $(3) netlist, $(4) synthesis stages, $(5) the job's
# folder. The checker refuses links and inputs in its own folder, so it runs in
# the real folder with its inputs one level down. Scan outputs come off both
# sides, and scan_en is held low, as the job says.
define equivalence
	rm -rf $(5) && mkdir -p $(5)/in/lib
	cp $(EQUIV_LIBS) $(5)/in/lib/
	$(SYNTH) ref --threads $(TOOL_THREADS) --top $(1) \
	    $(foreach lib,$(EQUIV_LIBS),--lib $(lib)) \
	    --remove-port scan_out --findings $(5)/in/ref.findings -o $(5)/in/ref.v $(2) \
	    > $(5)/ref.log 2>&1 || { cat $(5)/ref.log; exit 1; }
	$(PYTHON) tools/eqcheck/drop_ports.py --top $(1) --port scan_out $(3) > $(5)/in/net.v
	cp -r $(4) $(5)/in/stages
	sed -e 's/@TOP@/$(1)/' -e 's|@LIBS@|$(foreach lib,$(notdir $(EQUIV_LIBS)),in/lib/$(lib),)|' \
	    -e 's/,]/]/' tools/eqcheck/$(1).yml > $(5)/job.yml
	cd $$(realpath $(5)); status=0; $(EQUIV) --config job.yml > run.log 2>&1 || status=$$?; \
	    tail -20 run.log; exit $$status
endef

# The checker's answer of a finished job, in the project's words: $(1) the
# job's folder. Only an equivalent verdict passes.
define equivalence-answer
	@grep -q 'Verdict: EQUIVALENT (exit 0)' $(1)/run.log \
	    || { echo 'equivalence: no equivalent verdict in $(1)/run.log'; tail -3 $(1)/run.log; exit 1; }
	@echo 'equivalence $(notdir $(1)): EQUIVALENT, with scan_en held at 0 ($(1)/run.log)'
endef

# Simulation of a unit bench
# $(1) bench top, $(2) sources and -F lists, $(3) log, $(4) plusargs. The run
# passes when the simulator exits 0 and the bench prints its pass line.
define simulate
	@mkdir -p $(dir $(3))
	$(SIM) sim $(2) --top $(1) --seed 1 $(4) > $(3) 2>&1 || { tail -20 $(3); exit 1; }
	@grep -h '^BENCH PASS\|^UNIT PASS' $(3)
endef

# The kit's clock-gate cell model, read at run time
SIM_CELL_MODELS = $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v

# A unit bench that must fail: $(1) to $(4) as above, $(5) the message that
# the failure must print.
define simulate-fails
	@mkdir -p $(dir $(3))
	@if $(SIM) sim $(2) --top $(1) --seed 1 $(4) > $(3) 2>&1 || ! grep -q '$(5)' $(3); then \
	    echo '$(1) with $(4) did not fail with: $(5)'; exit 1; fi
	@echo '$(1) with $(4) fails with: $(5), as it must'
endef

# Listed misses of a bench: $(1) bench top, $(2) sources and -F lists, $(3)
# log folder, $(4) options, $(5) the list, a row a run (run name given as
# +test, section, pattern, reason). Each run must fail, and its first failure
# line must match the row's pattern. A run that passes, fails otherwise or
# does not run fails the recipe, and so does a list without rows.
define simulate-misses
	@mkdir -p $(3)
	@rows=0; bad=0; \
	while IFS=$$'\t' read -r run section pattern reason; do \
	    case "$$run" in ''|'#'*) continue;; esac; \
	    rows=$$((rows + 1)); \
	    if [ -z "$$reason" ]; then echo "$(5): row $$run has fewer than four fields"; bad=1; continue; fi; \
	    log=$(3)/$$run.log; \
	    if $(SIM) sim $(2) --top $(1) --seed 1 $(4) +test=$$run < /dev/null > $$log 2>&1; then status=0; else status=$$?; fi; \
	    first=$$(grep -m1 '^BENCH FAIL at' $$log || true); \
	    if [ $$status -eq 0 ] && grep -q '^BENCH PASS' $$log; then \
	        echo "$$run passes: take it off $(5) ($$log)"; bad=1; \
	    elif [ -z "$$first" ] || ! grep -q -e "$$pattern" <<< "$$first"; then \
	        echo "$$run does not fail as listed ($$log), first failure: $${first:-none}"; tail -5 $$log; bad=1; \
	    else \
	        echo "$$run fails as listed ($$section): $$first"; \
	    fi; \
	done < $(5); \
	if [ $$rows -eq 0 ]; then echo "$(5) lists no runs"; bad=1; fi; \
	exit $$bad
endef

# Simulator options of the own checks
# The simulator runs a main thread beside its workers, so one worker keeps a
# run within two threads. Gate netlists run without their specify blocks.
SIM_WORKERS        ?= 1
SIM_THREAD_OPTIONS  = --threads $(SIM_WORKERS) --build-threads $(SIM_WORKERS)
SIM_GATE_OPTIONS    = -nospecify

# A start from random two-state values of every register and memory of the
# design: $(1) seed, $(2) the design's top module. The rest of the bench stays
# four-state.
sim-random-start = --two-state=random:$(1) --two-state-module $(2)
