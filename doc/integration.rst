Tatoosh-RMAP integration notes
==============================

``rmap`` is one hard block of 3304.80 um by 1321.92 um in sky130hd, with eight
SRAMs inside, that the chip places beside the link hub. It talks to the hub
over the south edge on ``core_clk`` (80.16 MHz), to its neighbours in the
register ring over the north edge on ``ring_clk`` (20 MHz), and takes its
supplies on met5 at the west and east edges. This note gives the chip team
what it needs to place, power, clock and time the block, and how to build the
views. What the ports do, cycle by cycle, is in the Tatoosh-RMAP interface
document, and how the block works is in the Tatoosh-RMAP specification.

Unless a figure says otherwise, it comes from run r07 (``make signoff`` on a
clean checkout of commit b9cfb41, SIGNOFF PASS) and from ``make views`` on that
layout. The base is signed off, and its routed database is the one on which
both revisions are made. Both revisions are signed off on it too (runs r10
and r09), and neither of them changes a pin, a clock port or the outline.
Release 1.0 (commit b7127c2, run r11) rebuilt all three layouts byte for byte
from a clean checkout and signed them off again, so these figures are the
release's.

Release 1.1 lays the base out again from the same RTL with 132 tiles of spare
cells (section Spare cells below, run r12). Its pins, supply pins, outline,
port budgets and SRAM places are those of release 1.0, so the pin tables
below still hold. The figures that the spares move are given with the run
that measured them.

Pins
----

Signal pins are met2 rectangles, 0.14 um wide and 0.49 um deep, that touch the
die edge. The south edge carries the hub's 415 pins in the hub's own order,
which is kept as written in ``doc/hub_pin_order.csv`` and shipped with the
views. They are spread evenly from 39.79 um to 3264.85 um, at a pitch of
7.79 um. The north edge carries the other 52 signal pins. The clocks, resets
and ring ports sit at its centre, and each scan port sits near its own chain.
The west and east edges carry only the supply pins.

The tables below are taken from ``rmap_pins.csv``, which ``make views`` writes
from the routed DEF with ``flow/handoff_pins.py``. Positions are the pin
centres along the edge, from the die's west side.

.. table:: South edge, west to east (r07)

   =====  ===================================  ====  ==================
   order  pins                                 pins  x (um)
   =====  ===================================  ====  ==================
   1      ``req_data[0]`` to ``[127]``         128   39.79 to 1029.25
   2      ``obj_start``                        1     1037.07
   3      ``obj_bx[0]`` to ``[11]``            12    1044.89 to 1130.45
   4      ``obj_valid[0]`` to ``[3]``          4     1138.27 to 1161.73
   5      ``obj_data[0]`` to ``[127]``         128   1169.55 to 2158.55
   6      ``req_valid``                        1     2166.37
   7      ``req_first``                        1     2174.19
   8      ``req_bx[0]`` to ``[11]``            12    2182.01 to 2267.57
   9      ``req_data[128]`` to ``[255]``       128   2275.39 to 3264.85
   =====  ===================================  ====  ==================

The objects enter at the middle of the edge, where they are nearest all four
lanes, and the request bits of layers 0 and 1 (or 4 and 5) leave in the west
third, those of layers 2 and 3 (or 6 and 7) in the east third.

.. table:: North edge, centre group, west to east (r07)

   ================================================================  ==================
   pins                                                              x (um)
   ================================================================  ==================
   ``ring_id[0]`` to ``[5]``, ``ring_in_data[0]`` to ``[7]``         1565.15 to 1624.95
   ``ring_in_valid``, ``ring_rst_n``, ``ring_clk``, ``core_rst_n``   1629.55 to 1643.35
   ``core_clk``                                                      1652.55
   ``scan_en``, ``scan_mode``, ``ring_out_valid``                    1661.75 to 1670.95
   ``ring_out_data[0]`` to ``[7]``                                   1675.55 to 1707.75
   ================================================================  ==================

Pins in the centre group stand 4.6 um apart, with a free slot on each side of
``core_clk``. The scan pins are listed under Scan chains below.

Power
-----

The grid has met1 rails on every row, met4 straps 1.6 um wide every 110.4 um,
and met5 straps 3.2 um wide that run east to west across the whole die. The
met5 straps alternate between ``VSS`` and ``VDD`` every 20.4 um, so each net
has a strap every 40.8 um. The SRAMs' met4 rings take vias from every met5
strap that crosses them.

