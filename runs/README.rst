Runs
====

One row per run that decided something. Timing is at ss_100C_1v60 with the
SRAM's typical view (so every SRAM path figure is an estimate), 5% derates and
0.37 ns of setup uncertainty. Area is the standard-cell area without taps. Each
run has a short record beside this file.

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
     - 180
     - 0
     - 44,528
     - 464,080
   * - `r03 <r03_signoff_pass.rst>`_
     - 516570f
     - GDS, SIGNOFF PASS
     - +0.305
     - 0
     - +0.127
     - not recorded
     - 0
     - 44,720
     - 464,943
   * - `r04 <r04_clock_tree_attempts.rst>`_
     - 269a71e
     - routed in a scratch folder, not kept
     - +0.288 (best kept tree: r03)
     - 0
     - +0.147
     - not recorded
     - 0
     - about 44,700
     - not recorded
   * - `r05 <r05_clock_balance.rst>`_
     - 2ebbf3c
     - GDS, SIGNOFF PASS
     - +0.368
     - 0
     - +0.119
     - not recorded
     - 0
     - 44,965
     - 462,836
