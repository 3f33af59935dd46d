r20: release 1.2, the base and both revisions from a clean checkout
====================================================================

Run r20 built and judged release 1.2 from a clean clone of commit 6056f59,
with ``build/`` linked to an empty folder: ``make signoff SIGNOFF_RELEASE=
SIGNOFF_RECORD=--record``. It made the base from RTL to GDS, its whole
sign-off, the project's own checks and the equivalence of its routed netlist,
then each ECO revision on the base's routed database with the same, and
wrote every design's figures into ``runs/signoff.csv``. It took 63.5 min and
exited 0. The base's final.def is byte for byte that of trial z1 of the
same settings (7cc1231b...), so the layout repeats.

The power goal of 107.6 mW stands open in every design's configuration, and
the release mode fails any open item, so it cannot pass until the goal is
met. Run r22 ran it on the tag and found the goal the only failing check of
each design. Release 1.1 (run r17) stays the last release signed off in full.

Verdicts
--------

==================  ==========================  ===========  ====================  =================  =========
design              verdict, r20                own checks   ECO instances         setup / hold,      power at
                                                             (sign-off's count)    ss / ff (ns)       tt (mW)
==================  ==========================  ===========  ====================  =================  =========
``rmap``            SIGNOFF OPEN, 28 passed,    9 of 9 pass  (the base)            +0.448 / +0.082    109.70
                    goals open
``rmap_eta_flag``   SIGNOFF OPEN, 29 passed,    6 of 6 pass  51 (50 + 1),          +0.256 / +0.083    109.78
                    goals open                               9 resized
``rmap_displaced``  SIGNOFF OPEN, 29 passed,    6 of 6 pass  223 (223 + 0),        +0.305 / +0.087    112.16
                    goals open                               4 resized, 13 removed
==================  ==========================  ===========  ====================  =================  =========

In each design the only check that did not pass is ``goals``, on its power
goal, which ``signoff/pending`` lists, so each verdict is SIGNOFF OPEN with
exit 0. The checks ``rebuilt``, ``levels``, ``faults`` and ``record`` had
nothing to judge (the run recorded), and the base freezes nothing. Each
routed netlist was also proved equal to its RTL by the project's own
equivalence check (``tools/logs/r20_equivalence.txt``). The ECO stage's own
counts are 224 for ``rmap_displaced``, with 19 new gates on spare cells
within 40 um, and 51 for ``rmap_eta_flag``, with no spare taken.

Hold is worst in shift mode at ff in every design. The worst paths of the
revisions were not read for this record. Every design meets
the specification's clock targets by the own check: skew 0.237, 0.230 and
0.238 ns at ss and 0.109, 0.106 and 0.109 ns at ff, insertion at most 4.553 ns
at ss. The config gate proof was extended after this run to hold the reach
gate closed in traffic, and passed on the same RTL (commit 57d4721); the
SRAM pin slew check of both revisions was run on their r20 layouts after the
run and gave 0.338 ns, as the base.

Lines of the three sign-off reports are in ``runs/r20_signoff_excerpt.txt``.

The base against release 1.1
----------------------------

================================  ===================  ===================
figure                            release 1.1 (r17)    release 1.2 (r20)
================================  ===================  ===================
power at tt, sign-off's figure    113.32 mW            109.70 mW
placed cells, spares apart        42,147               38,118
slew and load repair cells        7,214                3,503
overflow before detailed routing  409 tracks (r12)     158 tracks
setup at ss / tt / ff             +0.431 / +5.108 /    +0.448 / +4.833 /
                                  +5.271 ns            +5.250 ns
hold at ss / tt / ff              +0.228 / +0.160 /    +0.169 / +0.166 /
                                  +0.103 ns            +0.082 ns
core_clk skew, own check, ss/ff   0.272 / 0.117 ns     0.237 / 0.109 ns
core_clk insertion, ss / ff       4.446 / 1.669 ns     4.543 / 1.686 ns
clock slew at tt, sign-off        107 ps               127 ps
SRAM pin slew at ss, own check    (sign-off, 0.75 ns)  0.338 ns
static drop, VDD                  0.55%                0.50%
signal wire                       3.34 m               3.72 m
================================  ===================  ===================

Power by group, from ``make power-units`` on each run's sign-off:

==========================  ==========  ==========
group                       r17 (mW)    r20 (mW)
==========================  ==========  ==========
SRAMs, fixed charge         40.00       40.00
SRAMs, Liberty view         17.18       17.23
clock network               14.53       13.49
registers                   19.94       19.74
combinational logic         21.67       19.24
total                       113.32      109.70
==========================  ==========  ==========

Power by unit:

=========================================  ==========  ==========
unit                                       r17 (mW)    r20 (mW)
=========================================  ==========  ==========
input stage                                2.46        2.32
SRAM address and read paths, four lanes    7.41        6.71
layer units and range converters, four     19.59       18.80
beat accumulators, four                    6.51        6.15
union chain                                0.01        0.22
output stage                               2.60        2.47
lane stations                              1.10        0.66
control station, table loader, bridge      0.79        0.66
scan controls                              0.03        0.35
spare cells                                0.41        0.42
clock network                              15.21       13.71
=========================================  ==========  ==========

The units are ``make power-units``'s, whose clock network also holds repair
buffers of clock cells. The union chain and the scan controls grew because
their nets lost buffers that counted to other units in r17.

Where the gain went
-------------------

Internal power fell from 46.21 to 42.39 mW. The slew and load repair lost
3,711 buffers, whose own power fell from 2.23 to 0.98 mW, and the lanes' new
gates stop 544 registers in traffic. Switching stayed at 27.2 mW: the nets
that the buffers left are now driven by their own gates, and the wire grew
from 3.34 to 3.72 m with the placement that keeps room for routes. Holding
the clock sinks to sign-off's clock slew limit cost between 1.5 and 3 mW
against the trials of r19, which had not checked it.

Misses
------

* Power: 109.70 mW against 107.6 mW (``rmap:goals:power_mw`` and the two
  revisions' rows in ``signoff/pending``).
* Overflow: the global route before detailed routing overflows by 158 tracks
  on 144 gcell edges, all with free tracks, and detailed routing ended with no
  violation. 27 of the 2,376 spare cells lie in overflowing gcells
  (``flow/overflow_report.py``).

Not run
-------

``make views-all`` was not run on the revisions' layouts; ``make views`` built
and read back the base's 11 views. The metal-only form is run r21.
