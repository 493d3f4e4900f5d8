# ----------------------------------------------------------------------------
# config.mk : top ORFS configuration of cluster_a2
# ----------------------------------------------------------------------------

export DESIGN_NAME  = cluster_a2
export ARRANGEMENT  = quadrants

include $(dir $(lastword $(MAKEFILE_LIST)))../common.mk
