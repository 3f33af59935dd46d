r19: trials of the power, size and overflow measures
=====================================================

Run r19 judged each measure of the specification's section Power on a whole
layout of the base, built with ``make gds`` into a scratch folder of its own
and judged by the sign-off's ``--only power,slack,electrical,size``. Each trial
changes one thing against the trial it names, mostly by overriding a setting
on make's command line. The trials x1 to x10 build the RTL of release 1.1,
and ya to yj the RTL with the new clock gates; the settings kept are those of
commit 6056f59, whose base is recorded in run r20. Power is the sign-off's figure at tt over
the workload's traffic window, slack is the sign-off's worst at any corner of
either mode, and overflow is that of the global route before detailed routing,
after the last repair of the global-route stage. Cells are the placed cells of
the last stage with the spare cells, as that stage's log counts them.

=====  =============================================  ======  =======  =====  ========  ======
trial  change                                         mW      setup    hold   overflow  cells
=====  =============================================  ======  =======  =====  ========  ======
r17    release 1.1                                    113.32  +0.431   +0.103 409 (r12) 44,626
x1     slew limit 1.5 ns, clock paths 0.75 ns         110.60  +0.120   +0.111 535       40,369
x2     x1, power recovery after the clock tree        110.64  +0.437   +0.106 577       40,474
x3     x1, placement density 0.50                     109.53  +0.649   +0.118 1,084     40,006
x4     x1, placement sees the router's tracks         110.43  +0.608   +0.085 366       40,309
x5     x4, density 0.50, at most 0.70                 --      --       --     486       stopped
x6     x4, met1 holds back 0.3 (was 0.45)             110.60  +0.734   +0.095 82        40,330
x7     x6, density 0.45                               111.06  +0.333   +0.108 163       40,459
x8     x6, placement prices power (tool setting)      110.28  +0.312   +0.107 154       40,615
x9     x6, met2 holds back 0.25                       110.20  +0.875   +0.072 125       40,234
x10    x7, x8 and x9 together                         110.82  +0.155   +0.082 53        40,326
ya     one clock gate a lane for reach and write      109.02  +0.254   +0.107 167       40,885
       data, on x8 with met1 at 0.2
yd     ya, SRAM pin registers 45 um deep              --      --       --     167       40,517
ye     yd, placement aims at 80% of the tracks        --      --       --     355       41,189
yf     ya, met1 at 0.3, power priced three times      109.00  +0.654   +0.111 204       40,803
yg     ya on x6, pool held at 132 tiles               108.34  +1.099   +0.101 110       40,247
yh     yg, clock sinks driven by clkbuf_8             108.18  +0.949   +0.091 83        --
yi     yg, clock sinks driven by clkbuf_4             108.77  +0.878   +0.100 138       --
yj     yg, separate gates for reach and write data    109.80  +0.483   +0.103 154       --
=====  =============================================  ======  =======  =====  ========  ======

What the trials show
--------------------

The slew limit gives the one large step. At the cells' own 1.5 ns (x1) the
slew and load repair falls from 7,214 to 3,344 buffers, their own power from
2.23 to 0.96 mW, and the whole block by 2.7 mW and about 4,250 cells. The nets
that the buffers left still switch, now driven by the registers and gates
themselves, so the sign-off's registers group rises by 1.7 mW while the
combinational group falls by 2.5 mW and the clock group by 2.0 mW.

Power recovery after the clock tree (x2) changed no cell: it rebuilt 53 cones
at no gain in area, and power stayed within 0.04 mW. It is not kept.

Placement decides the overflow and moves power by up to 1.5 mW from trial to
trial with the same logic. A denser placement (x3) saves about 1 mW of wire
but doubles the overflow. Placement that sees the router's tracks (x4) and a
met1 reserve of 0.3 (x6) bring the overflow from 535 to 82 tracks at equal
power. Further changes of density, of the met2 reserve or of the SRAM pin
register strips (x7, x9, yd, ye) moved the overflow between 53 and 355 tracks
without a trend, and the global route stops its rounds once every overflowing
edge still has free tracks (a run with 100 rounds ended at the same 104 tracks
as one with 50). The router's own pricing of power in placement (x8, yf) gave
no gain beyond the spread of the trials and is not kept.

The clock gate of the configuration registers (ya, yg) takes 1.3 mW off the
trials without it. With one gate for both groups the leaf of each gate copy
spans the layer units in the south band and the SRAM write data registers
under the SRAMs, and the leaf balance could not bring the core_clk skew under
0.30 ns: 0.375 ns in ya and 0.390 ns in yg, against 0.237 ns in x6. Two gates a
lane, one for each group (yj), keep each leaf short, and the project's clock
check gave 0.270 ns at ss and 0.126 ns at ff, with 4.595 ns of insertion. yj's
power, 109.80 mW, lies 1.5 mW above yg's, almost all of it in the switching
of wires in the input stage and the lanes' read paths, which the gate does not
touch, so it is the placement's spread and not the second gate. Clock sinks
driven by clkbuf_8 (yh) saved 0.16 mW, within that spread, and clkbuf_4 (yi)
took the insertion delay to 5.32 ns, over the specification's 5.0 ns.

Outcome
-------

The kept measures are the slew limit, placement that sees the router's
tracks, the met1 reserve of 0.3, the pool held at 132 tiles, and the two clock
gates of each lane. Together they bring the base from 113.3 mW to between
108.3 and 109.8 mW in the trials, and the cells from 42,147 to about 38,000
(spares apart). Neither the power target of 107.6 mW nor a global route free
of overflow was reached by any trial.

The trials did not run the sign-off's clock check. On the first build of the
kept settings it found 796 clock pins over its slew limit of 150 ps at tt,
because the tree builder followed the constraints' new clock-path limit of
0.75 ns. Holding the clock sinks to 0.2 ns at ss in the tree builder gave
106 ps at tt and 111.55 mW, and 0.25 ns (trial z1) gave 127 ps and 109.70 mW,
with clkbuf_8 at the sinks (z2) 5.09 ns of insertion at ss. The base of
release 1.2 is z1's layout, recorded in run r20.

Not checked
-----------

The trials ran only the sign-off's power, slack, electrical and size checks,
and the project's clock check only on yg and yj. The spread of power between
placements of the same logic was not measured with several seeds, because the
flow keeps one seed for repeatable runs.
