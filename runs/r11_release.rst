r11: release 1.0, all three designs from a clean checkout
==========================================================

Release 1.0 is commit b7127c2. We ran ``make signoff`` on a clean clone of it
with ``build/`` linked to an empty folder, so nothing came from an earlier
run. It synthesized and laid out the base to GDS, signed it off and ran its
seven own checks, then made each ECO revision on that routed database and
signed it off with its own checks and the floorplan and scan check. The run
took 9,238 s (2 h 34 min) with sign-off on 8 jobs, and ``make`` exited with 0.
Each sign-off compared its figures with those recorded in ``runs/signoff.csv``
(r07, r09 and r10), and every figure was within its tolerance.

::

    SIGNOFF PASS rmap: 30 passed; not applicable: frozen, rebuilt, levels, faults
    checks: 0 of 7 failed
    SIGNOFF PASS rmap_displaced: 31 passed; not applicable: rebuilt, levels, faults
    checks: 0 of 6 failed
    all floorplan and scan targets met
    SIGNOFF PASS rmap_eta_flag: 31 passed; not applicable: rebuilt, levels, faults
    checks: 0 of 6 failed
    all floorplan and scan targets met

The report's lines of all three designs, the ECO counts and the own checks'
lines are in ``r11_signoff_excerpt.txt``.

Reproduction
------------

Every routed DEF and netlist came out byte for byte as in the runs that first
made it. The GDS files are not byte for byte the same, because a GDS records
when it was written, but the layout viewer's comparison of each against the
earlier run's found the same cells and the same geometry in every cell.

==================  =========================  ====================================================================
design              same DEF and netlist as    final.def SHA-256
==================  =========================  ====================================================================
``rmap``            r07 (b9cfb41)              0c72ffc328365f7e10db0c797d5950548754f549ff692eaaa05d4ff9b914427f
``rmap_displaced``  r09 (57ab646, e19954a)     5b8824dda83bee6cfb2d3492a27b30c34dd7c88d9395378f8bc8c153a28118af
``rmap_eta_flag``   r10 (173ebde)              4f84c66622cadc66267a46026f52a160a0287a35a008df86a9bb71f8cb5f5f43
==================  =========================  ====================================================================

Figures
-------

Slack is the sign-off's, from its report of each design, and the clock
figures and counts of placed cells are the own checks'.

==========================================  ==================  ==================  ==================
figure                                      ``rmap``            ``rmap_eta_flag``   ``rmap_displaced``
==========================================  ==================  ==================  ==================
verdict                                     SIGNOFF PASS (30)   SIGNOFF PASS (31)   SIGNOFF PASS (31)
cells added / removed / resized / moved     (the base)          51 / 0 / 2 / 1      237 / 0 / 9 / 7
added and moved (goal at most 250)          (the base)          52                  244
setup slack, func, ss / tt / ff (ns)        +0.428 / +5.087 /   +0.348 / +5.088 /   +0.410 / +5.090 /
                                            +5.269              +5.269              +5.269
hold slack, func, ss / tt / ff (ns)         +0.265 / +0.213 /   +0.262 / +0.213 /   +0.244 / +0.212 /
                                            +0.108              +0.108              +0.108
setup slack, shift, ss / tt / ff (ns)       +12.24 / +16.03 /   +12.09 / +16.03 /   +12.23 / +16.03 /
                                            +16.64              +16.64              +16.64
hold slack, shift                           as in func          as in func          as in func
core_clk skew at ss / ff, own check         0.243 / 0.093 ns    0.245 / 0.093 ns    0.250 / 0.093 ns
core_clk insertion at ss / ff, own check    4.435 / 1.655 ns    4.437 / 1.655 ns    4.445 / 1.658 ns
placed cells, own check / sign-off's count  42,084 / 42,171     42,135 / 42,222     42,321 / 42,408
scan flops, chains                          7,911, 11           7,914, 11           7,958, 11
power at tt, clock network                  111.9, 13.6 mW      112.0, 13.6 mW      112.1, 13.6 mW
static IR drop, VDD                         0.54%               0.54%               0.54%
DRC, LVS, routing, antennas                 0, pass, 0, 0       0, pass, 0, 0       0, pass, 0, 0
coverage, lines / branches                  99.8% / 98.8%       99.8% / 98.8%       99.8% / 98.9%
mutants, all / control                      29/30, 19/20        29/30, 20/20        29/30, 20/20
own checks failed                           0 of 7              0 of 6              0 of 6
==========================================  ==================  ==================  ==================

The worst setup path at ss is ``u_input.eta_base[0]`` to
``g_lane[3].u_lane.eta_port0_address[7]`` in the base and ``rmap_displaced``,
and ``u_input.eta_base[0]`` to ``u_input.eta_range_event`` in
``rmap_eta_flag``. At tt the worst setup path of all three runs from lane 2's
``eta_port1_index[3]`` to ``scan_out[7]``, and at ff it is lane 2's
curvature SRAM read into ``curvature_data[10]``, an estimate on the SRAM's
typical view. Hold is worst at tt and ff on the scan input of
``g_lane[1].u_lane.g_layer[7].u_layer.sector_high[2]``, and at ss on an
object input (``obj_data[4]``, and ``obj_data[68]`` in ``rmap_displaced``).

The surviving mutants are those explained in the verification notes: survivor
12 (a station clock gate's test pin, caught by the clock gate check) in all
three, and survivor 100 (the loader's lane field, shown harmless by the loader
proof) in the base.

After the run
-------------

``make views-all`` then built the hand-off views of all three designs from
this run's layouts and parasitics in 380 s, and read each back (11 views, 467
signal and 2 supply ports in each). The views check of commit 8f12d92, which
also compares the clock-to-output times across corners, passed on the same
views of all three designs. The project's own equivalence check of commit
ea3d458 (``make equivalence`` with the run's
netlist, RTL and synthesis hints, 4 threads) then proved each routed netlist
of this run equal to its RTL, register by register with the clock gates'
copies allowed:

==================  ===============  ===========  ======
design              paired elements  gate copies  time
==================  ===============  ===========  ======
``rmap``            7,926            28           17 s
``rmap_eta_flag``   7,929            28           16 s
``rmap_displaced``  7,973            28           16 s
==================  ===============  ===========  ======

What was not checked
--------------------

The loader proof runs on the base only, because its comparison wraps the
base's control station, whose ports ``rmap_eta_flag`` changes. The SRAM paths
rest on the SRAM's typical-only view and are estimates. The congestion check
after placement is not part of ``make signoff`` and was not run, since the
placement is r07's.
