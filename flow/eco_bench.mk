# Top testbench of release 1.1 on the patched tree, and its new checks on 1.0

# This file is read ahead of flow/patch.mk, so names from there are used only
# in recipes.
ECO_TREE          := $(BUILD)/eco/src
ECO_BENCH_LOGS    := $(BUILD)/eco/bench
ECO_BENCH_LIST    := $(BUILD)/eco/bench.f
ECO_FROZEN_LIST   := $(BUILD)/eco/frozen_bench.f
ECO_CHECKS_ON_1_0 ?= tests/cases/eco_checks_on_1_0.tsv
ECO_CHECK_CASES   ?= tests/cases/eco_check_cases.tsv
ECO_CASE_LOGS     := $(BUILD)/eco/cases

.PHONY: eco-bench eco-bench-frozen eco-bench-cases eco-bench-mutants eco-bench-start

# A run is one word, its plusargs joined by '|'
ECO_RUNS = $(shell $(PYTHON) -c 'import json, sys; \
    print(" ".join(p.replace(" ", "|") for p in json.load(open(sys.argv[1]))["bench"]["plusargs"]))' $(ECO_DESIGN))

# Runs that the design file leaves out, so that the sign-off's bench check
# keeps its twelve runs within the seconds that the file gives them. Each
# line of the list is a run, its plusargs parted by spaces.
ECO_MORE_RUNS_LIST ?= tests/cases/eco_more_runs.txt
ECO_MORE_RUNS = $(shell awk '$$1 != "" && $$1 !~ /^\#/ {$$1 = $$1; gsub(/ /, "|"); print}' $(ECO_MORE_RUNS_LIST))

eco_run_name = $(patsubst +test=%,%,$(firstword $(subst |, ,$(1))))

# The patched tree, named from the checkout's root
$(ECO_BENCH_LIST): $(ECO_TREE)/applied
	sed '/./s|^|$(ECO_TREE)/|' $(ECO_TREE)/tb/bench.f > $@

# The frozen RTL under the patched testbench
$(ECO_FROZEN_LIST): $(ECO_TREE)/applied
	sed 's|^tb/|$(ECO_TREE)/tb/|' $(ECO_TREE)/tb/bench.f > $@

define eco-bench-run
$(call simulate,nightjar_oam_tb,-f $(ECO_BENCH_LIST),$(ECO_BENCH_LOGS)/$(call eco_run_name,$(1)).log,$(SIM_THREAD_OPTIONS) $(subst |, ,$(1)))

endef

# Every run of the ECO's design file, and of the list beside it, must print
# BENCH PASS.
eco-bench: $(ECO_BENCH_LIST)
	@test -n '$(strip $(ECO_RUNS))' || { echo '$(ECO_DESIGN) lists no bench runs'; exit 1; }
	@test -f $(ECO_MORE_RUNS_LIST) || { echo '$(ECO_MORE_RUNS_LIST) is missing'; exit 1; }
	@test -n '$(strip $(ECO_MORE_RUNS))' || { echo '$(ECO_MORE_RUNS_LIST) lists no runs'; exit 1; }
	$(foreach run,$(ECO_RUNS) $(ECO_MORE_RUNS),$(call eco-bench-run,$(run)))

# Each listed run must fail on release 1.0 with its listed first failure.
eco-bench-frozen: $(ECO_FROZEN_LIST)
	$(call simulate-misses,nightjar_oam_tb,-f $(ECO_FROZEN_LIST),$(BUILD)/eco/frozen,$(SIM_THREAD_OPTIONS),$(ECO_CHECKS_ON_1_0))

# Broken cases of the new checks
# A row's first field is a run and its plusargs joined by '|'. Each row goes
# to the misses macro alone, as a one-row list that names the run only, with
# the row's plusargs as options, and logs in a folder of its own, because
# rows may share a run.
ECO_CASE_ROWS = $(shell awk -F'\t' '$$1 != "" && $$1 !~ /^\#/ {print $$1}' $(ECO_CHECK_CASES))

eco_case_name = $(subst =,_,$(subst +,,$(subst |,_,$(1))))

define eco-case-run
@mkdir -p $(ECO_CASE_LOGS)
@awk -F'\t' -v OFS='\t' -v row='$(1)' '$$1 == row {sub(/[|].*/, "", $$1); print}' $(ECO_CHECK_CASES) \
    > $(ECO_CASE_LOGS)/$(call eco_case_name,$(1)).tsv
$(call simulate-misses,nightjar_oam_tb,-f $(ECO_BENCH_LIST),$(ECO_CASE_LOGS)/$(call eco_case_name,$(1)),$(SIM_THREAD_OPTIONS) $(wordlist 2,$(words $(subst |, ,$(1))),$(subst |, ,$(1))),$(ECO_CASE_LOGS)/$(call eco_case_name,$(1)).tsv)

endef

# Each row must fail on the patched tree with its listed first failure.
eco-bench-cases: $(ECO_BENCH_LIST)
	@test -f $(ECO_CHECK_CASES) || { echo '$(ECO_CHECK_CASES) is missing'; exit 1; }
	@test -n '$(strip $(ECO_CASE_ROWS))' || { echo '$(ECO_CHECK_CASES) lists no runs'; exit 1; }
	$(foreach row,$(ECO_CASE_ROWS),$(call eco-case-run,$(row)))

