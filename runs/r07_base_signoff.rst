r07: the base of the ECO revisions, signed off from a clean checkout
====================================================================

``make signoff SIGNOFF_RECORD=--record`` ran on a clean clone of commit
b9cfb41, with ``build`` linked to an empty folder, and took 61 minutes. It
synthesized the RTL with the control station's fix for finding E1, built the
layout with the clock structure of r06, wrote the GDS, ran the whole sign-off
and then the project's own checks. Its layout is the one of trial c in r06,
byte for byte. This routed database is the base on which both ECO revisions
are made, and its clock tree is frozen from here on.

The run wrote its figures into ``runs/signoff.csv`` (``--record``), since the
layout had changed, so the sign-off's record check was not applicable in it.
The next clean run compares against them.

::

    SIGNOFF PASS rmap: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    scan shift: PASS final.v: 11 chains of 287 to 763 flip-flops (7911 in all), 859 shift cycles at 40 ns, ...
    sizes: PASS ... 42084 placed cells, 1.002 of the planned 42000; die 3304.8 um by 1321.9 um, ratio 2.500
    clock skew: PASS ss_100C_1v60: core_clk insertion 4.435 ns, skew 0.243 ns, ...; ff_n40C_1v95: core_clk
        insertion 1.655 ns, skew 0.093 ns, ...; parasitics extracted from the wires
    checks: 0 of 5 failed

The sign-off report's lines are in ``r07_signoff_excerpt.txt``. The digests of
the results are:

=============  ====================================================================
file           SHA-256
=============  ====================================================================
final.def      0c72ffc328365f7e10db0c797d5950548754f549ff692eaaa05d4ff9b914427f
final.gds      80eee90bc290ce7aaebc2ccee64035b94a447b32fb74dee7bb452ceabe4fceb3
=============  ====================================================================

Figures against r05
-------------------

==========================================  ==================  ==================
figure                                      r05 (2ebbf3c)       r07 (b9cfb41)
==========================================  ==================  ==================
setup slack at ss, func / shift             +0.368 / +11.44 ns  +0.428 / +12.24 ns
hold slack at ff, func / shift              +0.119 / +0.119 ns  +0.108 / +0.108 ns
hold slack at ss                            +0.267 ns           +0.265 ns
core_clk skew at ss, own check              0.389 ns            0.243 ns
core_clk insertion at ss, own check         4.811 ns            4.435 ns
core_clk skew at ff, own check              0.133 ns            0.093 ns
core_clk insertion at ff, own check         not recorded        1.655 ns
core_clk skew, sign-off's figure            0.344 ns            0.249 ns
clock tree cells                            992                 815
hold buffers                                1,868               762
placed cells, own check                     44,784              42,084
placed cells, sign-off's count              44,965              42,171
standard-cell area                          462,836 um2         448,501 um2
power at tt over the traffic window         114.0 mW            111.9 mW
clock network power (its share)             13.6 mW (11.9%)     13.6 mW (12.1%)
static IR drop, VDD                         0.49%               0.54%
congestion check overflow                   132 tracks          216 tracks
DRC, LVS, routing, antennas                 0, pass, 0, 0       0, pass, 0, 0
die                                         3304.80 x 1321.92   3304.80 x 1321.92
==========================================  ==================  ==================

The clock network's power is the sign-off's figure for the clock tree's cells.
The die is the outline at RTL freeze, 4,368,681 um2 against the goal of at
most 4,368,682 um2 in the limits.

Worst paths
-----------

From the sign-off's slack check, both modes:

===========  =========  ===================================================================
corner       slack ns   path
===========  =========  ===================================================================
ss, setup    +0.428     u_input.eta_base[0] to g_lane[3].u_lane.eta_port0_address[7]
ss, hold     +0.265     obj_data[4] to u_input.objects[4]
tt, setup    +5.087     g_lane[2].u_lane.eta_port1_index[3] to scan_out[7] (func mode)
tt, hold     +0.213     g_lane[3].u_lane.g_layer[5].u_layer.sector_select[7] to
                        g_lane[1].u_lane.g_layer[7].u_layer.sector_high[2] (scan input)
ff, setup    +5.269     g_lane[2] curvature SRAM dout0[10] to curvature_data[10] (SRAM read)
ff, hold     +0.108     the same scan path as at tt
shift, ss    +12.24     core_rst_n to u_loader.station_out_data[30] (setup)
===========  =========  ===================================================================

This table first gave the SRAM read (+5.182 ns) as the worst setup path at
tt. The sign-off report (``setup_slack_func_tt_025C_1v80_ns``) and its setup
report at tt both give the path to ``scan_out[7]`` at +5.087 ns, which is
worse, and the release run r11 reproduced it.

What was not checked
--------------------

The bench of this run is that of b9cfb41, before the ring reset sweep and the
clock gate and loader checks of commit fe0c62c, so its mutant check still
lists survivors 9, 12 and 100; those three are covered by the later commit
(doc/verification.rst). The own checks of this run are the five of b9cfb41,
without the clock gate check and the loader proof. The SRAM paths rest on the
typical-only SRAM view and are estimates.