The supply pins are the ends of the met5 straps, 3.2 um by 3.2 um, at both
edges (x from 0 to 3.2 um and from 3301.6 to 3304.8 um). The chip's met5
grid joins the block there, in line with the straps.

.. table:: Supply pins on each of the west and east edges (r07)

   =======  ====  ================================  ==========
   net      pins  centres (y, um)                   layer
   =======  ====  ================================  ==========
   ``VSS``  32    26.52 + 40.8 k, k = 0 to 31       met5
   ``VDD``  31    46.92 + 40.8 k, k = 0 to 30       met5
   =======  ====  ================================  ==========

The drop limit of 3% of 1.8 V per rail is shared between the block and the
chip, because their drops add. The block's static drop in r07 is 0.54% on
``VDD`` (9.70 mV) and 0.51% on ``VSS`` (9.15 mV), with the 112 mW of the
sustained workload at tt_025C_1v80, which includes 5 mW charged to each SRAM,
and every supply pin held at the same ideal potential. These figures are
estimates, because the SRAMs' power comes only from their typical model and
that charge. We keep 1% (18 mV) per rail for the block, about twice the r07
figure, to cover the two revisions and a busier workload. The chip may
therefore count on 2% (36 mV) per rail from its own supply to the block's
pins. The base of release 1.2 draws 109.7 mW in the same workload, with a
drop of 0.50% on ``VDD`` (r20). Since the block's figure assumes equal potential at all 126 pins, any
spread between the pins along an edge counts in the chip's share.

Fill and density
----------------

Every free site of the block's rows holds a filler cell (sky130_fd_sc_hd__fill_1
to fill_8, 285,228 of them in r11), and a tap cell stands every 14 um in each
row (34,980). The block holds no decap cells and no metal fill: met1 to met5
carry only the power grid, the signal wires and the SRAMs' own shapes.

Sign-off's DRC runs the kit's rules without the density rules, and its report
says so ("density was not checked"). The block's metal, li1 and poly densities
have therefore not been checked. They are left to the chip: its fill must
cover the block's area on every metal layer, and its DRC checks density with
the block in place.

From release 1.1 the block also holds 132 tiles of spare cells, 2,376 cells
in all (Tatoosh-RMAP specification, section Spare cells), whose inputs are
tied low. A revision made in metal alone changes met1 to met4 and the cuts
from mcon to via3 inside the block, with the li1 pads of new mcons on cell
pins, and keeps via4, met5 and every layer below li1. The chip's fill over
the block must then be made again on met1 to met4 for that stepping.

Clocks
------

Both clocks enter on the north edge and are asynchronous to each other.
``core_clk`` has a period of 12.475 ns and drives about 7,600 registers and
the SRAM clock pins, most of them behind clock gates. ``ring_clk`` has a period
of 50 ns and drives only the ring bridge, 287 registers. Each has a routed
tree of its own inside the block, which starts at the pin.

For balancing at the chip level, the insertion delay from each clock pin to
the registers and SRAM clock pins is given below, with an ideal edge at the
pin. The figures are the earliest and the latest arrival that
``report_clock_latency`` gives on sign-off's extraction at each corner. The
timing views hold the same delays as their clock tree paths, where they also
grow with the slew at the pin.

.. table:: Clock insertion delay from the pin, in ns (r07, ``make views``)

   =============  =================  =================  ======================
   corner         ``core_clk``       ``ring_clk``       ``core_clk`` with the
                                                        5% derates
   =============  =================  =================  ======================
   ss_100C_1v60   4.083 to 4.333     1.512 to 1.575     3.879 to 4.549
   tt_025C_1v80   2.296 to 2.424     0.858 to 0.897     2.182 to 2.546
   ff_n40C_1v95   1.527 to 1.620     0.577 to 0.605     1.451 to 1.701
   =============  =================  =================  ======================

The latest ``core_clk`` arrival is a register of the lane 0 station at the
slow and typical corners, and a request output register at the fast corner. At
the slow corner the spread is 0.25 ns here, counted over every register and
SRAM clock pin. The project's own skew check, which measures it in its own
way, reads 0.243 ns at the slow corner and 0.093 ns at the fast corner, within
the specification's 0.30 ns. Its insertion delays, 4.435 ns and 1.655 ns
against the specification's 5.0 ns, lie above the table because that check
drives the clock pin with a sky130_fd_sc_hd__buf_2 instead of an ideal edge.
The tree itself is described in the Tatoosh-RMAP specification, section Clock
structure.

