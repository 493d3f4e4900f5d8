# Run 12: utilization of the full-size hub and slice

The hub and the L2 slice of cluster_a2 were taken from synthesis to global
routing at several outlines, with the baseline-s1 block SDCs (850 ps), seed 1
and one or two cores each. The netlists were synthesized once per master and
copied into each trial folder, so every trial of a master starts from the
same cells. They predate the reset register at each reset port.

    make -f flow/blocks/Makefile grt MASTER=hub ARRANGEMENT=cluster_a2 VARIANT=util-hub-78 \
      SDC=build/cluster_a/baseline-s1/sdc/hub.sdc CORES=2 DIE_cluster_a2="77.76 77.76"

The trials are given in the following table. Utilization is the design area
(standard cells and SRAMs) over the core after global routing, and for a
failed route it is taken from the failed database. Density is the placer's
target density. Wall time runs from floorplan to the end of global routing.

| master | die (um) | cores | utilization | density | routing usage | overflow | wall time |
|---|---|---|---|---|---|---|---|
| l2slice, baseline-s1 | 70 x 70 | | 40.9% | 0.362 | 19.5% | 0 | |
| l2slice | 71.712 x 50.112 | 1 | 57.9% | 0.506 | 26.6% | 0 | 7 min |
| l2slice | 67.392 x 50.112 | 1 | 61.2% | 0.554 | 31.3% | 0 | 11 min |
| l2slice | 64.800 x 50.112 | 1 | 63.4% | 0.594 | 32.9% | 0 | 7 min |
| hub, baseline-s1 | 90 x 90 | | 32.1% | 0.402 | 40.0% | 0 | |
| hub | 64.80 x 64.80 | 1 | 60.2% | 0.658 | 76.4% | 4,842 | 23 min |
| hub | 69.12 x 69.12 | 1 | 52.5% | 0.578 | 65.1% | 463 | 24 min |
| hub | 73.44 x 73.44 | 2 | 46.8% | 0.522 | 58.3% | 119 | 14 min |
| hub | 75.60 x 75.60 | 1 | 43.9% | 0.506 | 55.7% | 42 | 17 min |
| hub | 77.76 x 77.76 | 2 | 42.1% | 0.482 | 53.5% | 0 | 17 min |

The slice was set by its SRAM columns, not by its pins. A core 47.95 um tall
holds the two 128x64 macros in one column, so the six SRAMs stand in three
columns 59.7 um wide with their channels, and the width could drop to
64.8 um. The logic sits in the channels and in a 2.9 um strip west of the
last column. The 612 north pins stay on M5 and fill 52% of its free tracks.

The hub was set by its north and south pins. Its pins are now placed on M3
as well as M5 wherever a run would fill more than 75% of the free M5 tracks
(flow/blocks/pins.tcl), which gives 47.0 tracks per um instead of 19.2. At
77.76 um, 1,458 of the 2,460 north and south pins are on M3. Every other
side and master stays on its old layer, because none reaches that limit.
Below 77.76 um the route overflowed in the rows west of the first SRAM
column, where the memory port and the SRAM pins meet:

    M3    118528   110779   93.46%   1 /  2 /  283    (64.80 um)
    M4     91364    63512   69.52%   7 /  2 / 2067
    Total 467252   357176   76.44%  20 / 11 / 4842

The outlines left in the tree are 64.8 x 50.112 um for the slice and
77.76 x 77.76 um for the hub. Neither master reaches 65%.

Not checked: detailed routing and timing of the new outlines, and the top
with them. The top routes to the hub's M3 pins for the first time. The top
places the slices at the die margin, so a slice 50.112 um tall leaves about
20 um more channel between its north edge and the hub than before.
