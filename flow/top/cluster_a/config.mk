# ----------------------------------------------------------------------------
# config.mk : top ORFS configuration of cluster_a
# ----------------------------------------------------------------------------

export DESIGN_NAME  = cluster_a
export ARRANGEMENT  = quadrants

include $(dir $(lastword $(MAKEFILE_LIST)))../common.mk