In the base with spares (r12) the tree also clocks the 132 spare flip-flops,
128 of them on the ungated ``core_clk`` leaves and 4 on ``ring_clk``. The own
check then reads a ``core_clk`` skew of 0.272 ns and 0.117 ns and an insertion
of 4.446 ns and 1.669 ns at the slow and fast corners, and sign-off's mean
``core_clk`` arrival is 4.318, 2.413 and 1.604 ns at ss, tt and ff (4.326 ns
at ss in r11).

The base of release 1.2 (r20) holds two more clock gates in each lane and a
tree built for sign-off's clock slew limit (specification, section Power). The
own check reads a ``core_clk`` skew of 0.237 ns and 0.109 ns and an insertion
of 4.543 ns and 1.686 ns at the slow and fast corners, and sign-off's mean
``core_clk`` arrival is 4.452, 2.482 and 1.646 ns at ss, tt and ff. Its worst
clock slew at the registers is 127 ps at tt.

The port budgets are set against the mean clock arrival at the block's
registers, as the hub and the ring expect them:

============================  ==========  ==============  ============
ports                         clock       max / min (ns)  kind
============================  ==========  ==============  ============
``obj_*``                     core_clk    5.0 / 0.4       input delay
``req_*``                     core_clk    5.6 / 0.2       output delay
``ring_in_*``, ``ring_id``    ring_clk    22.0 / 0.0      input delay
``ring_out_*``                ring_clk    22.0 / 0.0      output delay
============================  ==========  ==============  ============

The budgets assume that a sky130_fd_sc_hd__buf_2 drives every input and that
every output drives 30 fF. In the integration SDC the mean arrival is stood in
for by the register whose arrival lies nearest it at the slow corner, named
with ``-reference_pin``. A chip that times the hub against the block therefore
balances the hub's registers to the block's mean register arrival, which lies
inside the ``core_clk`` range above, not to the pin.

Resets
------

``core_rst_n`` and ``ring_rst_n`` are active low, asserted asynchronously and
released synchronously inside the block, each in its own domain and, through a
reset synchronizer, in the other. The chip may drive each from a source of its
own, and may reset either domain alone at any time after power-up, while the
other domain stays consistent with it. The only bound on the raw reset wire is
the SDC's 12.475 ns from the pin to the first synchronizer stages.

A domain is in reset from the third rising edge of its clock after its reset
falls, and works normally from the fourth rising edge after its reset rises.
A pulse of any length is caught. At power-up both resets must be asserted
while their clocks run, ``core_rst_n`` for at least 16 core cycles and
``ring_rst_n`` for at least 4 ring cycles.

A core reset alone ends every crossing in flight without a request, so a first
request beat that was already launched may go out without its second, and the
hub discards it. The first crossing that counts is the one whose first beat is
sampled at the fourth rising edge after ``core_rst_n`` rises, or later. The
configuration is cleared and ``RUN`` is 0 afterwards, while the tables keep
their contents. A ring frame to this chip whose access would start while the
bridge sees the core in reset is refused and marked, and an access already in
flight is marked late, so the ring master can send it again. The control
station takes no access for 16 core cycles after the core leaves reset.

A ring reset alone stops the ring ports. ``ring_out_valid`` stays low until the
bridge has seen an idle input cycle, and the bytes of a frame that was passing
are dropped, not forwarded, so the chips downstream see the frame cut short. A
write that the core had already taken still completes on every lane. The core
keeps running with its configuration, and the hub sees no change. The control
station takes no access for 20 core cycles after it has seen a ring reset end.

In scan shift the reset synchronizers are bypassed, and the tester holds both
resets still while it shifts.

Register ring across the 48 chips
---------------------------------

The detector carries 48 chips in one daisy chain. ``ring_out_valid`` and
``ring_out_data`` of each chip go to ``ring_in_valid`` and ``ring_in_data`` of
the next, and each chip's ``ring_id`` strap holds its address, 0 to 47. A
frame is this chip's when its first byte equals ``{2'b00, ring_id}``.

Every byte leaves a chip exactly D = 16 ring cycles after it arrived, whatever
the chip does, so the chain's latency is 48 x 16 = 768 ring cycles, or 38.4 us
at 20 MHz. A frame is eight bytes with ``ring_in_valid`` high, followed by at
least one idle cycle. A chip answers in the frame itself, as it forwards it,
so every answer reaches the end of the chain 768 ring cycles after the frame's
first byte entered the first chip, whichever chip it was for.

