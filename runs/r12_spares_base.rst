r12: the base with spare cells
==============================

The base of release 1.1 carries 132 tiles of spare cells (Tatoosh-RMAP
specification, section Spare cells). The stage ``5_1_spares`` places them
after global placement, and the rest of the flow is that of release 1.0. We
built the layout with the flow of commit 4331610, from the stages up to global
placement of r11, which the content stamps took over unchanged, and ran the
whole sign-off on it with ``--record`` (38 min, sign-off at commit 589deba),
then the seven own checks and the project's equivalence check.

::

    SIGNOFF PASS rmap: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    checks: 0 of 7 failed

The equivalence check proved the netlist equal to the RTL, with ``scan_en``
held at 0 and the eight SRAM macros compared at their pins. Its verdict line
is in ``tools/logs/r12_equivalence.txt``.

The record check is not applicable because the run wrote the base's figures
into ``runs/signoff.csv``. The release run compares with them. The report's
lines of this run, of r14 and of r13 are in ``r12_r14_signoff_excerpt.txt``.

Spare cells
-----------

::

    spares: 249 overflow boxes to keep clear of
    spares: 132 tiles
    spares: 2376 cells, 20314.5 um2

The first trial placed 111 tiles of 15 cells (one AND-OR gate of each kind
and one buffer, bins of 10% cover). Its mapping of ``rmap_eta_flag`` needed
nine AND-OR-invert gates and found one of them 173 um from its pins, so the
tile got two of each AND-OR gate and two buffers, and bins of 5% cover took
tiles too (findings P5 and P7).

Before and after
----------------

Sign-off figures, func mode unless marked, r11 (release 1.0, commit b7127c2)
against r12. Clock skew and insertion are the own clock check's, cells the own
size check's.

==================================  ==================  ==================
figure                              r11                 r12
==================================  ==================  ==================
placed cells (own check)            42,084              42,147 and 2,376 spares
placed cells (sign-off)             42,171              44,626
standard-cell area                  448,501 um2         469,952 um2
utilization                         47.8%               48.3%
setup slack ss / tt / ff            +0.428 / +5.087 /   +0.431 / +5.108 /
                                    +5.269 ns           +5.271 ns
hold slack ss / tt / ff             +0.265 / +0.213 /   +0.228 / +0.183 /
                                    +0.108 ns           +0.111 ns
shift hold ss / tt / ff             as func             +0.228 / +0.160 /
                                                        +0.103 ns
shift setup ss                      +12.24 ns           +12.24 ns
core_clk skew ss / ff               0.243 / 0.093 ns    0.272 / 0.117 ns
core_clk insertion ss / ff          4.435 / 1.655 ns    4.446 / 1.669 ns
sign-off clock skew                 0.249 ns            0.274 ns
power at tt                         111.9 mW            113.3 mW
of it leakage                       0.076 mW            0.076 mW
of it clock network                 13.58 mW            14.53 mW
wire length                         3.316 m             3.343 m
overflow, congestion check          216 (r07)           203
overflow before detailed routing    370                 409
scan chains                         11, 287 to 763      11, 291 to 776
                                    (7,911 flops)       (8,043 flops)
IR drop                             0.54%               0.55%
DRC, LVS, routing, antennas         0, pass, 0, 0       0, pass, 0, 0
==================================  ==================  ==================

The 132 spare flip-flops are ungated sinks of the clock structure's tap
buffers and raise the clock network power by 0.95 mW and the ss skew by
0.029 ns, within the 0.30 ns target. The congestion check was not run in r11,
whose placement is r07's.

Where the overflow lies
-----------------------

``flow/overflow_report.py build/rmap/8_congestion.rpt build/rmap/final.def``
reads the global route before detailed routing. As in r07 and r11, the
overflow lies at the input stage in the middle of the south band and where the
strips between the SRAM columns meet the band. Detailed routing then ended
without a violation.

::

    261 gcells overflow; by 100 um bin (x from, y from, gcells):
      x  1400 um  y   300 um    48
      x  1400 um  y   200 um    36
      x  1300 um  y   300 um    23
      x  1400 um  y   100 um    19
      x  1300 um  y   200 um    19
      x  2200 um  y   300 um    18
    spare cells whose corner lies in an overflowing gcell: 6 of 2376

The tiles were kept clear of r11's overflow gcells, and the base with spares
overflows in gcells of its own as well, so six spare cells lie in one.

Not run here
------------

The views of this base were not part of the sign-off run. The release run
records what the revisions and the release need.
