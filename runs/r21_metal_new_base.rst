r21: rmap_eta_flag in metal alone on the release 1.2 base (a miss)
==================================================================

Run r21 made ``rmap_eta_flag`` in metal alone once on the base of release 1.2
(the layout of run r20, final.def 7cc1231b...), with the committed scripts of
commit 57d4721: ``make eco-metal ECO=rmap_eta_flag``, as ``make
signoff-metal`` starts. The revision's patch mapped onto the spare kinds as
before, and 77 spares were assigned (3 flip-flops, 35 gates and 39
repeaters), against 69 on release 1.1's base in r13. None lay further than
60 um outside the box of the pins it joins.

The routing of the touched nets stopped before any wire was drawn, in each of
its three tries: the router found no way onto the output pins of three spare
cells (``spare_12_3_nor2_1``, ``spare_6_3_a21oi_0`` and ``spare_9_4_inv_1``),
which the held wiring of the base shuts in. The tool's lines are in
``tools/logs/r21_metal_route.txt``. The sign-off of the metal-only form did
not run, because no layout was made.

The cause lies in the new base: its placement keeps room for routes by
spreading cells, so its wires pass over the tiles more densely than in release
1.1, and the metal-only stage holds every base wire as it is. The assignment
does not yet know which spare pins the base's wiring leaves reachable.

=============================  ======================  =====================
figure                         r13 (release 1.1 base)  r21 (release 1.2 base)
=============================  ======================  =====================
spares taken                   69                      77
nets routed                    142                     none (stopped)
setup at ss                    -0.709 ns               not judged
pins over the slew limit       37 and 2 over load      not judged
=============================  ======================  =====================

The metal-only form stays a listed miss in ``signoff/pending``, and
``rmap_eta_flag`` is made as an ECO, as in releases 1.0 and 1.1.
