# ----------------------------------------------------------------------------
# config.mk : ORFS design configuration of a cluster master
# ----------------------------------------------------------------------------

BLOCKS_DIR := $(dir $(lastword $(MAKEFILE_LIST)))
export BLOCKS_DIR := $(BLOCKS_DIR:%/=%)

# Design
export PLATFORM           = asap7
export DESIGN_NAME        = $(MASTER)
export DESIGN_NICKNAME    = $(MASTER)
export VERILOG_FILES      = $(RTL_FILES)
export SYNTH_HDL_FRONTEND = slang
export SDC_FILE           = $(BLOCK_SDC_FILE)

include $(BLOCKS_DIR)/$(MASTER).mk

export VERILOG_TOP_PARAMS = $(PARAMS_$(ARRANGEMENT))
export DIE_AREA           = 0 0 $(DIE_$(ARRANGEMENT))
export CORE_AREA          = $(CORE_MARGIN_UM) $(CORE_MARGIN_UM) \
                            $(shell echo "$(word 1,$(DIE_$(ARRANGEMENT))) - $(CORE_MARGIN_UM)" | bc) \
                            $(shell echo "$(word 2,$(DIE_$(ARRANGEMENT))) - $(CORE_MARGIN_UM)" | bc)
CORE_MARGIN_UM            = 1.08

# Macros
SRAMS                     = fakeram7_64x21 fakeram7_64x25 fakeram7_64x28 \
                            fakeram7_128x64 fakeram7_256x32 fakeram7_256x34
export ADDITIONAL_LEFS    = $(foreach ram,$(SRAMS),$(FLOW_HOME)/platforms/asap7/lef/$(ram).lef)
export ADDITIONAL_LIBS    = $(foreach ram,$(SRAMS),$(FLOW_HOME)/platforms/asap7/lib/NLDM/$(ram).lib)
export GDS_ALLOW_EMPTY    = fakeram.*

# Corners: synthesis at the slow one, everything after at both
export CORNER             = WC
export CORNERS            = slow fast
export SLOW_LIB_FILES     = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES     = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# Synthesis
# The stock adder map with RVT first leaves slow carry chains that repair
# cannot mend. The first Vt named also gives the flops and clock buffers.
# ABC_AREA = 1 selects the ABC script that maps for delay.
export ASAP7_USE_VT       = LVT RVT SLVT
export ADDER_MAP_FILE     =
export SYNTH_ARGS         = -noabc
export ABC_AREA           = 1
export ABC_CLOCK_PERIOD_IN_PS = $(CLOCK_PERIOD_PS)

# Floorplan
export IO_CONSTRAINTS     = $(BLOCKS_DIR)/pins.tcl
export MACRO_PLACEMENT_TCL = $(BLOCKS_DIR)/macros.tcl
export MACRO_PLACE_HALO   = 2 2
export PLACE_DENSITY_LB_ADDON = 0.20
export LAYER_PARASITICS_FILE = $(BLOCKS_DIR)/rc.tcl

# Placement seed (jitter.tcl): seed 1 keeps the placer's result
export POST_GLOBAL_PLACE_TCL = $(BLOCKS_DIR)/jitter.tcl
export PLACE_JITTER_UM    = 1.0

# Clock tree
# SRAM clock pins leave the macro tree and join the register tree after it.
# The port budgets follow the built tree, so the SDC is read again before repair.
export CTS_BUF_LIST       = BUFx12_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx4_ASAP7_75t_L
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL        = $(BLOCKS_DIR)/pre_cts.tcl
export POST_CTS_TCL       = $(BLOCKS_DIR)/post_cts.tcl

# Repair
# Global route underestimates the routed RC of long nets in the channels,
# so fanout is limited from the floorplan on (pre_floorplan.tcl).
export BLOCK_MAX_FANOUT   = 24
export PRE_FLOORPLAN_TCL  = $(BLOCKS_DIR)/pre_floorplan.tcl
export HOLD_SLACK_MARGIN  = 10
export SETUP_SLACK_MARGIN = 0
export TNS_END_PERCENT    = 100

# Route and final report
export MAX_ROUTING_LAYER  = M6
export PRE_FINAL_REPORT_TCL  = $(BLOCKS_DIR)/pre_final_report.tcl
export POST_FINAL_REPORT_TCL = $(BLOCKS_DIR)/post_final_report.tcl
export SKIP_REPORT_METRICS = 1
