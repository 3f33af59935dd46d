r23: the footprint of release 1.1, and the base placed in it
=============================================================

Release 1.2 moved the die from 3304.80 x 1321.92 um to 3298.0 x 1319.2 um
(run r20), because the floorplan derived the outline from the synthesized
cell area and the clock gates of release 1.2 changed that area. Every pin
moved with it by a few micrometres, after releases 1.0 and 1.1 had given the
chip its footprint.

Run r23 rebuilt release 1.1 from its tag (``release-1.1``, commit 7a9e3c5)
with ``make gds`` in an empty ``build/``. Its final DEF is byte for byte that
of run r12 (SHA-256 5d9a9905...), so it is the layout that release 1.1 signed
off. ``flow/footprint.py table`` wrote ``doc/footprint.csv`` from it: the die
and 593 pin shapes, 467 signal pins on met2 (415 south, 52 north) and 126
supply pins on met5 (63 on each of the west and east edges).

From commit c50ed22 on, the floorplan takes its die from that table and the
pin stage creates every signal pin with the table's layer and box. The scan
ports stay where the table puts them instead of moving above their chains
after stitching. The supply pins come from the power grid as before, at the
strap ends that the same die gives. The floorplan and scan check compares the
placed design's die and all 593 pin shapes with the table, and fails on
``tests/cases/footprint_moved_pin.csv`` (``req_data[0]`` one track east) and
``tests/cases/footprint_changed_die.csv`` (one row taller), each with the
footprint as its only miss.

The base of commit c50ed22, built with ``make gds``, placed the new netlist in
the footprint at 43.88% utilization on 474 rows (release 1.2: 44.0% in its own
smaller die). Every floorplan and scan target was met, the footprint included,
and the scan ports stayed within reach of their chains. A trial sign-off with
``--only slack,electrical,power,size`` gave:

============================  =====================  =====================
figure                        r20 (release 1.2)      r23 (footprint)
============================  =====================  =====================
die (um)                      3298.0 x 1319.2        3304.80 x 1321.92
``core_clk`` pin, x (um)      moved with the die     1652.55, as release 1.1
setup at ss                   +0.448 ns              +0.410 ns
hold at ff                    +0.082 ns              +0.102 ns
power at tt                   109.70 mW              109.99 mW
overflow before detailed      158 tracks             169 tracks
routing
============================  =====================  =====================

The power goal and the overflow stay in ``signoff/pending`` with the figures
of the release run. The hand-off views of this layout read back with
``make views`` on the trial's parasitics (11 views, 467 signal and 2 supply
ports).
