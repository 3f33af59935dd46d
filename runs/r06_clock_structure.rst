r06: a clock structure designed from the floorplan
==================================================

This is the fourth attempt at the core_clk targets of the specification (0.30 ns
of skew and at most 5.0 ns of insertion at each corner), aimed at the cause
that r04 and r05 named: the tree builder's own tree hung lane 3's SRAM gate
and station gate below cells that also clocked the earliest registers, and no
sizing could pull those leaves in. Three layouts were routed in scratch
folders from the committed flow of 788c94a (with the control station's fix for
review finding E1 in the RTL), and the third is the one kept.

Fix
---

The top of the tree is now placed by script (specification, section Clock
structure): a trunk from the pin down the centre strip, arms along the channel,
a split halfway up the strips between lanes 0/1 and 2/3 into risers to the
channel and the band, and eight taps at the lane centres, each six clkbuf_16
from the pin. Every clock gate is copied at each tap that its registers or
SRAM pins belong to, and the ungated registers get a buffer at each tap, so
no leaf shares a branch with another tap. The tree builder builds only below
these 53 leaves, and delay cells in front of the early leaves balance them on
estimated wires.

The routed balance stage of r05 was first kept on the new tree (trial a). It
evened nothing out, because its sizing reaches only the builder's cells below
the leaves:

    routed tree: core_clk at slow, 7636 pins from 4.288 to 4.630 ns, spread 0.341 ns
    balanced tree: core_clk at slow, 7636 pins from 4.304 to 4.643 ns, spread 0.338 ns

It was replaced by a leaf balance on the extracted wires, which tries each
size of a leaf's driver and delay cells in the timer, or adds a delay cell
(trials b and c):

    balance round 1: core_clk at slow, 7636 pins from 4.280 to 4.540 ns, spread 0.260 ns
    balanced tree: core_clk at slow, 7636 pins from 4.334 to 4.554 ns, spread 0.220 ns

Trial c also placed at a density of 0.40 instead of 0.30, which the breakdown
of the placed cells had pointed to (specification, section Size and
``LANES``).

What failed on the way: the first script named its new nets like the cells
that drive them. The parasitics file then named the nets' inner nodes like
those cells' pins, the timer dropped their parasitics with a warning
(STA-1652), and the own check read 3.21 ns of insertion. Every new net now has
a name of its own.

Results
-------

Own clock check on the routed DEF (sign-off's extraction rules, no derates or
uncertainty), the layout tool's final slacks on extracted wires, and the
counts of ``make cell-origins``:

==================================  ============  ============  ============  ============
figure                              r05           a             b             c (kept)
==================================  ============  ============  ============  ============
structure                           builder       this one      this one      this one
routed balance                      sizing        sizing        leaf          leaf
placement density                   0.30          0.30          0.30          0.40
core_clk skew, ss                   0.389 ns      0.305 ns      0.254 ns      0.243 ns
core_clk insertion, ss              4.811 ns      4.509 ns      4.607 ns      4.435 ns
core_clk skew, ff                   0.133 ns      0.135 ns      0.134 ns      0.093 ns
core_clk insertion, ff              not recorded  1.670 ns      1.726 ns      1.655 ns
ring_clk skew, ss                   0.025 ns      0.018 ns      0.037 ns      0.062 ns
clock tree cells                    992           not counted   914           815
hold buffers                        1,868         not counted   757           762
placed cells                        44,784        not counted   42,815        42,084
setup slack, ss (layout tool)       +0.37 ns      not kept      +0.299 ns     +0.364 ns
hold slack, ff (layout tool)        +0.12 ns      not kept      +0.117 ns     +0.116 ns
==================================  ============  ============  ============  ============

Trial a ran on the netlist before the fix for finding E1; b and c on the one
after it. The clock tree cells of c are the 18 trunk and tap buffers, 32 gate
copies, 6 buffers of the ungated registers, 40 delay cells and the builder's
719 buffers. Hold buffers fell from 1,868 to 762 because the clock now
reaches the registers that exchange data within 0.25 ns of each other.

At the taps the structure gave (trial c, sign-off's extraction rules):

======  ==========================  ===========================
corner  taps switch                 trunk stage
======  ==========================  ===========================
ss      2.34 to 2.49 ns             0.29 to 0.51 ns
ff      0.88 to 0.94 ns             0.09 to 0.21 ns
======  ==========================  ===========================

Both targets are met at both corners. The clock network's share of power and
the sign-off figures are those of the base run r07, which rebuilt this layout
from a clean checkout.
