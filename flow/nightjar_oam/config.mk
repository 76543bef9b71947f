# Layout settings of the top

TOP_FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_DIR  := $(abspath $(TOP_FLOW_DIR)/../..)

export DESIGN_NAME     = nightjar_oam
export DESIGN_NICKNAME = nightjar_oam
export PLATFORM        = asap7
export PLATFORM_DIR   ?= $(PROJECT_DIR)/build/platform/asap7
export WORK_HOME      ?= $(PROJECT_DIR)/build/nightjar_oam/layout
export FLOW_DIR        = $(PROJECT_DIR)/flow

# Inputs
export SYNTH_NETLIST_FILES ?= $(PROJECT_DIR)/build/nightjar_oam/synth/nightjar_oam.v
export SDC_FILE            ?= $(PROJECT_DIR)/constraints/nightjar_oam.sdc
SLICE_ABSTRACT             ?= $(PROJECT_DIR)/build/oam_slice/abstract

export ADDITIONAL_LEFS = $(SLICE_ABSTRACT)/oam_slice.lef
export ADDITIONAL_GDS  = $(PROJECT_DIR)/build/oam_slice/layout/results/asap7/oam_slice/eco/6_final.gds

# Libraries and corners
export ASAP7_USE_VT    = RVT LVT SLVT
export CORNER          = WC
export CORNERS         = slow fast
export SLOW_LIB_FILES  = $(WC_NLDM_LIB_FILES) $(SLICE_ABSTRACT)/oam_slice_slow.lib
export FAST_LIB_FILES  = $(BC_NLDM_LIB_FILES) $(SLICE_ABSTRACT)/oam_slice_fast.lib

# Floorplan
# The outline file is derived from the slice's abstract by outline.py.
TOP_OUTLINE ?= $(WORK_HOME)/outline.mk
-include $(TOP_OUTLINE)

export FOOTPRINT_TCL       = $(TOP_FLOW_DIR)/floorplan.tcl
export POST_FLOORPLAN_TCL  = $(FLOW_DIR)/scan/swap_flops.tcl
export TAPCELL_TCL         = $(TOP_FLOW_DIR)/tapcell.tcl
export PDN_TCL             = $(TOP_FLOW_DIR)/pdn.tcl
export POST_PDN_TCL        = $(TOP_FLOW_DIR)/post_pdn.tcl

export MACRO_PLACE_HALO    = 1 1
export MACRO_ROWS_HALO_X   = 1
export MACRO_ROWS_HALO_Y   = 0.54
export TOP_PIN_PITCH       = 0.144
export TOP_COLUMN_LANE     = 5

# Routing layers: M8 and M9 carry power only.
export MIN_ROUTING_LAYER     = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER     = M7
export IO_PLACER_H           = M4
export IO_PLACER_V           = M5

# Placement
export PLACE_DENSITY                 = 0.60
export GPL_TIMING_DRIVEN             = 1
export GPL_ROUTABILITY_DRIVEN        = 1
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_DIR)/scan/stitch.tcl
export POST_GLOBAL_PLACE_TCL         = $(FLOW_DIR)/oam_slice/post_global_place.tcl
export POST_DETAIL_PLACE_TCL         = $(FLOW_DIR)/oam_slice/post_detail_place.tcl
export SKIP_REPORT_METRICS           = 1

# Scan: two chains in clk, one in each other domain
export SCAN_CHAINS        = clk:32 clk:33 axi_clk:34 alarm_clk:35
export SCAN_SYNC_PATTERNS = *u_sync_* u_*_reset

# Final report
# The platform gives M8 and M9 no resistance, which stops the grid analysis.
export PRE_FINAL_REPORT_TCL = $(TOP_FLOW_DIR)/layer_rc.tcl

# Clock tree
# Timing is repaired after the tree, once the SDC has been read again with
# the port budgets against the registers' mean clock arrival.
export TIMING_SDC             = $(PROJECT_DIR)/constraints/nightjar_oam.sdc
export PRE_CTS_TCL            = $(TOP_FLOW_DIR)/pre_cts.tcl
export POST_CTS_TCL           = $(TOP_FLOW_DIR)/post_cts.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export CTS_ARGS               = -sink_clustering_enable -repair_clock_nets -max_skew 40 \
                                -buf_list {BUFx4_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12_ASAP7_75t_R}
# The SDC's 8 ps of hold uncertainty is the only margin here. The ECO stage
# repairs hold on the extracted database with its own margin.
export HOLD_SLACK_MARGIN      = 0
export SETUP_SLACK_MARGIN     = 10

# ECO
# Sign-off reads the top's hold about 5 ps under the ECO's own figure, and
# flat timing another few ps under sign-off on paths from the slices, so the
# top keeps 10 ps.
export ECO_HOLD_MARGIN = 10

# Global route
# Hold is not repaired on the global-route estimate (pre_global_route.tcl).
export PRE_GLOBAL_ROUTE_TCL   = $(FLOW_DIR)/oam_slice/pre_global_route.tcl
