# Own checks of the block beyond the sign-off command's

OWN_CHECKS := $(BUILD)/own_checks

.PHONY: check-xstate check-xstate-cases xcheck-cells check-vt check-vt-cases check-ir-split \
        check-ir-split-cases own-checks-cases

# Control outputs after reset
# XCHECK_LEVEL=gates runs the bench on the two netlists in place of the RTL.
XCHECK_DIR        := $(OWN_CHECKS)/xcheck
XCHECK_BENCH      := tb/xcheck/xcheck_tb.sv
XCHECK_CASES      := tests/cases/xcheck
XCHECK_LEVEL      ?= rtl
XCHECK_SRAM_MODEL := rtl/models/fakeram7_256x32.sv
XCHECK_ICG_MODEL  := tb/unit/ICGx1_ASAP7_75t_R.sv

XCHECK_TOP_NETLIST   ?= $(TOP_SYNTH)/nightjar_oam.v
XCHECK_SLICE_NETLIST ?= $(SLICE_SYNTH)/oam_slice.v

XCHECK_RTL    = $(TOP_SOURCES) $(XCHECK_SRAM_MODEL) $(XCHECK_ICG_MODEL)
XCHECK_GATES  = $(XCHECK_TOP_NETLIST) $(XCHECK_SLICE_NETLIST) $(XCHECK_SRAM_MODEL) $(XCHECK_CELL_FILES) \
                $(SIM_GATE_OPTIONS)
XCHECK_DUT    = $(if $(filter gates,$(XCHECK_LEVEL)),$(XCHECK_GATES),$(XCHECK_RTL))

# Kit cell models for the netlists
# The kit models only its RVT cells, so the LVT and SLVT models are copies of
# them renamed at run time.
KIT_CELL_MODELS    = $(sort $(wildcard $(KIT_PLATFORM)/verilog/stdcell/asap7sc7p5t_*_RVT_TT_*.v))
XCHECK_CELLS      := $(XCHECK_DIR)/cells
XCHECK_CELL_FILES  = $(KIT_CELL_MODELS) $(foreach model,$(notdir $(KIT_CELL_MODELS)), \
                       $(foreach vt,LVT SLVT,$(XCHECK_CELLS)/$(subst RVT,$(vt),$(model))))

xcheck-cells:
	@test -n '$(KIT_CELL_MODELS)' || { echo 'xcheck-cells: no cell models in $(KIT_PLATFORM)/verilog/stdcell'; exit 1; }
	rm -rf $(XCHECK_CELLS) && mkdir -p $(XCHECK_CELLS)
	for model in $(KIT_CELL_MODELS); do \
	    name=$$(basename $$model); \
	    for vt in L SL; do \
	        sed -E "s/_ASAP7_75t_R\b/_ASAP7_75t_$$vt/g" $$model > $(XCHECK_CELLS)/$${name/RVT/$${vt}VT}; \
	    done; \
	done

check-xstate: check-xstate-cases $(if $(filter gates,$(XCHECK_LEVEL)),xcheck-cells)
	$(call simulate,xcheck_tb,$(XCHECK_DUT) $(XCHECK_BENCH),$(XCHECK_DIR)/$(XCHECK_LEVEL).log,$(SIM_THREAD_OPTIONS))

# The stand-in must pass whole and fail with either register left without
# reset, and the RTL must fail with the sticky alarm-drop bit left without it.
XCHECK_STUB   := $(XCHECK_CASES)/nightjar_oam_stub.sv $(XCHECK_BENCH)
XCHECK_MUTANT := $(XCHECK_DIR)/irq_ctrl_drop_unreset.sv

check-xstate-cases:
	$(call simulate,xcheck_tb,$(XCHECK_STUB),$(XCHECK_DIR)/stub.log,$(SIM_THREAD_OPTIONS))
	$(call simulate-fails,xcheck_tb,$(XCHECK_STUB),$(XCHECK_DIR)/stub_irq.log,$(SIM_THREAD_OPTIONS) +unreset=irq,control output irq is x)
	$(call simulate-fails,xcheck_tb,$(XCHECK_STUB),$(XCHECK_DIR)/stub_cmd_count.log,$(SIM_THREAD_OPTIONS) +unreset=cmd_count,control output fr_cmd_valid\[5\] is x)
	sed -f $(XCHECK_CASES)/irq_ctrl_drop_unreset.sed rtl/top/irq_ctrl.sv > $(XCHECK_MUTANT)
	@if cmp -s rtl/top/irq_ctrl.sv $(XCHECK_MUTANT); then \
	    echo 'check-xstate-cases: irq_ctrl_drop_unreset.sed no longer changes the RTL'; exit 1; fi
	$(call simulate-fails,xcheck_tb,$(filter-out rtl/top/irq_ctrl.sv,$(XCHECK_RTL)) $(XCHECK_MUTANT) $(XCHECK_BENCH),$(XCHECK_DIR)/irq_ctrl_drop_unreset.log,$(SIM_THREAD_OPTIONS),control output irq is x)

# SLVT share of both final layouts
VT_SLICE_LAYOUT ?= $(SLICE_FINAL)/6_final.def
VT_TOP_LAYOUT   ?= $(TOP_FINAL)/6_final.def

check-vt: check-vt-cases
	$(PYTHON) scripts/check_vt.py --slice $(VT_SLICE_LAYOUT) --top $(VT_TOP_LAYOUT)

check-vt-cases:
	$(PYTHON) scripts/check_vt.py --cases tests/cases/vt/cases.json

# Static IR drop of each level against its share
IR_SLICE_REPORT ?= $(BUILD)/signoff/oam_slice/report.json
IR_TOP_REPORT   ?= $(BUILD)/signoff/nightjar_oam/report.json

check-ir-split: check-ir-split-cases
	$(PYTHON) scripts/check_ir_split.py $(IR_SLICE_REPORT) $(IR_TOP_REPORT)

check-ir-split-cases:
	$(PYTHON) scripts/check_ir_split.py --cases tests/cases/ir/cases.json

own-checks-cases: check-xstate-cases check-vt-cases check-ir-split-cases
