r03: fix stage on the routed database, SIGNOFF PASS
===================================================

Commit 516570f added a fix stage on the routed database and made the clock
tree and global route stages repair the shift mode as well. The flow rebuilt
the layout from the committed inputs, and a whole sign-off run
(``signoff run signoff/rmap.toml -j 8 --record``, 40 minutes) gave::

    SIGNOFF PASS rmap: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

It read ``build/rmap/final.def`` with SHA-256 ``8dc74c36...03c9`` and
``final.gds`` ``f117809a...d0c1``. The figures went into ``runs/signoff.csv``.

The fix stage works in rounds on extracted wires with the clock tree frozen.
It repairs slew, then hold, then setup, places only new or resized cells and
reroutes only the touched nets:

=======  ===============================  ===============  ===========
round    misses on extracted wires        cells changed    nets rerouted
=======  ===============================  ===============  ===========
1        26 slew pins, worst 0.89 ns      147              70
2        2 slew pins, 0.76 ns             18               12
3        none
=======  ===============================  ===============  ===========

A second round is needed because the router adds antenna buffers of its own,
which the first round's rerouted nets can disturb.

=====================================  ==================  ==================
figure                                 r02                 r03
=====================================  ==================  ==================
setup slack at ss, func / shift        +0.522 / +12.12     +0.305 / +11.52 ns
hold slack at ff, func / shift         +0.087 / -0.084     +0.127 / +0.127 ns
hold slack at ss, func / shift         +0.171 / -0.302     +0.270 / +0.270 ns
pins over the 0.75 ns slew limit       17                  0
placed cells (sign-off's count)        44,528              44,720
router violations, DRC, LVS            0, 0, pass          0, 0, pass
static IR drop, VDD                    0.23%               0.50%
power, tt                              53.6 mW (whole run) 115.1 mW (traffic)
core_clk skew (sign-off's figure)      0.443 ns            0.532 ns
=====================================  ==================  ==================

Power now covers only the sustained traffic of the workload run, from the
``traffic_start_ns`` figure to ``traffic_end_ns``, rather than the whole run
with its table loading, so power and IR drop rose with the activity.

The worst paths of r03 at each corner, from the sign-off's timing reports:

===========  =====  =========  ====================================================================
corner       mode   slack ns   path
===========  =====  =========  ====================================================================
ss, setup    func   +0.305     u_input.eta_base[0] to g_lane[1].u_lane.eta_port0_address[6]
ss, hold     both   +0.270     obj_data[114] to u_input.objects[114]
tt, setup    func   +4.951     u_output.req_bx[8] to req_bx[8]
tt, hold     both   +0.221     g_lane[3].u_lane.curvature_port0_address[3] to its SRAM
ff, setup    func   +5.149     g_lane[2].u_lane.u_eta_table.u_macro to eta_data1[5] (SRAM read)
ff, hold     both   +0.127     g_lane[1].u_lane.u_station.station_out_data[24] to
                               g_lane[2].u_lane.beat_phi[3][3]
===========  =====  =========  ====================================================================

Shift-mode setup has more than 11 ns of slack at every corner.

The sign-off passes, but two of the project's own checks still miss, so the
block is not signed off:

* ``placed_cells``: 44,538 placed cells against the planned 37,000 (1.204).
* ``clock_skew``: core_clk at ss has 0.775 ns of skew over registers and SRAM
  clock pins and 5.03 ns of insertion, against 0.30 and 5.0 ns. The check
  first reported 0.632 ns because it did not give the timer the extracted
  wires; with them, its figures agree with the sign-off's. The SRAM clock pins
  sit behind the weakest clock gate and arrive up to 0.25 ns after the latest
  register, and routed long clock nets add about 0.25 ns of spread that the
  tree builder does not foresee. A first attempt with a buffer distance of
  300 um brought the registers to 0.247 ns but raised insertion to 6.73 ns.

SRAM read path, an estimate
---------------------------

``make sram-path`` times the reads from each SRAM to its data registers at
ss_100C_1v60 on the layout of r03, with the sign-off's extracted wires and the
SRAM's typical 25 C view (10% derate). The worst is::

    Startpoint: g_lane[2].u_lane.u_eta_table.u_macro (falling edge, core_clk)
    Endpoint:   g_lane[2].u_lane.eta_data1[3]
      11.003  SRAM clk1, after the SRAM clock gate and its leaf buffer
       0.436  clk1 to dout1[3], typical view
      11.439  data arrival time
      16.004  data required time
       4.565  slack (MET)

So the estimate leaves 4.57 ns, or 5.0 ns less the SRAM's own clock-to-data
delay. The design review's finding R9 quotes 5.9 to 7.8 ns after the falling
edge for a sibling macro at 100 C. If this SRAM were that slow, the path
would miss by 0.9 to 2.8 ns, so the margin rests on the typical view and is
not signed off.