Frames to different chips may follow each other with one idle cycle between
them. Frames to one chip must start at least 32 ring cycles apart, counted from
the first byte of the last frame to that chip that was accepted, or the chip
refuses the later one and marks it. For example, the ring master can send one
frame to each of the 48 chips in turn, one every 9 ring cycles, and come back
to the first chip 432 cycles later, well clear of the 32.

The ring ports are timed against ``ring_clk`` with the budgets given under
Clocks. The chips of a chain therefore need their ring clocks in a known phase,
and the link from one chip's ``ring_out`` to the next chip's ``ring_in``, pads
included, must fit those budgets.

Scan chains
-----------

Scan is full. There are 11 chains: chains 0 to 9 on ``core_clk`` and chain 10
on ``ring_clk``, and no chain mixes the two. In shift mode both clocks run at
40 ns (25 MHz), with ``scan_en`` and ``scan_mode`` held at 1, which also opens
every clock gate and bypasses the reset synchronizers. The tester gets 16 ns of
the 40 ns cycle on each side of ``scan_in`` and ``scan_out``. In functional use
``scan_en``, ``scan_mode`` and every ``scan_in`` are held at 0.

.. table:: Scan chains (r07, flops from the stitching report ``5_2_scan_chains.tsv``)

   =====  ==========  =====  ================  =================
   chain  clock       flops  ``scan_in`` x     ``scan_out`` x
                             (um, north)       (um, north)
   =====  ==========  =====  ================  =================
   0      core_clk    762    176.41            708.17
   1      core_clk    762    776.71            910.11
   2      core_clk    763    937.71            1129.07
   3      core_clk    762    1172.31           1416.11
   4      core_clk    763    1467.17           1553.65
   5      core_clk    762    1720.17           1733.05
   6      core_clk    762    1756.51           1968.11
   7      core_clk    763    1990.19           2222.03
   8      core_clk    762    2310.35           2426.73
   9      core_clk    763    2470.43           3128.23
   10     ring_clk    287    1139.65           1543.53
   =====  ==========  =====  ================  =================

A full load therefore takes 763 shift cycles, or 30.5 us at 25 MHz. The chains
hold all 7,911 registers of the block.

In the base with spares (r12) the spare flip-flops join the chains of their
strips: chains 0 to 9 hold 775 or 776 flops, chain 10 holds 291, 8,043 in all,
and a full load takes 776 shift cycles (31.0 us). The scan ports stay where
they were.

Spare cells
-----------

From release 1.1 the block holds 132 tiles of spare cells for changes in
metal alone (Tatoosh-RMAP specification, section Spare cells). Each tile has
a scan flip-flop already on a clock leaf and in a scan chain, two muxes, two
each of NAND, NOR, AND-OR-invert, OR-AND-invert, inverter and buffer, one
exclusive NOR, one delay cell and a tie cell that holds every spare input low.

============================  =====  ===================================
kind                          count  cell
============================  =====  ===================================
scan flip-flop                132    sky130_fd_sc_hd__sdfxtp_1
mux                           264    sky130_fd_sc_hd__mux2_2
NAND, NOR                     2x264  sky130_fd_sc_hd__nand2_2, nor2_2
AND-OR-invert, OR-AND-invert  2x264  sky130_fd_sc_hd__a21oi_2, o21ai_2
inverter, buffer              2x264  sky130_fd_sc_hd__inv_2, buf_4
exclusive NOR, delay          2x132  sky130_fd_sc_hd__xnor2_1, dlygate4sd3_1
tie                           132    sky130_fd_sc_hd__conb_1
total                         2,376  20,315 um2
============================  =====  ===================================

``make views`` writes ``DESIGN_spares.csv`` with every spare cell's place,
orientation and state (free, or taken by a change). In ``rmap_displaced`` 29
gates of the patch take a spare (runs r14 to r17). A change in metal alone
alters met1 to met4 and the cuts from mcon to via3 inside the block, with the
li1 pads of new mcons on cell pins, and keeps via4, met5 and every layer below
li1; the chip's fill over the block must then be made again on met1 to met4 (section
Fill and density).

Keep-outs and routing layers
----------------------------

