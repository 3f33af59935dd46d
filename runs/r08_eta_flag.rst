r08: revision rmap_eta_flag, an ECO on the routed base of r07
==============================================================

The revision ``rmap_eta_flag`` (specification, section Revisions) adds the
sticky ``STATUS.ETA_RANGE`` bit. It was made on a clean clone of commit
5ee4022, with ``build/rmap`` holding the routed base of r07 (final.def
SHA-256 0c72ffc3...427f): ``make eco-layout ECO=rmap_eta_flag BASE=build/rmap``
applied the RTL patch to a copy, synthesized it like the base, patched the
routed database from the difference of the two syntheses, and placed, routed,
repaired and filled the change with the clock tree frozen. ``signoff run
signoff/rmap_eta_flag.toml -j 8 --record`` then signed it off (47 minutes),
and ``make eco-checks ECO=rmap_eta_flag`` ran the own checks. The layout was
made twice, in the main tree and in the clone, with the same counts.

::

    SIGNOFF PASS rmap_eta_flag: 30 passed; not applicable: rebuilt, levels, faults, record

The report's lines and the ECO stage's counts are in ``r08_signoff_excerpt.txt``.

The change
----------

The patch compared 8,667 register and output ends of the two syntheses and
found 4 changed and 3 registers added (``ETA_RANGE``, its returned copy and
the event register). It added 38 cells and removed 1, reusing 39 nets of the
base. The layout stage then counted:

========================  =====  ====================================================
count                     cells  meaning
========================  =====  ====================================================
cells_added               62     the patch's 38 cells, and the repairs of the touched
                                 nets (hold and slew)
cells_removed             1      a gate whose function the patch replaced
cells_resized             3      repair of the touched nets
cells_moved               4      cells pushed aside to place new ones
added and moved           66     against the ECO's limit of 250
fill added / removed      976    fill is taken out in a window around each new
                          1,013  cell and put back after routing; it is counted
                                 apart and not in the limit
========================  =====  ====================================================

The goal ``eco_instances`` (``cells_added + cells_moved``, at most 250) was
added to ``signoff/rmap_eta_flag.toml`` after this run. A later run of the
frozen and goals checks alone on the same layout (``--only frozen,goals``)
gave ``pass eco_instances 66 (at most 250)``; the other goals need the figures
of a whole run, which that partial run does not measure.

The sign-off's frozen check gave the same counts (62 added, 1 removed, 3
resized, 4 moved, 389 nets routed again) and found no change to the ports, pin
shapes, pin order, outline or clock tree, the three new flops being the only
clock sinks added (listed under ``except``). The new flops sit on leaves of
the ungated ``core_clk`` and in the scan chains beside their neighbours, which
now hold 287 to 765 flops (7,914 in all).

Results
-------

==========================================  ==================  ==================
figure                                      base r07            r08
==========================================  ==================  ==================
setup slack at ss, func                     +0.428 ns           +0.223 ns
hold slack at ff                            +0.108 ns           +0.108 ns
hold slack at ss                            +0.265 ns           +0.264 ns
core_clk skew at ss / ff, own check         0.243 / 0.093 ns    0.248 / 0.093 ns
core_clk insertion at ss / ff, own check    4.435 / 1.655 ns    4.440 / 1.656 ns
placed cells, own check                     42,084              42,145
equivalence with the RTL                    proved              proved (7,922
                                                                registers)
coverage, lines / branches                  99.8% / 98.8%       99.8% / 98.8%
mutants, all / control                      28/30, 19/20        29/30, 20/20
power at tt                                 111.9 mW            112.0 mW
static IR drop, VDD                         0.54%               0.54%
DRC, LVS, routing, antennas                 0, pass, 0, 0       0, pass, 0, 0
==========================================  ==================  ==================

The own checks passed: scan shift through all 11 chains, reset state, reset
structure on both netlists, placed cells, clock skew and the clock gates. The
loader proof is not run on a revision (Makefile, ``eco-checks``).

The worst setup path at ss is now the range test,
``u_input.eta_base[1]`` to ``u_input.eta_range_event`` (+0.223 ns), as
finding E5 foresaw for a test that shares the cut logic's long path. The
other corners' worst paths are the base's: the path from lane 2's
``eta_port1_index[3]`` to ``scan_out[7]`` at tt (+5.088 ns), the lane 2
curvature SRAM read at ff (+5.269 ns, an estimate) and the scan path into
``g_lane[1]...sector_high[2]`` for hold (+0.212 ns at tt, +0.108 ns at ff).

``make views DESIGN=rmap_eta_flag`` built all 11 views of the revision from
this database and the sign-off's parasitics, and read them back (467 signal
and 2 supply ports in each).

=============  ====================================================================
file           SHA-256
=============  ====================================================================
final.def      4123f7bf63be5c00f9ea13c6eb1a7af876201e8ef0a04b82e03979dac44dad07
final.gds      ac10b8ab842de5d5633208459e805ad2f71b90ae858f0d4dcc0ced9b11dd105d
=============  ====================================================================
