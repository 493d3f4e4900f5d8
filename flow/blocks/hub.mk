# ----------------------------------------------------------------------------
# hub.mk : hub sizes and parameters per arrangement
# ----------------------------------------------------------------------------

PARAMS_cluster_a2 = N 4 C 4
PARAMS_cluster_r = N 1 C 1

# Die in um, width then height:
#   SRAMs     256x32 (8.36 x 42.0) + 256x34 (8.93 x 42.0), 1163 um2 with halo,
#             side by side, so the core is at least 42 + 2 x 2 um tall -> 50 um die
#   cluster_a2 1217 um2 / 0.65 + 1163 = 3035 um2 would give 62 x 50, but 1230
#             pins of two slices share the south edge (and as many the north).
#             On M5 alone, 1230 / 19.2 free tracks per um / 0.75 occupancy + 4 um
#             needs 90 um. With M3 as well (27.8 tracks per um) a slice's run
#             needs 615 / 47.0 / 0.75 + 2 um = 19.4 um, a 39 um edge.
#             The wiring then sets the die. Global routing overflowed west of
#             the SRAMs at 64.8 (4842), 69.12 (463), 73.44 (119) and 75.6 (42)
#             and was clean at 77.76 -> 77.76 x 77.76, 42% at global route.
#             The die stays square to keep rows above and below the SRAMs.
#   cluster_r 271 um2 / 0.65 + 1163 = 1580 um2; the SRAM columns (27.3 um with
#             the channel) and room for logic beside them -> 50 x 50
DIE_cluster_a2 = 77.76 77.76
DIE_cluster_r = 50 50

# Pins on every edge, so the SRAMs stand in the middle
export MACRO_SIDE = centre

# Global route
# With the placement jitter of seeds 2 and 3, the full-size hub's global
# route ended with 7 and 2 units of overflow at the platform's 25% layer
# adjustment, first after its 30 iterations and again in the incremental
# route after repair. 20% leaves the router the capacity it lacked.
ifeq ($(ARRANGEMENT),cluster_a2)
export PRE_GLOBAL_ROUTE_TCL = $(BLOCKS_DIR)/hub_route.tcl
endif
