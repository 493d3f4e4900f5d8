# Run 26: top repair on the fitted layer RC

Runs/16 and 24 traced most of the flight estimate's error to top nets of 50
to 150 um. On those nets the top puts a repeater right behind a partition's
output stage, and the estimate puts none. The partitions' output slews come
out just over the top's 100 ps limit (101 to 105 ps). This run looked for
the reason in two trials on round 3 of runs/24. Both used the same
floorplan, SDCs and seed.

## 1. Output slew limit in the blocks (no effect)

Each master's SDC was given `set_max_transition 80 [all_outputs]`, and the
blocks were built again. The slice and the hub came out the same as round
3, to the byte (the slice's 3_4_place_resized.odb has the same sha1).
Repair found 117 slew violations in the slice and changed no cell for
them. At the loads that the SDC sets from the flight estimate, the blocks'
output stages already meet 80 ps. The core's build was stopped.

## 2. Top repair on the fitted RC

The top flow estimates parasitics on the platform's layer RC. The flight
estimate uses the layer RC fitted on the extracted reduced top
(`flow/estimator/layer_rc.tcl`, runs/16), and extraction agrees with that
fit. The platform gives M4 2.3 times the fitted capacitance (0.189 against
0.083 fF/um) and M5 1.2 times. The top's place, repair and route stages
now source the fitted file after the platform's (commit `eae1db8`). The
floorplan stage does not, so the frozen floorplan stands. The top of round
3 was built again on round 3's block views and judged flat:

| figure | round 3 as built | top on the fitted RC |
|---|---|---|
| repeaters, placement repair | 2,506 in 1,158 nets | 618 in 374 nets |
| repeaters, repair after global route | 135 in 263 nets | 478 in 331 nets |
| setup endpoints before top repair | 86 | 7 |
| hold buffers, all stages | 311 | 43 |
| top `wire` repeaters in the routed chip | 2,309 (867 right after a partition output) | 1,066 (553) |
| boundary hold violations, all four | 0 | 0 |
| boundary setup TNS, func / half (ps) | 0 / -4.2 | 0 / 0 |
| internal setup / hold TNS (ps) | 0 / 0 | 0 / 0 |
| slew violations, slow / fast | 40 / 3 | 38 / 3 |
| standard-cell / total area (um2) | 18,654.7 / 27,533.8 | 18,506.0 / 27,385.1 |
| flight within 10%, slow / fast | 13.9% / 15.2% | 17.0% / 18.7% |

The bars were judged against runs/24's baselines, whose tops were built on
the platform RC, so the setup figures compare tops made in two ways.

The judge's flight figures by net length (slow corner, partition-to-partition
sinks) are given in the following table. The medians were taken from the
judge's flight files and the floorplan estimate.

| length | sinks | within 10%, as built | within 10%, fitted RC | median estimate | median extracted, as built | median extracted, fitted RC |
|---|---|---|---|---|---|---|
| 0 to 50 um | 1,666 | 15.2% | 19.1% | 3.4 ps | 5.1 ps | 4.6 ps |
| 50 to 100 um | 1,536 | 13.0% | 15.2% | 7.0 ps | 22.0 ps | 10.4 ps |
| 100 um and up | 54 | 0% | 3.7% | 100.4 ps | 199.2 ps | 155.7 ps |

On the 50 to 100 um nets the extracted median drops from 22.0 to 10.4 ps,
because most of those nets lost their repeater. The estimate still reads
low in every band. The extracted delay is about 1.35 times the estimate on
short plain wires, so the bar moves only from 13.9% to 17.0%. That error
was not traced here.

The repeater map (26-top-rc-a2-placement.png, written by
`flow/judge/repeater_map.py`) shows round 3 as built on the left and the
top on the fitted RC on the right. Repeaters are yellow, hold cells red and
rebuffers magenta.

## 3. Not checked

- This is one top, built on one round's blocks and judged against
  baselines that were built on the platform RC. `make full` with the
  change has not been run, so the baselines and the rounds on it, and how
  far a rebuild moves the flights now, are not known.
- The fitted file was fitted on a reduced top that was repaired on the
  platform RC. It was not fitted again after the change.
- Sign-off was not run on this top. Its masters are round 3's, which
  passed.
