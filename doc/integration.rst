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

The block's footprint is fixed: the die and every signal and supply pin,
with its layer, size and place, stand in ``doc/footprint.csv``, which is
generated from the routed layout of release 1.1 and holds for every later
release and revision (specification, section Floorplan). Every other figure
in this note comes from run r30, one clean ``make signoff`` of commit
4d3f73e, which built the base and its three revisions, signed each off and
built and read back the views of all four. Earlier releases' figures stay in
their run records under ``runs/``.

Pins
----

Signal pins are met2 rectangles, 0.14 um wide and 0.49 um deep, that touch the
die edge. The south edge carries the hub's 415 pins in the hub's own order,
which is kept as written in ``doc/hub_pin_order.csv`` and shipped with the
views. They are spread evenly from 39.79 um to 3264.85 um, at a pitch of
7.79 um. The north edge carries the other 52 signal pins. The clocks, resets
and ring ports sit at its centre, and each scan port sits near its own chain.
The west and east edges carry only the supply pins.

The tables below give the footprint's places, which ``rmap_pins.csv`` of
every design's views repeats (``make views`` writes it from the routed DEF
with ``flow/handoff_pins.py``). Positions are the pin centres along the edge,
from the die's west side.

.. table:: South edge, west to east (footprint)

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

.. table:: North edge, centre group, west to east (footprint)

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

.. table:: Supply pins on each of the west and east edges (footprint)

   =======  ====  ================================  ==========
   net      pins  centres (y, um)                   layer
   =======  ====  ================================  ==========
   ``VSS``  32    26.52 + 40.8 k, k = 0 to 31       met5
   ``VDD``  31    46.92 + 40.8 k, k = 0 to 30       met5
   =======  ====  ================================  ==========

The drop limit of 3% of 1.8 V per rail is shared between the block and the
chip, because their drops add. We keep 1% (18 mV) per rail for the block, so
the chip may count on 2% (36 mV) per rail from its own supply to the block's
pins. The block's static drop and power in the sustained workload at
tt_025C_1v80 (run r30), with 5 mW charged to each SRAM and every supply pin
held at the same ideal potential, are:

========================  ==============  ==========================
design                    power at tt     static drop, ``VDD``
========================  ==============  ==========================
base                      110.18 mW       0.50% (8.91 mV)
``rmap_displaced``        112.39 mW       0.51% (9.16 mV)
``rmap_eta_flag``         110.25 mW       0.50% (8.92 mV)
``rmap_layer_mask``       111.44 mW       0.50% (9.08 mV)
========================  ==============  ==========================

These figures are estimates, because the SRAMs' power comes only from their
typical model and that charge. Since the block's figure assumes equal
potential at all 126 pins, any spread between the pins along an edge counts
in the chip's share.

Fill and density
----------------

Every free site of the block's rows holds a filler cell (sky130_fd_sc_hd__fill_1
to fill_8, 286,142 of them in the base of r30), and a tap cell stands every
14 um in each row (34,980). The block holds no decap cells and no metal fill: met1 to met5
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
``core_clk`` has a period of 12.475 ns and drives about 7,800 registers and
the SRAM clock pins, most of them behind clock gates. ``ring_clk`` has a period
of 50 ns and drives only the ring bridge, 290 registers. Each has a routed
tree of its own inside the block, which starts at the pin.

For balancing at the chip level, the insertion delay from each clock pin to
the registers and SRAM clock pins of the base is given below, with an ideal
edge at the pin. The figures are the earliest and the latest arrival that
``report_clock_latency`` gives on sign-off's extraction at each corner, with
the 5% derates of the constraints, as ``make views`` writes them. The timing views hold the same delays as their
clock tree paths, where they also grow with the slew at the pin.

.. table:: Clock insertion delay of the base from the pin, in ns (r30, ``make views``)

   =============  =================  =================
   corner         ``core_clk``       ``ring_clk``
   =============  =================  =================
   ss_100C_1v60   4.023 to 5.052     1.440 to 1.851
   tt_025C_1v80   2.228 to 2.819     0.806 to 1.042
   ff_n40C_1v95   1.495 to 1.860     0.547 to 0.693
   =============  =================  =================

The project's own skew check measures each design in its own way, with a
sky130_fd_sc_hd__buf_2 driving the clock pin, against the specification's
0.30 ns of skew and 5.0 ns of insertion:

============================  ==================  ==================  ==================  ==================
figure                        base                ``rmap_displaced``  ``rmap_eta_flag``   ``rmap_layer_mask``
============================  ==================  ==================  ==================  ==================
core_clk insertion, ss / ff   4.917 / 1.805 ns    4.925 / 1.815 ns    4.918 / 1.805 ns    4.944 / 1.813 ns
core_clk skew, ss / ff        0.253 / 0.108 ns    0.259 / 0.110 ns    0.254 / 0.108 ns    0.278 / 0.115 ns
clock slew at tt              129 ps              140 ps              131 ps              131 ps
============================  ==================  ==================  ==================  ==================

