# ----------------------------------------------------------------------------
# core.mk : core sizes and parameters per arrangement
# ----------------------------------------------------------------------------

PARAMS_cluster_a2 = MUL 1
PARAMS_cluster_r = MUL 0

# Die in um, width then height, fixed once from synthesis at 65% of the
# standard-cell area plus the SRAMs with a 2 um halo:
#   SRAMs     2 x 256x32 (8.36 x 42.0) + 2 x 64x25 (13.11 x 6.0), 1479 um2 with halo
#   cluster_a2 3433 um2 / 0.65 + 1479 = 6761 um2, 82.2 um square core + 2 x 1.08 margin -> 85 x 85
#   cluster_r 1821 um2 / 0.65 + 1479 = 4281 um2, 65.4 um square core + 2 x 1.08 margin -> 68 x 68
DIE_cluster_a2 = 85 85
DIE_cluster_r = 68 68

# SRAMs on the west edge, pins towards the logic
export MACRO_SIDE = west
