r26: release 1.3, a clean make signoff of the base and three revisions
======================================================================

Run r26 was one ``make signoff SIGNOFF_RELEASE= SIGNOFF_RECORD=--record`` of
commit eb48e1e on a fresh clone with an empty ``build/``. It built the base in
the footprint, signed it off, ran the own checks, proved the routed netlist
and built and read back its hand-off views, then did the same for
``rmap_displaced``, ``rmap_eta_flag`` and ``rmap_layer_mask``, each made as an
ECO on the base's routed database. It took 116 minutes and exited
0; each design's figures went into ``runs/signoff.csv``. The base's
final DEF (SHA-256 0e742961...) is byte for byte the one built in place
during the work, and so are the revisions' layouts. A first start of this run
stopped when the disk filled during the base's LVS; it was started again from
an empty ``build/`` after old build folders were removed, and only the second
start counts.

.. list-table::
   :header-rows: 1
   :widths: 20 40 12 14 14

   * - design
     - verdict
     - own checks
     - routed netlist
     - views
   * - base
     - SIGNOFF OPEN, 28 passed, only goals (power) open
     - 9 of 9
     - proved
     - 11, read back
   * - ``rmap_displaced``
     - SIGNOFF OPEN, 29 passed, only goals (power) open
     - 6 of 6
     - proved
     - 11, read back
   * - ``rmap_eta_flag``
     - SIGNOFF OPEN, 29 passed, only goals (power) open
     - 6 of 6
     - proved
     - 11, read back
   * - ``rmap_layer_mask``
     - SIGNOFF OPEN, 29 passed, only goals (power) open
     - 6 of 6
     - proved
     - 11, read back

The only open item is the power goal, on the rows that ``signoff/pending``
already lists, and every other check passed. The sign-off's lines are in
``runs/r26_signoff_excerpt.txt``, and the equivalence checker's verdicts in
``tools/logs/r26_equivalence.txt``.

.. list-table::
   :header-rows: 1
   :widths: 24 19 19 19 19

   * - figure
     - base
     - ``rmap_displaced``
     - ``rmap_eta_flag``
     - ``rmap_layer_mask``
   * - setup at ss / tt / ff (ns)
     - +0.583 / +4.870 / +5.252
     - +0.457 / +4.851 / +5.248
     - +0.211 / +4.873 / +5.252
     - +0.567 / +4.873 / +5.252
   * - hold at ss / tt / ff (ns)
     - +0.292 / +0.180 / +0.096
     - +0.285 / +0.182 / +0.094
     - +0.284 / +0.180 / +0.093
     - +0.284 / +0.180 / +0.092
   * - power at tt (mW)
     - 109.82
     - 112.32
     - 109.89
     - 110.66
   * - placed cells, spares apart
     - 38,024
     - 38,223
     - 38,057
     - 38,144
   * - ECO added + moved
     - (base)
     - 211 + 1
     - 33 + 1
     - 143 + 0
   * - resized, removed
     - (base)
     - 4, 12
     - 2, 0
     - 2, 23
   * - spares taken
     - none
     - 18
     - 0
     - 3
   * - core_clk skew ss / ff (ns, own check)
     - 0.242 / 0.141
     - 0.241 / 0.137
     - 0.231 / 0.138
     - 0.236 / 0.139
   * - IR drop, clock slew at tt
     - 0.50%, 124 ps
     - 0.52%, 124 ps
     - 0.50%, 124 ps
     - 0.50%, 124 ps
   * - mutants all, control
     - 28/30, 20/20
     - 29/30, 20/20
     - 28/30, 20/20
     - 28/30, 20/20

Against release 1.2 (run r20), the base placed in the larger footprint has
more setup margin at the slow corner (+0.583 ns against +0.448 ns) and draws
0.12 mW more (109.82 against 109.70 mW). The global route before detailed
routing overflows by 177 tracks (158 in r20), all on gcell edges with
free tracks, and detailed routing ended without a violation. Two changes of
the clock stages came with the footprint: three ring bridge registers 440 um
apart on one ring_clk leaf broke the clock slew limit (178 ps at tt), so a
far ring_clk register now moves to a nearer leaf, and the leaf balance on the
routed wires stops once the core_clk spread is within 0.27 ns, because later
rounds had widened it to 0.320 ns (own check 0.324 ns, over 0.30).

The SRAM pin slew of the revisions was measured after the run with ``make
checks CHECK_TARGETS=check-sram-slew`` on the same layouts built in place
(their DEFs are byte for byte those of the run), since the revisions' own
checks in ``make signoff`` leave it out.

Not run in r26: the sign-off's release mode, which fails every design on the
power goal while it stands open (run r22 showed that for release 1.2), the
metal-only forms (runs r24 and r25), and the loader proof on the revisions.