The block routes its signals on met1 to met4 and uses met5 for its power
straps alone. Every one of these layers is used across the whole die, so the
abstract blocks li1 and met1 to met5, with the wells, over the whole block.
The chip may not place cells over the block or route across it on any layer,
and reaches the block only at its pins on the die edge. The signal pins are on
met2, and the GDS holds their shapes on the drawing layer as well as the pin
layer, so that a chip wire that ends on a pin joins the metal. Along the south
edge the chip must bring 415 wires to a 7.79 um pitch, which is the densest
place to plan for.

Views
-----

``make views`` builds every view of one routed design under
``build/views/DESIGN/`` and reads each of them back. For the base it reads the
layout from ``build/rmap`` and the parasitics of its sign-off run from
``build/signoff/rmap/parasitics``. A revision, or a saved copy of a run, is
named on the command line::

    make views
    make views RESULTS=build/r07 PARASITICS=build/signoff/r07/parasitics
    make views DESIGN=rmap_displaced RESULTS=build/eco/rmap_displaced

The target refuses parasitics whose sign-off run judged another DEF. None of
the views is committed. The layout tool runs each session on four threads, and
its logs, run records and the clock latency reports go to
``build/views/DESIGN_work/``. A whole run, read-back included, took two
minutes on r07.

.. table:: Views of the base (r07)

   ============================  =============================================================
   file                          contents
   ============================  =============================================================
   ``rmap.gds``                  the routed GDS as the flow wrote it, top cell ``rmap``
   ``rmap.lef``                  abstract, with 467 signal pins on met2, 126 supply pins on
                                 met5, antenna values on every signal pin, and obstructions
                                 over the whole die on every layer that the block uses
   ``rmap_ss_100C_1v60.lib``     timing view at the slow corner, on the maximum RC
   ``rmap_tt_025C_1v80.lib``     timing view at the typical corner, on the nominal RC
   ``rmap_ff_n40C_1v95.lib``     timing view at the fast corner, on the minimum RC
   ``rmap.v``, ``rmap_pg.v``     netlist, without and with the supply connections
   ``rmap_max.spef``,            parasitics at the maximum and minimum RC, extracted with
   ``rmap_min.spef``             the rules files that the flow uses
   ``rmap.sdc``                  functional constraints for integration, in plain SDC
   ``rmap_pins.csv``             the pins by edge and order, as in the tables above
   ``hub_pin_order.csv``         the hub's pin order as written
   ============================  =============================================================

The timing views are timed on the parasitics that sign-off extracted at each
corner, so that they hold the times that were signed off. The SPEF views come
from the layout tool's own extraction with the same rules files, which reads
somewhat lower. In r07 the latest ``core_clk`` arrival at the slow corner was
4.23 ns on the maximum SPEF view and 4.33 ns on sign-off's extraction, so flat
timing on the SPEF views reads about 2.5% early.

Each timing view is written in a session of its own with one corner loaded,
because with several corners in one session the fast view takes the slow
corner's clock-to-output times. The views come from the integration SDC less
its ``set_driving_cell`` lines, since the model would otherwise count the
driver of the clock port into every arc. The SRAMs have a typical 25 C model
only, which every corner uses with a 10% derate each way. No port's path runs
through an SRAM, so the arcs of the views do not rest on that model, but the
block's own SRAM read path does, and its margin stays an estimate.

The timing views carry the block's 5% OCV derates inside their arcs. A chip
that derates its own cells should leave the ``rmap`` instance at 1.0, or the
block's margin is counted twice. The views describe the functional mode, in
which the SDC holds ``scan_en`` and ``scan_mode`` at 0, so those two pins have
no arcs.

The integration SDC is evaluated from ``constraints/rmap_func.sdc`` by the
timer on the routed block, written out, and stripped of the writer's comments
and library names. It sources nothing and names no path on any machine, and it
holds the two clocks, propagated, their uncertainties, the derates, the port
budgets, drivers and loads, the bounds between the clocks and on the raw
resets, the case analysis of the scan controls and the slew limit.