The tree itself is described in the Tatoosh-RMAP specification, section Clock
structure.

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
station takes no access for 16 core cycles from the first edge of a core
reset, or while the reset lasts if that is longer.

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

The scan ports keep the footprint's places, and each chain of a later netlist
is stitched between them.

.. table:: Scan chains of the base (r30, flops from the stitching report ``5_2_scan_chains.tsv``)

   =====  ==========  =====  ================  =================
   chain  clock       flops  ``scan_in`` x     ``scan_out`` x
                              (um, north)       (um, north)
   =====  ==========  =====  ================  =================
   0      core_clk    775    176.41            708.17
   1      core_clk    775    776.71            910.11
   2      core_clk    775    937.71            1129.07
   3      core_clk    776    1172.31           1416.11
   4      core_clk    775    1467.17           1553.65
   5      core_clk    641    1720.17           1733.05
   6      core_clk    618    1756.51           1968.11
   7      core_clk    873    1990.19           2222.03
   8      core_clk    873    2310.35           2426.73
   9      core_clk    872    2470.43           3128.23
   10     ring_clk    291    1139.65           1543.53
   =====  ==========  =====  ================  =================

Each chain covers a strip of the core that reaches within 100 um of its
two scan ports, so the chains differ in length. A full load therefore takes
873 shift cycles, or 34.9 us at 25 MHz. The chains hold all 8,044 registers
of the base, the 132 spare flip-flops included. The revisions add their new registers to the chains
nearest them (section Revisions below).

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
orientation and state (free, or taken by a change). In run r30 the gates of
the revisions' patches take 71 spare cells in ``rmap_displaced`` and 19 in
``rmap_layer_mask``, and ``rmap_eta_flag`` takes none. A change in metal alone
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
``build/views/DESIGN/`` and reads each of them back, and ``make signoff`` runs
it for the base and every revision after their sign-off. For the base it reads
the layout from ``build/rmap`` and the parasitics of its sign-off run from
``build/signoff/rmap/parasitics``. A revision, or a saved copy of a run, is
named on the command line::

    make views
    make views DESIGN=rmap_layer_mask RESULTS=build/eco/rmap_layer_mask
    make views RESULTS=build/saved PARASITICS=build/signoff/saved/parasitics

The target refuses parasitics whose sign-off run judged another DEF. None of
the views is committed. The layout tool runs each session on four threads, and
its logs, run records and the clock latency reports go to
``build/views/DESIGN_work/``. In run r30 the views of all four designs were
built and read back: ``rmap`` 11 views with 467 signal and 2 supply ports; ``rmap_displaced`` 11 views with 467 signal and 2 supply ports; ``rmap_eta_flag`` 11 views with 467 signal and 2 supply ports; ``rmap_layer_mask`` 11 views with 467 signal and 2 supply ports.

.. table:: Views of each design (r30)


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
somewhat lower, so flat timing on the SPEF views reads a few percent early
(about 2.5% at the latest ``core_clk`` arrival of release 1.0, run r07).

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
In run r30 the read-back passed for every design with all 11 views and all
467 signal and 2 supply ports, and each clocked output was faster at tt than at
ss and faster at ff than at tt.

Revisions
---------

Three revisions are made as ECOs on the routed database of the base, each on
the base alone, and the Tatoosh-RMAP specification, section Revisions, gives
their function and timing. ``rmap_displaced`` gives objects of one
programmable type a second beam-spot half-length in the z widening, and its
enable resets to 0, so it behaves as the base until it is configured.
``rmap_eta_flag`` adds a sticky ``STATUS`` bit, set by every accepted object
whose eta lies outside the eta table. ``rmap_layer_mask`` adds ``LAYER_MASK``
at 0x09, whose set bits keep their layers out of every request; after a core
reset it must be written again before ``RUN`` is set. Their registers are in
the interface document, section Revisions.

All three keep the footprint, the clock ports and the outline of the base, and
the clock tree stays frozen. Their new flops join the existing scan chains and
clock leaves, so the figures above move only a little (run r30):

==============================  ==================  ==================  ==================  ==================
figure                          base                ``rmap_displaced``  ``rmap_eta_flag``   ``rmap_layer_mask``
==============================  ==================  ==================  ==================  ==================
scan flops, longest chain       8,044, 873          8,091, 881          8,047, 873          8,052, 873
core_clk insertion, ss / ff     4.917 / 1.805 ns    4.925 / 1.815 ns    4.918 / 1.805 ns    4.944 / 1.813 ns
core_clk skew, ss / ff          0.253 / 0.108 ns    0.259 / 0.110 ns    0.254 / 0.108 ns    0.278 / 0.115 ns
static drop, VDD                0.50%               0.51%               0.50%               0.50%
power at tt                     110.18 mW           112.39 mW           110.25 mW           111.44 mW
ECO size (added + moved)        (the base)          202                 38                  169
spare cells taken               none                71                  0                   19
==============================  ==================  ==================  ==================  ==================

The insertion delays and skews are the own clock check's, with a buf_2
driving the clock pin, as in the section Clocks.
