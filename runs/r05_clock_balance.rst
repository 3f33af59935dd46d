r05: clock balance on the routed wires, SIGNOFF PASS
=====================================================

This is the third attempt at the core_clk tree targets of the specification
(0.30 ns of skew over the registers and SRAM clock pins, 5.0 ns of insertion).
The first two, in r04, changed how the tree is built. This one leaves the tree
builder as it was and balances the tree again once it is routed, where the
wires are known, in a new stage (``flow/clock_balance.tcl``, between detailed
routing and fill). The stage is part of the committed flow from this run on.

Cause
-----

The sinks of r03 were read one by one on the sign-off's extraction of the
routed layout. The registers spread from 4.253 to 4.776 ns at ss, and the
latest of them sit behind the lanes' gated branches. The SRAM clock pins came
at 4.533 to 5.029 ns, lane by lane, behind a chain of up to eight buffers
below each lane's SRAM clock gate. On the routed wires the gate and the buffer
that drive the longest wire of a branch were the slow stages: one clkbuf_4
took 0.8 ns to drive 240 um and three clkbuf_16.

Fix
---

The stage first runs the layout tool's repair of a routed tree, judged by
skew alone, which evens out the registers. It then works in rounds on the
extracted wires of the slow corner. Each round picks the 0.26 ns window that
leaves the fewest leaf buffers outside. A late leaf gets the next size on the
slowest cell above it whose pins are all late enough for the expected gain,
and an early leaf's buffer gets the next smaller size, down to clkbuf_8. Only
the resized cells move, and only their nets are routed again. A trial version
that also took buffers out of single-load chains made the SRAM pins later
(6.08 ns), because the gate then drove the whole wire, so it was dropped.

The stage's log, core_clk at the slow corner on the layout tool's extraction::

    routed tree: core_clk at slow, 7636 pins from 4.424 to 5.137 ns, spread 0.714 ns
    balance round 1: core_clk at slow, 7636 pins from 4.559 to 5.417 ns, spread 0.858 ns
    balance round 4: core_clk at slow, 7636 pins from 4.559 to 5.091 ns, spread 0.531 ns
    balance round 7: core_clk at slow, 7636 pins from 4.559 to 4.932 ns, spread 0.373 ns
    balance round 7: clkbuf_leaf_0__00524_ late by 0.100 ns, held by clkbuf_leaf_8_core_clk at 4.783 ns below, stage 0.624 ns

Result
------

The flow of commit 2ebbf3c rebuilt the layout, and a whole sign-off run
(``signoff run signoff/rmap.toml -j 8 --record``, 40 minutes) gave::

    SIGNOFF PASS rmap: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

It read ``build/rmap/final.def`` with SHA-256 ``0164cdb9...8568`` and
``final.gds`` ``7c7b5b81...491f``. Two later rebuilds in the same folder,
after comment and name changes in the stage, wrote the same ``final.def``.

``make signoff`` on a clean clone of commit b0e34a9 (50 minutes) rebuilt
everything from synthesis, wrote the same ``final.def`` byte for byte, and a
``final.gds`` that differs from the first only in the GDS date records. Its
sign-off run, which also compared the figures with ``runs/signoff.csv``,
ended in::

    SIGNOFF PASS rmap: 30 passed; not applicable: frozen, rebuilt, levels, faults

The project's own checks then gave ``checks: 2 of 5 failed`` (placed cells and
clock skew, as listed below), so ``make signoff`` exited with an error, as it
must while those two miss.

=======================================  ==================  ==================
figure                                   r03                 r05
=======================================  ==================  ==================
core_clk skew at ss (own check)          0.775 ns            0.389 ns
core_clk insertion at ss (own check)     5.029 ns            4.811 ns
core_clk skew at ff (own check)          0.245 ns            0.133 ns
core_clk skew (sign-off's figure)        0.532 ns            0.344 ns
setup slack at ss, func / shift          +0.305 / +11.52     +0.368 / +11.44 ns
hold slack at ff, func / shift           +0.127 / +0.127     +0.119 / +0.119 ns
hold slack at ss                         +0.270              +0.267 ns
cells new or resized in the fix stage    165                 447
placed cells (sign-off's count)          44,720              44,965
placed cells (own check)                 44,538              44,784
static IR drop, VDD                      0.50%               0.49%
power, tt, traffic window                115.1 mW            114.0 mW
SRAM read path estimate at ss            +4.57 ns            +4.78 ns
=======================================  ==================  ==================

The fix stage, with the clock tree held, then repaired 26 slew pins and the
hold ends that the moved clock arrivals had made, in one round.

The worst paths of r05 at each corner, from the sign-off's slack check:

===========  =====  =========  ====================================================================
corner       mode   slack ns   path
===========  =====  =========  ====================================================================
ss, setup    func   +0.368     u_input.eta_base[0] to g_lane[1].u_lane.eta_port0_address[6]
ss, hold     both   +0.267     obj_data[87] to u_input.objects[87]
tt, setup    func   +4.908     u_output.req_bx[8] to req_bx[8]
tt, hold     both   +0.216     g_lane[1].u_lane.u_station.ring_bound[95] to
                               g_lane[2].u_lane.g_layer[0].u_layer.sector_low[2] (scan input)
ff, setup    func   +5.185     g_lane[3].u_lane.u_eta_table.u_macro/dout0[1] to eta_data0[1]
                               (SRAM read)
ff, hold     both   +0.119     the same path as at tt
===========  =====  =========  ====================================================================

What is still open
------------------

The insertion delay now meets its target, and the skew does not: 0.389 ns at
ss against 0.30. The latest pins are the lane 3 SRAM clock pins and the leaves
of lane 3's station gate. Each sits below a tree cell that also clocks some of
the earliest registers (``clkbuf_leaf_8_core_clk`` and ``clkbuf_0__00515_`` in
the log above), and every cell below those is already at its largest size, so
sizing can't reach them. Moving those gates to tree cells of their own, or
building the SRAM branches apart and joining them to the tree after, are the
next steps. With three well-founded attempts made, the target stays pending
with this figure.
