r17: release 1.1, all three designs from a clean checkout with --release
=========================================================================

``make signoff`` ran on a clean clone of commit 633f726 with ``build/`` linked
to an empty folder, so nothing came from an earlier run. It synthesized and
laid out the base with its spare cells to GDS, signed it off and ran its seven
own checks and the equivalence of its routed netlist, then made each ECO
revision on that routed database and signed it off with its own checks, the
floorplan and scan check and the equivalence of its routed netlist. Every
sign-off ran with ``--release``, in which nothing may be open and every figure
is compared with ``runs/signoff.csv`` (r12 for the base, r15 for both
revisions). The run took 4,320 s (72 min) with sign-off on 8 jobs and the
layout on 8 threads, and ``make`` exited with 0.

::

    SIGNOFF PASS rmap: 30 passed; not applicable: frozen, rebuilt, levels, faults
    checks: 0 of 7 failed
    SIGNOFF PASS rmap_displaced: 31 passed; not applicable: rebuilt, levels, faults
    checks: 0 of 6 failed
    all floorplan and scan targets met
    SIGNOFF PASS rmap_eta_flag: 31 passed; not applicable: rebuilt, levels, faults
    checks: 0 of 6 failed
    all floorplan and scan targets met

Each routed netlist was proved equal to its RTL, the base's to the frozen RTL
and each revision's to its patched RTL, register by register. The checker's
verdict lines are in ``tools/logs/r17_equivalence.txt``.

The report's lines of all three designs, the ECO stage's counts and the own
checks' lines are in ``r17_signoff_excerpt.txt``. The ``record`` check of each
design passed: every recorded figure was measured again within its tolerance.

Reproduction
------------

Every routed DEF came out byte for byte as in the run that first made it:

==================  ==================  ====================================================================
design              same DEF as         final.def SHA-256
==================  ==================  ====================================================================
``rmap``            r12                 5d9a9905d8acc32fbe12bfbc78dd1af5fb8525a17a858dc9bf61de7676cfcb4d
``rmap_displaced``  r15                 e3174eb02b57f23c902d554ca98bc5f160905304bcfd398fd7d3ab82800f4da4
``rmap_eta_flag``   r15                 67fce96608baeac7496bb06828af61763c26ec12ad944fb190e6a0112317165f
==================  ==================  ====================================================================

Figures
-------

Slack, power, coverage and mutants are the sign-off's, from the report of each
design; the clock figures, placed cells and scan chains are the own checks'.
Hold includes the removal checks of the reset synchronizers, which give the
worst hold at ff in shift mode.

==========================================  ==================  ==================  ==================
figure                                      ``rmap``            ``rmap_eta_flag``   ``rmap_displaced``
==========================================  ==================  ==================  ==================
verdict, ``--release``                      SIGNOFF PASS (30)   SIGNOFF PASS (31)   SIGNOFF PASS (31)
cells added / removed / resized / moved,    (the base)          55 / 0 / 2 / 1      213 / 0 / 5 / 3
sign-off's count
ECO instances, added and moved (at most     (the base)          56                  216
250)
ECO stage's count, added / moved            (the base)          55 / 1              214 / 3
spare cells taken                           (2,376 free)        0                   29
setup slack, ss / tt / ff (ns)              +0.431 / +5.108 /   +0.366 / +5.108 /   +0.398 / +5.106 /
                                            +5.271              +5.271              +5.271
hold slack, ss / tt / ff (ns)               +0.228 / +0.160 /   +0.225 / +0.160 /   +0.234 / +0.160 /
                                            +0.103              +0.103              +0.103
core_clk skew at ss / ff, own check         0.272 / 0.117 ns    0.272 / 0.119 ns    0.268 / 0.114 ns
core_clk insertion at ss / ff, own check    4.446 / 1.669 ns    4.446 / 1.671 ns    4.448 / 1.669 ns
placed cells, own check (spares apart)      42,147              42,202              42,360
scan flops, longest of 11 chains            8,043, 776          8,046, 778          8,090, 788
power at tt, clock network                  113.32, 14.53 mW    113.41, 14.55 mW    113.49, 14.56 mW
static IR drop, VDD                         0.55%               0.55%               0.55%
DRC, LVS, routing, antennas                 0, pass, 0, 0       0, pass, 0, 0       0, pass, 0, 0
coverage, lines / branches                  99.8% / 98.8%       99.8% / 98.8%       99.8% / 98.9%
mutants, all / control                      29/30, 20/20        29/30, 20/20        29/30, 20/20
own checks failed                           0 of 7              0 of 6              0 of 6
==========================================  ==================  ==================  ==================

The setup figures are the worst of the functional and shift modes, which is
the functional mode at every corner. The worst setup path at ss is
``u_input.eta_base[0]`` to ``g_lane[3].u_lane.eta_port0_address[7]`` in the
base and ``rmap_displaced``, and ``u_input.eta_base[0]`` to
``u_input.eta_range_event`` in ``rmap_eta_flag``. At tt it is lane 2's
``eta_port1_index[3]`` to ``scan_out[7]`` in all three, and at ff lane 0's eta
SRAM read into ``eta_data1[0]``, an estimate on the SRAM's typical view. Hold
is worst at ff in shift mode, on the removal check of the ring reset
synchronizer (+0.103 ns), at tt in shift mode on the same kind of check, and
at ss on an object input (``obj_data[92]``, and ``obj_data[94]`` in
``rmap_eta_flag``).

The surviving mutant in all three designs is survivor 12 (a station clock
gate's test pin), which the clock gate check catches (verification notes,
section Mutants that need more than the bench).

After the run
-------------

``make views-all`` then built the hand-off views of all three designs from
this run's layouts and parasitics in 164 s, and its views check read each
back: 11 views, 467 signal and 2 supply ports in each. The spare lists give
2,376 spare cells in each design, 29 of them taken in ``rmap_displaced`` and
none in the other two.

What was not checked
--------------------

The metal-only form of ``rmap_eta_flag`` is not part of ``make signoff``: it
misses setup and the slew limit at ss (runs r13 and r16, ``signoff/pending``),
and the release makes ``rmap_eta_flag`` as an ECO on the base with spares.
The loader proof runs on the base only, because its comparison wraps the
base's control station, whose ports ``rmap_eta_flag`` changes. The SRAM paths
rest on the SRAM's typical-only view and are estimates. The congestion check
after placement is not part of ``make signoff`` and was not run here; the
placement is r12's.
