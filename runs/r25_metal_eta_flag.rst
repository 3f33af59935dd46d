r25: rmap_eta_flag in metal alone on the release 1.3 base
=========================================================

Run r25 made ``rmap_eta_flag`` in metal alone on the base of commit 6b167d0
(final.def 0e742961...) with ``make signoff-metal``, which builds the form with
``make eco-metal ECO=rmap_eta_flag`` and signs it off with
``signoff/rmap_eta_flag_metal.toml``.

Run r21 had stopped because the router found no way onto the outputs of three
spare cells. The cause was that an unused spare's output has no net in the
base, so the base's router keeps no access to it and runs other nets' met1
over the pin. With that wiring held, no met1 track over the pin is free for a
via. A probe on the routed base now joins each spare output to a test net
with the base's wiring held and lists the pins that the router cannot enter,
and the stage's pick leaves those spares out. On this base 24 spare cells
are shut in, about 1% of the pool, spread over every kind and over the core.
The pool's placement is not the cause, and a fix there (a routed stub on each
spare output) would change every base.

=============================  ======================  ======================
figure                         r21 (release 1.2 base)  r25 (release 1.3 base)
=============================  ======================  ======================
spares taken                   77, 3 shut in           66, none shut in
nets routed                    none (stopped)          123 touched, routed
setup at ss                    not judged              -0.292 ns
hold                           not judged              +0.097 ns
pins over the slew limit       not judged              6 (worst 2.619 ns)
pins over their load           not judged              1 (81 fF against 45)
DRC, LVS, routing, antennas    not judged              pass
equivalence with the RTL       not judged              proved
own checks                     not run                 6 of 6 pass
=============================  ======================  ======================

The sign-off gave SIGNOFF FAIL, with 27 checks passed, slack, electrical and
goals open on the rows of ``signoff/pending``, and ``record`` failed, because
``runs/signoff.csv`` holds no row for this configuration: ``make
signoff-metal`` compares and does not record, and the form is not released.
The one setup miss is the eta range test of all four lanes meeting at one
spare flip-flop (``u_input.objects[120]`` to ``spare_13_3_sdfxtp_0``), the
path that missed in r13 and r16, now by less. The metal-only form stays a
listed miss, and the release keeps the ECO.
