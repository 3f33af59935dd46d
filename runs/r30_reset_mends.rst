r30: the reset mends, a clean make signoff of the base and three revisions
==========================================================================

Run r30 was one ``make signoff SIGNOFF_RELEASE= SIGNOFF_RECORD=--record`` of
commit 4d3f73e on a fresh clone with an empty ``build/``. It built the base
from the RTL that mends the two reset faults of run r29, signed it off, ran
the own checks, proved the routed netlist and built and read back its
hand-off views, then did the same for ``rmap_displaced``, ``rmap_eta_flag``
and ``rmap_layer_mask``, each made as an ECO on the base's routed database
with its rebased patch. The own checks of each revision now include the SRAM
pin slew check. It took 6,760 s (113 minutes) and exited 0, and each
design's figures went into ``runs/signoff.csv``. The base's final DEF and the
revisions' are byte for byte those built in place during the work (base
SHA-256 98198665...). A first start of this run, of acfcaa2, was stopped
after 20 minutes, when the revisions' size check was seen to fail on the
planned size, which 4d3f73e corrects; only the second start counts.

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
     - 7 of 7
     - proved
     - 11, read back
   * - ``rmap_eta_flag``
     - SIGNOFF OPEN, 29 passed, only goals (power) open
     - 7 of 7
     - proved
     - 11, read back
   * - ``rmap_layer_mask``
     - SIGNOFF OPEN, 29 passed, only goals (power) open
     - 7 of 7
     - proved
     - 11, read back

The only open item is the power goal, on the rows that ``signoff/pending``
already lists, and every other check passed. The sign-off's lines are in
``runs/r30_signoff_excerpt.txt``, and the equivalence checker's verdicts in
``tools/logs/r30_equivalence.txt``.

.. list-table::
   :header-rows: 1
   :widths: 24 19 19 19 19

   * - figure
     - base
     - ``rmap_displaced``
     - ``rmap_eta_flag``
     - ``rmap_layer_mask``
   * - power at tt
     - 110.18 mW, missed
     - 112.39 mW, missed
     - 110.25 mW, missed
     - 111.44 mW, missed
   * - setup at ss
     - +0.471 ns
     - +0.234 ns
     - +0.228 ns
     - +0.195 ns
   * - setup at tt / ff
     - +4.818 / +5.228 ns
     - +4.820 / +5.228 ns
     - +4.818 / +5.228 ns
     - +4.823 / +5.228 ns
   * - hold ss / tt / ff
     - +0.255 / +0.188 / +0.106 ns
     - +0.260 / +0.181 / +0.102 ns
     - +0.256 / +0.188 / +0.106 ns
     - +0.255 / +0.190 / +0.108 ns
   * - static IR drop
     - 0.50% VDD
     - 0.51% VDD
     - 0.50% VDD
     - 0.50% VDD
   * - clock slew at tt
     - 129 ps
     - 140 ps
     - 131 ps
     - 131 ps
   * - SRAM pin slew (own check)
     - 0.336 ns (own check)
     - 0.346 ns (own check)
     - 0.337 ns (own check)
     - 0.339 ns (own check)
   * - placed cells (own check)
     - 39,838
     - 40,009
     - 39,875
     - 39,963
   * - core_clk insertion ss / ff (own check)
     - 4.917 / 1.805 ns
     - 4.925 / 1.815 ns
     - 4.918 / 1.805 ns
     - 4.944 / 1.813 ns
   * - core_clk skew ss / ff (own check)
     - 0.253 / 0.108 ns
     - 0.259 / 0.110 ns
     - 0.254 / 0.108 ns
     - 0.278 / 0.115 ns
   * - ECO size, sign-off's count
     - (the base)
     - 202 (200 + 2), 6 resized, 29 removed
     - 38 (37 + 1), 2 resized, 0 removed
     - 169 (165 + 4), 6 resized, 40 removed
   * - spare cells taken
     - none
     - 71
     - 0
     - 19
   * - coverage, lines and branches
     - 100.0%, 98.8%
     - 100.0%, 98.9%
     - 100.0%, 98.9%
     - 100.0%, 98.9%
   * - mutants all, control
     - 28/30, 20/20
     - 29/30, 20/20
     - 28/30, 20/20
     - 28/30, 20/20

Against release 1.3 (run r26), setup at the slow corner is +0.471 ns in the
base against +0.583 ns, and +0.195 to +0.234 ns in the revisions against
+0.211 to +0.567 ns; the base draws 0.36 mW more (110.18 against 109.82 mW). The clock tree is later by about 0.4 ns at ss
(own check 4.917 ns against 4.518 ns, under the specification's 5.0 ns), with
129 ps of clock slew at tt. The global route before detailed routing
overflows by 199 tracks on 165 gcell edges (177 on 150 in r26), all with
free tracks, and detailed routing ended without a violation.

How the layout of the mended RTL was made
-----------------------------------------

The RTL of f1d3467 mends the two reset faults (run r29). Its first base,
built in place with the flow of release 1.3, showed five problems, each
found by a trial of sign-off's slack, electrical, power and clocks checks,
the ECO stage or the own checks, and each mended in the flow before this run:

1. Synthesis mapped the mended RTL to 34,309 cells against 32,520 for the RTL
   of 9c0d199 (1,478 more inverters). Each mend alone gave 33,062 and 32,553
   cells. The routed base came to 39,394 placed cells, later 39,838, against
   the planned 38,000 and 5%: the planned size is corrected to 39,800
   (4d3f73e; specification, Size and ``LANES``).
2. The new mapping shares an inverted copy of ``BEAM_HALF`` bits 0 and 2
   between the reach adders and the register's write-back logic. The ECO
   patch could hand only 130 of those loads to the new selects, copied the
   adders, and ``rmap_displaced`` came to 383 cells added or moved against the
   limit of 250. Complement nets now take an inverted select in the same round
   (be42c5a): 219 patch cells.
3. The scan chains, cut into strips of equal counts, no longer reached the
   scan ports that the footprint fixes: ``scan_in[6]`` stood 164 um and
   ``scan_in[7]`` 221 um from their chains, and the floorplan check failed on
   the base and on every revision. The cuts now keep each chain within 100 um
   of its ports (1eca7cc).
4. With the new chains the tree builder put ``g_lane[3].u_lane.config_refresh``
   on a leaf with one register 530 um away: 170.02 ps of clock slew at tt,
   against sign-off's 150 ps. Sink clusters now span at most 300 um
   (9e7e972). A bound of 150 um met the slew too (128.99 ps) but took 269
   more clock buffers and 113.37 mW; 300 um gave 128.79 ps and 110.18 mW.
   Before that, on the first base, ``rmap_displaced`` took a leaf's slew to
   153.99 ps with one new flip-flop on a leaf whose buffer was near but whose
   registers spread far; a new flip-flop now joins the leaf whose nearest pin
   is closest (82e8555).
5. ``rmap_displaced`` then came to 259 and 256 cells added or moved on two
   bases, with 14 new gates on spare cells. The stage looked for spares within
   40 um, while the pool is laid out for a tile within about 100 um of any
   logic (specification, Count and placement); within 100 um, 71 gates take a
   spare and the revision came to 204 in place (acfcaa2).

A third form of the patch, which copied a shared two-input gate for the loads
that change, was tried and dropped: on this base it copied no gate.