The read-back (``checks/views.py``) compares the ports of both netlists with
the routed DEF, reads the plain netlist with the SDC and both SPEF files in the
timer, reads each timing view in the timer, and reads the LEF and the GDS in
the layout viewer. It fails when a port of the routed DEF lacks its pin in the
LEF, its pin or its arc in a timing view, or its labelled pin shape in the GDS,
when the timer reports anything while reading the SDC or the SPEF files, when
the SDC leaves a port unconstrained, when a faster corner's view gives any
output a clock-to-output time that is not below the slower corner's (as a
session with several corners loaded would write the fast view), and when the
pin order file differs from the one in ``doc/``. ``make views-bad`` runs it on the broken views in
``tests/cases/views_bad`` and passes only when every planted fault is named.
On r07 the read-back passed with all 11 views and all 467 signal and 2 supply
ports. The corner comparison, added after r07, passed on r07's views too: each
of the 290 clocked outputs is faster at tt than at ss and faster at ff than at
tt (``req_valid`` 5.107, 2.818 and 1.865 ns).

Revisions
---------

Two revisions are made as ECOs on the routed database of r07, each on the base
alone, and the Tatoosh-RMAP specification, section Revisions, gives their
function and timing. ``rmap_displaced`` gives objects of one programmable type
a second beam-spot half-length in the z widening, and its enable resets to 0,
so it behaves as the base until it is configured. ``rmap_eta_flag`` adds a
sticky ``STATUS`` bit, set by every accepted object whose eta lies outside the
eta table. Their registers are in the interface document, section Revisions.

Both keep the ports, the pins, the clock ports and the outline of the base,
and the clock tree stays frozen. Their new flops join the existing scan chains
and clock leaves, so the figures above move only a little:

==============================  ==================  ==================  ==================
figure                          base (r07)          ``rmap_eta_flag``   ``rmap_displaced``
                                                    (r10)               (r09)
==============================  ==================  ==================  ==================
scan flops, longest chain       7,911, 763          7,914, 765          7,958, 775
core_clk insertion, ss / ff     4.435 / 1.655 ns    4.437 / 1.655 ns    4.445 / 1.658 ns
static drop, VDD                0.54%               0.54%               0.54%
power at tt                     111.9 mW            112.0 mW            112.1 mW
==============================  ==================  ==================  ==================

In release 1.1 both revisions are made on the base with spares,
``rmap_displaced`` with 29 of its new gates on spare cells and
``rmap_eta_flag`` without spares. The figures are those of the release run
r17, whose layouts are byte for byte those of r12 (the base) and r15 (both
revisions):

==============================  ==================  ==================  ==================
figure                          base                ``rmap_eta_flag``   ``rmap_displaced``
==============================  ==================  ==================  ==================
scan flops, longest chain       8,043, 776          8,046, 778          8,090, 788
core_clk insertion, ss / ff     4.446 / 1.669 ns    4.446 / 1.671 ns    4.448 / 1.669 ns
core_clk skew, ss / ff          0.272 / 0.117 ns    0.272 / 0.119 ns    0.268 / 0.114 ns
static drop, VDD                0.55%               0.55%               0.55%
power at tt                     113.3 mW            113.4 mW            113.5 mW
==============================  ==================  ==================  ==================

In release 1.2 both revisions are made again on the new base (run r20),
``rmap_displaced`` with 19 of its new gates on spare cells:

==============================  ==================  ==================  ==================
figure                          base                ``rmap_eta_flag``   ``rmap_displaced``
==============================  ==================  ==================  ==================
scan flops, longest chain       8,047, 776          8,050, 778          8,094, 785
core_clk insertion, ss / ff     4.543 / 1.686 ns    4.543 / 1.685 ns    4.553 / 1.690 ns
core_clk skew, ss / ff          0.237 / 0.109 ns    0.230 / 0.106 ns    0.238 / 0.109 ns
static drop, VDD                0.50%               0.50%               0.52%
power at tt                     109.7 mW            109.8 mW            112.2 mW
==============================  ==================  ==================  ==================

All three meet the specification's 0.30 ns of skew. In run r14 the repairs of
``rmap_displaced`` had resized two input registers, which held fill then
moved about 150 um, and its skew reached 0.323 ns; since run r15 the ECO stage
clears fill round the cells that its repairs may change, and those registers
keep their size and place.

The insertion delays in these tables are the own clock check's, with a buf_2
driving the clock pin, as in the section Clocks. Their views are built with
the same target, for example ``make views
DESIGN=rmap_eta_flag RESULTS=build/eco/rmap_eta_flag
PARASITICS=build/signoff/rmap_eta_flag/parasitics``, and all 11 views of each
read back with 467 signal and 2 supply ports (r10, r09; and on the layouts of
r12 and r14, of the release run r17 and of the base of r20, with the spare list).
