Runs
====

One row per run that decided something. Timing is at ss_100C_1v60 with the
SRAM's typical view (so every SRAM path figure is an estimate), 5% derates and
0.37 ns of setup uncertainty. Area is the standard-cell area without taps. Each
run has a short record beside this file.

Overflow is that of the congestion check after placement, a global route of
the placed design before the clock tree, because that is the only global route
of r01. For r02 to r05 it was taken by rebuilding each run's commit in a
scratch folder up to that check. The rebuild of r02 (a8e0270) gave the
placement figures of its record (+0.547 ns, 39,772 cells) and its final count
of 44,528 cells, and the rebuild of r03 (516570f) wrote the recorded final DEF
byte for byte. r04 (269a71e) and r05 (2ebbf3c) changed only the stages after
placement, and their rebuilds placed the design exactly as r02 and r03 did, so
all four share one figure. This table gave 180 tracks for r02 before, which no
global route of the rebuilt r02 gives. All of the overflow lies on gcell edges
that still have free tracks. The global route before detailed routing, after
the clock tree and its repairs, starts at 197 tracks in r02 and 298 in r03 and
r05, and detailed routing then ended without a violation. That figure was not
taken for r04, whose two clock trees were built from settings that no commit
holds. r06 and r07 place at a density of 0.40 and share one placement: their
congestion check gives 216 tracks, and their global route before detailed
routing 370.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - WNS (ns)
     - TNS (ns)
     - hold WNS (ns)
     - overflow (tracks)
     - DRC
     - cells
     - area (um2)
   * - `r01 <r01_trial_placement.rst>`_
     - 944f0eb
     - global route
     - -0.699
     - -2.059
     - +0.155
     - 172
     - not routed
     - 39,383
     - 395,327
   * - `r02 <r02_first_signoff.rst>`_
     - a8e0270
     - GDS, whole sign-off
     - +0.522
     - 0
     - -0.302 (shift)
     - 132
     - 0
     - 44,528
     - 464,080
   * - `r03 <r03_signoff_pass.rst>`_
     - 516570f
     - GDS, SIGNOFF PASS
     - +0.305
     - 0
     - +0.127
     - 132
     - 0
     - 44,720
     - 464,943
   * - `r04 <r04_clock_tree_attempts.rst>`_
     - 269a71e
     - routed in a scratch folder, not kept
     - +0.288 (best kept tree: r03)
     - 0
     - +0.147
     - 132
     - 0
     - about 44,700
     - not recorded
   * - `r05 <r05_clock_balance.rst>`_
     - 2ebbf3c
     - GDS, SIGNOFF PASS
     - +0.368
     - 0
     - +0.119
     - 132
     - 0
     - 44,965
     - 462,836
   * - `r06 <r06_clock_structure.rst>`_
     - 788c94a
     - routed in scratch folders, trial c kept (slack of the layout tool's extraction)
     - +0.364
     - 0
     - +0.116
     - 216
     - 0
     - 42,171
     - 448,501
   * - `r07 <r07_base_signoff.rst>`_
     - b9cfb41
     - GDS, SIGNOFF PASS from a clean checkout; the base of the ECO revisions
     - +0.428
     - 0
     - +0.108
     - 216
     - 0
     - 42,171
     - 448,501
   * - `r08 <r08_eta_flag.rst>`_
     - 5ee4022
     - revision rmap_eta_flag: ECO on r07, GDS, SIGNOFF PASS
     - +0.223
     - 0
     - +0.108
     - not run (ECO)
     - 0
     - 42,232
     - 448,952
   * - `r09 <r09_displaced.rst>`_
     - 57ab646, ECO scripts of e19954a
     - revision rmap_displaced: ECO on r07, GDS, SIGNOFF PASS
     - +0.410
     - 0
     - +0.108
     - not run (ECO)
     - 0
     - 42,408
     - 452,026
   * - `r10 <r10_eta_flag.rst>`_
     - 173ebde
     - revision rmap_eta_flag again with the ECO scripts of e19954a, GDS, SIGNOFF PASS
     - +0.348
     - 0
     - +0.108
     - not run (ECO)
     - 0
     - 42,222
     - 448,953
   * - `r11 <r11_release.rst>`_
     - b7127c2 (release 1.0)
     - ``make signoff`` of all three designs from a clean checkout, SIGNOFF PASS each; layouts byte for byte those of r07, r10 and r09 (figures of the base here)
     - +0.428
     - 0
     - +0.108
     - not run (the placement of r07)
     - 0
     - 42,171
     - 448,501
   * - `r12 <r12_spares_base.rst>`_
     - 4331610 (layout), 589deba (sign-off)
     - the base with 132 tiles of spare cells, whole sign-off with ``--record``, SIGNOFF PASS, own checks 7 of 7
     - +0.431
     - 0
     - +0.103 (shift, ff)
     - 203
     - 0
     - 44,626 (42,147 and 2,376 spares by the own check)
     - 469,952
   * - `r13 <r13_metal_only.rst>`_
     - 6a271d7
     - ``rmap_eta_flag`` in metal alone on r12's spares, seven tries, own timing on extracted wires; a miss
     - -0.833
     - not recorded
     - +0.112
     - not run
     - 0 (router)
     - as r12, no cell added
     - as r12
   * - `r14 <r14_revisions.rst>`_
     - a62dd18
     - both revisions on r12's base, whole sign-off of each with ``--record``, SIGNOFF PASS each; ``rmap_displaced`` 236 ECO instances and own clock skew 0.323 ns (a miss), ``rmap_eta_flag`` 54 (figures of ``rmap_displaced`` here)
     - +0.398
     - 0
     - +0.093
     - not run (the placement of r12)
     - 0
     - 44,851 (42,371 by the own check)
     - 473,201
   * - `r15 <r15_eco_fill.rst>`_
     - eb26df9
     - ``rmap_displaced`` again, with fill cleared round the repairs' cells: whole sign-off with ``--record``, SIGNOFF PASS, 216 ECO instances, own clock skew 0.268 ns, own checks 6 of 6
     - +0.398
     - 0
     - +0.103
     - not run (the placement of r12)
     - 0
     - not counted here
     - 473,136
   * - `r16 <r16_metal_lanes.rst>`_
     - 633f726 with the revision's range test registered in each lane (not kept)
     - ``rmap_eta_flag`` in metal alone, ninth try, own timing on extracted wires; the range test meets by 0.909 ns, the status bits' reset tap and weak base drivers miss
     - -1.231
     - not recorded
     - +0.115
     - not run
     - 0 (router)
     - as r12, no cell added
     - as r12
   * - `r17 <r17_release.rst>`_
     - 633f726
     - release 1.1: ``make signoff`` of all three designs on a clean clone with ``--release``, SIGNOFF PASS each, no own check failed, routed netlists proved; layouts byte for byte r12 and r15 (figures of the base here)
     - +0.431
     - 0
     - +0.103 (shift, ff)
     - not run (the placement of r12)
     - 0
     - 44,626 (42,147 and 2,376 spares by the own check)
     - 469,952
   * - `r18 <r18_power_analysis.rst>`_
     - 7a9e3c5 (the layout of r17)
     - power of release 1.1 by group, unit and net from r17's sign-off power run (113.32 mW); no layout made
     - +0.431
     - 0
     - +0.103 (shift, ff)
     - as r17
     - 0
     - 42,147 and 2,376 spares
     - 469,952
   * - `r19 <r19_power_trials.rst>`_
     - 6056f59 and the commits before it, settings overridden on make's command line
     - trials of the power, size and overflow measures: layouts to GDS in scratch folders, judged by the sign-off's power, slack, electrical and size checks; 108.2 to 111.1 mW
     - +0.120 to +1.099
     - 0
     - +0.072 to +0.118
     - 53 to 1,084 (global route before detailed routing)
     - not run
     - about 38,000 to 38,800 and the spares
     - not recorded
   * - `r20 <r20_release.rst>`_
     - 6056f59
     - release 1.2: ``make signoff`` of all three designs on a clean clone with ``--record``, SIGNOFF OPEN each on the power goal alone, own checks 9 of 9 and 6 of 6, routed netlists proved; 109.70 mW (figures of the base here)
     - +0.448
     - 0
     - +0.082 (shift, ff)
     - 158 (global route before detailed routing)
     - 0
     - 40,648 (38,118 and 2,376 spares by the own check)
     - not recorded
   * - `r21 <r21_metal_new_base.rst>`_
     - 57d4721
     - ``rmap_eta_flag`` in metal alone on the r20 base: 77 spares taken, routing found no access to three spare outputs, no layout
     - not judged
     - not judged
     - not judged
     - not run
     - not routed
     - as r20, no cell added
     - as r20
   * - `r22 <r22_release_mode.rst>`_
     - cd15d6e (tag ``release-1.2``)
     - ``make signoff`` of all three designs on a clean clone with ``--release``: SIGNOFF FAIL each on the power goal alone, every other check passing, ``record`` included; own checks 9 of 9 and 6 of 6; layouts as r20
     - +0.448
     - 0
     - +0.082 (shift, ff)
     - as r20
     - 0
     - as r20
     - not recorded
   * - `r23 <r23_footprint.rst>`_
     - c50ed22
     - release 1.1 rebuilt from its tag (final.def byte for byte r12's) for the footprint table, and the base placed in that footprint at 43.88%; trial sign-off of slack, electrical, power and size
     - +0.410
     - 0
     - +0.102 (ff)
     - 169 (global route before detailed routing)
     - not judged
     - 38,148 and 2,376 spares by the own check
     - not recorded
   * - `r24 <r24_layer_mask_metal.rst>`_
     - c3321b7
     - ``rmap_layer_mask`` in metal alone, three RTL forms: the best takes 364 spare cells against 250, no layout; then made as an ECO (146 added or moved on the r23 base)
     - not judged
     - not judged
     - not judged
     - not run
     - not routed
     - no cell added in metal alone
     - as r23
   * - `r25 <r25_metal_eta_flag.rst>`_
     - 6b167d0
     - ``rmap_eta_flag`` in metal alone on the release 1.3 base with ``make signoff-metal``: 66 spares, routed, SIGNOFF FAIL (record; slack, electrical and goals open)
     - -0.292
     - -0.292
     - +0.097
     - as r26
     - 0
     - as r26, no cell added
     - as r26
   * - `r26 <r26_release.rst>`_
     - eb48e1e
     - release 1.3: ``make signoff`` of the base and three revisions on a clean clone with ``--record``, SIGNOFF OPEN each on the power goal alone, own checks 9 of 9 and 6 of 6, routed netlists proved, views of all four read back; 109.82 mW (figures of the base here)
     - +0.583
     - 0
     - +0.096 (ff)
     - 177 (global route before detailed routing)
     - 0
     - 38,024 and 2,376 spares by the own check
     - not recorded
   * - `r27 <r27_sram_measure.rst>`_
     - 33857ff
     - the SRAM macro in ngspice before characterization: the kit's transistor subcircuits take over 30 minutes to set up, shared cards reproduce them within 0.62 ps, the extracted layouts do not read, one read at ss 3.04 to 3.50 ns after the falling edge with zeros returning 3.6 to 3.8 ns after the next rising edge
     - -
     - -
     - -
     - -
     - -
     - -
     - -
   * - `r28 <r28_sram_ss_view.rst>`_
     - f4df639 (branch ``sram-views-flow``, which is not in the repository)
     - the ss view of the SRAM, characterized (the figures of this row are the SRAM paths of the r26 layout on it, not an estimate); tt and ff ran but wrote no view (csb1 sweeps faulty)
     - +1.338 (SRAM read path)
     - -
     - -0.168 (into the SRAM, ss)
     - -
     - -
     - -
     - -
   * - `r29 <r29_reset_mends.rst>`_
     - 9c0d199, f1d3467
     - the bench's new short core reset and ring reset trials: four runs fail on 9c0d199 (TABLE_ADDR kept after core resets of one to three edges; returned status bits kept after a confirmation next to a ring reset), all twelve pass on the mended RTL
     - -
     - -
     - -
     - -
     - -
     - -
     - -
   * - `r30 <r30_reset_mends.rst>`_
     - 4d3f73e
     - the reset mends: ``make signoff`` of the base and three revisions on a clean clone with ``--record``, SIGNOFF OPEN each on the power goal alone, own checks 9 of 9 and 7 of 7 (the SRAM pin slew check now on every revision), routed netlists proved, views of all four read back; 110.18 mW (figures of the base here)
     - +0.471
     - 0
     - +0.106 (ff)
     - 199 (global route before detailed routing)
     - 0
     - 39,838 and 2,376 spares by the own check
     - not recorded
   * - `r31 <r31_sram_ff_view.rst>`_
     - 4d3f73e (scripts)
     - the ff view of the SRAM, characterized: reads 1.33 to 1.94 ns, setups -0.05 to +0.25 ns, holds at most +0.45 ns
     - -
     - -
     - -
     - -
     - -
     - -
     - -
