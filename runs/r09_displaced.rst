r09: revision rmap_displaced, an ECO on the routed base of r07
===============================================================

The revision ``rmap_displaced`` (specification, section Revisions) gives
displaced-vertex candidates a second beam-spot half-length. It was made on a
clean clone of commit 57ab646 with the ECO scripts that commit e19954a holds
(checked by digest), and with ``build/rmap`` holding the routed base of r07:
``make eco-layout ECO=rmap_displaced BASE=build/rmap``, then ``signoff run
signoff/rmap_displaced.toml -j 8 --record`` (47 minutes) and ``make eco-checks
ECO=rmap_displaced``.

::

    SIGNOFF PASS rmap_displaced: 30 passed; not applicable: rebuilt, levels, faults, record
    goals: eco_instances 244 (at most 250)
    checks: 0 of 6 failed

The report's lines and the stage's counts are in ``r09_signoff_excerpt.txt``.

Cause and fix
-------------

On r05 the first patch script mended the 288 changed reach-register inputs one
by one and copied the read-back cones whole, because random values almost never
hit the decode of the new address 0x13: it added 528 cells and removed 217,
twice the limit. The script now exercises each rare decode near the new
registers with values of its own, and mends at the common source where it can,
as finding E2 asks: one select in front of each ``BEAM_HALF`` bit's net (32),
which takes over all 232 loads of the changed reach inputs, and one select
ahead of each changed read-back bus register (39), with the decode copied once
per station. New cells are sized for the wire they drive before they are
legalized. The patch then added 208 cells (47 flops, 71 selects and the new
registers' input logic and type compare) and removed none.

Counts
------

========================  =====  ====================================================
count                     cells  meaning
========================  =====  ====================================================
cells_added               237    the patch's 208 cells and 29 repair buffers (24 for
                                 slew, 5 for hold)
cells_removed             0
cells_resized             9      repair of the touched nets
cells_moved               7      cells pushed aside to place new ones
added and moved           244    against the ECO's limit of 250
fill added / removed      5,699  fill is cleared around each new cell and put back,
                          5,952  and is counted apart
========================  =====  ====================================================

The sign-off's frozen check gave the same counts, 1,190 nets routed again, and
no change to the ports, pin shapes, pin order, outline or clock tree beyond the
47 new sinks that ``except`` lists. The margin of 6 instances is thin: three
attempts to need fewer repair buffers (placing new cells by repeated centroid
passes, new flops beside their input logic, a tighter size target) came to
266, 249 and 247, and were not kept.

Results
-------

==========================================  ==================  ==================
figure                                      base r07            r09
==========================================  ==================  ==================
setup slack at ss, func / shift             +0.428 / +12.24 ns  +0.410 / +12.23 ns
hold slack at ff                            +0.108 ns           +0.108 ns
hold slack at ss                            +0.265 ns           +0.244 ns
core_clk skew at ss / ff, own check         0.243 / 0.093 ns    0.250 / 0.093 ns
core_clk insertion at ss / ff, own check    4.435 / 1.655 ns    4.445 / 1.658 ns
scan chains                                 7,911 flops         7,958 flops, 287 to
                                                                775 a chain
placed cells, own check                     42,084              42,321
equivalence with the RTL                    proved              proved (7,966
                                                                registers)
coverage, lines / branches                  99.8% / 98.8%       99.8% / 98.9%
mutants, all / control                      28/30, 19/20        29/30, 20/20
power at tt                                 111.9 mW            112.1 mW
static IR drop, VDD                         0.54%               0.54%
DRC, LVS, routing, antennas                 0, pass, 0, 0       0, pass, 0, 0
==========================================  ==================  ==================

The worst paths are the base's: ``u_input.eta_base[0]`` to lane 3's eta SRAM
address register for setup at ss (+0.410 ns), ``obj_data[68]`` into the input
register for hold at ss (+0.244 ns), the lane 2 curvature SRAM read for setup
at tt and ff (estimates), and the scan path into ``g_lane[1]...sector_high[2]``
for hold at tt and ff (+0.212 and +0.108 ns). The own checks passed: scan
shift through all 11 chains, reset state, reset structure on both netlists,
placed cells, clock skew and the clock gates.

``make views DESIGN=rmap_displaced`` built all 11 views from this database and
the sign-off's parasitics, and read them back (467 signal and 2 supply ports
in each).

=============  ====================================================================
file           SHA-256
=============  ====================================================================
final.def      5b8824dda83bee6cfb2d3492a27b30c34dd7c88d9395378f8bc8c153a28118af
final.gds      2a6a98172eff4746917d0b833291abe618395c8e1783707e268ef31a1d2d0c1a
=============  ====================================================================

The ECO scripts of e19954a also make the eta revision again with 52 instances
added or moved instead of r08's 66; that layout has not been signed off, and
r08 stands for the scripts of 5ee4022.