# Mutants of the patched RTL that the bench must catch
# A row's first field is a run and a mutant joined by '|'. The mutant is the
# sed script of that name in tests/cases/eco_mutants/, applied to every RTL
# file of a copy of the patched tree, and it must change exactly one line, so
# that a script that no longer matches fails the row instead of running the
# unchanged design.
ECO_MUTANTS     ?= tests/cases/eco_mutants/mutants.tsv
ECO_MUTANT_SEDS := tests/cases/eco_mutants
ECO_MUTANT_LOGS := $(BUILD)/eco/mutants

ECO_MUTANT_ROWS = $(shell awk -F'\t' '$$1 != "" && $$1 !~ /^\#/ {print $$1}' $(ECO_MUTANTS))

eco_mutant_name = $(word 2,$(subst |, ,$(1)))
eco_mutant_dir  = $(ECO_MUTANT_LOGS)/$(subst |,_,$(1))

define eco-mutant-run
@test -f $(ECO_MUTANT_SEDS)/$(call eco_mutant_name,$(1)).sed || { echo 'row $(1) names no sed script'; exit 1; }
@rm -rf $(call eco_mutant_dir,$(1)) && mkdir -p $(call eco_mutant_dir,$(1))
@cp -r $(ECO_TREE)/rtl $(ECO_TREE)/tb $(call eco_mutant_dir,$(1))/
@find $(call eco_mutant_dir,$(1))/rtl -name '*.sv' -exec sed -i -f $(ECO_MUTANT_SEDS)/$(call eco_mutant_name,$(1)).sed {} +
@diff -r $(ECO_TREE)/rtl $(call eco_mutant_dir,$(1))/rtl > $(call eco_mutant_dir,$(1))/mutant.diff || true
@test "$$(grep -c '^>' $(call eco_mutant_dir,$(1))/mutant.diff)" = 1 -a "$$(grep -c '^<' $(call eco_mutant_dir,$(1))/mutant.diff)" = 1 \
    || { echo '$(call eco_mutant_name,$(1)).sed must change exactly one line of the patched RTL:'; cat $(call eco_mutant_dir,$(1))/mutant.diff; exit 1; }
@cat $(call eco_mutant_dir,$(1))/mutant.diff
@sed '/./s|^|$(call eco_mutant_dir,$(1))/|' $(call eco_mutant_dir,$(1))/tb/bench.f > $(call eco_mutant_dir,$(1))/bench.f
@awk -F'\t' -v OFS='\t' -v row='$(1)' '$$1 == row {sub(/[|].*/, "", $$1); print}' $(ECO_MUTANTS) \
    > $(call eco_mutant_dir,$(1))/row.tsv
$(call simulate-misses,nightjar_oam_tb,-f $(call eco_mutant_dir,$(1))/bench.f,$(call eco_mutant_dir,$(1)),$(SIM_THREAD_OPTIONS),$(call eco_mutant_dir,$(1))/row.tsv)

endef

# Each row must fail on its mutant with its listed first failure.
eco-bench-mutants: $(ECO_TREE)/applied
	@test -f $(ECO_MUTANTS) || { echo '$(ECO_MUTANTS) is missing'; exit 1; }
	@test -n '$(strip $(ECO_MUTANT_ROWS))' || { echo '$(ECO_MUTANTS) lists no mutants'; exit 1; }
	$(foreach row,$(ECO_MUTANT_ROWS),$(call eco-mutant-run,$(row)))

# Random starts of the slice's checks
# The checks that the testbench binds into each slice wait until their module
# has sampled its reset low. From random starts of the design, the run of the
# three resets must pass. With every check taken as having seen its reset
# from the start, the same runs must fail on one of the checks.
ECO_START_SEEDS ?= 1 2 3
ECO_START_LOGS  := $(BUILD)/eco/start
ECO_START_CASE  ?= tests/cases/slice_checks/guard_off.sed
ECO_START_ROWS  ?= tests/cases/slice_checks/guard_off.tsv
ECO_START_TREE  := $(ECO_START_LOGS)/guard_off

define eco-start-run
$(call simulate,nightjar_oam_tb,-f $(ECO_BENCH_LIST),$(ECO_START_LOGS)/reset_all_$(1).log,$(SIM_THREAD_OPTIONS) $(call sim-random-start,$(1),nightjar_oam) +test=reset_all)
$(call simulate-misses,nightjar_oam_tb,-f $(ECO_START_TREE)/bench.f,$(ECO_START_TREE)/seed_$(1),$(SIM_THREAD_OPTIONS) $(call sim-random-start,$(1),nightjar_oam),$(ECO_START_ROWS))

endef

eco-bench-start: $(ECO_BENCH_LIST)
	@rm -rf $(ECO_START_TREE) && mkdir -p $(ECO_START_TREE)
	@cp -r $(ECO_TREE)/rtl $(ECO_TREE)/tb $(ECO_START_TREE)/
	@sed -i -f $(ECO_START_CASE) $(ECO_START_TREE)/tb/slice_checks.sv
	@test "$$(diff $(ECO_TREE)/tb/slice_checks.sv $(ECO_START_TREE)/tb/slice_checks.sv | grep -c '^>')" = 1 \
	    || { echo '$(ECO_START_CASE) must change exactly the line of the checks'"'"' guard'; exit 1; }
	@sed '/./s|^|$(ECO_START_TREE)/|' $(ECO_START_TREE)/tb/bench.f > $(ECO_START_TREE)/bench.f
	$(foreach seed,$(ECO_START_SEEDS),$(call eco-start-run,$(seed)))
