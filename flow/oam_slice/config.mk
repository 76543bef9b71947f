# Layout settings of the hardened slice

SLICE_FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_DIR    := $(abspath $(SLICE_FLOW_DIR)/../..)

export DESIGN_NAME     = oam_slice
export DESIGN_NICKNAME = oam_slice
export PLATFORM        = asap7
export PLATFORM_DIR   ?= $(PROJECT_DIR)/build/platform/asap7
export WORK_HOME      ?= $(PROJECT_DIR)/build/oam_slice/layout
export FLOW_DIR        = $(PROJECT_DIR)/flow

# Inputs
export SYNTH_NETLIST_FILES ?= $(PROJECT_DIR)/build/oam_slice/synth/oam_slice.v
export SDC_FILE            ?= $(PROJECT_DIR)/constraints/oam_slice.sdc

export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram7_256x32.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram7_256x32.lib

# Libraries and corners
# The first threshold voltage named gives the flops, taps and clock buffers.
export ASAP7_USE_VT    = RVT LVT SLVT
export CORNER          = WC
export CORNERS         = slow fast
export SLOW_LIB_FILES  = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES  = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# Floorplan
# The outline file is derived from the netlist by outline.py.
SLICE_OUTLINE ?= $(WORK_HOME)/outline.mk
-include $(SLICE_OUTLINE)

export SLICE_UTILIZATION   = 52
export SLICE_CORE_ROWS     = 542
export SLICE_CORE_MARGIN   = 1.08

export FOOTPRINT_TCL       = $(SLICE_FLOW_DIR)/pins.tcl
export POST_FLOORPLAN_TCL  = $(FLOW_DIR)/scan/swap_flops.tcl
export MACRO_PLACEMENT_TCL = $(SLICE_FLOW_DIR)/macros.tcl
export TAPCELL_TCL         = $(SLICE_FLOW_DIR)/tapcell.tcl
export PDN_TCL             = $(SLICE_FLOW_DIR)/pdn.tcl
export POST_PDN_TCL        = $(SLICE_FLOW_DIR)/post_pdn.tcl

# Halos: 1 um beside a macro keeps cell pins clear of the M4-to-M3 drops of
# its edge pins (27 M3 tracks), and two rows below a macro keep the last
# rails off its M1 and M2 obstruction.
export MACRO_PLACE_HALO    = 1 0.54
export MACRO_ROWS_HALO_X   = 1
export MACRO_ROWS_HALO_Y   = 0.54
export SLICE_PIN_PITCH     = 0.144

# Channels take the width that the utilization leaves. The centre one
# carries the descriptor path and holds most of the logic, so it is 6 um
# wider than the others. Side channels are kept to 10 um at least, which
# binds only for a far smaller netlist, and the utilization check then
# reports it.
export SLICE_CENTRE_WIDENING = 6
export SLICE_STACK_GAP       = 0.144
export SLICE_CHANNEL_MIN     = 10

# Routing layers
export MIN_ROUTING_LAYER     = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER     = M6
export IO_PLACER_H           = M4
export IO_PLACER_V           = M5

# Placement
export PLACE_DENSITY                 = 0.55
export GPL_TIMING_DRIVEN             = 1
export GPL_ROUTABILITY_DRIVEN        = 1
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_DIR)/scan/stitch.tcl
export POST_GLOBAL_PLACE_TCL         = $(SLICE_FLOW_DIR)/post_global_place.tcl
export POST_DETAIL_PLACE_TCL         = $(SLICE_FLOW_DIR)/post_detail_place.tcl
export SKIP_REPORT_METRICS           = 1

# Scan
export SCAN_CHAINS        = clk:0 clk:1 clk:2 clk:3
export SCAN_SYNC_PATTERNS = *u_sync_* u_*_reset

# Abstract
# The top's views come from the routed and extracted slice.
export ABSTRACT_SOURCE ?= 6_final

# Clock tree
# Timing is repaired after the tree, once the SDC has been read again with
# the port budgets against the registers' mean clock arrival.
export TIMING_SDC             = $(PROJECT_DIR)/constraints/oam_slice.sdc
export PRE_CTS_TCL            = $(SLICE_FLOW_DIR)/pre_cts.tcl
export POST_CTS_TCL           = $(SLICE_FLOW_DIR)/post_cts.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export CTS_ARGS               = -sink_clustering_enable -repair_clock_nets -max_skew 40 \
                                -buf_list {BUFx4_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12_ASAP7_75t_R}
# The memories want 50 ps of hold at their pins, which their model gives.
# The SDC's 8 ps of hold uncertainty is the only margin here. The ECO stage
# repairs hold on the extracted database with its own margin.
export HOLD_SLACK_MARGIN      = 0
export SETUP_SLACK_MARGIN     = 10

# ECO
# Flat timing reads hold inside a block a few ps worse than the block alone,
# and sign-off read the slice's hold 1.2 ps under the ECO's own at a 5 ps
# margin, so the slice keeps 10 ps.
export ECO_HOLD_MARGIN = 10

# Global route
# Hold is not repaired on the global-route estimate (pre_global_route.tcl).
export PRE_GLOBAL_ROUTE_TCL   = $(SLICE_FLOW_DIR)/pre_global_route.tcl
