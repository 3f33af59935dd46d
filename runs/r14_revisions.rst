r14: both revisions on the base with spares
===========================================

Both revisions were made by the ECO flow on the routed base of r12 and signed
off with ``--record``, so that the release run can compare with their figures.
The patch script now leaves the spare cells out of its comparison, and a new
gate of ``rmap_displaced`` takes a free spare of its kind within 40 um of its
first place instead of a new cell (``ECO_SPARE_REACH``).

::

    SIGNOFF PASS rmap_displaced: 30 passed; not applicable: rebuilt, levels, faults, record
    checks: 1 of 6 failed (clock skew), all floorplan and scan targets met
    SIGNOFF PASS rmap_eta_flag: 30 passed; not applicable: rebuilt, levels, faults, record
    checks: 0 of 6 failed, all floorplan and scan targets met

``rmap_displaced``
------------------

Without the spares the patch came to 245 cells added and 13 moved, 258 against
the limit of 250, because the tiles take room where the new cells go. With
them, 29 of its new gates take a spare and the stage counts 225 added, 12 moved
and 7 resized; sign-off counts 224 added and 12 moved, 236 against the limit
(eco_instances), and 1,272 nets routed again. It is proved equal to its RTL
(7,966 registers) and passes the floorplan and scan check (11 chains, 291 to
788 flops).

The report's lines are in ``r12_r14_signoff_excerpt.txt``.

The own clock skew check misses: 0.323 ns at ss against the specification's
0.30 ns (0.250 ns in release 1.0). The latest clock pin is
``u_input.objects[67]``, which the repairs resized from sdfxtp_1 to sdfxtp_2
with ``objects[64]``. The router then laid their leaf
(``clknet_leaf_0_clock_direct_2_band_net``) again, 124 DEF lines against the
base's 83, and its registers arrive about 0.1 ns later. Two tries to avoid it
were not kept: giving the clock nets first place in the ECO's detailed route
left the leaf as it was, and keeping every register of the base at its size
left a slew miss on ``objects[67]/Q`` after three rounds, and two or three
misses after five, and broke scan chain 5 after 384 of its 784 stages in the
stage's own chain trace both times.

===============================  ===============  ===============
figure                           r11 (1.0)        r14
===============================  ===============  ===============
setup ss / tt / ff               +0.410 / +5.090  +0.398 / +5.107
                                 / +5.269 ns      / +5.271 ns
hold ss / tt / ff                +0.244 / +0.212  +0.206 / +0.182
                                 / +0.108 ns      / +0.093 ns
ECO instances (sign-off)         244              236
resized                          9                7
core_clk skew ss / ff (own)      0.250 / 0.093    0.323 / 0.145
power                            112.1 mW         113.5 mW
===============================  ===============  ===============

``rmap_eta_flag``
-----------------

A first try on the base with spares took 10 spares within 40 um and counted
56 added, 6 moved and 1 resized (62), and sign-off failed it: setup at ss
-3.257 ns into ``u_input.eta_range_event`` and two slew misses, since a spare
``a21oi_2`` drove a long new net at 93 fF against its 78 fF. Its gates sit on
the base's worst path, where a spare of fixed drive cannot be sized, so the
revision takes no spare (``ECO_SPARE_REACH`` is 0 for it), and the ECO stage
now fails when its repairs leave a miss. The second try counts 53 added and
1 moved (54) with no miss on the stage's own extraction.

Its sign-off passed (34 min for ``rmap_displaced``, 41 for this one), with
the figures below, its own checks all pass, and its routed netlist is proved
equal to the revision's RTL by sign-off (7,922 registers) and by the
project's own equivalence check. The views of both revisions were built and
read back with ``make views`` (11 views each, and the spare list).

===============================  ===============  ===============
figure                           r11 (1.0)        r14
===============================  ===============  ===============
setup ss / tt / ff               +0.348 / +5.088  +0.365 / +5.108
                                 / +5.269 ns      / +5.271 ns
hold ff, func / shift            +0.108 / +0.108  +0.105 / +0.103
ECO instances (sign-off)         52               54
resized                          2                1
core_clk skew ss / ff (own)      0.245 / 0.093    0.272 / 0.119
placed cells (own check)         42,135           42,200
power                            112.0 mW         113.4 mW
===============================  ===============  ===============

Reproduction
------------

A clean clone of commit b4ccc65, with ``build/`` linked to an empty folder,
ran ``make build/rmap/final.gds``, ``make eco-layout`` and ``make eco-metal
ECO=rmap_eta_flag`` in 29 min. Every routed DEF came out byte for byte as
signed off here and in r12 and r13:

==========================  ====================================================================
design                      final.def SHA-256
==========================  ====================================================================
``rmap`` (r12)              5d9a9905d8acc32fbe12bfbc78dd1af5fb8525a17a858dc9bf61de7676cfcb4d
``rmap_displaced`` (r14)    4943c8e194c9a68e1ec6d0fe31777d0900bb5dbcf2a605030527f0703583d685
``rmap_eta_flag`` (r14)     d21a5de9ff87a9b6f2917aefe9f246be745fa005781839d3484eb8a00580ca42
metal-only form (r13)       e8109be23d29ad6ecee784e182ba4087fd2cde45da4015c7e630d2f5116b17eb
==========================  ====================================================================

Not run here
------------

No clean ``make signoff`` of all three designs has run on these layouts yet:
each design was signed off in a run of its own, so the release run with
``--release`` can now compare with recorded figures. The record check was
not applicable in these runs, since they wrote the figures.
