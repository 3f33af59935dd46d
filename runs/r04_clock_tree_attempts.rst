r04: two attempts at the core_clk tree targets
==============================================

The specification asks for at most 0.30 ns of skew over the registers and
SRAM clock pins of a clock, and at most 5.0 ns of insertion. On the layout of
r03 the own clock check, once it read the extracted wires, gave core_clk at
ss_100C_1v60 0.775 ns of skew and 5.03 ns of insertion (ff: 0.245 ns). The
registers spread from 4.253 to 4.776 ns, and the SRAM clock pins came at 4.533
to 5.029 ns. Two attempts were made on the clock tree stage, each rebuilt from
the placed design of r03 through routing and the fix stage in a scratch
folder. Neither was kept, and the committed flow is unchanged.

Attempt 1 limited the wire between clock buffers to 300 um, because the
routed long clock nets were slower than the tree builder had estimated (a
mismatch of 0.07 ns a step above 1,000 um, added up over 10 to 13 levels). The
registers came within 0.247 ns, but the tree grew to 18 to 21 levels, the
insertion rose to 6.73 ns and the SRAM clock pins stayed 0.437 ns apart.

Attempt 2 swapped the lanes' SRAM clock gates (sdlclkp_1, about 0.6 ns on its
own) for the strongest size before the tree, kept them from being sized back,
and ran the tree's skew repair on global-route wires.

===============================  ==============  ==============  ==============
core_clk, wires extracted        r03             attempt 1       attempt 2
===============================  ==============  ==============  ==============
skew at ss                       0.775 ns        0.437 ns        0.978 ns
insertion at ss                  5.029 ns        6.726 ns        4.950 ns
registers at ss                  0.523 ns        0.247 ns        0.377 ns
skew at ff                       0.245 ns        0.142 ns        0.322 ns
setup at ss after the fix stage  +0.268 ns       +0.564 ns       +0.288 ns
clock buffers                    979             902             738
===============================  ==============  ==============  ==============

In attempt 2 the lane 3 SRAM clock pins still came 0.6 ns after the latest
register, with their gate at full size, so the lateness is above the gate. A
likely cause is the leaf net that reaches three pins on different faces of
two macros. The tree builder's own routed repair changed no cell on the final
layout (502 ps before and after). Untried: a leaf buffer beside each SRAM clock
pin, and letting the fix stage even out the routed tree instead of freezing
it. The target stays open with its best figure, 0.775 ns and 5.03 ns at ss.
