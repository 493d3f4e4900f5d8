# ----------------------------------------------------------------------------
# config.mk : top ORFS configuration of cluster_r
# ----------------------------------------------------------------------------

export DESIGN_NAME  = cluster_r
export ARRANGEMENT  = row

include $(dir $(lastword $(MAKEFILE_LIST)))../common.mk
