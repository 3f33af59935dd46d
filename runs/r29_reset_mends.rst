r29: two reset faults of the RTL, found by the bench and mended
===============================================================

The bench (``tb/rmap_tb.sv``) gained two checks: in ``test=core_reset``, core
resets of one, two and three edges after writes of ``CONTROL``, ``ETA_BASE``
and ``TABLE_ADDR``, and in ``test=ring_reset``, a status read whose status
byte leaves marked done with a ring reset falling up to 20 ns before or 30 ns
after the ring edge that launches it. Runs in Verilator
(``make -f tools/simulation.mk benches``, one thread each).

Before: the RTL of 9c0d199
--------------------------

=========================  ======  ==================================================
run                        result  first misses
=========================  ======  ==================================================
``core_reset``, seed 7     FAIL    ``TABLE_ADDR`` reads 0x000501AB after a core reset
                                   of 1, 2 and 3 edges, want 0x000F0000 (6 of 6
                                   trials)
``ring_reset``, seed 8     FAIL    the second ``STATUS`` read returns 0x2 after a
                                   status read that left marked done, with the ring
                                   reset just before or just after the launch of its
                                   status byte, want 0x0 (8 of 8 trials)
=========================  ======  ==================================================

Causes:

* The table reset was ``reset_delay[3] && (core_reset || reset_delay[0])``,
  which is true only when the core reset lasts four edges or more. The table
  loader's registers and the lanes' SRAM pin registers and SRAM clock enables
  take the table reset alone, so a shorter core reset never reached them.
* The control station ignored confirmation changes while its ring reset
  window was open, because the bridge cleared its confirmation level on a
  ring reset. The window opens within about three core cycles of the fall of
  ``ring_rst_n``, while a confirmation launched just before the fall, or at
  one of the two ring edges at which the bridge still works after it, arrives
  after four synchronizer stages, inside the window.

After: commit f1d3467
---------------------

* The table reset is the core reset delayed by one edge. A table write that
  the loader took before the core reset has its request in every lane's pin
  registers by the first edge of the table reset, at which the SRAMs take it.
  The table reset ends one edge after the core reset, as before.
* The bridge keeps its confirmation level through a ring reset and clears it
  on a core reset. The control station no longer masks confirmations in its
  ring reset window. The clear on a core reset leaves the bridge while it
  still refuses new frames (its core reset window), so it reaches the core
  before any new request and while the returned copy is empty, and clears
  nothing.

=======================================  ===========================================
run                                      result
=======================================  ===========================================
the twelve runs of ``design.json``        all pass, 7.6 s together
``core_reset``, ``ring_reset`` and        all pass
``ring_errors``, seeds 100 to 130
sign-off's bench on the base and on       16 of 16 items each
each revision (``--only
lock,design,bench``)
loader lane, config gate and clock        pass (``make check-loader-lane
gate checks                               check-config-gate check-clock-gates``)
=======================================  ===========================================

The revisions' RTL patches apply to the mended RTL with their content
unchanged; they were written again at the new line numbers. Their bench
patches apply unchanged.
