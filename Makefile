# Nightjar-OAM

SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:
.SUFFIXES:
.DEFAULT_GOAL := help

BUILD     := build
PYTHON    ?= python3
FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME

KIT_PLATFORM := $(FLOW_HOME)/platforms/asap7
PLATFORM_DIR := $(abspath $(BUILD)/platform/asap7)
PLATFORM     := $(PLATFORM_DIR)/withdrawn.txt

include tools/tools.mk
include model/model.mk
include flow/common/eco.mk
-include $(sort $(wildcard flow/*.mk))

design_files = $(shell $(PYTHON) -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(1))
SLICE_SOURCES := $(call design_files,designs/oam_slice.json)
TOP_SOURCES   := $(call design_files,design.json)

SDC_HELPER := /opt/signoff/sdc.tcl

.PHONY: unit help tech check-withdrawn synth-slice synth-top equiv-slice equiv-slice-placed \
        check-placed-slice check-freeze bench-misses test ci ci-test ci-layout signoff-bench signoff-bench-slice \
        signoff-bench-top signoff-bench-releases signoff-early signoff signoff-earlier FORCE

help:
	@echo 'make tech | check-withdrawn | synth-slice | synth-top | equiv-slice | test | ci | signoff-early | signoff | views | check-views | check-withdrawn-views'
	@echo 'release 1.1: make eco-tree | eco-bench | eco-bench-frozen | eco-bench-mutants | eco-bench-start | synth-eco-top | patch-top | equiv-eco-top | views-eco'
	@echo 'release 1.2: make views-slice-hold | hold-top | equiv-hold-top | views-hold | check-view-timing-hold | check-port-hold | signoff-earlier'
	@echo 'release 1.3: make input-wires-released | isolate-slice | isolate-slice-cases | equiv-iso-slice | views-slice-iso | iso-top | views-iso | check-boundary-iso | check-top-ports-iso'

# Stage keys
# A key holds the hash of a stage's inputs and settings. It is rewritten only
# when that hash changes, so a stage is redone when its inputs change in
# content, whatever their dates. Each writer takes its own temporary file,
# because CI's parts may check one key at the same time.
define write-key
	@mkdir -p $(@D)
	@new=$@.$$$$.new; { sha256sum $(sort $(1)); echo '$(2)'; } | sha256sum > $$new; \
	if cmp -s $$new $@; then rm -f $$new; else mv -f $$new $@; fi
endef

# Technology set-up
$(BUILD)/tech/platform.key: FORCE
	@mkdir -p $(@D)
	@new=$@.$$$$.new; { sha256sum flow/tech/make_platform.py; cd $(KIT_PLATFORM) && find . -type f -print0 | sort -z \
	    | xargs -0 sha256sum; } | sha256sum > $$new; \
	if cmp -s $$new $@; then rm -f $$new; else mv -f $$new $@; fi

$(PLATFORM): $(BUILD)/tech/platform.key
	$(PYTHON) flow/tech/make_platform.py --source $(KIT_PLATFORM) --dest $(PLATFORM_DIR) --record $@

tech: $(PLATFORM)

# The withdrawn shape must fail to link, and a released one must link.
LINK_CHECK = env PLATFORM_DIR=$(1) NETLIST=tests/cases/$(2).v TOP=$(2) $(PNR_RUN) flow/tech/link_check.tcl

check-withdrawn: $(PLATFORM)
	@mkdir -p $(BUILD)/tech
	$(call LINK_CHECK,$(PLATFORM_DIR),released_shape) > $(BUILD)/tech/released_shape.log 2>&1 \
	    || { cat $(BUILD)/tech/released_shape.log; exit 1; }
	@grep -h '^LINK PASS' $(BUILD)/tech/released_shape.log
	@if $(call LINK_CHECK,$(PLATFORM_DIR),withdrawn_shape) > $(BUILD)/tech/withdrawn_shape.log 2>&1; then \
	    echo 'check-withdrawn: fakeram_256x64 linked against the run-time platform'; exit 1; fi
	@grep -q 'LINK FAIL withdrawn_shape' $(BUILD)/tech/withdrawn_shape.log \
	    && grep -q 'master fakeram_256x64 not found' $(BUILD)/tech/withdrawn_shape.log \
	    || { cat $(BUILD)/tech/withdrawn_shape.log; echo 'check-withdrawn: failed for another reason'; exit 1; }
	@grep -h '^LINK FAIL\|fakeram_256x64 not found' $(BUILD)/tech/withdrawn_shape.log
	@echo 'check-withdrawn: PASS (the withdrawn shape fails to link, as it must)'

# Synthesis
SLICE_SYNTH := $(BUILD)/oam_slice/synth
TOP_SYNTH   := $(BUILD)/nightjar_oam/synth

$(SLICE_SYNTH)/inputs.key: FORCE $(PLATFORM)
	$(call write-key,$(SLICE_SOURCES) tools/synth.tcl tools/tools.mk constraints/oam_slice.sdc $(SDC_HELPER) \
	    $(BUILD)/tech/platform.key,$(TOOL_VERSIONS) $(TOOL_THREADS) $(SLICE_SOURCES))

$(SLICE_SYNTH)/oam_slice.v: $(SLICE_SYNTH)/inputs.key
	$(call synthesize,oam_slice,$(SLICE_SOURCES),constraints/oam_slice.sdc,)

synth-slice: $(SLICE_SYNTH)/oam_slice.v

# The top takes the slice as a black box, timed by the slice's slow view once
# its layout has written one.
SLICE_SLOW_LIB ?= $(BUILD)/oam_slice/abstract/oam_slice_slow.lib
TOP_BLOCK_LIBS := $(wildcard $(SLICE_SLOW_LIB))

$(TOP_SYNTH)/inputs.key: FORCE $(PLATFORM)
	$(call write-key,$(TOP_SOURCES) tools/synth.tcl tools/tools.mk constraints/nightjar_oam.sdc $(SDC_HELPER) \
	    $(BUILD)/tech/platform.key $(TOP_BLOCK_LIBS),$(TOOL_VERSIONS) $(TOOL_THREADS) $(TOP_SOURCES) $(TOP_BLOCK_LIBS))

$(TOP_SYNTH)/nightjar_oam.v: $(TOP_SYNTH)/inputs.key
	$(call synthesize,nightjar_oam,$(TOP_SOURCES),constraints/nightjar_oam.sdc,oam_slice,$(TOP_BLOCK_LIBS))

synth-top: $(TOP_SYNTH)/nightjar_oam.v

# Equivalence of the slice with its RTL
EQUIV_INPUTS := $(SLICE_SOURCES) $(EQUIV_FILES)

$(EQUIV_DIR)/oam_slice.key: FORCE $(SLICE_SYNTH)/oam_slice.v
	$(call write-key,$(SLICE_SYNTH)/oam_slice.v $(EQUIV_INPUTS),$(TOOL_VERSIONS))

$(EQUIV_DIR)/oam_slice.pass: $(EQUIV_DIR)/oam_slice.key
	$(call equivalence,oam_slice,$(SLICE_SOURCES),$(SLICE_SYNTH)/oam_slice.v,$(SLICE_SYNTH)/stages,$(EQUIV_DIR)/oam_slice)
	@cp $< $@

equiv-slice: $(EQUIV_DIR)/oam_slice.pass
	$(call equivalence-answer,$(EQUIV_DIR)/oam_slice)

# The slice through global placement
# The layout's own make include names the target and its database.
SLICE_PLACE_TARGET ?= place-slice
SLICE_PLACED_ODB   ?= $(BUILD)/oam_slice/layout/results/asap7/oam_slice/base/3_3_place_gp.odb
SLICE_LAYOUT_LOGS  ?= $(BUILD)/oam_slice/layout/logs/asap7/oam_slice/base
PLACED             := $(BUILD)/signoff/placed

# Netlist and DEF of the placed slice, for equivalence and the early sign-off
$(PLACED)/oam_slice.key: FORCE $(SLICE_PLACED_ODB)
	$(call write-key,$(SLICE_PLACED_ODB) .ci/write_placed.tcl,$(TOOL_VERSIONS))

$(PLACED)/oam_slice.def: $(PLACED)/oam_slice.key
	env ODB=$(SLICE_PLACED_ODB) DEF=$@ NETLIST=$(PLACED)/oam_slice.v $(PNR_RUN) .ci/write_placed.tcl \
	    > $(PLACED)/write.log 2>&1 || { cat $(PLACED)/write.log; exit 1; }

# An unconstrained endpoint, an SDC line that matches nothing, a misplaced macro
# or an unconnected supply pin fails the placed slice.
check-placed-slice: $(PLACED)/oam_slice.def
	env ODB=$(SLICE_PLACED_ODB) SDC=constraints/oam_slice.sdc PLATFORM_DIR=$(PLATFORM_DIR) \
	    $(PNR_RUN) .ci/placed_checks.tcl > $(PLACED)/checks.log 2>&1 || { cat $(PLACED)/checks.log; exit 1; }
	@if sed -n '/^SDC BEGIN/,/^SDC END/p' $(PLACED)/checks.log | grep 'not found\|ERROR'; then \
	    echo 'check-placed-slice: the SDC names objects that the placed slice lacks'; exit 1; fi
	@ls $(SLICE_LAYOUT_LOGS)/*.log > /dev/null
	@if grep -h 'STA-[0-9]*\].* not found' $(SLICE_LAYOUT_LOGS)/*.log; then \
	    echo 'check-placed-slice: the flow read an SDC line that matches nothing'; exit 1; fi
	@grep -h '^PLACED CHECKS' $(PLACED)/checks.log

$(EQUIV_DIR)/oam_slice_placed.key: FORCE $(PLACED)/oam_slice.def
	$(call write-key,$(PLACED)/oam_slice.v $(EQUIV_INPUTS),$(TOOL_VERSIONS))

$(EQUIV_DIR)/oam_slice_placed.pass: $(EQUIV_DIR)/oam_slice_placed.key
	$(call equivalence,oam_slice,$(SLICE_SOURCES),$(PLACED)/oam_slice.v,$(SLICE_SYNTH)/stages,$(EQUIV_DIR)/oam_slice_placed)
	@cp $< $@

equiv-slice-placed: $(EQUIV_DIR)/oam_slice_placed.pass
	$(call equivalence-answer,$(EQUIV_DIR)/oam_slice_placed)

# Sign-off
SIGNOFF_JOBS ?= 8

# Coverage is judged from RTL freeze on, so it runs with the bench. Releases
# 1.2 and 1.3 have release 1.1's RTL and bench, so that bench runs once,
# under 1.3, as does the slice's under release 1.0.
signoff-bench: signoff-bench-slice signoff-bench-top signoff-bench-releases

signoff-bench-slice:
	signoff run signoff/oam_slice.toml --only lock,design,bench,mutants,coverage -j $(SIGNOFF_JOBS)

signoff-bench-top:
	signoff run signoff/nightjar_oam.toml --only lock,design,bench,mutants,coverage -j $(SIGNOFF_JOBS)

signoff-bench-releases: eco-tree
	signoff run signoff/nightjar_oam_eco.toml --only lock -j $(SIGNOFF_JOBS)
	signoff run signoff/nightjar_oam_hold.toml --only lock -j $(SIGNOFF_JOBS)
	signoff run signoff/oam_slice_iso.toml --only lock,design -j $(SIGNOFF_JOBS)
	signoff run signoff/nightjar_oam_iso.toml --only lock,design,bench -j $(SIGNOFF_JOBS)

signoff-early: $(PLACED)/oam_slice.def $(TOP_SYNTH)/nightjar_oam.v
	signoff run signoff/oam_slice.toml --early $(PLACED)/oam_slice.def
	signoff run signoff/nightjar_oam.toml --early $(TOP_SYNTH)/nightjar_oam.v

# Whole sign-off of the current release, whose layouts are release 1.3's
# Every level is built to GDS through releases 1.0, 1.1, 1.2 and 1.3, ECOs
# included: both levels and their timing ECO, the functional ECO of release
# 1.1, the slice's views on sign-off's extraction and the port hold ECO of
# release 1.2, and the isolation of the slice's inputs with release 1.2's top
# on the new slices. Release 1.3's levels are signed off whole under the
# release bars, and the own checks run on their hierarchy. Every step runs,
# its verdict goes to the verdict file, and the target fails at the end if any
# step failed.
VERDICTS := $(BUILD)/signoff/verdicts.tsv

define verdict
	@log=$(BUILD)/signoff/$(1).log; \
	if $(2) > $$log 2>&1; then status=PASS; else status=FAIL; fi; \
	printf '%s\t%s\t%s\n' '$(1)' $$status "$$(grep -v -e '^\s*$$' -e '^make\[' $$log | tail -1)" >> $(or $(3),$(VERDICTS)); \
	echo "$(1): $$status ($$log)"
endef

signoff:
	$(MAKE) eco-slice
	$(MAKE) abstract-slice
	$(MAKE) eco-top
	$(MAKE) patch-top
	$(MAKE) views-slice-hold hold-top
	$(MAKE) views-slice-iso iso-top
	$(MAKE) views
	@mkdir -p $(dir $(VERDICTS)) && : > $(VERDICTS)
	$(call verdict,signoff_oam_slice_iso,signoff run signoff/oam_slice_iso.toml --release -j $(SIGNOFF_JOBS))
	$(call verdict,signoff_nightjar_oam_iso,signoff run signoff/nightjar_oam_iso.toml --release -j $(SIGNOFF_JOBS))
	$(call verdict,equivalence_slice,$(MAKE) equiv-iso-slice)
	$(call verdict,equivalence_top,$(MAKE) equiv-iso-top)
	$(call verdict,flat_timing,$(MAKE) flat-timing-iso)
	$(call verdict,boundary_ends,$(MAKE) check-boundary-iso)
	$(call verdict,top_ports,$(MAKE) check-top-ports-iso)
	$(call verdict,port_hold,$(MAKE) check-port-hold-cases check-port-hold-iso)
	$(call verdict,floorplan_slice,$(MAKE) check-floorplan-iso)
	$(call verdict,floorplan_top,$(MAKE) check-floorplan-iso-top)
	$(call verdict,slvt_share,$(MAKE) check-vt-iso)
	$(call verdict,ir_split,$(MAKE) check-ir-split-iso)
	$(call verdict,xstate_rtl,$(MAKE) check-xstate-iso)
	$(call verdict,xstate_gates,$(MAKE) check-xstate-iso XCHECK_LEVEL=gates)
	$(call verdict,scan_flush,$(MAKE) scan-flush-iso)
	$(call verdict,views_read_back,$(MAKE) check-views-iso)
	$(call verdict,view_timing,$(MAKE) check-view-timing-iso)
	$(call verdict,withdrawn_views,$(MAKE) check-withdrawn-views-iso)
	$(call verdict,bench_misses_1_0,$(MAKE) bench-misses)
	$(PYTHON) scripts/verdicts.py $(VERDICTS)

# Whole sign-off of releases 1.0, 1.1 and 1.2: the released slice, which
# all three share, and the top of each
EARLIER_VERDICTS := $(BUILD)/signoff/verdicts_earlier.tsv

signoff-earlier:
	$(MAKE) eco-slice
	$(MAKE) abstract-slice
	$(MAKE) eco-top
	$(MAKE) patch-top
	$(MAKE) views-slice-hold hold-top
	@mkdir -p $(dir $(EARLIER_VERDICTS)) && : > $(EARLIER_VERDICTS)
	$(call verdict,signoff_oam_slice,signoff run signoff/oam_slice.toml -j $(SIGNOFF_JOBS),$(EARLIER_VERDICTS))
	$(call verdict,signoff_nightjar_oam,signoff run signoff/nightjar_oam.toml -j $(SIGNOFF_JOBS),$(EARLIER_VERDICTS))
	$(call verdict,signoff_nightjar_oam_eco,signoff run signoff/nightjar_oam_eco.toml -j $(SIGNOFF_JOBS),$(EARLIER_VERDICTS))
	$(call verdict,signoff_nightjar_oam_hold,signoff run signoff/nightjar_oam_hold.toml --release -j $(SIGNOFF_JOBS),$(EARLIER_VERDICTS))
	$(PYTHON) scripts/verdicts.py $(EARLIER_VERDICTS)

# Tests
UNIT := $(BUILD)/unit
CLOCK_GATE_BENCH = tb/unit/clock_gate_tb.sv rtl/common/clock_gate.sv $(SIM_CELL_MODELS)

# The clock-gate bench must also fail on the wiring that the second review
# rejected (test enable on test_mode).
unit:
	$(call simulate,clock_gate_tb,$(CLOCK_GATE_BENCH),$(UNIT)/clock_gate.log,)
	$(call simulate-fails,clock_gate_tb,$(CLOCK_GATE_BENCH),$(UNIT)/clock_gate_wrong.log,+wrong_wiring,disabled gate passed)
	$(call simulate,oam_slice_unit_tb,-F tb/unit/unit.f,$(UNIT)/oam_slice.log,)

# Runs of the top testbench that fail on the frozen RTL stay listed, with the
# first failure that each must still print.
BENCH_MISSES ?= tests/cases/bench_misses.tsv

bench-misses:
	$(call simulate-misses,nightjar_oam_tb,-f tb/bench.f,$(BUILD)/misses,$(SIM_THREAD_OPTIONS),$(BENCH_MISSES))
	@echo "bench-misses: PASS, $$(awk -F'\t' '$$1 != "" && $$1 !~ /^#/' $(BENCH_MISSES) | wc -l) runs fail on release 1.0 as listed"

# The RTL is frozen: a changed file needs a manifest line with its reason.
check-freeze:
	$(PYTHON) scripts/check_freeze.py
	$(PYTHON) scripts/check_freeze.py --folder tb --manifest runs/tb_freeze.tsv

test: check-withdrawn check-freeze unit bench-misses eco-bench eco-bench-frozen eco-bench-cases eco-bench-mutants eco-bench-start \
      check-xstate check-vt-cases \
      check-ir-split-cases scan-trace-cases
	$(PYTHON) -m pytest -p no:cacheprovider tests -q

# Continuous integration
FLOORPLAN_CHECK_TARGET ?= check-floorplan

# The five parts share only the run-time platform and the patched tree, which
# are made first. Each part runs its own steps one at a time, and its output
# is printed whole when it ends.
CI_PARTS := signoff-bench-slice signoff-bench-top signoff-bench-releases ci-test ci-layout

ci:
	$(MAKE) --no-print-directory tech eco-tree
	$(MAKE) --no-print-directory -j $(words $(CI_PARTS)) --output-sync=recurse $(CI_PARTS)

ci-test:
	$(MAKE) --no-print-directory -j1 test

ci-layout:
	$(MAKE) --no-print-directory -j1 synth-slice synth-top
	$(MAKE) --no-print-directory -j1 $(SLICE_PLACE_TARGET)
	$(MAKE) --no-print-directory -j1 check-placed-slice equiv-slice-placed signoff-early
	$(MAKE) --no-print-directory -j1 $(FLOORPLAN_CHECK_TARGET)

FORCE:
