# ----------------------------------------------------------------------------
# hub.mk : hub sizes and parameters per arrangement
# ----------------------------------------------------------------------------

PARAMS_cluster_a2 = N 4 C 4
PARAMS_cluster_r = N 1 C 1

# Die in um, width then height:
#   SRAMs     256x32 (8.36 x 42.0) + 256x34 (8.93 x 42.0), 1163 um2 with halo,
#             side by side, so the core is at least 42 + 2 x 2 um tall -> 50 um die
#   cluster_a2 1217 um2 / 0.65 + 1163 = 3035 um2 would give 62 x 50, but 1230
#             pins of two slices share the south edge (and as many the north):
#             1230 / 19.2 free M5 tracks per um / 0.75 occupancy + 4 um -> 90 wide.
#             At 90 x 50 global routing overflowed on M2 and M4 (19,800), where
#             the SRAM columns wall off the middle, so the die is made square
#             to leave 22 um of rows above and below them -> 90 x 90
#   cluster_r 271 um2 / 0.65 + 1163 = 1580 um2; the SRAM columns (27.3 um with
#             the channel) and room for logic beside them -> 50 x 50
DIE_cluster_a2 = 90 90
DIE_cluster_r = 50 50

# Pins on every edge, so the SRAMs stand in the middle
export MACRO_SIDE = centre
