r15: ECO repairs with fill cleared round the cells they may change
==================================================================

Commit eb26df9 changes the ECO stage (``flow/eco_layout.tcl``): before each
repair round, fill within 10 um and one row of every cell that the repairs
may change makes way, and after it, fill round each cell that the round added
or sized. In r14, held fill sent ``u_input.objects[64]`` and ``[67]``, which
the slew repair grew from sdfxtp_1 to sdfxtp_2, about 150 um north of their
places, and their clock leaf was routed after them (own skew 0.323 ns).

``rmap_displaced`` on the base of r12, layout of eb26df9 (final.def SHA-256
e3174eb02b57f23c902d554ca98bc5f160905304bcfd398fd7d3ab82800f4da4), signed off
with ``signoff run signoff/rmap_displaced.toml -j 8 --record`` (16 min 53 s)::

    SIGNOFF PASS rmap_displaced: 30 passed; not applicable: rebuilt, levels, faults, record

================================  ==================  ==================
figure                            r14                 r15
================================  ==================  ==================
ECO instances (sign-off)          236                 216
stage's count: added / moved /    224 / 12 / 7        214 / 3 / 5
resized
setup ss (sign-off)               +0.398 ns           +0.398 ns
hold (sign-off)                   +0.093 ns           +0.103 ns
power                             113.53 mW           113.49 mW
core_clk skew ss / ff (own)       0.323 / 0.145 ns    0.268 / 0.114 ns
core_clk insertion ss / ff (own)  4.502 / 1.700 ns    4.448 / 1.669 ns
own checks                        5 of 6 pass         6 of 6 pass
================================  ==================  ==================

``make eco-checks`` passed all six own checks and the floorplan and scan
check, and ``make eco-equivalence`` found the routed netlist equivalent to the
revision's RTL. The two registers keep their size and place; the repair
buffers their outputs.

The same stage makes ``rmap_eta_flag`` with 55 added and 1 moved (final.def
67fce966...), with no miss left on its own extraction. ``signoff run
signoff/rmap_eta_flag.toml -j 8 --record`` (20 min 20 s) gave::

    SIGNOFF PASS rmap_eta_flag: 30 passed; not applicable: rebuilt, levels, faults, record

with 56 ECO instances (54 in r14), setup ss +0.366 ns, hold +0.103 ns and
113.41 mW, now in ``runs/signoff.csv``. Its own checks and own equivalence
were not run on this layout.

The base (r12) is unchanged: rebuilt at eb26df9, its final.def is byte for
byte r12's (5d9a9905...).
