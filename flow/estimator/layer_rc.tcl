# ----------------------------------------------------------------------------
# layer_rc.tcl : top layer RC fitted on the reduced routed top
# ----------------------------------------------------------------------------

# Generated, never edited. Written by
#   python3 flow/estimator/fit_rc.py --config configs/cluster_r.toml --topviews build/cluster_r/p1200/round0/topviews --floorplan build/cluster_r/p1200/tool/floorplan.json --out flow/estimator/layer_rc.tcl
# from
#   build/cluster_r/p1200/round0/topviews/cluster_r.odb (sha256 563c06709220e3da)
#   build/cluster_r/p1200/round0/topviews/cluster_r.slow.spef (sha256 ec94240dbdcaf247)
#   build/cluster_r/p1200/tool/floorplan.json (sha256 1b2b6b22d2373e59)
#
# Source it after the platform's setRC.tcl. It holds only the layers that
# were fitted, in the units of setRC.tcl (kohm/um and fF/um). Resistance
# and capacitance are non-negative least squares over the routed nets,
# routed um per layer (and via cuts, for resistance) against each net's
# total in the SPEF, every net weighted by the inverse of that total.
# Coupling capacitance is counted as ground.
# Layers with fewer than 20 nets of 5 um or more keep the platform
# value: M7.
#
#   layer  nets   R kohm/um     C fF/um
#   M2      946   2.97216e-02   1.22710e-01
#   M3      754   3.12909e-02   1.57046e-01
#   M4      841   1.80389e-02   8.30123e-02
#   M5      534   1.89934e-02   1.42733e-01
#   M6      235   1.18706e-02   2.17424e-01
#
# Fit error on 1921 nets of 20 um or more, RMS of (fit - SPEF) / SPEF:
#   resistance 0.000, capacitance 0.217
# Detour, routed over estimator tree length: 0.993 on 618 nets (median 0.994, 10th to 90th percentile 0.991 to 1.001)

set_layer_rc -layer M2 -resistance 2.97216e-02 -capacitance 1.22710e-01
set_layer_rc -layer M3 -resistance 3.12909e-02 -capacitance 1.57046e-01
set_layer_rc -layer M4 -resistance 1.80389e-02 -capacitance 8.30123e-02
set_layer_rc -layer M5 -resistance 1.89934e-02 -capacitance 1.42733e-01
set_layer_rc -layer M6 -resistance 1.18706e-02 -capacitance 2.17424e-01
