# ----------------------------------------------------------------------------
# common.mk : top ORFS settings shared by both arrangements
# ----------------------------------------------------------------------------

# TOP_VIEWS names the folder of master views (MASTER.lef, MASTER.CORNER.lib).

TOP_FLOW := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
REPO     := $(abspath $(TOP_FLOW)/../..)
MASTERS  := core l2slice hub

export PLATFORM           = asap7
export DESIGN_NICKNAME    = $(DESIGN_NAME)

# ============================================================================
# Synthesis
# ============================================================================

# The masters' RTL is read for their port lists and parameters only. Their
# Liberty views make them black boxes.
export SYNTH_HDL_FRONTEND = slang
export VERILOG_FILES      = $(REPO)/rtl/cluster_pkg.sv \
                            $(sort $(wildcard $(REPO)/rtl/models/*.sv)) \
                            $(sort $(wildcard $(REPO)/rtl/core/*.sv)) \
                            $(sort $(wildcard $(REPO)/rtl/l2slice/*.sv)) \
                            $(sort $(wildcard $(REPO)/rtl/hub/*.sv)) \
                            $(REPO)/rtl/top/$(DESIGN_NAME).sv
export SDC_FILE           = $(REPO)/constraints/cluster.sdc
export CORNER             = WC
export SYNTH_HIERARCHICAL = 0

# ============================================================================
# Views and corners
# ============================================================================

export ADDITIONAL_LEFS    = $(foreach master,$(MASTERS),$(TOP_VIEWS)/$(master).lef)
export ADDITIONAL_LIBS    = $(foreach master,$(MASTERS),$(TOP_VIEWS)/$(master).slow.lib)
export SLOW_LIB_FILES     = $(WC_NLDM_LIB_FILES) $(foreach master,$(MASTERS),$(TOP_VIEWS)/$(master).slow.lib)
export FAST_LIB_FILES     = $(BC_NLDM_LIB_FILES) $(foreach master,$(MASTERS),$(TOP_VIEWS)/$(master).fast.lib)

# ============================================================================
# Floorplan and power
# ============================================================================

export CHANNEL_WIDTH      = 25.0
export DIE_MARGIN         = 10.0
export MACRO_PLACE_HALO   = 2.0 2.0
export MACRO_ROWS_HALO_X  = 2.0
export MACRO_ROWS_HALO_Y  = 2.0
export PDN_TCL            = $(TOP_FLOW)/pdn.tcl

# ============================================================================
# Clock tree, repair and routing
# ============================================================================

export TOP_BUFFERING      = $(TOP_FLOW)/buffering.tcl
export CTS_BUF_LIST       = BUFx12_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx4_ASAP7_75t_R
# The top times each partition through its timing view. On the removal check
# into a slice's reset register the view read 17.7 ps better than the flat
# chip, and routing took another 6 ps off what repair left, so top hold
# repair keeps 30 ps.
export HOLD_SLACK_MARGIN  = 30
export SETUP_SLACK_MARGIN = 0
export MAX_ROUTING_LAYER  = M7
export SKIP_REPORT_METRICS = 1
