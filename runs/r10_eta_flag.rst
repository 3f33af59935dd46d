r10: revision rmap_eta_flag again, with the ECO scripts of e19954a
==================================================================

The ECO scripts that fitted ``rmap_displaced`` (r09) also change how
``rmap_eta_flag`` is patched, so r08's layout no longer follows from the
committed scripts. The revision was therefore made again on a clean clone of
commit 173ebde, with the routed base of r07, and signed off in the same way as
r08: ``make eco-layout ECO=rmap_eta_flag BASE=build/rmap``, ``signoff run
signoff/rmap_eta_flag.toml -j 8 --record`` and ``make eco-checks
ECO=rmap_eta_flag``. This layout is the revision from now on.

::

    SIGNOFF PASS rmap_eta_flag: 30 passed; not applicable: rebuilt, levels, faults, record
    goals: eco_instances 52 (at most 250)
    checks: 0 of 6 failed

The report's lines and the stage's counts are in ``r10_signoff_excerpt.txt``.
The floorplan and scan check, run by hand on the routed DEF because that
clone's ``make eco-checks`` predates it, met every target (7,914 scan flops in
11 chains of 287 to 765).

==========================================  ==================  ==================
figure                                      r08 (5ee4022)       r10 (173ebde)
==========================================  ==================  ==================
cells added / removed / resized / moved     62 / 1 / 3 / 4      51 / 0 / 2 / 1
added and moved (limit 250)                 66                  52
nets routed again                           389                 338
setup slack at ss, func / shift             +0.223 / +12.16 ns  +0.348 / +12.09 ns
hold slack at ff / ss                       +0.108 / +0.264 ns  +0.108 / +0.262 ns
core_clk skew at ss / ff, own check         0.248 / 0.093 ns    0.245 / 0.093 ns
core_clk insertion at ss / ff, own check    4.440 / 1.656 ns    4.437 / 1.655 ns
placed cells, own check                     42,145              42,135
equivalence with the RTL                    7,922 registers     7,922 registers
coverage, mutants                           99.8%, 98.8%;       99.8%, 98.8%;
                                            29/30, 20/20        29/30, 20/20
power at tt, IR drop VDD                    112.0 mW, 0.54%     112.0 mW, 0.54%
DRC, LVS, routing, antennas                 0, pass, 0, 0       0, pass, 0, 0
==========================================  ==================  ==================

The new script removed no base cell and sizes new cells for their load. The
layout needed fewer repair cells than r08's, and the range test's path has
more slack. The worst setup path at ss is still
``u_input.eta_base[0]`` to ``u_input.eta_range_event``; the other corners'
worst paths are the base's.

=============  ====================================================================
file           SHA-256
=============  ====================================================================
final.def      4f84c66622cadc66267a46026f52a160a0287a35a008df86a9bb71f8cb5f5f43
final.gds      c08ec05dfd99cf35514183c3d31679b1670585cc2dc9d375a270d23e4df90686
=============  ====================================================================

``make views DESIGN=rmap_eta_flag`` built all 11 views from this layout and
its sign-off's parasitics, and read them back (467 signal and 2 supply ports
in each).
