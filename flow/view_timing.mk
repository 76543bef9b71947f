# Port timing of each level's Liberty view against its netlist and parasitics

VIEW_TIMING_DIR    ?= $(BUILD)/view_timing
VIEW_TIMING_CASES  ?= $(VIEW_TIMING_DIR)/cases

# Boundary points as clock slew/input slew/output load, in ps and fF. A
# point that ends in /driver drives each input by the cell that the level's
# SDC states, with the input slew at that cell's own input.
VIEW_TIMING_POINTS ?= 10/0/4 10/10/4 40/40/16 20/160/8 10/20/4/driver

# Driver of a driven point where the level's SDC states none (the top's),
# the one that the top gives the slice
VIEW_TIMING_DRIVER ?= BUFx2_ASAP7_75t_R

# With JOINT_INPUTS set (0 or 1), the netlist side sources JOINT_INPUTS_HOOK
# and sets the router's joint-input model so. Sign-off's timer takes a gate's
# inputs one by one, as 0 does.
JOINT_INPUTS      ?=
JOINT_INPUTS_HOOK ?=

# Cores of each lane. A lane runs its jobs one after another, so there are as
# many jobs at once as lanes.
VIEW_TIMING_CPUS   ?= 0-3 4-7 8-11

.PHONY: check-view-timing check-view-timing-cases view-timing-job view-timing-session

# One session: TIMING_SIDE (netlist or view), TIMING_LEVEL, TIMING_CORNER,
# TIMING_MODE, TIMING_POINT, into TIMING_OUT. TIMING_VIEW_LIB can name a
# broken copy of the view.
TIMING_VIEW_LIB = $(VIEWS)/$(TIMING_LEVEL)/$(TIMING_LEVEL)_$(TIMING_CORNER).lib
timing_point    = $(word $(1),$(subst /, ,$(TIMING_POINT)))

view-timing-session:
	env TIMING_SIDE=$(TIMING_SIDE) TIMING_LEVEL=$(TIMING_LEVEL) \
	    TIMING_LIBS='$(call view_libs,$(TIMING_LEVEL),$(TIMING_CORNER))' \
	    TIMING_LEFS='$(call view_lefs,$(TIMING_LEVEL))' \
	    TIMING_NETLIST=$(VIEWS)/$(TIMING_LEVEL)/$(TIMING_LEVEL).v \
	    TIMING_SPEF=$(VIEWS)/$(TIMING_LEVEL)/$(TIMING_LEVEL)_$(TIMING_CORNER).spef \
	    TIMING_VIEW_LIB=$(TIMING_VIEW_LIB) TIMING_VIEW_LEF=$(VIEWS)/$(TIMING_LEVEL)/$(TIMING_LEVEL).lef \
	    TIMING_SDC=$(VIEWS)/$(TIMING_LEVEL)/sdc/$(TIMING_LEVEL)_$(TIMING_MODE)_$(TIMING_CORNER).sdc \
	    TIMING_CLOCK_SLEW=$(call timing_point,1) TIMING_INPUT_SLEW=$(call timing_point,2) TIMING_LOAD=$(call timing_point,3) \
	    TIMING_DRIVE=$(call timing_point,4) TIMING_DEFAULT_DRIVER=$(VIEW_TIMING_DRIVER) \
	    $(if $(JOINT_INPUTS),JOINT_INPUTS=$(JOINT_INPUTS) JOINT_INPUTS_HOOK=$(JOINT_INPUTS_HOOK)) \
	    TIMING_TABLE=$(TIMING_OUT)/$(TIMING_SIDE).tsv \
	    $(PNR_RUN) scripts/view_timing.tcl > $(TIMING_OUT)/$(TIMING_SIDE).log 2>&1 \
	    || { tail -5 $(TIMING_OUT)/$(TIMING_SIDE).log; exit 1; }

# One job: a level, corner and mode at every point, into TIMING_JOB_DIR.
# Every point is compared, even after one fails.
TIMING_JOB_DIR = $(VIEW_TIMING_DIR)/$(TIMING_LEVEL)_$(TIMING_CORNER)_$(TIMING_MODE)

