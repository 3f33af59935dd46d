r13: rmap_eta_flag in metal alone (a miss)
==========================================

``make eco-metal ECO=rmap_eta_flag`` makes the revision on the spare cells of
the base of r12, changing no cell and no layer below met1 (Tatoosh-RMAP
specification, section Metal-only method). Every try built, routed without a
router violation and passed the stage's antenna check, and none closed setup
at the slow corner. The revision of release 1.1 is therefore made as in
release 1.0, on the base with spares (run r14), and the metal-only form stays
a listed miss.

Tries
-----

Each try is a whole run of the stage, judged by its own timing on the
extracted wires (``metal_final.log``). The patch is the same 32 cells of
release 1.0 in every try.

====  ==================================================================  ==========  ============  =======
try   change against the try before                                       setup ss    slew misses   spares
====  ==================================================================  ==========  ============  =======
1     mapping for area, each gate on the nearest free spare of its kind   -4.167 ns   160           40
2     places improved by moves and swaps for wire length                  -2.931 ns   99            40
3     spare buffers on new nets with loads over 250 um from the driver    -2.206 ns   75            59
4     mapping timed from the base's arrivals (2 ns left to the wires)     -1.192 ns   51            60
4b    buffers from 150 um                                                 -1.147 ns   47            69
5     places weighted by the lateness of each net                         -0.833 ns   51            69
6     tiles with two buf_8 in place of the buf_4 (a base of its own)      -1.807 ns   82            70
7     as 5, the first buffer 150 um from a gate instead of beside it      -1.145 ns   73            --
8     as 5, on tiles of drive-4 gates and buf_12 (a base of its own)      -0.746 ns   96            74
====  ==================================================================  ==========  ============  =======

Try 5 is what the committed scripts make (commit 6a271d7 and later). Tries 6
to 8 were not kept: a drive-2 gate that drives 150 um itself costs more
(0.81 ns for the a21oi_2 of lane 3) than the buffer beside it, and stronger
spares gain 0.09 ns at best, while their larger inputs load the base's weak
drivers (96 slew misses in try 8, whose tiles take 29,949 um2 against
20,315). The base keeps the tile of try 5.

Cause
-----

The new event register takes the eta range test of all four lanes, whose
inputs come from the ends of the base's eta subtractions, the base's worst
path (+0.43 ns at ss). Those ends arrive between 13.1 and 13.9 ns at ss in
every lane, against a required time of 15.9 ns at the register, and lanes 0
and 3 lie about 700 um from any point that all four can reach. In try 5 the
path from lane 3 runs through six spare buffer_4 stages and four gates in
2.8 ns:

::

    13.756 v _31495_/SUM (sky130_fd_sc_hd__fa_1)
    14.218 ^ spare_21_2_inv_0/Y (sky130_fd_sc_hd__inv_2)
    14.705 v spare_21_2_buf_1/X (sky130_fd_sc_hd__buf_4)
    15.066 v spare_19_2_buf_0/X (sky130_fd_sc_hd__buf_4)
    15.801 ^ spare_18_2_buf_1/X (sky130_fd_sc_hd__buf_4)
    16.289 ^ spare_15_3_buf_1/X (sky130_fd_sc_hd__buf_4)
    16.630 ^ spare_14_3_buf_0/X (sky130_fd_sc_hd__buf_4)
    16.772 v spare_14_2_a21oi_0/Y (sky130_fd_sc_hd__a21oi_2)
    -0.833   slack (VIOLATED)

Release 1.0 closed the same path at +0.348 ns with a nor2_8, a buf_6 and a
buf_12 placed on it and an sdfxtp_4, which a metal-only change cannot add.
The slew misses are on long new nets and on base nets of weak drivers that
gained a load.

Sign-off
--------

The sign-off's frozen, slack and electrical checks ran on try 5
(``signoff run signoff/rmap_eta_flag_metal.toml --only frozen,slack,electrical``,
230 s), which the project's own checks and equivalence check also passed
(6 of 6, all floorplan and scan targets met, the routed netlist proved equal
to the revision's RTL):

::

    pass base_layers 0 changes
    pass placement 0 changes
    pass clock_tree 0 changes
    fail layer/li1 117 changes: _00595_ (L1M1_PR new at 1252.35 267.75), ...
    pass layer/via4 0 changes
    pass layer/met5 0 changes
    figures: cells_added 0, cells_removed 0, cells_resized 0, cells_moved 0, nets_rerouted 142
    fail setup/func/ss_100C_1v60: -0.70875 ns (at least 0), u_input.eta_base[0]$_DFFE_PP_/Q to spare_14_2_sdfxtp_0/D
    fail slew/func/ss_100C_1v60: 37 pins over; worst spare_12_1_a21oi_0/A2 1.563 ns (at most 0.75)
    fail capacitance/func/ss_100C_1v60: 2 pins over; worst _26315_/Y 28.06 fF (at most 25.65)

Hold is met (+0.103 ns at ff in shift mode), and setup at tt and ff too. The
li1 changes are the li1 pads of the new mcons on cell pins, which the plan had
wrongly counted as held; the configuration now holds via4 and met5 only. Both
misses stand in ``signoff/pending``.

Held layers
-----------

In try 5, 69 spares were taken (3 flip-flops, 9 a21oi, 9 nor2, 7 o21ai, 8 inv,
4 nand2, 1 mux2, 28 buffers), 136 nets were touched and 6 held nets beside two
router violations of the first try were released, 142 nets routed in all, on
met1 to met4, with no violation left in the second try.
11 of them have a wire point in a gcell that overflowed at the base's global
route. No cell was added, removed, moved or resized (the stage's own count).
