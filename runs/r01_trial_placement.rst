r01: first synthesis and trial placement
========================================

The first full-size synthesis (commit ca8dba6 for the RTL, 944f0eb for the
flow) with ``LANES`` = 4 gave 32,737 cells, 7,911 registers, 15 clock gates
and 327,600 um2 of standard cells, with +1.96 ns of ideal-clock slack. At
``LANES`` = 3 and 5 the same script gave 25,140 and 40,233 cells. Placed,
``LANES`` = 4 comes to 39,383 cells, about 6% over the planned 37,000, and 3 or 5
would be 25% off either way, so ``LANES`` stays at 4.

=================================  =============================
item                               figure
=================================  =============================
die                                3304.80 x 1321.92 um (5:2)
core                               4.219 mm2
utilization at floorplan           43.93% (cells and SRAMs)
placed cells, without taps         39,383 (about 6,600 buffers)
tap cells                          34,980
scan chains                        10 x 763 on core_clk, 1 x 287 on ring_clk
setup WNS / TNS after placement    -0.699 / -2.059 ns (7 endpoints)
hold WNS after placement           +0.155 ns
global route overflow              172 tracks on 146 gcell edges
=================================  =============================

The seven failing endpoints are the eta SRAM address registers of lanes 0
and 3. They start at ``u_input.eta_base`` and run through the 7-bit
subtraction of the eta index, which synthesis built as a ripple of full
adders (about 1.1 ns a bit at the slow corner) because it estimated no wire,
and then across 1.6 mm from the south centre to the far SRAM faces::

    u_input.eta_base -> eta index subtraction -> g_lane[0].u_lane.eta_port0_address
    worst slack max -0.699
    tns max -2.059

A density of 0.55 bunched the logic in the middle of the die and overflowed
global route by thousands of tracks, so placement runs at 0.30. Buffering
during global placement grew the cell area by 27% and was turned off. The
registers on SRAM pins are held in small regions beside their pin groups
during global placement; without that they drifted up to 1.6 mm away. After
placement the farthest is 88 um from its pin.

The worst congestion, up to 104% on some gcell edges, is at the south corners
of the SRAMs, where the lanes' logic meets the union chain. Overflow fell to
172 tracks with layer adjustments of 0.45, 0.35, 0.1 and 0.1 on met1 to met4,
all on edges that still have free tracks. Detailed routing was not tried.

Not checked in this run: clock tree, routing, sign-off.