view-timing-job:
	@bad=0; \
	for point in $(VIEW_TIMING_POINTS); do \
	    out=$(TIMING_JOB_DIR)/$${point//\//_}; mkdir -p $$out; rm -f $$out/*.tsv; \
	    for side in netlist view; do \
	        $(MAKE) --no-print-directory -s view-timing-session TIMING_SIDE=$$side TIMING_POINT=$$point TIMING_OUT=$$out \
	            < /dev/null || bad=1; \
	    done; \
	    $(PYTHON) scripts/compare_view_timing.py --netlist $$out/netlist.tsv --view $$out/view.tsv \
	        --level $(TIMING_LEVEL) --corner $(TIMING_CORNER) --mode $(TIMING_MODE) --point $$point \
	        --worst $$out/worst.tsv || bad=1; \
	done; \
	exit $$bad

VIEW_TIMING_JOBS = $(foreach level,$(VIEW_LEVELS),$(foreach corner,$(VIEW_CORNERS),$(foreach mode,$(VIEW_MODES),$(level)/$(corner)/$(mode))))

check-view-timing: | $(PLATFORM)
	@test -f $(VIEWS)/nightjar_oam/README.txt || { echo 'check-view-timing: no views under $(VIEWS); make views first'; exit 1; }
	@mkdir -p $(VIEW_TIMING_DIR)
	@jobs=($(VIEW_TIMING_JOBS)); lanes=($(VIEW_TIMING_CPUS)); \
	for lane in $${!lanes[@]}; do \
	    for (( i = lane; i < $${#jobs[@]}; i += $${#lanes[@]} )); do \
	        IFS=/ read -r level corner mode <<< "$${jobs[$$i]}"; \
	        taskset -c $${lanes[$$lane]} $(MAKE) --no-print-directory -s view-timing-job \
	            TIMING_LEVEL=$$level TIMING_CORNER=$$corner TIMING_MODE=$$mode \
	            > $(VIEW_TIMING_DIR)/$${level}_$${corner}_$$mode.log 2>&1 < /dev/null || true; \
	    done & \
	done; \
	wait; \
	bad=0; points=($(VIEW_TIMING_POINTS)); \
	head -1 $(VIEW_TIMING_DIR)/$${jobs[0]//\//_}/$${points[0]//\//_}/worst.tsv > $(VIEW_TIMING_DIR)/worst.tsv 2>/dev/null \
	    || { echo "check-view-timing: the first job wrote no worst arc"; bad=1; }; \
	for job in $${jobs[@]}; do \
	    log=$(VIEW_TIMING_DIR)/$${job//\//_}.log; \
	    verdicts=$$(grep -c '^VIEW TIMING \(PASS\|FAIL\)' $$log || true); \
	    grep -h '^VIEW TIMING \(PASS\|FAIL\)' $$log || true; \
	    if [ "$$verdicts" != $${#points[@]} ]; then \
	        echo "$$log: $$verdicts verdicts for $${#points[@]} points"; tail -5 $$log; bad=1; fi; \
	    grep -q '^VIEW TIMING FAIL' $$log && bad=1; \
	    for point in $${points[@]}; do \
	        tail -n +2 $(VIEW_TIMING_DIR)/$${job//\//_}/$${point//\//_}/worst.tsv >> $(VIEW_TIMING_DIR)/worst.tsv 2>/dev/null \
	            || { echo "$${job} $$point: no worst arc"; bad=1; }; \
	    done; \
	done; \
	echo "check-view-timing: worst arcs in $(VIEW_TIMING_DIR)/worst.tsv"; \
	exit $$bad

# Each broken view must fail with the message that its case names.
check-view-timing-cases: | $(PLATFORM)
	@test -f $(VIEWS)/nightjar_oam/README.txt || { echo 'check-view-timing-cases: no views under $(VIEWS); make views first'; exit 1; }
	$(PYTHON) tests/cases/view_timing/make_cases.py --views $(VIEWS) --cases tests/cases/view_timing/cases.tsv \
	    --out $(VIEW_TIMING_CASES)
	@bad=0; rows=0; \
	while IFS=$$'\t' read -r name level corner mode point edit expect; do \
	    case "$$name" in ''|'#'*|name) continue;; esac; \
	    rows=$$((rows + 1)); log=$(VIEW_TIMING_CASES)/$$name.log; \
	    if taskset -c $(firstword $(VIEW_TIMING_CPUS)) $(MAKE) --no-print-directory -s view-timing-job TIMING_LEVEL=$$level TIMING_CORNER=$$corner TIMING_MODE=$$mode \
	        VIEW_TIMING_POINTS=$$point TIMING_JOB_DIR=$(VIEW_TIMING_CASES)/$$name \
	        TIMING_VIEW_LIB=$(VIEW_TIMING_CASES)/$$name.lib < /dev/null > $$log 2>&1; then \
	        echo "case $$name: MISSED, the broken view passed ($$log)"; bad=1; \
	    elif grep -q -F -- "$$expect" $$log; then \
	        echo "case $$name: fails as expected: $$(grep -h -m1 -F -- "$$expect" $$log)"; \
	        grep -h '^VIEW TIMING FAIL' $$log; \
	    else \
	        echo "case $$name: MISSED, expected '$$expect' ($$log)"; tail -3 $$log; bad=1; \
	    fi; \
	done < tests/cases/view_timing/cases.tsv; \
	if [ $$rows -eq 0 ]; then echo 'check-view-timing-cases: no cases'; bad=1; fi; \
	echo "check-view-timing-cases: $$rows cases"; \
	exit $$bad
