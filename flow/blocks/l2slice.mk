# ----------------------------------------------------------------------------
# l2slice.mk : L2 slice sizes and parameters per arrangement
# ----------------------------------------------------------------------------

PARAMS_cluster_a2 = N 4
PARAMS_cluster_r = N 1

# Die in um, width then height. The six SRAMs set it, not the logic:
#   SRAMs   2 x 128x64 (16.72 x 21.6), 256x32 (8.36 x 42.0), 2 x 64x21 (5.51 x 11.2),
#           64x28 (14.63 x 6.0), 2105 um2 with halo
#   logic   366 um2 / 0.65 + 2105 = 2668 um2 would give a 54 um square
#   cluster_a2 the core is 47.95 um tall, just above the 47.52 um of the two
#           stacked 128x64, so the columns are the 256x32, the two 128x64 and
#           the rest, 8.36 + 16.72 + 14.63 wide with two 10 um channels, 59.7 um.
#           A 62.64 um wide core leaves 2.9 um west of them, and the logic sits
#           in the channels. 1899 um2 in a 2994 um2 core is 63% at global
#           route, with 0 overflow. The halos and channels keep it below 65%.
#   cluster_r columns at 67.8 um of core height: 8.36 + 16.72 + 14.63 wide
#           with two 10 um channels, 59.7 um, which leaves the logic a 28 um
#           strip at 54 um
#   pins    612 on the north edge, 32 um of free M5 tracks, 49% of a 64.8 um edge
DIE_cluster_a2 = 64.8 50.112
DIE_cluster_r = 70 70

# SRAMs on the east edge, pins towards the logic
export MACRO_SIDE = east
