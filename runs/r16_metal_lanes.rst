r16: rmap_eta_flag in metal alone, the range test registered in each lane (a miss)
==================================================================================

Run r13 left the metal-only form of ``rmap_eta_flag`` 0.709 ns short of setup
at the slow corner, on the path from the lanes' eta subtractions to the one
event register, which lanes 0 and 3 reach only over about 700 um of spare
buffers (``runs/r13_metal_only.rst``). This ninth try changes where the
revision registers the event, not the layout scripts: each lane's range test
gets a register of its own beside the lane's cuts, and the control station
sets ``ETA_RANGE`` from the OR of the four. The bit is still set at edge 2 by
first-beat objects and at edge 3 by second-beat objects, so nothing at the
ports changes; the OR moves from before the edge-1 register to after it, and
the revision has three more flip-flops.

How it was run
--------------

On a clone of commit 633f726, with build/ holding the base of the release run
(final.def 5d9a9905..., byte for byte r12's), the revision's RTL patch was
changed in three places and nowhere else::

    rmap.sv                  logic [LANES-1:0] eta_range_event;
    rmap_input_stage.sv      output logic [LANES-1:0] eta_range_event
                             eta_range_event <= core_reset ? '0 : eta_outside;
    rmap_control_station.sv  input logic [LANES-1:0] eta_range_event
                             status_set[STATUS_ETA_RANGE] = |eta_range_event;

``make eco-bench ECO=rmap_eta_flag`` passed the sign-off's lock, design and
bench checks on it (bench 16 of 16, 1,024 requests, latency 8 cycles), and
``make eco-metal ECO=rmap_eta_flag`` built it in 3 min 44 s with the
committed scripts: 79 spares taken (6 flip-flops, 42 gates, 31 buffers), 144
nets touched, no cell added, removed, moved or resized, and no router
violation left in the second routing try. The figures below are the stage's
own timing on the extracted wires (``metal_final.log``) and, for single
endpoints, the same extraction read with ``report_checks -to``. The sign-off
was not run on this try, because the stage's own timing already misses.

Result
------

==============================================  =====================  =====================
figure                                          try 5 (r13)            try 9 (this run)
==============================================  =====================  =====================
setup ss, worst                                 -0.709 ns              -1.231 ns
setup ss into the range-test registers          -0.709 ns (one)        +0.909 / +1.913 /
                                                                       +1.051 / +1.451 ns
setup ss, lane registers' OR to ``ETA_RANGE``   (no such path)         +6.879 ns
hold ff                                         +0.103 ns              +0.115 ns
pins over the slew limit at ss                  37                     49, on 16 nets
pins over their load at ss                      2                      2
spares taken                                    69                     79
==============================================  =====================  =====================

The range test now meets with 0.9 ns to spare in every lane, and the OR has
most of a cycle. The worst path is a base path from the core reset
synchronizer to ``u_loader.station_out_data[12]``, which has +0.702 ns in
the base: the patch reads the core reset for the two status bits from the
reset tree's root net ``_00537_``, driven by a mux2i_1 beside the control
station, and the two spare NOR gates 71 and 180 um from it raise that net
from 3 fF to 50 fF and its driver's delay from 0.24 to 1.47 ns. The slew
misses are on the same root, on another reset net, on a flip-flop output
(``u_input.slot_live[3]``, 158 um to its spare) and on twelve nets of the
lanes' eta logic that the patch reads, each driven by an o21ai_0, a21oi_1 or
a21boi_0 and joined by a spare 40 to 100 um away, since the tiles lie on a
100 um grid.

What limits it
--------------

Registering the test in each lane removes the setup miss that tries 1 to 8
could not, but it does not close the form: the patch that the revision's
synthesis leads to reads intermediate nets of the base's eta logic, whose
drive-0 and drive-1 drivers cannot carry a wire to the nearest tile within
the 0.75 ns slew limit, and a metal-only change can neither size those
drivers nor bring a spare nearer. Closing it would need a patch for the
metal form that reads only strongly driven nets, or a denser spare grid in
the lanes' eta logic, which is a new base. The revision's RTL was therefore
not changed: release 1.1 makes ``rmap_eta_flag`` as an ECO (runs r14, r15),
and the metal-only form stays a listed miss with r13's figures.
